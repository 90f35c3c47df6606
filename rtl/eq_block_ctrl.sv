// Block sequencing

module eq_block_ctrl
  import eq_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // input stage
  input  logic        cut_valid,
  input  logic [1:0]  cut_chan,
  input  logic        cut_search,
  input  logic        wr_valid,
  input  logic [2:0]  wr_desc,
  input  logic [9:0]  wr_word,
  input  logic        close_valid,
  input  logic [2:0]  close_desc,
  input  logic        close_abandoned,
  input  logic        abandon_event,
  output logic        desc_free,
  output logic [2:0]  desc_next,
  output logic [3:0]  search_found,
  output logic [3:0]  search_fail,
  output logic [10:0] search_phase,
  output logic [3:0]  lose_lock,

  // buffer
  output logic        release_valid,
  output logic [2:0]  release_desc,

  // settings and status
  input  settings_t   bank0,
  input  settings_t   bank1,
  input  logic        current_bank,
  output logic [1:0]  bank_busy,
  input  logic [3:0]  flush,
  output logic [3:0]  tracking,
  output logic [3:0]  searching,
  output logic        pilot_missed,
  output logic        block_done,
  output logic        block_abandoned,

  // correlator job
  output logic        corr_start,
  output logic [2:0]  corr_desc,
  output corr_mode_t  corr_mode,
  output logic [9:0]  corr_base_word,
  output logic [27:0] corr_pref,
  output logic [7:0]  corr_frac,
  input  logic        corr_busy,
  input  logic        corr_track_ready,
  input  logic        corr_done,
  input  logic [27:0] corr_pmax,
  input  logic [4:0]  corr_lmax,
  input  logic [31:0] corr_keep,

  // solver job
  output logic        solve_start,
  output logic        solve_discard,
  output logic [1:0]  solve_chan,
  output logic [23:0] solve_lambda,
  output logic [4:0]  solve_shift,
  output logic [4:0]  solve_offset,
  input  logic        solve_busy,
  input  logic        solve_done,

  // filter job
  output logic        filt_start,
  output logic [2:0]  filt_desc,
  output logic [1:0]  filt_chan,
  output logic        filt_solved,
  output logic        filt_context,
  output logic [5:0]  filt_mu,
  output logic [23:0] filt_modulus,
  output logic [4:0]  filt_kp,
  output logic [4:0]  filt_ki,
  input  logic        filt_busy,
  input  logic        filt_loaded,
  input  logic        filt_done
);

  localparam int ND = NUM_DESCRIPTORS;
  localparam logic [9:0] PILOT_WORDS = 10'd40;
  localparam logic [6:0] BACK_PASS = 7'd64;

  // Descriptors
  logic          d_active [ND];
  logic [1:0]    d_chan [ND];
  logic          d_search [ND];
  logic          d_bank [ND];
  logic          d_inflight [ND];
  logic          d_pilot [ND];
  logic          d_closed [ND];
  logic          d_abandoned [ND];
  logic          d_corr_issued [ND];
  logic          d_judged [ND];
  logic          d_seen [ND];
  logic          d_handed [ND];
  logic          d_decided [ND];
  logic          d_queued [ND];
  logic          d_loaded [ND];
  logic          d_search_done [ND];
  logic [ND-1:0] d_older [ND];

  // Channels
  logic          locked [4];
  logic [3:0]    miss_count [4];
  logic          context_saved [4];

  // Searches
  logic          s_active [4];
  logic [2:0]    s_desc [4];
  logic [6:0]    s_pass [4];
  logic [9:0]    s_words [4];
  logic [9:0]    s_need [4];
  logic          s_back [4];
  logic [27:0]   s_best_power [4];
  logic [10:0]   s_best_offset [4];

  // Correlator job in progress
  logic          corr_running;
  logic          launch_track;
  logic          launch_pass;
  logic [2:0]    job_desc;
  logic [1:0]    job_chan;
  corr_mode_t    job_mode;
  logic          job_repeat;
  logic          job_bank;
  logic [5:0]    job_pass;
  logic [10:0]   job_omax;
  logic [10:0]   job_base_minus8;
  logic [10:0]   job_omax_minus8;
  logic [31:0]   job_range;

  // Solver and filter jobs
  logic          solve_pending;
  logic [2:0]    pending_desc;
  logic          solver_running;
  logic [2:0]    solving_desc;
  logic          filter_running;
  logic [2:0]    filter_desc;

  // Ready queue
  logic [2:0]    queue [ND];
  logic [2:0]    queue_head;
  logic [2:0]    queue_tail;
  logic [3:0]    queue_count;

  // Round-robin pointer of the search passes
  logic [1:0]    search_turn;

  // Offer the lowest free descriptor to the input stage
  always_comb begin
    desc_free = 1'b0;
    desc_next = '0;
    for (int d = ND - 1; d >= 0; d--) begin
      if (!d_active[d]) begin
        desc_free = 1'b1;
        desc_next = 3'(d);
      end
    end
  end

  // Mark the older tracked blocks of the cut's channel that have not
  // loaded their taps yet
  logic          load_event;
  logic [2:0]    load_desc;
  logic [ND-1:0] cut_older;

  always_comb begin
    for (int d = 0; d < ND; d++) begin
      cut_older[d] = d_active[d] && !d_search[d] && (d_chan[d] == cut_chan) && !d_loaded[d] && !(load_event && (load_desc == 3'(d)));
    end
  end

  // Pick a tracking correlation. The first one of a block judges its pilot
  // at once. A seen pilot whose block may not solve yet, because an older
  // block of its channel has not loaded its taps, is correlated once more
  // when it may, so that the solver's input half never waits on the filter.
  logic [ND-1:0] judge_ready;
  logic [ND-1:0] repeat_ready;
  logic          judge_any;
  logic [2:0]    judge_desc;
  logic          repeat_any;
  logic [2:0]    repeat_desc;
  logic          track_any;
  logic [2:0]    track_desc;

  always_comb begin
    judge_any = 1'b0;
    judge_desc = '0;
    repeat_any = 1'b0;
    repeat_desc = '0;
    for (int d = ND - 1; d >= 0; d--) begin
      judge_ready[d] = d_active[d] && !d_search[d] && d_pilot[d] && !d_corr_issued[d] && !d_abandoned[d];
      repeat_ready[d] = d_active[d] && !d_search[d] && d_judged[d] && d_seen[d] && !d_handed[d] && !d_abandoned[d] && (d_older[d] == '0);
      if (judge_ready[d]) begin
        judge_any = 1'b1;
        judge_desc = 3'(d);
      end
      if (repeat_ready[d]) begin
        repeat_any = 1'b1;
        repeat_desc = 3'(d);
      end
    end
  end

  assign track_any = judge_any || repeat_any;
  assign track_desc = judge_any ? judge_desc : repeat_desc;

  // Pick a search pass, taking the channels in turn
  logic [3:0] pass_ready;
  logic       pass_any;
  logic [1:0] pass_chan;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      pass_ready[c] = s_active[c] && !flush[c] && !d_abandoned[s_desc[c]] && (s_words[c] >= s_need[c]);
    end
    pass_any = 1'b0;
    pass_chan = '0;
    for (int k = 3; k >= 0; k--) begin
      if (pass_ready[2'(search_turn + 2'(k))]) begin
        pass_any = 1'b1;
        pass_chan = search_turn + 2'(k);
      end
    end
  end

  // Prepare the back pass over the offsets before the strongest. The lags
  // are worked out in the cycle after the issue, well before the pass ends.
  logic [10:0] back_low;
  logic [4:0]  back_first;
  logic [10:0] back_base4;
  logic [10:0] back_last;
  logic [31:0] back_range;

  assign back_low = (job_omax >= 11'd23) ? (job_omax - 11'd23) : 11'd0;
  assign back_first = {3'b000, back_low[1:0]};
  assign back_base4 = {back_low[10:2], 2'b00};
  assign back_last = job_omax - back_base4;

  always_comb begin
    for (int l = 0; l < 32; l++) begin
      back_range[l] = (5'(l) >= back_first) && (11'(l) < back_last);
    end
  end

  always_ff @(posedge clk) begin
    job_base_minus8 <= back_base4 - 11'd8;
    job_omax_minus8 <= job_omax - 11'd8;
    job_range <= back_range;
  end

  // Issue a correlator job
  logic corr_idle;
  logic issue_track;
  logic issue_pass;

  assign corr_idle = !corr_running && !corr_busy;
  assign issue_track = corr_idle && corr_track_ready && !solve_pending && track_any;
  assign issue_pass = corr_idle && !issue_track && pass_any;

  // Select the fraction of the job's block, in the cycle after the issue
  logic       issue_bank;
  logic [7:0] issue_frac;

  assign issue_bank = d_bank[job_desc];
  assign issue_frac = issue_bank ? bank1.frac : bank0.frac;

  // Evaluate a finished correlation
  logic        job_search;
  logic [15:0] job_thresh;
  logic [3:0]  job_miss_limit;
  logic [27:0] job_threshold;
  logic        pilot_seen;
  logic        pass_better;
  logic        pass_fails;
  logic [10:0] pass_offset;
  logic [9:0]  back_need_new;
  logic [9:0]  back_need_old;
  logic [31:0] first_candidates;
  logic        first_found;
  logic [4:0]  first_lag;
  logic [3:0]  job_limit;
  logic [3:0]  miss_next;

  assign job_search = (job_mode != CORR_TRACK);
  assign job_thresh = job_bank ? bank1.thresh : bank0.thresh;
  assign job_miss_limit = job_bank ? bank1.miss_limit : bank0.miss_limit;
  assign job_threshold = {job_thresh, 12'd0};
  assign pilot_seen = corr_pmax >= job_threshold;
  assign pass_better = corr_pmax > s_best_power[job_chan];
  assign pass_fails = (corr_pmax < job_threshold) && (s_best_power[job_chan] < job_threshold);
  assign pass_offset = {job_pass, corr_lmax};

  function automatic logic [9:0] back_need(input logic [10:0] omax);
    logic [10:0] low;
    low = (omax >= 11'd23) ? (omax - 11'd23) : 11'd0;
    return 10'(low >> 2) + PILOT_WORDS;
  endfunction

  assign back_need_new = back_need(pass_offset);
  assign back_need_old = back_need(s_best_offset[job_chan]);

  assign first_candidates = corr_keep & job_range;

  always_comb begin
    first_found = 1'b0;
    first_lag = '0;
    for (int l = 31; l >= 0; l--) begin
      if (first_candidates[l]) begin
        first_found = 1'b1;
        first_lag = 5'(l);
      end
    end
  end

  assign job_limit = (job_miss_limit == 4'd0) ? 4'd1 : job_miss_limit;
  assign miss_next = miss_count[job_chan] + 4'd1;

  logic track_result;
  logic pass_result;
  logic back_result;

  assign track_result = corr_done && corr_running && (job_mode == CORR_TRACK);

  // Hand a seen pilot to the solver only when its block may solve now
  logic judge_result;
  logic hand_over;

  assign judge_result = track_result && !job_repeat;
  assign hand_over = track_result && !d_abandoned[job_desc] && (job_repeat || (pilot_seen && (d_older[job_desc] == '0)));
  assign pass_result = corr_done && corr_running && (job_mode == CORR_SEARCH) && !d_abandoned[job_desc];
  assign back_result = corr_done && corr_running && (job_mode == CORR_BACK) && !d_abandoned[job_desc];

  // End the searches, failed ones also once their abandoned block has no
  // pass running
  logic [3:0] fail_now;
  logic [3:0] found_now;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      fail_now[c] = s_active[c] && d_abandoned[s_desc[c]] && !(corr_running && job_search && (job_chan == 2'(c)));
      if (pass_result && (job_chan == 2'(c)) && (job_pass == 6'd63) && pass_fails) begin
        fail_now[c] = 1'b1;
      end
      found_now[c] = back_result && (job_chan == 2'(c));
      if (flush[c]) begin
        fail_now[c] = 1'b0;
        found_now[c] = 1'b0;
      end
    end
  end

  // Abandon a flushed channel's open blocks and its search at once. A block whose
  // close arrives in this cycle was complete and stays. The input stage drops the
  // channel's sample of this cycle, so no block of the channel is cut meanwhile.
  logic [ND-1:0] flush_open;
  logic [ND-1:0] flush_search;
  logic [ND-1:0] search_owned;
  logic [ND-1:0] orphan_done;

  always_comb begin
    for (int d = 0; d < ND; d++) begin
      flush_open[d] = flush[d_chan[d]] && d_active[d] && !d_closed[d] && !(close_valid && (close_desc == 3'(d)) && !close_abandoned);
      flush_search[d] = 1'b0;
      search_owned[d] = 1'b0;
      for (int c = 0; c < 4; c++) begin
        if (s_active[c] && (s_desc[c] == 3'(d))) begin
          flush_search[d] = flush_search[d] || flush[c];
          search_owned[d] = 1'b1;
        end
      end

      // End a flushed search once no pass of it is running
      orphan_done[d] = d_active[d] && d_search[d] && d_abandoned[d] && !d_search_done[d] && !search_owned[d] && !(corr_running && (job_desc == 3'(d)));
    end
  end

  // Start or drop the pending solve
  logic solve_go;
  logic solve_drop;

  assign solve_drop = solve_pending && d_abandoned[pending_desc];
  assign solve_go = solve_pending && !solve_drop && !solver_running && !solve_busy;

  // Queue the blocks that became ready. An abandoned block is ready once
  // no correlation or solve works on it.
  logic [ND-1:0] in_work;
  logic [ND-1:0] block_ready;
  logic          ready_any;
  logic [2:0]    ready_desc;

  always_comb begin
    ready_any = 1'b0;
    ready_desc = '0;
    for (int d = ND - 1; d >= 0; d--) begin
      in_work[d] = (corr_running && (job_desc == 3'(d))) || (solve_pending && (pending_desc == 3'(d))) || (solver_running && (solving_desc == 3'(d)));
      block_ready[d] = d_active[d] && !d_search[d] && !d_queued[d] && d_closed[d] && (d_abandoned[d] ? !in_work[d] : d_decided[d]);
      if (block_ready[d]) begin
        ready_any = 1'b1;
        ready_desc = 3'(d);
      end
    end
  end

  // Take the head of the queue to the filter
  logic       pop;
  logic [2:0] head_desc;
  logic       pop_abandoned;
  logic       pop_filter;

  assign head_desc = queue[queue_head];
  assign pop = (queue_count != 4'd0) && !filter_running && !filt_busy;
  assign pop_abandoned = pop && d_abandoned[head_desc];
  assign pop_filter = pop && !d_abandoned[head_desc];

  assign load_event = (filt_loaded && filter_running) || pop_abandoned;
  assign load_desc = pop_abandoned ? head_desc : filter_desc;

  // Retire one descriptor per cycle
  logic       filter_end;
  logic       retire_search_any;
  logic [2:0] retire_search_desc;
  logic       retire;
  logic [2:0] retire_desc;

  assign filter_end = filt_done && filter_running;

  always_comb begin
    retire_search_any = 1'b0;
    retire_search_desc = '0;
    for (int d = ND - 1; d >= 0; d--) begin
      if (d_active[d] && d_search[d] && d_search_done[d] && d_closed[d]) begin
        retire_search_any = 1'b1;
        retire_search_desc = 3'(d);
      end
    end
  end

  assign retire = filter_end || pop_abandoned || retire_search_any;

  always_comb begin
    if (filter_end) begin
      retire_desc = filter_desc;
    end else if (pop_abandoned) begin
      retire_desc = head_desc;
    end else begin
      retire_desc = retire_search_desc;
    end
  end

  // Descriptor state
  always_ff @(posedge clk) begin
    for (int d = 0; d < ND; d++) begin
      if (rst) begin
        d_active[d] <= 1'b0;
        d_inflight[d] <= 1'b0;
      end else begin
        if (cut_valid && (desc_next == 3'(d))) begin
          d_active[d] <= 1'b1;
          d_chan[d] <= cut_chan;
          d_search[d] <= cut_search;
          d_bank[d] <= current_bank;
          d_inflight[d] <= 1'b1;
          d_pilot[d] <= 1'b0;
          d_closed[d] <= 1'b0;
          d_abandoned[d] <= 1'b0;
          d_corr_issued[d] <= 1'b0;
          d_judged[d] <= 1'b0;
          d_seen[d] <= 1'b0;
          d_handed[d] <= 1'b0;
          d_decided[d] <= 1'b0;
          d_queued[d] <= 1'b0;
          d_loaded[d] <= 1'b0;
          d_search_done[d] <= 1'b0;
          d_older[d] <= cut_search ? '0 : cut_older;
        end else begin
          if (wr_valid && (wr_desc == 3'(d)) && (wr_word == PILOT_WORDS - 10'd1)) begin
            d_pilot[d] <= 1'b1;
          end
          if (close_valid && (close_desc == 3'(d))) begin
            d_closed[d] <= 1'b1;
            if (close_abandoned) begin
              d_abandoned[d] <= 1'b1;
            end
          end
          if (flush_open[d] || flush_search[d]) begin
            d_closed[d] <= 1'b1;
            d_abandoned[d] <= 1'b1;
            d_inflight[d] <= 1'b0;
          end
          if (orphan_done[d]) begin
            d_search_done[d] <= 1'b1;
          end
          if (issue_track && (track_desc == 3'(d))) begin
            d_corr_issued[d] <= 1'b1;
          end
          if (judge_result && (job_desc == 3'(d))) begin
            d_judged[d] <= 1'b1;
            d_seen[d] <= pilot_seen;
            if (!pilot_seen) begin
              d_decided[d] <= 1'b1;
            end
          end
          if (hand_over && (job_desc == 3'(d))) begin
            d_handed[d] <= 1'b1;
          end
          if (solve_done && solver_running && (solving_desc == 3'(d))) begin
            d_decided[d] <= 1'b1;
          end
          if (ready_any && (ready_desc == 3'(d))) begin
            d_queued[d] <= 1'b1;
          end
          if (load_event && (load_desc == 3'(d))) begin
            d_loaded[d] <= 1'b1;
          end
          if (load_event) begin
            d_older[d][load_desc] <= 1'b0;
          end
          for (int c = 0; c < 4; c++) begin
            if (s_desc[c] == 3'(d)) begin
              if (fail_now[c] || found_now[c]) begin
                d_search_done[d] <= 1'b1;
                d_inflight[d] <= 1'b0;
              end
            end
          end
          if (retire && (retire_desc == 3'(d))) begin
            d_active[d] <= 1'b0;
            d_inflight[d] <= 1'b0;
          end
        end
      end
    end
  end

  // Search bookkeeping
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst) begin
        s_active[c] <= 1'b0;
      end else begin
        if (cut_valid && cut_search && (cut_chan == 2'(c))) begin
          s_active[c] <= 1'b1;
          s_desc[c] <= desc_next;
          s_pass[c] <= '0;
          s_words[c] <= '0;
          s_need[c] <= PILOT_WORDS;
          s_back[c] <= 1'b0;
          s_best_power[c] <= '0;
          s_best_offset[c] <= '0;
        end else begin
          if (wr_valid && (wr_desc == s_desc[c])) begin
            s_words[c] <= wr_word + 10'd1;
          end
          if (pass_result && (job_chan == 2'(c))) begin
            s_pass[c] <= s_pass[c] + 7'd1;
            s_back[c] <= (s_pass[c] == BACK_PASS - 7'd1);
            if (pass_better) begin
              s_best_power[c] <= corr_pmax;
              s_best_offset[c] <= pass_offset;
            end
            if (job_pass != 6'd63) begin
              s_need[c] <= s_need[c] + 10'd8;
            end else begin
              s_need[c] <= pass_better ? back_need_new : back_need_old;
            end
          end
          if (fail_now[c] || found_now[c] || flush[c]) begin
            s_active[c] <= 1'b0;
          end
        end
      end
    end
  end

  // Search results
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst) begin
        search_fail[c] <= 1'b0;
        search_found[c] <= 1'b0;
      end else begin
        search_fail[c] <= fail_now[c];
        search_found[c] <= found_now[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    search_phase <= first_found ? (job_base_minus8 + 11'(first_lag)) : job_omax_minus8;
  end

  // Lock state and miss counts
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst) begin
        locked[c] <= 1'b0;
        miss_count[c] <= '0;
        lose_lock[c] <= 1'b0;
      end else begin
        lose_lock[c] <= 1'b0;
        if (back_result && (job_chan == 2'(c))) begin
          locked[c] <= 1'b1;
          miss_count[c] <= '0;
        end
        if (judge_result && (job_chan == 2'(c)) && locked[c]) begin
          if (pilot_seen) begin
            miss_count[c] <= '0;
          end else if (miss_next >= job_limit) begin
            miss_count[c] <= '0;
            locked[c] <= 1'b0;
            lose_lock[c] <= 1'b1;
          end else begin
            miss_count[c] <= miss_next;
          end
        end
        if (flush[c]) begin
          locked[c] <= 1'b0;
          miss_count[c] <= '0;
        end
      end
    end
  end

  // Context flags, reset and never gated
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst) begin
        context_saved[c] <= 1'b0;
      end else if (filter_end && (d_chan[filter_desc] == 2'(c))) begin
        context_saved[c] <= 1'b1;
      end
    end
  end

  // Correlator job
  always_ff @(posedge clk) begin
    if (rst) begin
      corr_start <= 1'b0;
      launch_track <= 1'b0;
      launch_pass <= 1'b0;
      corr_running <= 1'b0;
      search_turn <= '0;
    end else begin
      launch_track <= issue_track;
      launch_pass <= issue_pass;
      corr_start <= launch_track || launch_pass;
      if (issue_track || issue_pass) begin
        corr_running <= 1'b1;
      end else if (corr_done) begin
        corr_running <= 1'b0;
      end
      if (issue_pass) begin
        search_turn <= pass_chan + 2'd1;
      end
    end
  end

  // Record the job at the issue, and load the correlator's job one cycle later from the
  // recorded channel and descriptor, so that the wide loads wait on no arbitration
  always_ff @(posedge clk) begin
    if (issue_track) begin
      job_desc <= track_desc;
      job_chan <= d_chan[track_desc];
      job_mode <= CORR_TRACK;
      job_repeat <= !judge_any;
    end else if (issue_pass) begin
      job_desc <= s_desc[pass_chan];
      job_chan <= pass_chan;
      if (s_back[pass_chan]) begin
        job_mode <= CORR_BACK;
      end else begin
        job_mode <= CORR_SEARCH;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch_track || launch_pass) begin
      corr_frac <= issue_frac;
      job_bank <= issue_bank;
      corr_desc <= job_desc;
      corr_mode <= job_mode;
    end
    if (launch_track) begin
      corr_base_word <= '0;
    end else if (launch_pass) begin
      corr_base_word <= s_need[job_chan] - PILOT_WORDS;
      job_pass <= s_pass[job_chan][5:0];
      job_omax <= s_best_offset[job_chan];
    end
  end

  assign corr_pref = s_best_power[job_chan];

  // Solver job
  always_ff @(posedge clk) begin
    if (rst) begin
      solve_pending <= 1'b0;
      solver_running <= 1'b0;
      solve_start <= 1'b0;
      solve_discard <= 1'b0;
    end else begin
      solve_start <= solve_go;
      solve_discard <= (track_result && !hand_over) || solve_drop;
      if (hand_over) begin
        solve_pending <= 1'b1;
        pending_desc <= job_desc;
      end else if (solve_go || solve_drop) begin
        solve_pending <= 1'b0;
      end
      if (solve_go) begin
        solver_running <= 1'b1;
        solving_desc <= pending_desc;
      end else if (solve_done) begin
        solver_running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (solve_go) begin
      solve_chan <= d_chan[pending_desc];
      if (d_bank[pending_desc]) begin
        solve_lambda <= bank1.lambda;
        solve_shift <= bank1.shift;
        solve_offset <= bank1.offset;
      end else begin
        solve_lambda <= bank0.lambda;
        solve_shift <= bank0.shift;
        solve_offset <= bank0.offset;
      end
    end
  end

  // Ready queue
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (ready_any) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + 4'(ready_any) - 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (ready_any) begin
      queue[queue_tail] <= ready_desc;
    end
  end

  // Filter job
  always_ff @(posedge clk) begin
    if (rst) begin
      filt_start <= 1'b0;
      filter_running <= 1'b0;
    end else begin
      filt_start <= pop_filter;
      if (pop_filter) begin
        filter_running <= 1'b1;
      end else if (filter_end) begin
        filter_running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop_filter) begin
      filter_desc <= head_desc;
      filt_desc <= head_desc;
      filt_chan <= d_chan[head_desc];
      filt_solved <= d_seen[head_desc];
      filt_context <= context_saved[d_chan[head_desc]];
      if (d_bank[head_desc]) begin
        filt_mu <= bank1.mu;
        filt_modulus <= bank1.modulus;
        filt_kp <= bank1.kp;
        filt_ki <= bank1.ki;
      end else begin
        filt_mu <= bank0.mu;
        filt_modulus <= bank0.modulus;
        filt_kp <= bank0.kp;
        filt_ki <= bank0.ki;
      end
    end
  end

  // Check the job contract: a correlation ends after its start, and a flushed
  // channel cuts no block in the cycle of its flush
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(corr_done && corr_start));
      assert (!(cut_valid && flush[cut_chan]));
    end
  end

  // Release the pages of a retired descriptor
  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= retire;
    end
  end

  always_ff @(posedge clk) begin
    release_desc <= retire_desc;
  end

  // Status
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      tracking[c] = locked[c];
      searching[c] = !locked[c];
    end
  end

  always_comb begin
    bank_busy = '0;
    for (int d = 0; d < ND; d++) begin
      if (d_inflight[d]) begin
        bank_busy[d_bank[d]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pilot_missed <= 1'b0;
      block_done <= 1'b0;
      block_abandoned <= 1'b0;
    end else begin
      pilot_missed <= judge_result && !pilot_seen;
      block_done <= filter_end;
      block_abandoned <= abandon_event;
    end
  end

endmodule

// Pilot correlator

module eq_correlator
  import eq_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        corr_start,
  input  logic [2:0]  corr_desc,
  input  corr_mode_t  corr_mode,
  input  logic [9:0]  corr_base_word,
  input  logic [27:0] corr_pref,
  input  logic [7:0]  corr_frac,
  output logic        corr_busy,
  output logic        corr_track_ready,
  output logic        corr_done,
  output logic [27:0] corr_pmax,
  output logic [4:0]  corr_lmax,
  output logic [31:0] corr_keep,

  output logic        corr_rd_req,
  output logic [2:0]  corr_rd_desc,
  output logic [9:0]  corr_rd_word,
  input  logic        corr_rd_grant,
  input  logic [63:0] corr_rd_data,
  input  logic        corr_rd_data_valid,

  input  logic        resp_free,
  output logic        resp_valid,
  output logic [4:0]  resp_lag,
  output logic [27:0] resp_value,
  input  logic        resp_accept,
  output logic        resp_commit
);

  localparam int LAGS = 32;
  localparam int LANES = 2;
  localparam int WINDOW_WORDS = 40;
  localparam int POWER_WIDTH = 26;
  localparam int THRESHOLD_WIDTH = 36;
  localparam logic [127:0] PILOT_I = 128'hdf820c92d3b0b881a36a0cc9fdf4d8ad;
  localparam logic [127:0] PILOT_Q = 128'ha8ff88d4361a13ffb8da30cf86428b42;

  logic             busy;
  logic [2:0]       desc;
  logic [27:0]      pref;
  logic [7:0]       frac;
  logic             track;
  logic             back;

  logic             request;
  logic [9:0]       word_address;
  logic [5:0]       words_granted;
  logic [31:0]      upper_half;
  logic             upper_valid;
  logic             pair_valid;
  logic [15:0]      pair_sample [2];
  logic             sample_valid;
  logic [15:0]      group_sample [4][2];
  logic [6:0]       pairs_done;
  logic [6:0]       next_pair;

  logic [LAGS:0]    window_valid;
  logic [LAGS:0]    window_negate_i;
  logic [LAGS:0]    window_negate_q;
  logic [6:0]       pilot_pair;
  logic             pilot_valid;
  logic [1:0]       pilot_negate_i;
  logic [1:0]       pilot_negate_q;

  logic signed [15:0] lag_sum_i [LAGS];
  logic signed [15:0] lag_sum_q [LAGS];
  logic [6:0]       pairs_added;
  logic [3:0]       group_take;
  logic [3:0]       group_enable;
  logic [3:0]       group_clk;
  logic [3:0]       add_pending;
  logic [3:0]       add_clk;
  logic             pilot_clk;
  logic             lane_clk;
  logic             job_clk;

  logic [5:0]       first_index;
  logic             first_done;
  logic             first_fire;
  logic             first_last;
  logic [5:0]       peak_wait;
  logic             second_active;
  logic [4:0]       second_index;
  logic             second_done;
  logic             second_fire;
  logic             read_fire;
  logic [3:0]       read_pair;
  logic [LANES-1:0] read_lanes;
  logic signed [15:0] select_i [LANES];
  logic signed [15:0] select_q [LANES];
  logic             resp_pending;
  logic [4:0]       resp_pending_lag;
  logic             resp_advance;

  logic signed [13:0] read_h_i [LANES];
  logic signed [13:0] read_h_q [LANES];
  logic signed [13:0] lane_h_i [LANES];
  logic signed [13:0] lane_h_q [LANES];
  logic [25:0]      square_i [LANES];
  logic [25:0]      square_q [LANES];
  logic [POWER_WIDTH-1:0] power [LANES];

  logic [LANES-1:0] valid_select;
  logic [LANES-1:0] valid_read;
  logic [LANES-1:0] valid_group;
  logic [LANES-1:0] valid_square;
  logic [LANES-1:0] valid_power;
  logic [3:0]       pair_select;
  logic [3:0]       pair_read;
  logic [3:0]       pair_group;
  logic [3:0]       pair_square;
  logic [3:0]       pair_power;
  logic             second_select;
  logic             second_read;
  logic             second_group;
  logic             second_square;
  logic             second_power;

  logic [POWER_WIDTH-1:0] pmax;
  logic [4:0]       lmax;
  logic [31:0]      keep;
  logic             started;
  logic             threshold_begin;
  logic [3:0]       threshold_count;
  logic [27:0]      threshold_base;
  logic [THRESHOLD_WIDTH-1:0] threshold;
  logic [7:0]       frac_rest;
  logic [LANES-1:0] beats_peak;
  logic [LANES-1:0] winner;
  logic             finish;
  logic             done;
  logic             commit;

  // Accept a job
  wire start = corr_start & ~busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (finish) begin
      busy <= 1'b0;
    end
  end

  // Decode the mode once per job
  always_ff @(posedge clk) begin
    if (start) begin
      track <= corr_mode == CORR_TRACK;
      back <= corr_mode == CORR_BACK;
      desc <= corr_desc;
      pref <= corr_pref;
      frac <= corr_frac;
    end
  end

  // Request one window word every other cycle at most
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      words_granted <= '0;
    end else if (start) begin
      request <= 1'b1;
      words_granted <= '0;
    end else if (request & corr_rd_grant) begin
      request <= 1'b0;
      words_granted <= words_granted + 6'd1;
    end else begin
      request <= busy & (words_granted < 6'(WINDOW_WORDS));
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      word_address <= corr_base_word;
    end else if (request & corr_rd_grant) begin
      word_address <= word_address + 10'd1;
    end
  end

  assign corr_rd_req = request;
  assign corr_rd_desc = desc;
  assign corr_rd_word = word_address;

  // Take two samples per cycle, the upper pair one cycle after the word
  always_ff @(posedge clk) begin
    if (rst) begin
      upper_valid <= 1'b0;
    end else begin
      upper_valid <= corr_rd_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (corr_rd_data_valid) begin
      upper_half <= corr_rd_data[63:32];
    end
  end

  assign pair_valid = corr_rd_data_valid | upper_valid;
  assign pair_sample[0] = corr_rd_data_valid ? corr_rd_data[15:0] : upper_half[15:0];
  assign pair_sample[1] = corr_rd_data_valid ? corr_rd_data[31:16] : upper_half[31:16];

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pairs_done <= '0;
    end else if (start) begin
      pairs_done <= '0;
    end else if (sample_valid) begin
      pairs_done <= pairs_done + 7'd1;
    end
  end

  // Register the pair once for each group of eight lags, to cut the fanout of each sample
  // bit. A group takes the pair only when it will add it, so the copies stay distinct.
  assign next_pair = pairs_done + 7'(sample_valid);

  for (genvar g = 0; g < 4; g++) begin : gen_sample
    logic take;

    if (g == 0) begin : gen_first
      assign take = pair_valid & (next_pair <= 7'd67);
    end else begin : gen_later
      assign take = pair_valid & (next_pair >= 7'(4 * g)) & (next_pair <= 7'(4 * g + 67));
    end

    always_ff @(posedge clk) begin
      if (take) begin
        group_sample[g][0] <= pair_sample[0];
        group_sample[g][1] <= pair_sample[1];
      end
    end
  end

  // Look up the pilot pair that the window needs next
  assign pilot_pair = start ? 7'd0 : pairs_done + 7'd1;
  assign pilot_valid = ~pilot_pair[6];
  assign pilot_negate_i = {PILOT_I[{pilot_pair[5:0], 1'b0}], PILOT_I[{pilot_pair[5:0], 1'b1}]};
  assign pilot_negate_q = {PILOT_Q[{pilot_pair[5:0], 1'b0}], PILOT_Q[{pilot_pair[5:0], 1'b1}]};

  // Shift the pilot window two places per sample pair
  eq_clock_gate u_pilot_gate (
    .clk        (clk),
    .enable     (start | sample_valid),
    .test_enable(test_enable),
    .gated_clk  (pilot_clk)
  );

  always_ff @(posedge pilot_clk) begin
    window_valid <= {start ? (LAGS - 1)'(0) : window_valid[LAGS-2:0], {2{pilot_valid}}};
    window_negate_i <= {window_negate_i[LAGS-2:0], pilot_negate_i};
    window_negate_q <= {window_negate_q[LAGS-2:0], pilot_negate_q};
  end

  // Stop the clock of each group of eight lags outside pairs 4g to 4g+67, the only pairs
  // that meet a pilot sample in that group. The sums add each pair's contribution one
  // cycle after it is formed.
  for (genvar g = 0; g < 4; g++) begin : gen_group
    if (g == 0) begin : gen_first
      assign group_take[g] = sample_valid & (pairs_done <= 7'd67);
    end else begin : gen_later
      assign group_take[g] = sample_valid & (pairs_done >= 7'(4 * g)) & (pairs_done <= 7'(4 * g + 67));
    end

    assign group_enable[g] = start | group_take[g];

    always_ff @(posedge clk) begin
      if (rst) begin
        add_pending[g] <= 1'b0;
      end else begin
        add_pending[g] <= group_take[g];
      end
    end

    eq_clock_gate u_group_gate (
      .clk        (clk),
      .enable     (group_enable[g]),
      .test_enable(test_enable),
      .gated_clk  (group_clk[g])
    );

    eq_clock_gate u_add_gate (
      .clk        (clk),
      .enable     (start | add_pending[g]),
      .test_enable(test_enable),
      .gated_clk  (add_clk[g])
    );
  end

  // Count the pairs already in the sums
  always_ff @(posedge clk) begin
    if (rst || start) begin
      pairs_added <= '0;
    end else begin
      pairs_added <= pairs_done;
    end
  end

  // Accumulate x u for every lag, where conj(p) = (1 - j) u and u is 1, j, -1 or -j
  for (genvar lag = 0; lag < LAGS; lag++) begin : gen_lag
    logic [1:0]        tap_valid;
    logic [1:0]        tap_negate_i;
    logic [1:0]        tap_negate_q;
    logic [7:0]        pick_i [2];
    logic [7:0]        pick_q [2];
    logic [1:0]        flip_i;
    logic [1:0]        flip_q;
    logic signed [15:0] term_i [2];
    logic signed [15:0] term_q [2];
    logic signed [9:0]  contribution_i;
    logic signed [9:0]  contribution_q;
    logic signed [15:0] total_i;
    logic signed [15:0] total_q;

    // Sample 2n meets window entry lag+1, sample 2n+1 entry lag
    assign tap_valid = {window_valid[lag], window_valid[lag+1]};
    assign tap_negate_i = {window_negate_i[lag], window_negate_i[lag+1]};
    assign tap_negate_q = {window_negate_q[lag], window_negate_q[lag+1]};

    // Rotate by u: swap I and Q for j and -j, then negate by inverting and carrying one in
    always_comb begin
      for (int m = 0; m < 2; m++) begin
        pick_i[m] = '0;
        pick_q[m] = '0;
        if (tap_valid[m]) begin
          pick_i[m] = (tap_negate_i[m] ^ tap_negate_q[m]) ? group_sample[lag/8][m][7:0]
                                                          : group_sample[lag/8][m][15:8];
          pick_q[m] = (tap_negate_i[m] ^ tap_negate_q[m]) ? group_sample[lag/8][m][15:8]
                                                          : group_sample[lag/8][m][7:0];
        end
        flip_i[m] = tap_valid[m] & tap_negate_q[m];
        flip_q[m] = tap_valid[m] & tap_negate_i[m];
        term_i[m] = 16'($signed(pick_i[m] ^ {8{flip_i[m]}}));
        term_q[m] = 16'($signed(pick_q[m] ^ {8{flip_q[m]}}));
      end
    end

    // Form the pair's contribution, then accumulate it
    always_ff @(posedge group_clk[lag/8]) begin
      contribution_i <= 10'(term_i[0]) + 10'(term_i[1]) + 10'(flip_i[0]) + 10'(flip_i[1]);
      contribution_q <= 10'(term_q[0]) + 10'(term_q[1]) + 10'(flip_q[0]) + 10'(flip_q[1]);
    end

    always_ff @(posedge add_clk[lag/8]) begin
      if (start) begin
        total_i <= '0;
        total_q <= '0;
      end else begin
        total_i <= total_i + 16'(contribution_i);
        total_q <= total_q + 16'(contribution_q);
      end
    end

    assign lag_sum_i[lag] = total_i;
    assign lag_sum_q[lag] = total_q;
  end

  // Read lag pairs in the first pass, or single lags for a tracked block.
  // Lag L is final once pair (127 + L) / 2 has been added, so lags 2m and 2m+1 after pair 64 + m.
  always_comb begin
    if (track) begin
      first_fire = busy & ~first_done
                 & ({1'b0, pairs_added} >= ((8'd129 + {3'd0, first_index[4:0]}) >> 1))
                 & (~resp_pending | ~resp_valid | resp_accept);
      first_last = (first_index[4:0] == 5'd31);
    end else begin
      first_fire = busy & ~first_done & (pairs_added >= 7'd65 + 7'(first_index[3:0]));
      first_last = (first_index[3:0] == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_index <= '0;
      first_done <= 1'b0;
    end else if (start) begin
      first_index <= '0;
      first_done <= 1'b0;
    end else if (first_fire) begin
      first_index <= first_index + 6'd1;
      first_done <= first_last;
    end
  end

  // Scale the reference power by the fraction, one bit of the fraction per cycle.
  // The peak of a tracked block is final six cycles after its last first-pass read.
  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      peak_wait <= '0;
    end else begin
      started <= start;
      peak_wait <= {peak_wait[4:0], first_fire & first_last & track};
    end
  end

  assign threshold_begin = (started & back) | peak_wait[5];
  assign threshold_base = back ? pref : 28'(pmax);

  always_ff @(posedge clk) begin
    if (rst) begin
      threshold_count <= '0;
    end else if (threshold_begin) begin
      threshold_count <= 4'd7;
    end else if (threshold_count != 4'd0) begin
      threshold_count <= threshold_count - 4'd1;
    end
  end

  always_ff @(posedge job_clk) begin
    if (threshold_begin) begin
      threshold <= frac[7] ? THRESHOLD_WIDTH'(threshold_base) : '0;
      frac_rest <= {frac[6:0], 1'b0};
    end else if (threshold_count != 4'd0) begin
      threshold <= {threshold[THRESHOLD_WIDTH-2:0], 1'b0} + (frac_rest[7] ? THRESHOLD_WIDTH'(threshold_base) : '0);
      frac_rest <= {frac_rest[6:0], 1'b0};
    end
  end

  // Start the keep pass of a tracked block four cycles after the threshold starts, so that its
  // first power reaches the compare after the last threshold step. The pass waits while a
  // response lag still needs the selected sums.
  assign second_fire = second_active & ~second_done & ~resp_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_active <= 1'b0;
      second_index <= '0;
      second_done <= 1'b0;
    end else if (start) begin
      second_active <= 1'b0;
      second_index <= '0;
      second_done <= 1'b0;
    end else begin
      if (track & (threshold_count == 4'd5)) begin
        second_active <= 1'b1;
      end
      if (second_fire) begin
        second_index <= second_index + 5'd1;
        second_done <= (second_index == 5'd15);
      end
    end
  end

  assign read_fire = first_fire | second_fire;
  assign read_pair = second_fire ? second_index[3:0] : (track ? first_index[4:1] : first_index[3:0]);
  assign read_lanes = (track & ~second_fire) ? LANES'(1) << first_index[0] : '1;

  // Run the lane pipeline only while it holds work
  eq_clock_gate u_lane_gate (
    .clk        (clk),
    .enable     (read_fire | (|valid_select) | (|valid_read) | (|valid_group) | (|valid_square)),
    .test_enable(test_enable),
    .gated_clk  (lane_clk)
  );

  // Select both lanes, then form c = (1 - j) A and round to h in the next cycle
  for (genvar r = 0; r < LANES; r++) begin : gen_read
    logic signed [17:0] round_i;
    logic signed [17:0] round_q;

    always_ff @(posedge lane_clk) begin
      if (read_fire) begin
        select_i[r] <= lag_sum_i[{read_pair, 1'(r)}];
        select_q[r] <= lag_sum_q[{read_pair, 1'(r)}];
      end
    end

    assign round_i = (18'(select_i[r]) + 18'(select_q[r]) + 18'sd4) >>> 3;
    assign round_q = (18'(select_q[r]) - 18'(select_i[r]) + 18'sd4) >>> 3;

    // The sum of 128 terms stays within 2^15, so the 14-bit saturation never acts
    assign read_h_i[r] = round_i[13:0];
    assign read_h_q[r] = round_q[13:0];

    always_ff @(posedge clk) begin
      if (!rst && valid_select[r]) begin
        assert (round_i >= -18'sd4096 && round_i <= 18'sd4096);
        assert (round_q >= -18'sd4096 && round_q <= 18'sd4096);
      end
    end
  end

  // Square and add each lane
  for (genvar r = 0; r < LANES; r++) begin : gen_lane
    always_ff @(posedge lane_clk) begin
      lane_h_i[r] <= read_h_i[r];
      lane_h_q[r] <= read_h_q[r];
    end

    eq_squarer #(
      .WIDTH(14)
    ) u_square_i (
      .clk   (lane_clk),
      .value (lane_h_i[r]),
      .square(square_i[r])
    );

    eq_squarer #(
      .WIDTH(14)
    ) u_square_q (
      .clk   (lane_clk),
      .value (lane_h_q[r]),
      .square(square_q[r])
    );

    always_ff @(posedge lane_clk) begin
      power[r] <= POWER_WIDTH'(square_i[r]) + POWER_WIDTH'(square_q[r]);
    end
  end

  // Track which lanes carry work through the pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_select <= '0;
      valid_read <= '0;
      valid_group <= '0;
      valid_square <= '0;
      valid_power <= '0;
    end else begin
      valid_select <= read_fire ? read_lanes : '0;
      valid_read <= valid_select;
      valid_group <= valid_read;
      valid_square <= valid_group;
      valid_power <= valid_square;
    end
  end

  always_ff @(posedge clk) begin
    pair_select <= read_pair;
    pair_read <= pair_select;
    pair_group <= pair_read;
    pair_square <= pair_group;
    pair_power <= pair_square;
    second_select <= second_fire;
    second_read <= second_select;
    second_group <= second_read;
    second_square <= second_group;
    second_power <= second_square;
  end

  // Hand the response of a tracked block to the solver, one lag at a time. A lag waits
  // in the select stage until the output register is free.
  assign resp_advance = resp_pending & (~resp_valid | resp_accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      resp_pending <= 1'b0;
      resp_valid <= 1'b0;
    end else begin
      if (first_fire & track) begin
        resp_pending <= 1'b1;
      end else if (resp_advance) begin
        resp_pending <= 1'b0;
      end
      if (resp_advance) begin
        resp_valid <= 1'b1;
      end else if (resp_accept) begin
        resp_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_fire & track) begin
      resp_pending_lag <= first_index[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (resp_advance) begin
      resp_lag <= resp_pending_lag;
      resp_value <= {read_h_i[resp_pending_lag[0]], read_h_q[resp_pending_lag[0]]};
    end
  end

  // Find the strongest lag, the even lane first on a tie
  always_comb begin
    for (int r = 0; r < LANES; r++) begin
      beats_peak[r] = valid_power[r] & ~second_power & (power[r] > pmax);
    end
    winner[0] = beats_peak[0] & ~(beats_peak[1] & (power[1] > power[0]));
    winner[1] = beats_peak[1] & ~(beats_peak[0] & (power[0] >= power[1]));
  end

  eq_clock_gate u_job_gate (
    .clk        (clk),
    .enable     (busy | start),
    .test_enable(test_enable),
    .gated_clk  (job_clk)
  );

  always_ff @(posedge job_clk) begin
    if (start) begin
      pmax <= '0;
      lmax <= '0;
    end else begin
      for (int r = 0; r < LANES; r++) begin
        if (winner[r]) begin
          pmax <= power[r];
          lmax <= {pair_power, 1'(r)};
        end
      end
    end
  end

  // Test 256 P >= frac Pref for the back pass and for a tracked block. A search pass leaves
  // the keep mask as it was, because only the back pass and the solver use it.
  always_ff @(posedge job_clk) begin
    for (int r = 0; r < LANES; r++) begin
      if (valid_power[r] & (second_power | back)) begin
        keep[{pair_power, 1'(r)}] <= ({2'd0, power[r], 8'd0} >= threshold);
      end
    end
  end

  // Finish when every lag has passed and the solver holds the response
  assign finish = busy & first_done & (second_done | ~track) & ~(|valid_select)
                & ~(|valid_read) & ~(|valid_group) & ~(|valid_square) & ~resp_pending & ~resp_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      commit <= 1'b0;
    end else begin
      done <= finish;
      commit <= finish & track;
    end
  end

  assign corr_busy = busy;
  assign corr_track_ready = resp_free;
  assign corr_done = done;
  assign corr_pmax = 28'(pmax);
  assign corr_lmax = lmax;
  assign corr_keep = keep;
  assign resp_commit = commit;

  // Check the job contract
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(corr_start && busy));
      assert (!(corr_start && corr_mode == CORR_TRACK && !resp_free));
      assert (!(corr_rd_data_valid && upper_valid));
      assert (!(first_fire && second_fire));
      assert (!(second_fire && threshold_count > 4'd4));
    end
  end

endmodule

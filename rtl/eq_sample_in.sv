// Sample input stage

module eq_sample_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  // samples from the channelizer
  input  logic        in_valid,
  input  logic [1:0]  in_chan,
  input  logic [7:0]  in_i,
  input  logic [7:0]  in_q,

  // descriptor for the next cut
  input  logic        desc_free,
  input  logic [2:0]  desc_next,

  // search results and loss of lock
  input  logic [3:0]  search_found,
  input  logic [3:0]  search_fail,
  input  logic [10:0] search_phase,
  input  logic [3:0]  lose_lock,
  input  logic [3:0]  flush,

  // block cut
  output logic        cut_valid,
  output logic [1:0]  cut_chan,
  output logic        cut_search,

  // page allocation
  output logic        alloc_req,
  output logic [2:0]  alloc_desc,
  output logic [3:0]  alloc_index,
  input  logic        alloc_ok,
  input  logic [5:0]  alloc_page,

  // buffer write
  output logic        wr_valid,
  output logic [5:0]  wr_page,
  output logic [5:0]  wr_offset,
  output logic [63:0] wr_data,
  output logic [2:0]  wr_desc,
  output logic [9:0]  wr_word,

  // end of the writes into a descriptor
  output logic        close_valid,
  output logic [2:0]  close_desc,
  output logic        close_abandoned,

  output logic        abandon_event,
  output logic        lost_sample
);

  typedef enum logic [1:0] {
    MODE_SEARCH_START = 2'd0,
    MODE_SEARCH       = 2'd1,
    MODE_TRACK_WAIT   = 2'd2,
    MODE_TRACK        = 2'd3
  } mode_t;

  // Input register
  logic       sample_valid;
  logic [1:0] sample_chan;
  logic [7:0] sample_i;
  logic [7:0] sample_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_chan <= in_chan;
    sample_i <= in_i;
    sample_q <= in_q;
  end

  // Per-channel state
  mode_t       mode [4];
  logic [10:0] position [4];
  logic [1:0]  epoch [4];
  logic [10:0] phase [4];
  logic        open [4];
  logic        open_search [4];
  logic [2:0]  desc [4];
  logic [5:0]  page [4];
  logic        dropping [4];
  logic        lose_pending [4];
  logic        restart [4];

  // Drop the sample of a channel that is flushed in this cycle, because it
  // belongs to the discarded block
  logic sample_taken;

  assign sample_taken = sample_valid && !flush[sample_chan];

  // Select the state of the sample's channel
  mode_t       cur_mode;
  logic [10:0] cur_position;
  logic [1:0]  cur_epoch;
  logic        cur_open;
  logic        cur_open_search;
  logic [2:0]  cur_desc;
  logic [5:0]  cur_page;
  logic        cur_dropping;

  assign cur_mode = mode[sample_chan];
  assign cur_position = position[sample_chan];
  assign cur_epoch = epoch[sample_chan];
  assign cur_open = open[sample_chan];
  assign cur_open_search = open_search[sample_chan];
  assign cur_desc = desc[sample_chan];
  assign cur_page = page[sample_chan];
  assign cur_dropping = dropping[sample_chan];

  // Decide block starts
  logic far;
  logic wait_done;
  logic block_start;
  logic start_search;
  logic cut_ok;

  // In the search modes the counter runs from the search block's first
  // sample, and the epoch counts its wraps up to 3. After a failed search
  // the wait ends in a new search block.
  assign far = cur_epoch[1] || (cur_epoch[0] && cur_position[10]);
  assign wait_done = (cur_mode == MODE_TRACK_WAIT) && far && (cur_position == phase[sample_chan]);

  assign block_start = sample_taken && ((cur_mode == MODE_SEARCH_START) || ((cur_mode == MODE_TRACK) && (cur_position == 11'd0)) || wait_done);
  assign start_search = (cur_mode == MODE_SEARCH_START) || ((cur_mode == MODE_TRACK) && lose_pending[sample_chan]) || ((cur_mode == MODE_TRACK_WAIT) && restart[sample_chan]);
  assign cut_ok = desc_free && alloc_ok;

  // Request pages
  logic       page_start;
  logic       block_end;
  logic       mid_fail;
  logic [3:0] page_index;
  logic [9:0] word_index;

  assign page_index = {cur_epoch[0], cur_position[10:8]};
  assign word_index = {cur_epoch[0], cur_position[10:2]};
  assign page_start = sample_taken && cur_open && !block_start && (cur_position[7:0] == 8'd0);
  assign mid_fail = page_start && !alloc_ok;
  assign block_end = cur_open_search ? (cur_epoch[0] && (cur_position == 11'd255)) : (cur_position == 11'd2047);

  assign alloc_req = (block_start && desc_free) || page_start;
  assign alloc_desc = block_start ? desc_next : cur_desc;
  assign alloc_index = block_start ? 4'd0 : page_index;

  assign cut_valid = block_start && cut_ok;
  assign cut_chan = sample_chan;
  assign cut_search = start_search;

  // Store, pack and close
  logic store_old;
  logic write_now;
  logic close_end;
  logic close_old;
  logic abandon_now;
  logic lost_now;

  assign store_old = sample_taken && cur_open && !block_start && !mid_fail;
  assign write_now = store_old && (cur_position[1:0] == 2'd3);
  assign close_end = store_old && block_end;
  assign close_old = block_start && cur_open;

  // A search start that finds no room is retried with the next sample, so
  // it counts as one abandoned block however long it waits.
  assign abandon_now = mid_fail || (block_start && !cut_ok && !((cur_mode == MODE_SEARCH_START) && cur_dropping));
  assign lost_now = mid_fail || (block_start && !cut_ok) || (sample_taken && !block_start && cur_dropping);

  // Advance the channel counters
  logic [10:0] next_position;
  logic [1:0]  next_epoch;

  always_comb begin
    next_position = cur_position + 11'd1;
    next_epoch = cur_epoch;
    if (block_start) begin
      next_position = 11'd1;
      next_epoch = 2'd0;
    end else if ((cur_position == 11'd2047) && (cur_epoch != 2'd3)) begin
      next_epoch = cur_epoch + 2'd1;
    end
  end

  // Update the per-channel state
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst) begin
        mode[c] <= MODE_SEARCH_START;
        open[c] <= 1'b0;
        dropping[c] <= 1'b0;
        lose_pending[c] <= 1'b0;
        restart[c] <= 1'b0;
      end else if (flush[c]) begin
        mode[c] <= MODE_SEARCH_START;
        open[c] <= 1'b0;
        dropping[c] <= 1'b0;
        lose_pending[c] <= 1'b0;
        restart[c] <= 1'b0;
      end else begin
        if (sample_taken && (sample_chan == 2'(c))) begin
          position[c] <= next_position;
          epoch[c] <= next_epoch;
          if (block_start) begin
            open[c] <= cut_ok;
            open_search[c] <= start_search;
            dropping[c] <= !cut_ok;
            if (cut_ok) begin
              desc[c] <= desc_next;
              page[c] <= alloc_page;
            end
            if (!start_search) begin
              mode[c] <= MODE_TRACK;
            end else if (cut_ok) begin
              mode[c] <= MODE_SEARCH;
            end else begin
              mode[c] <= MODE_SEARCH_START;
            end
            if (start_search) begin
              lose_pending[c] <= 1'b0;
              restart[c] <= 1'b0;
            end
          end else begin
            if (mid_fail || close_end) begin
              open[c] <= 1'b0;
            end
            if (mid_fail) begin
              dropping[c] <= 1'b1;
            end
            if (page_start && alloc_ok) begin
              page[c] <= alloc_page;
            end
          end
        end

        // Apply search results and loss of lock. A failed search waits for
        // sample S + 3072, where the counter reads 1024 in its second wrap.
        if (search_fail[c]) begin
          mode[c] <= MODE_TRACK_WAIT;
          phase[c] <= 11'd1024;
          restart[c] <= 1'b1;
        end
        if (search_found[c]) begin
          mode[c] <= MODE_TRACK_WAIT;
          phase[c] <= search_phase;
          lose_pending[c] <= 1'b0;
          restart[c] <= 1'b0;
        end
        if (lose_lock[c] && (mode[c] == MODE_TRACK)) begin
          lose_pending[c] <= 1'b1;
        end
      end
    end
  end

  // Packing words
  logic [47:0] packing [4];

  for (genvar c = 0; c < 4; c++) begin : gen_packing
    logic pack_enable;
    logic pack_clk;

    assign pack_enable = sample_taken && (sample_chan == 2'(c)) && (block_start || (cur_position[1:0] != 2'd3));

    eq_clock_gate u_gate (
      .clk        (clk),
      .enable     (pack_enable),
      .test_enable(test_enable),
      .gated_clk  (pack_clk)
    );

    logic [47:0] word;

    // Shift the earliest sample toward bits 15:0
    always_ff @(posedge pack_clk) begin
      word <= {sample_i, sample_q, word[47:16]};
    end

    assign packing[c] = word;
  end

  // Write register and events
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
      close_valid <= 1'b0;
      abandon_event <= 1'b0;
      lost_sample <= 1'b0;
    end else begin
      wr_valid <= write_now;
      close_valid <= close_end || close_old || mid_fail;
      abandon_event <= abandon_now;
      lost_sample <= lost_now;
    end
  end

  always_ff @(posedge clk) begin
    wr_page <= cur_page;
    wr_offset <= cur_position[7:2];
    wr_data <= {sample_i, sample_q, packing[sample_chan]};
    wr_desc <= cur_desc;
    wr_word <= word_index;
    close_desc <= cur_desc;
    close_abandoned <= mid_fail;
  end

endmodule

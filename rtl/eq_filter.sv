// Equalizer filter

module eq_filter #(
  parameter int NUM_TAPS = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  // Filter job
  input  logic        filt_start,
  input  logic [2:0]  filt_desc,
  input  logic [1:0]  filt_chan,
  input  logic        filt_solved,
  input  logic        filt_context,
  input  logic [5:0]  filt_mu,
  input  logic [23:0] filt_modulus,
  input  logic [4:0]  filt_kp,
  input  logic [4:0]  filt_ki,
  output logic        filt_busy,
  output logic        filt_loaded,
  output logic        filt_done,

  // Buffer read port
  output logic        feed_req,
  output logic [2:0]  feed_desc,
  output logic [8:0]  feed_word,
  input  logic        feed_grant,
  input  logic [63:0] feed_data,
  input  logic        feed_data_valid,

  // Tap store
  output logic        ts_load_req,
  output logic [1:0]  ts_load_chan,
  input  logic        ts_load_grant,
  input  logic        ts_load_valid,
  input  logic [3:0]  ts_load_index,
  input  logic [27:0] ts_load_tap,
  output logic        ts_save_req,
  output logic [1:0]  ts_save_chan,
  input  logic        ts_save_grant,
  input  logic        ts_save_skip,
  output logic        ts_save_valid,
  output logic [3:0]  ts_save_index,
  output logic [27:0] ts_save_tap,

  // Carrier loop
  output logic [3:0]  stage_enable,
  output logic        carrier_load,
  output logic        carrier_save,
  output logic [1:0]  carrier_chan,
  output logic        carrier_solved,
  output logic        carrier_context,
  output logic [4:0]  carrier_kp,
  output logic [4:0]  carrier_ki,
  output logic [23:0] y,
  output logic        y_valid
);

  import eq_pkg::NUM_CHANNELS;
  import eq_pkg::BLOCK_WORDS;

  // Pipeline cycle of each stage within a bit, from the delay line load.
  // The shared stages from STAGE_PRODUCT to STAGE_ROUND and from
  // STAGE_BROADCAST to STAGE_ACCUMULATE take the I part in their cycle and
  // the Q part in the next. The tap loop runs from STAGE_PRODUCT of bit n
  // to STAGE_PRODUCT of bit n + 5, so STAGE_ACCUMULATE lies 18 cycles after
  // it: the I part follows the Q products of bit n + 4 and the Q part
  // precedes the I products of bit n + 5. The carrier preloads its phase in
  // its first two NCO slots, which come before bit 0 reaches the NCO only
  // for STAGE_OUTPUT from 3 to 6.
  localparam int STAGE_LOAD = 0;
  localparam int STAGE_PRODUCT = 1;
  localparam int STAGE_PRODUCT_ADD = 2;
  localparam int STAGE_GROUP = 3;
  localparam int STAGE_TOTAL = 4;
  localparam int STAGE_ROUND = 5;
  localparam int STAGE_OUTPUT = 6;
  localparam int STAGE_SQUARE = 7;
  localparam int STAGE_SQUARE_ADD = 8;
  localparam int STAGE_DISTANCE = 9;
  localparam int STAGE_ERROR_PRODUCT = 10;
  localparam int STAGE_ERROR_PRODUCT_LOW = 11;
  localparam int STAGE_ERROR_PRODUCT_ADD = 12;
  localparam int STAGE_SHIFT = 13;
  localparam int STAGE_SATURATE = 14;
  localparam int STAGE_RESERVED = 15;
  localparam int STAGE_BROADCAST = 16;
  localparam int STAGE_UPDATE = 17;
  localparam int STAGE_UPDATE_ADD = 18;
  localparam int STAGE_ACCUMULATE = 19;
  localparam int STAGE_LAST = STAGE_ACCUMULATE + 1;

  localparam int BLOCK_BITS = 2 * BLOCK_WORDS;
  localparam int NUM_GROUPS = (NUM_TAPS + 3) / 4;
  localparam int NUM_PAIRS = 2 * NUM_GROUPS;

  // The update of bit n uses the delay line of a later bit, so the line
  // is longer by the samples that arrive in between.
  localparam int REGRESSOR_BITS = (STAGE_UPDATE - 1) / 4;
  localparam int REGRESSOR_OFFSET = 2 * REGRESSOR_BITS;
  localparam int DELAY_LENGTH = NUM_TAPS + REGRESSOR_OFFSET;

  // Bit 0 reaches back to x[2 - NUM_TAPS], so older samples are not kept
  localparam int CONTEXT_SAMPLES = NUM_TAPS - 2;

  localparam int RUN_CYCLES = 4 * (BLOCK_BITS - 1) + STAGE_LAST + 1;
  localparam int SHIFT_BITS = BLOCK_BITS + REGRESSOR_BITS;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    RUN,
    SAVE,
    BURST
  } state_t;

  state_t state;
  state_t state_next;

  // Block settings
  logic [2:0]  block_desc;
  logic [1:0]  block_chan;
  logic        block_solved;
  logic        block_context;
  logic [5:0]  block_mu;
  logic [23:0] block_modulus;
  logic [4:0]  block_kp;
  logic [4:0]  block_ki;
  logic        start_pulse;

  // Bit cadence
  logic [3:0]  phase_enable;
  logic [12:0] run_cycle;
  logic [12:0] run_cycle_next;
  logic        advance;
  logic        stall_next;
  logic [3:0]  phase_clk;
  logic [3:0]  pair_clk;
  logic [STAGE_LAST-1:0] stage_valid;
  logic        bit_real;
  logic        bit_shift;
  logic        pop;
  logic [4:0]  load_count;
  logic        load_last;

  // Word feed
  logic [9:0]  requested;
  logic [9:0]  requested_next;
  logic [1:0]  in_flight;
  logic [1:0]  in_flight_next;
  logic [1:0]  fifo_count;
  logic [1:0]  fifo_count_next;
  logic        fifo_clk;
  logic [63:0] fifo_head;
  logic [63:0] fifo_tail;
  logic        fetching_next;

  // Delay line and saved samples
  logic        delay_clk;
  logic [15:0] delay [DELAY_LENGTH];
  logic [15:0] delay_next [DELAY_LENGTH];
  logic [15:0] newest;
  logic [15:0] second;
  logic        save_context;
  logic [NUM_CHANNELS-1:0] context_clk;
  logic [CONTEXT_SAMPLES-1:0][15:0] context_samples [NUM_CHANNELS];

  // Lanes, tree and error
  logic [NUM_TAPS-1:0] tap_load;
  logic        tap_update;
  logic [24:0] product_sum [NUM_TAPS];
  logic [24:0] product_carry [NUM_TAPS];
  logic [24:0] pair_total [NUM_PAIRS];
  logic [24:0] pair_sum [NUM_PAIRS];
  logic [27:0] lane_tap [NUM_TAPS];
  logic [24:0] group_total [NUM_GROUPS];
  logic [24:0] group_sum [NUM_GROUPS];
  // Only the bits above the rounding point are kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic [26:0] filter_total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [19:0] filter_sum;
  logic [3:0]  save_select;
  logic [31:0] cm_error_reserved;
  logic [31:0] error_order;
  logic [31:0] error_copy [NUM_GROUPS];

  // Job start
  always_ff @(posedge clk) begin
    if (state == IDLE && filt_start) begin
      block_desc <= filt_desc;
      block_solved <= filt_solved;
      block_context <= filt_context;
      block_mu <= filt_mu;
      block_modulus <= filt_modulus;
      block_kp <= filt_kp;
      block_ki <= filt_ki;
    end
  end

  // Reset the channel tag, because it leaves with every output bit
  always_ff @(posedge clk) begin
    if (rst) begin
      start_pulse <= 1'b0;
      block_chan <= '0;
    end else begin
      start_pulse <= state == IDLE && filt_start;
      if (state == IDLE && filt_start) begin
        block_chan <= filt_chan;
      end
    end
  end

  assign filt_busy = state != IDLE;
  assign carrier_load = start_pulse;
  assign carrier_save = save_context;
  assign carrier_chan = block_chan;
  assign carrier_solved = block_solved;
  assign carrier_context = block_context;
  assign carrier_kp = block_kp;
  assign carrier_ki = block_ki;

  // Tap load burst
  assign load_last = state == LOAD && ts_load_valid && load_count == 5'(NUM_TAPS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      ts_load_req <= 1'b0;
      load_count <= '0;
      filt_loaded <= 1'b0;
    end else begin
      filt_loaded <= load_last;
      if (state == IDLE && filt_start) begin
        ts_load_req <= 1'b1;
        load_count <= '0;
      end else begin
        if (ts_load_grant) begin
          ts_load_req <= 1'b0;
        end
        if (state == LOAD && ts_load_valid) begin
          load_count <= load_count + 5'd1;
        end
      end
    end
  end

  assign ts_load_chan = block_chan;

  for (genvar k = 0; k < NUM_TAPS; k++) begin : gen_tap_load
    assign tap_load[k] = state == LOAD && ts_load_valid && ts_load_index == 4'(k);
  end

  // Block sequence
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (filt_start) begin
          state_next = LOAD;
        end
      end
      LOAD: begin
        if (load_last) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (run_cycle_next == 13'(RUN_CYCLES)) begin
          state_next = SAVE;
        end
      end
      SAVE: begin
        if (ts_save_grant && ts_save_skip) begin
          state_next = IDLE;
        end else if (ts_save_grant) begin
          state_next = BURST;
        end
      end
      default: begin
        if (ts_save_valid && ts_save_index == 4'(NUM_TAPS - 1)) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      filt_done <= 1'b0;
      save_context <= 1'b0;
    end else begin
      state <= state_next;
      filt_done <= state != IDLE && state_next == IDLE;
      save_context <= state == RUN && state_next == SAVE;
    end
  end

  // Bit cadence, held in every stage while the samples of a bit are missing
  assign advance = phase_enable != 4'd0;
  assign run_cycle_next = state == RUN ? run_cycle + 13'(advance) : 13'd0;
  assign bit_real = run_cycle < 13'(4 * BLOCK_BITS);
  assign bit_shift = run_cycle < 13'(4 * SHIFT_BITS);
  assign stall_next = run_cycle_next[1:0] == 2'd0 && run_cycle_next < 13'(4 * BLOCK_BITS) && fifo_count_next == 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_cycle <= '0;
      phase_enable <= '0;
    end else begin
      run_cycle <= run_cycle_next;
      if (state_next == RUN && !stall_next) begin
        phase_enable <= 4'b0001 << run_cycle_next[1:0];
      end else begin
        phase_enable <= '0;
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : gen_phase_gate
    eq_clock_gate u_gate (
      .clk        (clk),
      .enable     (phase_enable[p]),
      .test_enable(test_enable),
      .gated_clk  (phase_clk[p])
    );
  end

  // Clock the shared I and Q stages on two neighbouring phases
  for (genvar p = 0; p < 4; p++) begin : gen_pair_gate
    eq_clock_gate u_gate (
      .clk        (clk),
      .enable     (phase_enable[p] | phase_enable[(p + 1) % 4]),
      .test_enable(test_enable),
      .gated_clk  (pair_clk[p])
    );
  end

  always_ff @(posedge clk) begin
    if (rst || start_pulse) begin
      stage_valid <= '0;
    end else begin
      if (phase_enable[STAGE_LOAD % 4]) begin
        stage_valid[0] <= bit_real;
      end
      for (int k = 1; k < STAGE_LAST; k++) begin
        if (phase_enable[k % 4]) begin
          stage_valid[k] <= stage_valid[k - 1];
        end
      end
    end
  end

  assign y_valid = stage_valid[STAGE_OUTPUT];

  // Number the carrier stages from the cycle after the filter output
  for (genvar p = 0; p < 4; p++) begin : gen_stage_enable
    assign stage_enable[p] = phase_enable[(p + STAGE_OUTPUT + 1) % 4];
  end

  assign tap_update = (phase_enable[STAGE_ACCUMULATE % 4] & stage_valid[STAGE_ACCUMULATE - 1])
                      | (phase_enable[STAGE_LAST % 4] & stage_valid[STAGE_LAST - 1]);

  // Word requests, two words ahead of the delay line
  assign pop = phase_enable[STAGE_LOAD % 4] && bit_real && run_cycle[2];
  assign fetching_next = state_next == LOAD || state_next == RUN;
  assign requested_next = state == IDLE ? 10'd0 : requested + 10'(feed_req && feed_grant);
  assign in_flight_next = in_flight + 2'(feed_req && feed_grant) - 2'(feed_data_valid);
  assign fifo_count_next = fifo_count + 2'(feed_data_valid) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      requested <= '0;
      in_flight <= '0;
      fifo_count <= '0;
      feed_req <= 1'b0;
    end else begin
      requested <= requested_next;
      in_flight <= in_flight_next;
      fifo_count <= fifo_count_next;
      feed_req <= fetching_next && requested_next < 10'(BLOCK_WORDS)
                  && 3'(fifo_count_next) + 3'(in_flight_next) < 3'd2;
    end
  end

  assign feed_desc = block_desc;
  assign feed_word = requested[8:0];

  eq_clock_gate u_fifo_gate (
    .clk        (clk),
    .enable     (feed_data_valid | pop),
    .test_enable(test_enable),
    .gated_clk  (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    if (pop) begin
      fifo_head <= fifo_count == 2'd2 ? fifo_tail : feed_data;
    end else if (fifo_count == 2'd0) begin
      fifo_head <= feed_data;
    end
    if (fifo_count == 2'd2 || (fifo_count == 2'd1 && !pop)) begin
      fifo_tail <= feed_data;
    end
  end

  // Delay line, newest sample first
  assign newest = !bit_real ? 16'd0 : run_cycle[2] ? fifo_head[63:48] : fifo_head[31:16];
  assign second = !bit_real ? 16'd0 : run_cycle[2] ? fifo_head[47:32] : fifo_head[15:0];

  eq_clock_gate u_delay_gate (
    .clk        (clk),
    .enable     (start_pulse | (phase_enable[STAGE_LOAD % 4] & bit_shift)),
    .test_enable(test_enable),
    .gated_clk  (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    for (int k = 0; k < DELAY_LENGTH; k++) begin
      if (start_pulse && k < CONTEXT_SAMPLES) begin
        delay[k] <= block_context ? context_samples[block_chan][k] : 16'd0;
      end else if (k == 0) begin
        delay[k] <= newest;
      end else if (k == 1) begin
        delay[k] <= second;
      end else begin
        delay[k] <= delay[k - 2];
      end
    end
  end

  // Give the lanes the line as it will be after the load stage
  always_comb begin
    for (int k = 0; k < DELAY_LENGTH; k++) begin
      if (!bit_shift) begin
        delay_next[k] = delay[k];
      end else if (k == 0) begin
        delay_next[k] = newest;
      end else if (k == 1) begin
        delay_next[k] = second;
      end else begin
        delay_next[k] = delay[k - 2];
      end
    end
  end

  // Saved samples per channel
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : gen_context
    eq_clock_gate u_context_gate (
      .clk        (clk),
      .enable     (save_context && block_chan == 2'(c)),
      .test_enable(test_enable),
      .gated_clk  (context_clk[c])
    );

    logic [CONTEXT_SAMPLES-1:0][15:0] samples;

    always_ff @(posedge context_clk[c]) begin
      for (int k = 0; k < CONTEXT_SAMPLES; k++) begin
        samples[k] <= delay[REGRESSOR_OFFSET + k];
      end
    end

    assign context_samples[c] = samples;
  end

  // Lanes
  for (genvar k = 0; k < NUM_TAPS; k++) begin : gen_lane
    eq_filter_lane u_lane (
      .clk            (clk),
      .test_enable    (test_enable),
      .operand_clk    (pair_clk[(STAGE_PRODUCT + 3) % 4]),
      .product_clk    (pair_clk[STAGE_PRODUCT % 4]),
      .update_clk     (pair_clk[STAGE_UPDATE % 4]),
      .update_add_clk (pair_clk[STAGE_UPDATE_ADD % 4]),
      .operand_in_phase(phase_enable[(STAGE_PRODUCT + 3) % 4]),
      .tap_update     (tap_update),
      .tap_load       (tap_load[k]),
      .load_tap       (ts_load_tap),
      .sample         (delay[k]),
      .sample_next    (delay_next[k]),
      .regressor      (delay[k + REGRESSOR_OFFSET]),
      .regressor_next (delay_next[k + REGRESSOR_OFFSET]),
      .error          (error_copy[k / 4]),
      .product_sum    (product_sum[k]),
      .product_carry  (product_carry[k]),
      .tap            (lane_tap[k])
    );
  end

  // Add the carry-save products of two lanes. The products fit in 23 bits, so their
  // 25-bit carry-save forms add exactly like the sign-extended products.
  always_comb begin
    for (int m = 0; m < NUM_PAIRS; m++) begin
      pair_total[m] = '0;
      for (int k = 0; k < 2; k++) begin
        if (2 * m + k < NUM_TAPS) begin
          pair_total[m] = pair_total[m] + product_sum[2 * m + k] + product_carry[2 * m + k];
        end
      end
    end
  end

  always_ff @(posedge pair_clk[STAGE_PRODUCT_ADD % 4]) begin
    for (int m = 0; m < NUM_PAIRS; m++) begin
      pair_sum[m] <= pair_total[m];
    end
  end

  // Group sums of four lanes
  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      group_total[g] = pair_sum[2 * g] + pair_sum[2 * g + 1];
    end
  end

  always_ff @(posedge pair_clk[STAGE_GROUP % 4]) begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      group_sum[g] <= group_total[g];
    end
  end

  // Filter sum, rounded at bit 7
  always_comb begin
    filter_total = 27'd64;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      filter_total = filter_total + 27'(signed'(group_sum[g]));
    end
  end

  always_ff @(posedge pair_clk[STAGE_TOTAL % 4]) begin
    filter_sum <= filter_total[26:7];
  end

  // Constant-modulus error
  eq_cm_error u_error (
    .round_clk      (phase_clk[STAGE_ROUND % 4]),
    .output_clk     (phase_clk[STAGE_OUTPUT % 4]),
    .square_clk     (phase_clk[STAGE_SQUARE % 4]),
    .square_add_clk (phase_clk[STAGE_SQUARE_ADD % 4]),
    .distance_clk   (phase_clk[STAGE_DISTANCE % 4]),
    .product_clk    (phase_clk[STAGE_ERROR_PRODUCT % 4]),
    .product_low_clk(phase_clk[STAGE_ERROR_PRODUCT_LOW % 4]),
    .product_add_clk(phase_clk[STAGE_ERROR_PRODUCT_ADD % 4]),
    .shift_clk      (phase_clk[STAGE_SHIFT % 4]),
    .saturate_clk   (phase_clk[STAGE_SATURATE % 4]),
    .reserved_clk   (phase_clk[STAGE_RESERVED % 4]),
    .filter_sum     (filter_sum),
    .modulus        (block_modulus),
    .mu             (block_mu),
    .y              (y),
    .cm_error_reserved(cm_error_reserved)
  );

  // Swap the error parts for the Q part of the update
  assign error_order = phase_enable[(STAGE_BROADCAST + 1) % 4] ? {cm_error_reserved[15:0], cm_error_reserved[31:16]}
                                                                : cm_error_reserved;

  // One copy of the error for each group of four lanes
  always_ff @(posedge pair_clk[STAGE_BROADCAST % 4]) begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      error_copy[g] <= error_order;
    end
  end

  // Tap save burst
  always_ff @(posedge clk) begin
    if (rst) begin
      ts_save_req <= 1'b0;
      ts_save_valid <= 1'b0;
      ts_save_index <= '0;
    end else begin
      if (state == RUN && state_next == SAVE) begin
        ts_save_req <= 1'b1;
      end else if (ts_save_grant) begin
        ts_save_req <= 1'b0;
      end
      if (state == SAVE && ts_save_grant && !ts_save_skip) begin
        ts_save_valid <= 1'b1;
        ts_save_index <= '0;
      end else if (ts_save_valid && ts_save_index != 4'(NUM_TAPS - 1)) begin
        ts_save_index <= ts_save_index + 4'd1;
      end else begin
        ts_save_valid <= 1'b0;
      end
    end
  end

  // Select the next tap of the burst; the index stays in range after the last
  assign save_select = state == SAVE || ts_save_index == 4'(NUM_TAPS - 1) ? 4'd0 : ts_save_index + 4'd1;

  always_ff @(posedge clk) begin
    if (state == SAVE || state == BURST) begin
      ts_save_tap <= lane_tap[save_select];
    end
  end

  assign ts_save_chan = block_chan;

  // Contract checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(filt_start && filt_busy));
      assert (!(feed_data_valid && in_flight == 2'd0));
      assert (!(ts_load_valid && state != LOAD));
      assert (!(pop && fifo_count == 2'd0));
    end
  end

endmodule

// Tap solver

module eq_solver #(
  parameter int NUM_TAPS = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        solve_start,
  input  logic        solve_discard,
  input  logic [1:0]  solve_chan,
  input  logic [23:0] solve_lambda,
  input  logic [4:0]  solve_shift,
  input  logic [4:0]  solve_offset,
  output logic        solve_busy,
  output logic        solve_done,
  output logic [15:0] solve_cycles,

  output logic        resp_free,
  input  logic        resp_valid,
  input  logic [4:0]  resp_lag,
  input  logic [27:0] resp_value,
  output logic        resp_accept,
  input  logic        resp_commit,
  input  logic [31:0] resp_keep,

  output logic        ts_solve_req,
  output logic [1:0]  ts_solve_chan,
  input  logic        ts_solve_grant,
  output logic        ts_solve_valid,
  output logic [3:0]  ts_solve_index,
  output logic [27:0] ts_solve_tap
);

  localparam int LAST_SLOT = 81;
  localparam int LAST_PERIOD = 33;
  localparam int LAST_STEP = 15;
  localparam int SHORT_STEP = 5;

  typedef enum logic [2:0] {
    IDLE,
    FORWARD,
    BINS,
    INVERSE,
    TAP_WAIT,
    TAP_BURST
  } state_t;

  state_t      state;
  logic        work_half;
  logic        input_full;
  logic [31:0] input_keep;
  logic [31:0] work_keep;
  logic [1:0]  chan;
  logic [23:0] lambda;
  logic [4:0]  shift;
  logic [4:0]  offset;

  logic [6:0]  slot;
  logic [1:0]  phase;
  logic [5:0]  period;
  logic [3:0]  step;
  logic        tap_armed;
  logic [4:0]  tap_next;
  logic        tap_valid;
  logic [3:0]  tap_index;
  logic [15:0] cycles;
  logic        done;
  state_t      state_next;
  logic [6:0]  slot_next;
  logic [1:0]  phase_next;
  logic [5:0]  period_next;
  logic [3:0]  step_next;
  logic        tap_armed_next;
  logic [4:0]  tap_next_next;
  logic        tap_valid_next;
  logic [3:0]  tap_index_next;
  logic        done_next;
  logic [5:0]  select_a;
  logic [6:0]  select_b;
  logic        upper_phase;

  logic        transform;
  logic        inverse;
  logic        exec;
  logic        last_slot;
  logic        bin_read;
  logic        bin_write;
  logic        bin_divide;
  logic        period_end;
  logic        burst_read;

  logic        mem_enable;
  logic        mem_write;
  logic        port_read;
  logic        read_last;
  logic [5:0]  mem_address;
  logic [27:0] mem_write_data;
  logic [27:0] mem_read_data;
  logic [27:0] read_word;

  logic        engine_clk;
  logic        divider_clk;
  logic        read_clk;

  logic [4:0]  read_a;
  logic [4:0]  read_b;
  logic [4:0]  write_a;
  logic [4:0]  write_b;
  logic [3:0]  twiddle_index;
  logic signed [13:0] rom_cos;
  logic signed [13:0] rom_sin;
  logic        shift_real;
  logic        shift_imag;
  logic        keep_a;
  logic        keep_b;
  logic        keep_word;
  logic [27:0] masked_word;
  logic signed [13:0] half_a;
  logic signed [15:0] half_u;
  logic        halve_step;
  logic signed [13:0] out_sum;
  logic signed [13:0] out_difference;

  logic [27:0] a_word;
  logic [27:0] a_hold;
  logic [27:0] b_word;
  logic signed [13:0] twiddle_cos;
  logic signed [13:0] twiddle_sin;
  logic signed [13:0] twiddle_minus_sin;
  logic signed [13:0] multiplier_a;
  logic signed [16:0] multiplier_b;
  logic signed [30:0] product;
  logic signed [30:0] first_product;
  logic signed [31:0] twiddled;
  logic signed [15:0] u_real;
  logic signed [15:0] u_imag;
  logic [27:0] out_a;
  logic [27:0] out_b;
  logic signed [31:0] round_value;
  logic signed [31:0] round_constant;
  logic [27:0] divisor;
  logic signed [32:0] saturate_high;
  logic signed [32:0] saturate_low;
  logic signed [13:0] round_shifted;
  logic signed [13:0] round_saturated;
  logic [15:0] reciprocal;
  logic [15:0] reciprocal_hold;
  logic signed [16:0] reciprocal_negated;
  logic        divider_load;

  // Map a butterfly's element: stage level, butterfly number, upper half
  function automatic logic [4:0] element(input logic [2:0] level, input logic [3:0] butterfly,
                                         input logic upper);
    logic [4:0] low_mask;
    logic [4:0] index;
    low_mask = (5'd1 << level) - 5'd1;
    index = ((5'(butterfly) & ~low_mask) << 1) | (5'(butterfly) & low_mask);
    return index | (5'(upper) << level);
  endfunction

  function automatic logic [4:0] bit_reverse(input logic [4:0] index);
    return {index[0], index[1], index[2], index[3], index[4]};
  endfunction

  // Address the forward transform bit-reversed, because the response arrives in lag order.
  // That leaves H bit-reversed in place, which is the input order that the inverse needs, so
  // the bins work in place and the inverse runs on natural addresses.
  function automatic logic [4:0] place(input logic reversed, input logic [4:0] index);
    return reversed ? bit_reverse(index) : index;
  endfunction

  function automatic logic signed [13:0] butterfly_out(input logic signed [13:0] a,
                                                       input logic signed [15:0] u,
                                                       input logic subtract,
                                                       input logic halve);
    logic signed [16:0] total;
    logic signed [16:0] rounded;
    total = (subtract ? 17'(a) - 17'(u) : 17'(a) + 17'(u)) + (halve ? 17'sd1 : 17'sd0);
    rounded = total >>> halve;
    if (rounded > 17'sd8191) begin
      return 14'sd8191;
    end else if (rounded < -17'sd8192) begin
      return -14'sd8192;
    end
    return rounded[13:0];
  endfunction

  // Accept a solve and swap the halves
  wire start = solve_start & (state == IDLE);

  always_ff @(posedge clk) begin
    if (rst) begin
      work_half <= 1'b0;
      input_full <= 1'b0;
    end else begin
      if (start) begin
        work_half <= ~work_half;
      end
      if (resp_commit) begin
        input_full <= 1'b1;
      end else if (start | solve_discard) begin
        input_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (resp_commit) begin
      input_keep <= resp_keep;
    end
    if (start) begin
      work_keep <= input_keep;
      chan <= solve_chan;
      lambda <= solve_lambda;
      shift <= solve_shift;
      offset <= solve_offset;
      round_constant <= (solve_shift == 5'd0) ? 32'sd0 : 32'sd1 <<< (solve_shift - 5'd1);
      saturate_high <= (solve_shift >= 5'd18) ? 33'sh080000000 : 33'sd8192 <<< solve_shift;
      saturate_low <= (solve_shift >= 5'd18) ? -33'sh080000000 : -33'sd8192 <<< solve_shift;
    end
  end

  assign resp_free = ~input_full;

  // Sequence the transforms, the bins and the tap burst. A butterfly takes a slot of four
  // cycles: read a, read b, then write a and b of the butterfly two slots back. A bin period
  // divides one bin while it reads H of the next bin and writes V of the bin before.
  assign transform = (state == FORWARD) | (state == INVERSE);
  assign inverse = (state == INVERSE);
  assign last_slot = (slot == 7'(LAST_SLOT)) & (phase == 2'd3);
  assign period_end = (period == 6'd0 || period == 6'(LAST_PERIOD)) ? (step == 4'(SHORT_STEP))
                                                                     : (step == 4'(LAST_STEP));
  assign bin_read = (state == BINS) & (step == 4'd0) & (period <= 6'd31);
  assign bin_write = (state == BINS) & (step == 4'd5) & (period >= 6'd2);
  assign bin_divide = (state == BINS) & (period >= 6'd1) & (period <= 6'd32);
  assign burst_read = (state == TAP_BURST) & (tap_next < 5'(NUM_TAPS));

  // Give the correlator's response the port. A transform stalls for it only between slots.
  always_comb begin
    case (state)
      IDLE: resp_accept = resp_valid;
      FORWARD, INVERSE: resp_accept = resp_valid & (phase == 2'd0);
      BINS: resp_accept = resp_valid & ~bin_read & ~bin_write;
      TAP_BURST: resp_accept = resp_valid & ~burst_read;
      default: resp_accept = 1'b0;
    endcase
  end

  assign exec = (transform & ~resp_accept) | ((state == BINS) & (step <= 4'(SHORT_STEP)));

  always_comb begin
    state_next = state;
    slot_next = slot;
    phase_next = phase;
    period_next = period;
    step_next = step;
    tap_armed_next = tap_armed;
    tap_next_next = tap_next;
    tap_valid_next = tap_valid;
    tap_index_next = tap_index;
    done_next = 1'b0;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = FORWARD;
          slot_next = '0;
          phase_next = '0;
        end
      end
      FORWARD, INVERSE: begin
        if (exec) begin
          phase_next = phase + 2'd1;
          if (phase == 2'd3) begin
            slot_next = slot + 7'd1;
          end
          if (last_slot) begin
            slot_next = '0;
            period_next = '0;
            step_next = '0;
            tap_armed_next = 1'b0;
            if (inverse) begin
              state_next = TAP_WAIT;
            end else begin
              state_next = BINS;
            end
          end
        end
      end
      BINS: begin
        step_next = step + 4'd1;
        if (period_end) begin
          step_next = '0;
          period_next = period + 6'd1;
          if (period == 6'(LAST_PERIOD)) begin
            state_next = INVERSE;
          end
        end
      end
      TAP_WAIT: begin
        tap_armed_next = 1'b1;
        if (tap_armed & ts_solve_grant) begin
          state_next = TAP_BURST;
          tap_next_next = 5'd2;
          tap_valid_next = 1'b1;
          tap_index_next = '0;
        end
      end
      TAP_BURST: begin
        if (burst_read) begin
          tap_next_next = tap_next + 5'd1;
        end
        tap_index_next = tap_index + 4'd1;
        if (tap_index == 4'(NUM_TAPS - 1)) begin
          tap_valid_next = 1'b0;
          done_next = 1'b1;
          state_next = IDLE;
        end
      end
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      slot <= '0;
      phase <= '0;
      period <= '0;
      step <= '0;
      tap_armed <= 1'b0;
      tap_next <= '0;
      tap_valid <= 1'b0;
      tap_index <= '0;
      done <= 1'b0;
    end else begin
      state <= state_next;
      slot <= slot_next;
      phase <= phase_next;
      period <= period_next;
      step <= step_next;
      tap_armed <= tap_armed_next;
      tap_next <= tap_next_next;
      tap_valid <= tap_valid_next;
      tap_index <= tap_index_next;
      done <= done_next;
    end
  end

  // Decode the next step's operand selects, so that the multiplier starts from local registers
  always_ff @(posedge clk) begin
    logic transform_ahead;
    logic inverse_ahead;
    transform_ahead = (state_next == FORWARD) | (state_next == INVERSE);
    inverse_ahead = (state_next == INVERSE);
    select_a[0] <= transform_ahead & (phase_next == 2'd3);
    select_a[1] <= transform_ahead ? (phase_next <= 2'd1) : (step_next[1:0] == 2'd3);
    select_a[2] <= transform_ahead & (phase_next == 2'd2);
    select_a[3] <= ~transform_ahead & (step_next[1:0] == 2'd0);
    select_a[4] <= ~transform_ahead & (step_next[1:0] == 2'd1);
    select_a[5] <= ~transform_ahead & (step_next[1:0] == 2'd2);
    select_b[0] <= transform_ahead & phase_next[0];
    select_b[1] <= transform_ahead & ~phase_next[0] & (phase_next[1] == inverse_ahead);
    select_b[2] <= transform_ahead & ~phase_next[0] & (phase_next[1] != inverse_ahead);
    select_b[3] <= ~transform_ahead & (step_next[1:0] == 2'd0);
    select_b[4] <= ~transform_ahead & (step_next[1:0] == 2'd1);
    select_b[5] <= ~transform_ahead & (step_next[1:0] == 2'd2);
    select_b[6] <= ~transform_ahead & (step_next[1:0] == 2'd3);
    upper_phase <= (phase_next == 2'd3);
  end

  // Count the cycles of a solve, saturating
  always_ff @(posedge clk) begin
    if (rst) begin
      cycles <= '0;
    end else if (start) begin
      cycles <= 16'd1;
    end else if (solve_busy & (cycles != 16'hffff)) begin
      cycles <= cycles + 16'd1;
    end
  end

  assign solve_busy = (state != IDLE);
  assign solve_done = done;
  assign solve_cycles = cycles;

  // Generate the butterfly addresses of this slot and of the slot two back
  always_comb begin
    logic [6:0] back;
    back = slot - 7'd2;
    read_a = place(~inverse, element(slot[6:4], slot[3:0], 1'b0));
    read_b = place(~inverse, element(slot[6:4], slot[3:0], 1'b1));
    write_a = place(~inverse, element(back[6:4], back[3:0], 1'b0));
    write_b = place(~inverse, element(back[6:4], back[3:0], 1'b1));
    twiddle_index = 4'((slot[3:0] & 4'((5'd1 << slot[6:4]) - 5'd1)) << (3'd4 - slot[6:4]));
  end

  eq_twiddle_rom u_twiddle_rom (
    .index    (twiddle_index),
    .cos_value(rom_cos),
    .sin_value(rom_sin)
  );

  // Halve after stages 3 to 5 of the forward transform and after every inverse stage
  assign shift_real = inverse | (3'((slot - 7'd1) >> 4) >= 3'd2);
  assign shift_imag = inverse | (3'((slot - 7'd2) >> 4) >= 3'd2);

  // Zero the lags that the keep mask drops, as the first stage reads them
  assign keep_a = work_keep[read_a] | inverse | (slot[6:4] != 3'd0);
  assign keep_b = work_keep[read_b] | inverse | (slot[6:4] != 3'd0);

  always_ff @(posedge engine_clk) begin
    keep_word <= (phase == 2'd1) ? keep_a : keep_b;
  end

  assign masked_word = keep_word ? read_word : '0;

  // Drive the working memory port
  always_comb begin
    mem_enable = 1'b0;
    mem_write = 1'b0;
    port_read = 1'b0;
    mem_address = {work_half, 5'd0};
    mem_write_data = out_a;
    if (resp_accept) begin
      mem_enable = 1'b1;
      mem_write = 1'b1;
      mem_address = {~work_half, resp_lag};
      mem_write_data = resp_value;
    end else begin
      case (state)
        FORWARD, INVERSE: begin
          case (phase)
            2'd0: begin
              port_read = (slot < 7'd80);
              mem_address = {work_half, read_a};
            end
            2'd1: begin
              port_read = (slot < 7'd80);
              mem_address = {work_half, read_b};
            end
            2'd2: begin
              mem_write = (slot >= 7'd2);
              mem_address = {work_half, write_a};
            end
            default: begin
              mem_write = (slot >= 7'd2);
              mem_address = {work_half, write_b};
              mem_write_data = out_b;
            end
          endcase
        end
        BINS: begin
          port_read = bin_read;
          mem_write = bin_write;
          mem_address = {work_half, bin_read ? period[4:0] : 5'(period - 6'd2)};
        end
        TAP_WAIT: begin
          // Read tap 0 in every cycle of the request and tap 1 in the cycle of the grant, so
          // that the burst starts in the cycle after the grant
          port_read = 1'b1;
          mem_address = {work_half, offset + 5'(tap_armed & ts_solve_grant)};
        end
        TAP_BURST: begin
          port_read = burst_read;
          mem_address = {work_half, offset + tap_next[4:0]};
        end
        default: begin
        end
      endcase
      mem_enable = port_read | mem_write;
    end
  end

  eq_sram_64x28 u_work_mem (
    .clk         (clk),
    .chip_enable (mem_enable),
    .write_enable(mem_write),
    .address     (mem_address),
    .write_data  (mem_write_data),
    .read_data   (mem_read_data)
  );

  // Register every read word in the cycle after its read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_last <= 1'b0;
    end else begin
      read_last <= port_read & ~resp_accept;
    end
  end

  eq_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_last),
    .test_enable(test_enable),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= mem_read_data;
  end

  // Select the multiplier operands of this step
  assign multiplier_a = ({14{select_a[0]}} & $signed(masked_word[27:14]))
                      | ({14{select_a[1]}} & $signed(b_word[13:0]))
                      | ({14{select_a[2]}} & $signed(b_word[27:14]))
                      | ({14{select_a[3]}} & $signed(a_hold[27:14]))
                      | ({14{select_a[4]}} & $signed(a_hold[13:0]))
                      | ({14{select_a[5]}} & $signed(read_word[27:14]));

  assign multiplier_b = ({17{select_b[0]}} & 17'(twiddle_cos))
                      | ({17{select_b[1]}} & 17'(twiddle_sin))
                      | ({17{select_b[2]}} & 17'(twiddle_minus_sin))
                      | ({17{select_b[3]}} & {1'b0, reciprocal_hold})
                      | ({17{select_b[4]}} & reciprocal_negated)
                      | ({17{select_b[5]}} & 17'($signed(read_word[27:14])))
                      | ({17{select_b[6]}} & 17'($signed(b_word[13:0])));

  // Run the datapath only in cycles that advance the engine
  eq_clock_gate u_engine_gate (
    .clk        (clk),
    .enable     (exec),
    .test_enable(test_enable),
    .gated_clk  (engine_clk)
  );

  eq_chunk_multiplier #(
    .A_WIDTH(14),
    .B_WIDTH(17)
  ) u_multiplier (
    .clk    (engine_clk),
    .a      (multiplier_a),
    .b      (multiplier_b),
    .product(product)
  );

  // Combine each product pair into u = rnd(b W, 13). The second product of each pair comes
  // from the multiplier with its sign applied, so the combination is always a sum.
  assign twiddled = 32'(first_product) + 32'(product);

  // Share one sum and difference between the I parts and the Q parts
  assign half_a = upper_phase ? $signed(a_hold[27:14]) : $signed(a_hold[13:0]);
  assign half_u = upper_phase ? u_real : u_imag;
  assign halve_step = upper_phase ? shift_real : shift_imag;
  assign out_sum = butterfly_out(half_a, half_u, 1'b0, halve_step);
  assign out_difference = butterfly_out(half_a, half_u, 1'b1, halve_step);

  // Shift and saturate a rounded bin product. Compare the unshifted value with the limits
  // scaled by the shift, which were set at the start, so the compare runs beside the shifter.
  assign round_shifted = 14'(round_value >>> shift);

  always_comb begin
    if (33'(round_value) >= saturate_high) begin
      round_saturated = 14'sd8191;
    end else if (33'(round_value) < saturate_low) begin
      round_saturated = -14'sd8192;
    end else begin
      round_saturated = round_shifted;
    end
  end

  // Step the butterfly datapath by phase, or the bin datapath by step
  always_ff @(posedge engine_clk) begin
    if (transform) begin
      case (phase)
        2'd0: begin
          u_imag <= 16'((twiddled + 32'sd4096) >>> 13);
        end
        2'd1: begin
          first_product <= product;
          out_a[13:0] <= out_sum;
          out_b[13:0] <= out_difference;
        end
        2'd2: begin
          u_real <= 16'((twiddled + 32'sd4096) >>> 13);
          a_word <= masked_word;
          a_hold <= a_word;
          twiddle_cos <= rom_cos;
          twiddle_sin <= rom_sin;
          twiddle_minus_sin <= -rom_sin;
        end
        default: begin
          first_product <= product;
          b_word <= masked_word;
          out_a[27:14] <= out_sum;
          out_b[27:14] <= out_difference;
        end
      endcase
    end else begin
      case (step)
        4'd0: begin
          reciprocal_negated <= -17'(reciprocal_hold);
        end
        4'd2: begin
          round_value <= 32'(product) + round_constant;
          a_hold <= b_word;
          b_word <= read_word;
        end
        4'd3: begin
          round_value <= 32'(product) + round_constant;
          out_a[27:14] <= round_saturated;
        end
        4'd4: begin
          first_product <= product + 31'(lambda);
          out_a[13:0] <= round_saturated;
        end
        4'd5: begin
          divisor <= 28'(first_product) + 28'(product);
        end
        default: begin
        end
      endcase
    end
  end

  // Divide 2^30 by each bin's power, overlapped with its neighbours
  eq_clock_gate u_divider_gate (
    .clk        (clk),
    .enable     (bin_divide),
    .test_enable(test_enable),
    .gated_clk  (divider_clk)
  );

  always_ff @(posedge clk) begin
    divider_load <= (state == BINS) & period_end;
  end

  eq_divider u_divider (
    .clk       (divider_clk),
    .load      (divider_load),
    .divisor_in(divisor),
    .quotient  (reciprocal)
  );

  always_ff @(posedge divider_clk) begin
    if (step == 4'(LAST_STEP)) begin
      reciprocal_hold <= reciprocal;
    end
  end

  // Write the tap window to the slot in one burst
  assign ts_solve_req = (state == TAP_WAIT) & tap_armed;
  assign ts_solve_chan = chan;
  assign ts_solve_valid = tap_valid;
  assign ts_solve_index = tap_index;
  assign ts_solve_tap = read_word;

  // Check the job contract
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(solve_start && (state != IDLE)));
      assert (!(solve_start && !input_full));
      assert (!(solve_discard && (!input_full || solve_start)));
      assert (!(resp_commit && input_full));
      assert (!(resp_valid && input_full));
    end
  end

endmodule

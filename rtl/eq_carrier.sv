// Carrier loop

module eq_carrier (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic [3:0]  stage_enable,
  input  logic        carrier_load,
  input  logic        carrier_save,
  input  logic [1:0]  carrier_chan,
  input  logic        carrier_solved,
  input  logic        carrier_context,
  input  logic [4:0]  carrier_kp,
  input  logic [4:0]  carrier_ki,
  input  logic [23:0] y,
  input  logic        y_valid,
  output logic        z_valid,
  output logic [1:0]  z_chan,
  output logic        z_block_start,
  output logic [11:0] z_i,
  output logic [11:0] z_q
);

  import eq_pkg::NUM_CHANNELS;

  // Stage phases within the bit, from the cycle after the filter output.
  // The loop closes in eight cycles: the NCO of bit n sets the phase of
  // bit n + 2.
  localparam int PHASE_ROTATE = 0;
  localparam int PHASE_ROTATE_ADD = 1;
  localparam int PHASE_DETECT = 2;
  localparam int PHASE_LOOP_FILTER = 3;
  localparam int PHASE_NCO = 0;
  localparam int PHASE_TABLE = 1;
  localparam int PHASE_TABLE_SIGN = 2;
  localparam int PHASE_TABLE_OUT = 3;

  logic [3:0] phase_clk;
  logic       integ_clk;
  logic       nco_clk;
  logic [NUM_CHANNELS-1:0] context_clk;

  logic signed [11:0] y_i;
  logic signed [11:0] y_q;

  logic [23:0] rotate_sum_i;
  logic [23:0] rotate_carry_i;
  logic [23:0] rotate_sum_q;
  logic [23:0] rotate_carry_q;
  logic [23:0] next_rotate_sum_i;
  logic [23:0] next_rotate_carry_i;
  logic [23:0] next_rotate_sum_q;
  logic [23:0] next_rotate_carry_q;

  // Only the bits above the rounding point form z
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] rotated_i;
  logic [23:0] rotated_q;
  /* verilator lint_on UNUSEDSIGNAL */

  logic signed [11:0] derotated_i;
  logic signed [11:0] derotated_q;
  logic               negate_q;
  logic               negate_i;
  logic signed [13:0] detector_q;
  logic signed [13:0] detector_i;
  logic signed [13:0] phase_error;
  logic signed [13:0] detected_error;

  logic signed [23:0] integ;
  logic signed [24:0] integ_sum;
  logic signed [23:0] integ_next;
  // The NCO wraps at 16 bits, so the upper bits of both terms are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [22:0] proportional_shifted;
  logic signed [24:0] integral_shifted;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] proportional_floor;
  logic        proportional_round;
  logic [15:0] integral_floor;
  logic        integral_round;

  logic [15:0] theta;
  logic [15:0] theta_next;
  logic [15:0] theta_previous;
  logic [1:0]  preload_count;
  logic        preload;

  logic [10:0] rising;
  logic [10:0] falling;
  logic [10:0] table_rising;
  logic [10:0] table_falling;
  logic [1:0]  table_quadrant;
  logic [11:0] table_cos;
  logic [11:0] table_sin;
  logic [5:0][2:0] next_cos_digits;
  logic [5:0][2:0] next_sin_digits;
  logic [5:0][2:0] cos_digits;
  logic [5:0][2:0] sin_digits;

  logic valid_rotate;
  logic valid_detect;
  logic valid_loop_filter;
  logic first_pending;

  logic [15:0] saved_theta0 [NUM_CHANNELS];
  logic [15:0] saved_theta1 [NUM_CHANNELS];
  logic [23:0] saved_integ [NUM_CHANNELS];
  logic        restore_theta;

  assign y_i = y[23:12];
  assign y_q = y[11:0];

  // Stage clocks
  for (genvar p = 0; p < 4; p++) begin : gen_phase_gate
    eq_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_enable[p]),
      .test_enable(test_enable),
      .gated_clk  (phase_clk[p])
    );
  end

  // Valid flags
  always_ff @(posedge clk) begin
    if (rst || carrier_load) begin
      valid_rotate <= 1'b0;
      valid_detect <= 1'b0;
      valid_loop_filter <= 1'b0;
    end else begin
      if (stage_enable[PHASE_ROTATE_ADD]) begin
        valid_rotate <= y_valid;
      end
      if (stage_enable[PHASE_DETECT]) begin
        valid_detect <= valid_rotate;
      end
      if (stage_enable[PHASE_LOOP_FILTER]) begin
        valid_loop_filter <= valid_detect;
      end
    end
  end

  // Derotator, partial products with the rounding constant
  eq_booth_sum #(
    .MULTIPLICAND_WIDTH(12),
    .MULTIPLIER_WIDTH  (12),
    .NUM_PRODUCTS      (2),
    .NEGATE_SECOND     (1'b0),
    .OUT_WIDTH         (24),
    .ADDEND            (1024)
  ) u_rotate_i (
    .multiplicand({y_q, y_i}),
    .digits      ({sin_digits, cos_digits}),
    .sum_bits    (next_rotate_sum_i),
    .carry_bits  (next_rotate_carry_i)
  );

  eq_booth_sum #(
    .MULTIPLICAND_WIDTH(12),
    .MULTIPLIER_WIDTH  (12),
    .NUM_PRODUCTS      (2),
    .NEGATE_SECOND     (1'b1),
    .OUT_WIDTH         (24),
    .ADDEND            (1024)
  ) u_rotate_q (
    .multiplicand({y_i, y_q}),
    .digits      ({sin_digits, cos_digits}),
    .sum_bits    (next_rotate_sum_q),
    .carry_bits  (next_rotate_carry_q)
  );

  always_ff @(posedge phase_clk[PHASE_ROTATE]) begin
    rotate_sum_i <= next_rotate_sum_i;
    rotate_carry_i <= next_rotate_carry_i;
    rotate_sum_q <= next_rotate_sum_q;
    rotate_carry_q <= next_rotate_carry_q;
  end

  // Derotator, final add and saturation
  assign rotated_i = rotate_sum_i + rotate_carry_i;
  assign rotated_q = rotate_sum_q + rotate_carry_q;

  always_ff @(posedge phase_clk[PHASE_ROTATE_ADD]) begin
    derotated_i <= saturate_z(rotated_i[23:11]);
    derotated_q <= saturate_z(rotated_q[23:11]);
  end

  // Phase detector. Each negation is written as an inversion and a carry in,
  // so that the error and the integrator sum each need one carry-save adder.
  assign negate_q = derotated_i[11];
  assign negate_i = !derotated_q[11];
  assign detector_q = 14'(signed'(derotated_q ^ {12{negate_q}}));
  assign detector_i = 14'(signed'(derotated_i ^ {12{negate_i}}));
  assign phase_error = detector_q + detector_i + 14'(negate_q) + 14'(negate_i);

  // Add the error to the integrator here, where the stage has room
  always_ff @(posedge phase_clk[PHASE_DETECT]) begin
    detected_error <= phase_error;
    integ_sum <= 25'(integ) + 25'(detector_q) + 25'(detector_i) + 25'(negate_q) + 25'(negate_i);
  end

  // Loop filter
  assign integ_next = saturate_integ(integ_sum);
  assign proportional_shifted = signed'({detected_error, 9'd0}) >>> carrier_kp;
  assign integral_shifted = signed'({integ_next, 1'b0}) >>> carrier_ki;

  always_ff @(posedge phase_clk[PHASE_LOOP_FILTER]) begin
    proportional_floor <= proportional_shifted[16:1];
    proportional_round <= proportional_shifted[0];
    integral_floor <= integral_shifted[16:1];
    integral_round <= integral_shifted[0];
  end

  eq_clock_gate u_integ_gate (
    .clk        (clk),
    .enable     (carrier_load | (stage_enable[PHASE_LOOP_FILTER] & valid_detect)),
    .test_enable(test_enable),
    .gated_clk  (integ_clk)
  );

  always_ff @(posedge integ_clk) begin
    if (carrier_load) begin
      integ <= carrier_context ? saved_integ[carrier_chan] : '0;
    end else begin
      integ <= integ_next;
    end
  end

  // NCO, loading theta_0 and theta_1 in the first two NCO slots of a block
  assign preload = preload_count != 2'd0;
  assign restore_theta = carrier_context & !carrier_solved;

  always_ff @(posedge clk) begin
    if (rst) begin
      preload_count <= 2'd0;
    end else if (carrier_load) begin
      preload_count <= 2'd2;
    end else if (stage_enable[PHASE_NCO] && preload) begin
      preload_count <= preload_count - 2'd1;
    end
  end

  eq_clock_gate u_nco_gate (
    .clk        (clk),
    .enable     (stage_enable[PHASE_NCO] & (preload | valid_loop_filter)),
    .test_enable(test_enable),
    .gated_clk  (nco_clk)
  );

  always_comb begin
    if (preload_count == 2'd2) begin
      theta_next = restore_theta ? saved_theta0[carrier_chan] : '0;
    end else if (preload) begin
      theta_next = restore_theta ? saved_theta1[carrier_chan] : '0;
    end else begin
      theta_next = theta + proportional_floor + integral_floor + 16'(proportional_round) + 16'(integral_round);
    end
  end

  always_ff @(posedge nco_clk) begin
    theta_previous <= theta;
    theta <= theta_next;
  end

  // Sine and cosine table
  eq_sine_table u_table (
    .index  (theta[13:6]),
    .rising (rising),
    .falling(falling)
  );

  always_ff @(posedge phase_clk[PHASE_TABLE]) begin
    table_rising <= rising;
    table_falling <= falling;
    table_quadrant <= theta[15:14];
  end

  always_ff @(posedge phase_clk[PHASE_TABLE_SIGN]) begin
    case (table_quadrant)
      2'd0: begin
        table_sin <= 12'(table_rising);
        table_cos <= 12'(table_falling);
      end
      2'd1: begin
        table_sin <= 12'(table_falling);
        table_cos <= -12'(table_rising);
      end
      2'd2: begin
        table_sin <= -12'(table_rising);
        table_cos <= -12'(table_falling);
      end
      default: begin
        table_sin <= -12'(table_falling);
        table_cos <= 12'(table_rising);
      end
    endcase
  end

  // Encode the table values on their way into the derotator
  eq_booth_encode #(.WIDTH(12)) u_cos_encode (
    .value (table_cos),
    .digits(next_cos_digits)
  );

  eq_booth_encode #(.WIDTH(12)) u_sin_encode (
    .value (table_sin),
    .digits(next_sin_digits)
  );

  always_ff @(posedge phase_clk[PHASE_TABLE_OUT]) begin
    cos_digits <= next_cos_digits;
    sin_digits <= next_sin_digits;
  end

  // Output flags
  always_ff @(posedge clk) begin
    if (rst) begin
      z_valid <= 1'b0;
      z_block_start <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      z_valid <= stage_enable[PHASE_ROTATE_ADD] & y_valid;
      z_block_start <= stage_enable[PHASE_ROTATE_ADD] & y_valid & first_pending;
      if (carrier_load) begin
        first_pending <= 1'b1;
      end else if (stage_enable[PHASE_ROTATE_ADD] && y_valid) begin
        first_pending <= 1'b0;
      end
    end
  end

  assign z_chan = carrier_chan;
  assign z_i = derotated_i;
  assign z_q = derotated_q;

  // Saved loop state per channel
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : gen_context
    eq_clock_gate u_context_gate (
      .clk        (clk),
      .enable     (carrier_save && carrier_chan == 2'(c)),
      .test_enable(test_enable),
      .gated_clk  (context_clk[c])
    );

    logic [15:0] theta0;
    logic [15:0] theta1;
    logic [23:0] integ_value;

    always_ff @(posedge context_clk[c]) begin
      theta0 <= theta_previous;
      theta1 <= theta;
      integ_value <= integ;
    end

    assign saved_theta0[c] = theta0;
    assign saved_theta1[c] = theta1;
    assign saved_integ[c] = integ_value;
  end

  function automatic logic [11:0] saturate_z(logic signed [12:0] value);
    if (value > 13'sd2047) begin
      return 12'h7ff;
    end
    if (value < -13'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  function automatic logic [23:0] saturate_integ(logic signed [24:0] value);
    if (value > 25'sd8388607) begin
      return 24'h7fffff;
    end
    if (value < -25'sd8388608) begin
      return 24'h800000;
    end
    return value[23:0];
  endfunction

endmodule

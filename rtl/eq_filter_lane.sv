// Equalizer filter lane

module eq_filter_lane (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        operand_clk,
  input  logic        product_clk,
  input  logic        update_clk,
  input  logic        update_add_clk,
  input  logic        operand_in_phase,
  input  logic        tap_update,
  input  logic        tap_load,
  input  logic [27:0] load_tap,
  input  logic [15:0] sample,
  input  logic [15:0] sample_next,
  input  logic [15:0] regressor,
  input  logic [15:0] regressor_next,
  input  logic [31:0] error,
  output logic [24:0] product_sum,
  output logic [24:0] product_carry,
  output logic [27:0] tap
);

  logic        tap_clk;
  logic [13:0] tap_i;
  logic [13:0] tap_q;

  logic [7:0]  first_multiplier;
  logic [7:0]  second_multiplier;
  logic [3:0]  second_sign;
  logic [3:0][2:0] first_digits;
  logic [3:0][2:0] second_magnitude_digits;
  logic [3:0][2:0] second_digits;
  logic [24:0] next_product_sum;
  logic [24:0] next_product_carry;

  logic [3:0]  regressor_q_sign;
  logic [3:0][2:0] regressor_i_digits;
  logic [3:0][2:0] regressor_q_magnitude_digits;
  logic [3:0][2:0] regressor_q_digits;
  logic [24:0] update_sum;
  logic [24:0] update_carry;
  logic [24:0] next_update_sum;
  logic [24:0] next_update_carry;

  // Only the bits above the rounding point form the update
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] update_total;
  /* verilator lint_on UNUSEDSIGNAL */

  logic signed [14:0] delta;
  logic signed [15:0] updated;

  assign tap = {tap_i, tap_q};

  // Register the operands of the product and update stages a cycle ahead, so that
  // both start from local registers instead of the shared phase select. The I part
  // comes from the line being loaded and the Q part follows one cycle later.
  always_ff @(posedge operand_clk) begin
    if (operand_in_phase) begin
      first_multiplier <= sample_next[15:8];
      second_multiplier <= sample_next[7:0];
    end else begin
      first_multiplier <= sample[7:0];
      second_multiplier <= sample[15:8];
    end

    // Negate tap_q * sample_q in the I part and the second update product in the Q part
    for (int j = 0; j < 4; j++) begin
      if (operand_in_phase) begin
        second_sign[j] <= !sample_next[2 * j + 1];
        regressor_q_sign[j] <= regressor_next[2 * j + 1];
      end else begin
        second_sign[j] <= sample[2 * j + 9];
        regressor_q_sign[j] <= !regressor[2 * j + 1];
      end
    end
  end

  eq_booth_encode #(.WIDTH(8)) u_first_encode (
    .value (first_multiplier),
    .digits(first_digits)
  );

  eq_booth_encode #(.WIDTH(8)) u_second_encode (
    .value (second_multiplier),
    .digits(second_magnitude_digits)
  );

  for (genvar j = 0; j < 4; j++) begin : gen_second_sign
    assign second_digits[j] = {second_sign[j], second_magnitude_digits[j][1:0]};
  end

  // Filter product in carry-save form, wide enough for the group sums
  eq_booth_sum #(
    .MULTIPLICAND_WIDTH(14),
    .MULTIPLIER_WIDTH  (8),
    .NUM_PRODUCTS      (2),
    .NEGATE_SECOND     (1'b0),
    .OUT_WIDTH         (25),
    .ADDEND            (0)
  ) u_product (
    .multiplicand({tap_q, tap_i}),
    .digits      ({second_digits, first_digits}),
    .sum_bits    (next_product_sum),
    .carry_bits  (next_product_carry)
  );

  always_ff @(posedge product_clk) begin
    product_sum <= next_product_sum;
    product_carry <= next_product_carry;
  end

  // Update product e * conj(x), rounded at bit 10
  eq_booth_encode #(.WIDTH(8)) u_regressor_i_encode (
    .value (regressor[15:8]),
    .digits(regressor_i_digits)
  );

  eq_booth_encode #(.WIDTH(8)) u_regressor_q_encode (
    .value (regressor[7:0]),
    .digits(regressor_q_magnitude_digits)
  );

  for (genvar j = 0; j < 4; j++) begin : gen_regressor_sign
    assign regressor_q_digits[j] = {regressor_q_sign[j], regressor_q_magnitude_digits[j][1:0]};
  end

  eq_booth_sum #(
    .MULTIPLICAND_WIDTH(16),
    .MULTIPLIER_WIDTH  (8),
    .NUM_PRODUCTS      (2),
    .NEGATE_SECOND     (1'b0),
    .OUT_WIDTH         (25),
    .ADDEND            (512)
  ) u_update (
    .multiplicand({error[15:0], error[31:16]}),
    .digits      ({regressor_q_digits, regressor_i_digits}),
    .sum_bits    (next_update_sum),
    .carry_bits  (next_update_carry)
  );

  always_ff @(posedge update_clk) begin
    update_sum <= next_update_sum;
    update_carry <= next_update_carry;
  end

  // Update product, final add
  assign update_total = update_sum + update_carry;

  always_ff @(posedge update_add_clk) begin
    delta <= update_total[24:10];
  end

  // Accumulate the update
  assign updated = 16'(signed'(tap_i)) + 16'(delta);

  eq_clock_gate u_tap_gate (
    .clk        (clk),
    .enable     (tap_update | tap_load),
    .test_enable(test_enable),
    .gated_clk  (tap_clk)
  );

  // Rotate the tap through one adder on two edges. The first edge puts the
  // new I part in tap_q, the second moves it back with the new Q part.
  always_ff @(posedge tap_clk) begin
    if (tap_load) begin
      tap_i <= load_tap[27:14];
      tap_q <= load_tap[13:0];
    end else begin
      tap_i <= tap_q;
      tap_q <= saturate(updated);
    end
  end

  function automatic logic [13:0] saturate(logic signed [15:0] value);
    if (value > 16'sd8191) begin
      return 14'h1fff;
    end
    if (value < -16'sd8192) begin
      return 14'h2000;
    end
    return value[13:0];
  endfunction

endmodule

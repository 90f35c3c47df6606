// Constant-modulus error

module eq_cm_error (
  input  logic        round_clk,
  input  logic        output_clk,
  input  logic        square_clk,
  input  logic        square_add_clk,
  input  logic        distance_clk,
  input  logic        product_clk,
  input  logic        product_low_clk,
  input  logic        product_add_clk,
  input  logic        shift_clk,
  input  logic        saturate_clk,
  input  logic        reserved_clk,
  input  logic [19:0] filter_sum,
  input  logic [23:0] modulus,
  input  logic [5:0]  mu,
  output logic [23:0] y,
  output logic [31:0] cm_error_reserved
);

  logic [11:0]        y_saturated;
  logic [11:0]        y_i_early;
  logic signed [11:0] y_i;
  logic signed [11:0] y_q;
  logic [5:0][2:0] y_i_digits;
  logic [5:0][2:0] y_q_digits;

  logic [23:0] square_sum;
  logic [23:0] square_carry;
  logic [23:0] next_square_sum;
  logic [23:0] next_square_carry;
  logic [23:0] magnitude;
  logic signed [24:0] distance;

  logic [35:0] product_sum_i;
  logic [35:0] product_carry_i;
  logic [35:0] product_sum_q;
  logic [35:0] product_carry_q;
  logic [35:0] next_product_sum_i;
  logic [35:0] next_product_carry_i;
  logic [35:0] next_product_sum_q;
  logic [35:0] next_product_carry_q;
  logic [17:0] product_low_i;
  logic [17:0] product_low_q;
  logic        product_low_carry_i;
  logic        product_low_carry_q;
  logic [17:0] product_high_sum_i;
  logic [17:0] product_high_carry_i;
  logic [17:0] product_high_sum_q;
  logic [17:0] product_high_carry_q;
  logic [17:0] product_high_i;
  logic [17:0] product_high_q;
  logic signed [35:0] product_i;
  logic signed [35:0] product_q;

  logic signed [36:0] shifted_i;
  logic signed [36:0] shifted_q;
  logic [15:0] error_i;
  logic [15:0] error_q;
  logic [31:0] cm_error;

  assign y = {y_i, y_q};

  // Saturate the rounded sum to y, the I part one cycle before the Q part
  assign y_saturated = saturate_y(filter_sum);

  always_ff @(posedge round_clk) begin
    y_i_early <= y_saturated;
  end

  // Hold y for a whole bit, because the error product reads it four cycles on
  always_ff @(posedge output_clk) begin
    y_i <= y_i_early;
    y_q <= y_saturated;
  end

  // Power of y
  eq_booth_encode #(.WIDTH(12)) u_y_i_encode (
    .value (y_i),
    .digits(y_i_digits)
  );

  eq_booth_encode #(.WIDTH(12)) u_y_q_encode (
    .value (y_q),
    .digits(y_q_digits)
  );

  eq_booth_sum #(
    .MULTIPLICAND_WIDTH(12),
    .MULTIPLIER_WIDTH  (12),
    .NUM_PRODUCTS      (2),
    .NEGATE_SECOND     (1'b0),
    .OUT_WIDTH         (24),
    .ADDEND            (0)
  ) u_square (
    .multiplicand({y_q, y_i}),
    .digits      ({y_q_digits, y_i_digits}),
    .sum_bits    (next_square_sum),
    .carry_bits  (next_square_carry)
  );

  always_ff @(posedge square_clk) begin
    square_sum <= next_square_sum;
    square_carry <= next_square_carry;
  end

  always_ff @(posedge square_add_clk) begin
    magnitude <= square_sum + square_carry;
  end

  // Distance from the modulus
  always_ff @(posedge distance_clk) begin
    distance <= signed'({1'b0, modulus}) - signed'({1'b0, magnitude});
  end

  // Error product y * r
  eq_booth_sum #(
    .MULTIPLICAND_WIDTH(25),
    .MULTIPLIER_WIDTH  (12),
    .NUM_PRODUCTS      (1),
    .NEGATE_SECOND     (1'b0),
    .OUT_WIDTH         (36),
    .ADDEND            (0)
  ) u_product_i (
    .multiplicand(distance),
    .digits      (y_i_digits),
    .sum_bits    (next_product_sum_i),
    .carry_bits  (next_product_carry_i)
  );

  eq_booth_sum #(
    .MULTIPLICAND_WIDTH(25),
    .MULTIPLIER_WIDTH  (12),
    .NUM_PRODUCTS      (1),
    .NEGATE_SECOND     (1'b0),
    .OUT_WIDTH         (36),
    .ADDEND            (0)
  ) u_product_q (
    .multiplicand(distance),
    .digits      (y_q_digits),
    .sum_bits    (next_product_sum_q),
    .carry_bits  (next_product_carry_q)
  );

  always_ff @(posedge product_clk) begin
    product_sum_i <= next_product_sum_i;
    product_carry_i <= next_product_carry_i;
    product_sum_q <= next_product_sum_q;
    product_carry_q <= next_product_carry_q;
  end

  // Final add in two halves, the low half first with its carry
  always_ff @(posedge product_low_clk) begin
    {product_low_carry_i, product_low_i} <= 19'(product_sum_i[17:0]) + 19'(product_carry_i[17:0]);
    {product_low_carry_q, product_low_q} <= 19'(product_sum_q[17:0]) + 19'(product_carry_q[17:0]);
    product_high_sum_i <= product_sum_i[35:18];
    product_high_carry_i <= product_carry_i[35:18];
    product_high_sum_q <= product_sum_q[35:18];
    product_high_carry_q <= product_carry_q[35:18];
  end

  assign product_high_i = product_high_sum_i + product_high_carry_i + 18'(product_low_carry_i);
  assign product_high_q = product_high_sum_q + product_high_carry_q + 18'(product_low_carry_q);

  always_ff @(posedge product_add_clk) begin
    product_i <= {product_high_i, product_low_i};
    product_q <= {product_high_q, product_low_q};
  end

  // Shift by mu, keeping the last bit shifted out in bit 0 for the rounding
  always_ff @(posedge shift_clk) begin
    shifted_i <= signed'({product_i, 1'b0}) >>> mu;
    shifted_q <= signed'({product_q, 1'b0}) >>> mu;
  end

  // Round and saturate the error
  assign error_i = saturate_error(shifted_i[36:1] + 36'(shifted_i[0]));
  assign error_q = saturate_error(shifted_q[36:1] + 36'(shifted_q[0]));

  always_ff @(posedge saturate_clk) begin
    cm_error <= {error_i, error_q};
  end

  // Keep this stage a bare register, because the compare and select of the
  // reserved constant-modulus bound go between these two registers.
  always_ff @(posedge reserved_clk) begin
    cm_error_reserved <= cm_error;
  end

  function automatic logic [11:0] saturate_y(logic signed [19:0] value);
    if (value > 20'sd2047) begin
      return 12'h7ff;
    end
    if (value < -20'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  function automatic logic [15:0] saturate_error(logic signed [35:0] value);
    if (value > 36'sd32767) begin
      return 16'h7fff;
    end
    if (value < -36'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

endmodule

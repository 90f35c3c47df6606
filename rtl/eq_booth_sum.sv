// Booth product sum in carry-save form

module eq_booth_sum #(
  parameter int MULTIPLICAND_WIDTH = 14,
  parameter int MULTIPLIER_WIDTH = 8,
  parameter int NUM_PRODUCTS = 2,
  parameter bit NEGATE_SECOND = 1'b0,
  parameter int OUT_WIDTH = 23,
  parameter longint ADDEND = 0
) (
  input  logic [NUM_PRODUCTS-1:0][MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [NUM_PRODUCTS-1:0][MULTIPLIER_WIDTH/2-1:0][2:0] digits,
  output logic [OUT_WIDTH-1:0]                            sum_bits,
  output logic [OUT_WIDTH-1:0]                            carry_bits
);

  localparam int A = MULTIPLICAND_WIDTH;
  localparam int DIGITS = MULTIPLIER_WIDTH / 2;
  localparam int PRODUCT_ROWS = NUM_PRODUCTS * DIGITS;

  // Every partial product row carries its sign bit inverted, which turns the
  // sign extension into one constant. The constant also holds the addend.
  function automatic logic [OUT_WIDTH-1:0] constant_row();
    longint value;
    value = ADDEND;
    for (int p = 0; p < NUM_PRODUCTS; p++) begin
      for (int j = 0; j < DIGITS; j++) begin
        if (A + 2 * j < 63) begin
          value = value - (longint'(1) << (A + 2 * j));
        end
      end
    end
    return OUT_WIDTH'(value);
  endfunction

  function automatic logic [OUT_WIDTH-1:0] negate_mask();
    logic [OUT_WIDTH-1:0] mask;
    mask = '0;
    for (int j = 0; j < DIGITS; j++) begin
      if (2 * j < OUT_WIDTH) begin
        mask[2 * j] = 1'b1;
      end
    end
    return mask;
  endfunction

  localparam logic [OUT_WIDTH-1:0] CONSTANT = constant_row();
  localparam bit SEPARATE_CONSTANT = (CONSTANT & negate_mask()) != '0;
  localparam int NUM_ROWS = PRODUCT_ROWS + NUM_PRODUCTS + (SEPARATE_CONSTANT ? 1 : 0);

  // Row counts of the 3:2 compressor levels
  function automatic int rows_at(int level);
    int count;
    count = NUM_ROWS;
    for (int i = 0; i < level; i++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  function automatic int level_offset(int level);
    int offset;
    offset = 0;
    for (int i = 0; i < level; i++) begin
      offset += rows_at(i);
    end
    return offset;
  endfunction

  localparam int LEVELS = level_count();
  localparam int NUM_NODES = level_offset(LEVELS + 1);

  logic [OUT_WIDTH-1:0] node [NUM_NODES];
  logic [NUM_PRODUCTS-1:0][OUT_WIDTH-1:0] negate_row;

  // Form the partial product rows
  for (genvar p = 0; p < NUM_PRODUCTS; p++) begin : gen_product
    logic [A-1:0] operand;
    logic [DIGITS-1:0] negative;

    assign operand = multiplicand[p];

    // A negated product flips the sign of every digit
    for (genvar j = 0; j < DIGITS; j++) begin : gen_digit
      logic one;
      logic two;
      logic [A:0] magnitude;
      logic [A:0] signed_row;

      assign one = digits[p][j][0];
      assign two = digits[p][j][1];
      assign negative[j] = digits[p][j][2] ^ ((p == 1) && NEGATE_SECOND);

      // Select the multiple, then invert for a negative digit
      assign magnitude = two ? {operand, 1'b0} : one ? {operand[A-1], operand} : '0;
      assign signed_row = magnitude ^ {(A + 1){negative[j]}};
      assign node[p * DIGITS + j] = OUT_WIDTH'({!signed_row[A], signed_row[A-1:0]}) << (2 * j);
    end

    // Place the +1 of every inverted row
    for (genvar bit_index = 0; bit_index < OUT_WIDTH; bit_index++) begin : gen_negate_bit
      if (bit_index % 2 == 0 && bit_index / 2 < DIGITS) begin : gen_digit_bit
        assign negate_row[p][bit_index] = negative[bit_index / 2];
      end else begin : gen_zero_bit
        assign negate_row[p][bit_index] = 1'b0;
      end
    end
  end

  // Add the constant to the first +1 row when their bits do not meet
  if (SEPARATE_CONSTANT) begin : gen_constant_row
    assign node[PRODUCT_ROWS] = negate_row[0];
    assign node[NUM_ROWS - 1] = CONSTANT;
  end else begin : gen_constant_merged
    assign node[PRODUCT_ROWS] = negate_row[0] | CONSTANT;
  end

  if (NUM_PRODUCTS > 1) begin : gen_second_negate
    assign node[PRODUCT_ROWS + 1] = negate_row[1];
  end

  // Compress three rows into two at each level
  for (genvar level = 1; level <= LEVELS; level++) begin : gen_level
    localparam int INPUTS = rows_at(level - 1);
    localparam int FIRST_IN = level_offset(level - 1);
    localparam int FIRST_OUT = level_offset(level);

    for (genvar g = 0; g < INPUTS / 3; g++) begin : gen_compress
      logic [OUT_WIDTH-1:0] a;
      logic [OUT_WIDTH-1:0] b;
      logic [OUT_WIDTH-1:0] c;
      // The carry out of the top bit falls outside the modulo-2^OUT_WIDTH sum
      /* verilator lint_off UNUSEDSIGNAL */
      logic [OUT_WIDTH-1:0] majority;
      /* verilator lint_on UNUSEDSIGNAL */

      assign a = node[FIRST_IN + 3 * g];
      assign b = node[FIRST_IN + 3 * g + 1];
      assign c = node[FIRST_IN + 3 * g + 2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign node[FIRST_OUT + 2 * g] = a ^ b ^ c;
      assign node[FIRST_OUT + 2 * g + 1] = {majority[OUT_WIDTH-2:0], 1'b0};
    end

    for (genvar g = 0; g < INPUTS % 3; g++) begin : gen_pass
      assign node[FIRST_OUT + 2 * (INPUTS / 3) + g] = node[FIRST_IN + 3 * (INPUTS / 3) + g];
    end
  end

  assign sum_bits = node[level_offset(LEVELS)];
  assign carry_bits = node[level_offset(LEVELS) + 1];

endmodule

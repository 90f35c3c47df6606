// Two-stage signed squarer

module eq_squarer #(
  parameter int WIDTH = 14
) (
  input  logic                      clk,
  input  logic signed [WIDTH-1:0]   value,
  output logic [2*WIDTH-3:0]        square
);

  localparam int LOW_WIDTH = WIDTH - 1;
  localparam int SQUARE_WIDTH = 2 * WIDTH - 2;
  localparam int ROWS = LOW_WIDTH + 2;
  localparam int GROUP_ROWS = 4;
  localparam int GROUPS = (ROWS + GROUP_ROWS - 1) / GROUP_ROWS;

  logic [LOW_WIDTH-1:0]    low;
  logic                    sign;
  logic [SQUARE_WIDTH-1:0] row [ROWS];
  logic [SQUARE_WIDTH-1:0] group_total [GROUPS];
  logic [SQUARE_WIDTH-1:0] group_sum [GROUPS];
  logic [SQUARE_WIDTH-1:0] total;

  assign low = value[LOW_WIDTH-1:0];
  assign sign = value[WIDTH-1];

  // Fold the symmetric partial products: row i is bit i times 2^2i plus twice the bits above it
  always_comb begin
    for (int i = 0; i < LOW_WIDTH; i++) begin
      row[i] = '0;
      if (low[i]) begin
        row[i] = (SQUARE_WIDTH'(low >> (i + 1)) << (2 * i + 2)) | (SQUARE_WIDTH'(1) << (2 * i));
      end
    end

    // Subtract sign * low * 2^WIDTH as its inverse plus one, modulo 2^SQUARE_WIDTH.
    // The result is exact for every value above the most negative one.
    row[LOW_WIDTH] = sign ? {~low[LOW_WIDTH-2:0], WIDTH'(0)} : '0;
    row[LOW_WIDTH+1] = SQUARE_WIDTH'(sign) << WIDTH;
  end

  // Add the rows in groups of four
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_total[g] = '0;
    end
    for (int i = 0; i < ROWS; i++) begin
      group_total[i/GROUP_ROWS] = group_total[i/GROUP_ROWS] + row[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[g] <= group_total[g];
    end
  end

  // Add the group sums
  always_comb begin
    total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total = total + group_sum[g];
    end
  end

  always_ff @(posedge clk) begin
    square <= total;
  end

endmodule

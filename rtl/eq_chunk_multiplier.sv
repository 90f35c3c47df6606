// Two-stage signed multiplier

module eq_chunk_multiplier #(
  parameter int A_WIDTH = 14,
  parameter int B_WIDTH = 17
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int SLICE_WIDTH = 4;
  localparam int SLICES = (B_WIDTH + SLICE_WIDTH - 1) / SLICE_WIDTH;
  localparam int PART_WIDTH = A_WIDTH + SLICE_WIDTH + 1;
  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;

  logic signed [PART_WIDTH-1:0]    part [SLICES];
  logic signed [PRODUCT_WIDTH-1:0] sum;

  // Multiply a by each four-bit slice of b, the top slice signed
  for (genvar i = 0; i < SLICES; i++) begin : gen_slice
    localparam int LOW = i * SLICE_WIDTH;
    localparam int HIGH = (i == SLICES - 1) ? B_WIDTH - 1 : LOW + SLICE_WIDTH - 1;

    logic signed [SLICE_WIDTH:0] digit;

    if (i == SLICES - 1) begin : gen_top
      assign digit = (SLICE_WIDTH + 1)'($signed(b[HIGH:LOW]));
    end else begin : gen_low
      assign digit = {1'b0, b[HIGH:LOW]};
    end

    always_ff @(posedge clk) begin
      part[i] <= PART_WIDTH'(a * digit);
    end
  end

  // Add the shifted partial products
  always_comb begin
    sum = '0;
    for (int i = 0; i < SLICES; i++) begin
      sum = sum + (PRODUCT_WIDTH'(part[i]) <<< (i * SLICE_WIDTH));
    end
  end

  always_ff @(posedge clk) begin
    product <= sum;
  end

endmodule

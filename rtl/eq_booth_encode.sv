// Radix-4 Booth encoder

module eq_booth_encode #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0]            value,
  output logic [WIDTH/2-1:0][2:0]     digits
);

  logic [WIDTH:0] padded;

  assign padded = {value, 1'b0};

  // Encode each bit triple as {negative, two, one}
  for (genvar j = 0; j < WIDTH / 2; j++) begin : gen_digit
    logic [2:0] triple;

    assign triple = padded[2 * j +: 3];
    assign digits[j][2] = triple[2];
    assign digits[j][1] = (triple[2] & !triple[1] & !triple[0]) | (!triple[2] & triple[1] & triple[0]);
    assign digits[j][0] = triple[1] ^ triple[0];
  end

endmodule

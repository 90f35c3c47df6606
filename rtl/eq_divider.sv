// Reciprocal divider

module eq_divider (
  input  logic        clk,
  input  logic        load,
  input  logic [27:0] divisor_in,
  output logic [15:0] quotient
);

  logic [27:0]        divisor;
  logic signed [30:0] remainder;
  logic [14:0]        bits;
  logic signed [30:0] step_divisor;
  logic signed [30:0] doubled;
  logic               subtract;
  logic signed [30:0] next_remainder;

  // Divide 2^30 one quotient bit per cycle without restoring, the first step from 2^14.
  // The remainder's sign picks the next add or subtract, so no step waits on its own borrow.
  assign step_divisor = load ? 31'(divisor_in) : 31'(divisor);
  assign doubled = load ? 31'sh8000 : remainder <<< 1;
  assign subtract = load | ~remainder[30];
  assign next_remainder = subtract ? doubled - step_divisor : doubled + step_divisor;

  always_ff @(posedge clk) begin
    if (load) begin
      divisor <= divisor_in;
    end
    remainder <= next_remainder;
    bits <= {bits[13:0], ~next_remainder[30]};
  end

  // Clamp to 65535 for a divisor of 2^14 or less, zero included
  assign quotient = (divisor <= 28'd16384) ? 16'hffff : {bits, ~next_remainder[30]};

endmodule

// Reciprocal divider

module eq_divider (
  input  logic        clk,
  input  logic        load,
  input  logic [27:0] divisor_in,
  output logic [15:0] quotient
);

  logic [27:0] divisor;
  logic [28:0] remainder;
  logic [14:0] bits;
  logic [27:0] step_divisor;
  logic [29:0] trial;
  logic [30:0] difference;
  logic        fits;

  // Divide 2^30 one quotient bit per cycle, the first step from 2^14.
  // The borrow of one subtraction gives the quotient bit.
  assign step_divisor = load ? divisor_in : divisor;
  assign trial = load ? 30'h8000 : {remainder, 1'b0};
  assign difference = {1'b0, trial} - {3'b000, step_divisor};
  assign fits = ~difference[30];

  always_ff @(posedge clk) begin
    if (load) begin
      divisor <= divisor_in;
    end
    remainder <= fits ? difference[28:0] : trial[28:0];
    bits <= {bits[13:0], fits};
  end

  // Clamp to 65535 for a divisor of 2^14 or less, zero included
  assign quotient = (divisor <= 28'd16384) ? 16'hffff : {bits, fits};

endmodule

// Reset synchronizer

module eq_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  logic meta;
  logic sync;

  // Sample the pin through two plain flops, so that the reset both asserts
  // and releases on a clk edge and every flop that it reaches is timed
  // against it. The clock must run for the reset to act.
  always_ff @(posedge clk) begin
    meta <= rst_n_pin;
    sync <= meta;
  end

  assign rst = !sync;

endmodule

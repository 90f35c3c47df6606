// Reset synchronizer with an asynchronous clear (negative test input)

module eq_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  logic meta_n;
  logic sync_n;

  // Assert at once from the pin and release two edges later
  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  assign rst = !sync_n;

endmodule

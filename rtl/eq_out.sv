// Output register

module eq_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        z_valid,
  input  logic [1:0]  z_chan,
  input  logic        z_block_start,
  input  logic [11:0] z_i,
  input  logic [11:0] z_q,
  output logic        out_valid,
  output logic [1:0]  out_chan,
  output logic        out_block_start,
  output logic [11:0] out_i,
  output logic [11:0] out_q
);

  // Valid and block start
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_block_start <= 1'b0;
    end else begin
      out_valid <= z_valid;
      out_block_start <= z_valid && z_block_start;
    end
  end

  // Channel tag, held between bits
  always_ff @(posedge clk) begin
    if (rst) begin
      out_chan <= '0;
    end else if (z_valid) begin
      out_chan <= z_chan;
    end
  end

  // Sample, held between bits to keep the east pins quiet
  always_ff @(posedge clk) begin
    if (z_valid) begin
      out_i <= z_i;
      out_q <= z_q;
    end
  end

endmodule

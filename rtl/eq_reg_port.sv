// Register port handshake

module eq_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        req_level,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_level,
  input  logic [31:0] rdata_hold
);

  logic        reg_rst;
  logic        req_prev;
  logic        request_edge;
  logic        cap_write;
  logic [7:0]  cap_addr;
  logic [31:0] cap_wdata;
  logic        ack_sync;

  // Register port reset
  eq_reset_sync u_reset_sync (
    .clk      (reg_clk),
    .rst_n_pin(reg_rst_n),
    .rst      (reg_rst)
  );

  // This flop follows reg_req in reset as well, so that a request held high
  // across a reset is ignored until it falls and is never performed twice.
  always_ff @(posedge reg_clk) begin
    req_prev <= reg_req;
  end

  assign request_edge = reg_req && !req_prev;

  // Hold the request level until reg_req falls
  always_ff @(posedge reg_clk) begin
    if (reg_rst || !reg_req) begin
      req_level <= 1'b0;
    end else if (request_edge) begin
      req_level <= 1'b1;
    end
  end

  // Capture direction, address and data
  always_ff @(posedge reg_clk) begin
    if (request_edge) begin
      cap_write <= reg_write;
      cap_addr  <= reg_addr;
      cap_wdata <= reg_wdata;
    end
  end

  assign req_write = cap_write;
  assign req_addr  = cap_addr;
  assign req_wdata = cap_wdata;

  // Synchronize the core acknowledge
  eq_sync u_ack_sync (
    .clk(reg_clk),
    .rst(reg_rst),
    .d  (ack_level),
    .q  (ack_sync)
  );

  // Raise reg_ack one edge after the synchronized flag
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= ack_sync;
    end
  end

  // Load the read data on the same edge, while the core holds it
  always_ff @(posedge reg_clk) begin
    if (ack_sync && !reg_ack) begin
      reg_rdata <= rdata_hold;
    end
  end

endmodule

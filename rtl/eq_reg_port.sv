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
  logic        capture;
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

  // Synchronize the core acknowledge. The synchronizer runs through a port
  // reset, so that a request held across the reset waits until the core has
  // dropped the acknowledge of the access that the reset cut short.
  eq_sync u_ack_sync (
    .clk(reg_clk),
    .rst(1'b0),
    .d  (ack_level),
    .q  (ack_sync)
  );

  // Capture a request when none is held and the last acknowledge is low
  assign capture = reg_req && !req_level && !ack_sync && !reg_rst;

  // Hold the request level until reg_req falls
  always_ff @(posedge reg_clk) begin
    if (reg_rst || !reg_req) begin
      req_level <= 1'b0;
    end else if (capture) begin
      req_level <= 1'b1;
    end
  end

  // Capture direction, address and data
  always_ff @(posedge reg_clk) begin
    if (capture) begin
      cap_write <= reg_write;
      cap_addr  <= reg_addr;
      cap_wdata <= reg_wdata;
    end
  end

  assign req_write = cap_write;
  assign req_addr  = cap_addr;
  assign req_wdata = cap_wdata;

  // Raise reg_ack for the held request one edge after the synchronized flag,
  // and lower it one edge after the flag falls
  always_ff @(posedge reg_clk) begin
    if (reg_rst || !ack_sync) begin
      reg_ack <= 1'b0;
    end else if (req_level) begin
      reg_ack <= 1'b1;
    end
  end

  // Load the read data on the same edge, while the core holds it
  always_ff @(posedge reg_clk) begin
    if (ack_sync && req_level && !reg_ack) begin
      reg_rdata <= rdata_hold;
    end
  end

endmodule

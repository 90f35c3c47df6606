// Scan shift testbench

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD_NS = 5.0;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int invert [CHAINS];
  int cycles;
  logic [CHAINS-1:0] pattern [];
  logic [CHAINS-1:0] seen [];
  logic [31:0] state = 32'h2545_f491;

  japura_eq dut (
    .clk(clk),
    .rst_n(1'b1),
    .in_valid(1'b0),
    .in_chan(2'b0),
    .in_i(8'b0),
    .in_q(8'b0),
    .out_valid(),
    .out_chan(),
    .out_block_start(),
    .out_i(),
    .out_q(),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(8'b0),
    .reg_wdata(32'b0),
    .reg_ack(),
    .reg_rdata(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run both clocks in phase at the shift period
  always #(HALF_PERIOD_NS * 1ns) clk = ~clk;
  always #(HALF_PERIOD_NS * 1ns) reg_clk = ~reg_clk;

  // Step the pattern generator (xorshift)
  function automatic logic [31:0] step(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // Find the delay and polarity at which a chain shows the pattern
  function automatic int find_delay(input int chain, output int polarity);
    for (int delay = 1; delay < cycles - 64; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit match;
        match = 1'b1;
        for (int cycle = delay; cycle < cycles && match; cycle++) begin
          match = seen[cycle][chain] === (pattern[cycle - delay][chain] ^ flip[0]);
        end
        if (match) begin
          polarity = flip;
          return delay;
        end
      end
    end
    polarity = 0;
    return -1;
  endfunction

  initial begin
    int longest;
    int failures;

    // Read the traced lengths and parities
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $display("scan_shift: FAIL, no traced length or parity for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // Shift twice the longest chain, so every flop passes pattern bits to scan_out
    cycles = 2 * longest + 64;
    pattern = new[cycles];
    seen = new[cycles];
    $display("scan_shift: shifting %0d cycles at %0.1f ns with scan_en high", cycles, 2 * HALF_PERIOD_NS);

    // Drive and sample 1 ns after each falling edge
    #1ns;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      seen[cycle] = scan_out;
      state = step(state);
      pattern[cycle] = state[CHAINS-1:0];
      scan_in = pattern[cycle];
      if (cycle % 1000 == 0) begin
        $display("scan_shift: cycle %0d", cycle);
      end
      #(2 * HALF_PERIOD_NS * 1ns);
    end

    // Compare every chain with its traced length and parity
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int delay;
      int polarity;
      string parity;
      string flipped;
      parity = "not inverting";
      if (invert[chain] != 0) begin
        parity = "inverting";
      end
      errors = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (seen[cycle][chain] !== (pattern[cycle - length[chain]][chain] ^ invert[chain][0])) begin
          errors++;
        end
      end
      delay = find_delay(chain, polarity);
      flipped = "";
      if (polarity != 0) begin
        flipped = " inverted";
      end
      if (errors == 0 && delay == length[chain] && polarity == invert[chain]) begin
        $display("CHAIN %0d length %0d %s PASS (pattern seen after %0d cycles)",
                 chain, length[chain], parity, delay);
      end else begin
        failures++;
        if (delay < 0) begin
          $display("CHAIN %0d length %0d %s FAIL, %0d of %0d bits wrong, the pattern is not seen at any delay",
                   chain, length[chain], parity, errors, cycles - length[chain]);
        end else begin
          $display("CHAIN %0d length %0d %s FAIL, %0d of %0d bits wrong, the pattern is seen after %0d cycles%s",
                   chain, length[chain], parity, errors, cycles - length[chain], delay, flipped);
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule

// Japura-EQ top-level testbench

`timescale 1ns/1ps

module japura_eq_tb;

  // Case file limits
  localparam int MAX_SAMPLES = 262144;
  localparam int MAX_ACCESSES = 64;
  localparam int MAX_EVENTS = 16;
  localparam int MAX_OUTPUTS = 32768;
  localparam int MAX_EXPECT = 16;
  localparam int MAX_REPORTED = 8;

  // Clocks and resets
  localparam real DEFAULT_PERIOD_NS = 0.943;
  localparam real REG_PERIOD_NS = 8.0;
  localparam real REG_PHASE_NS = 3.217;
  localparam int RESET_CYCLES = 10;
  localparam int REGISTER_RESET_CYCLES = 3;
  localparam int LONG_RESET_CYCLES = 64;

  // Waiting limits
  localparam int ACK_LIMIT = 24;
  localparam int HELD_ACK_LIMIT = 40000;
  localparam int REGISTER_SWEEP_LIMIT = 36;
  localparam int OUTPUT_TIMEOUT = 200000;
  localparam int WATCHDOG_MARGIN = 300000;
  localparam int REGISTER_RUN_CYCLES = 3000000;
  localparam int DRAIN_CYCLES = 8192;
  localparam int QUIET_LIMIT = 20000;

  // Stopped channel in the register run. A settings write still held after HELD_WRITE_CYCLES core cycles
  // is acknowledged without effect and sets STATUS_REJECTED.
  localparam int HELD_WRITE_CYCLES = 131072;
  localparam int STATUS_REJECTED = 8;
  localparam int STOPPED_CHANNEL = 2;
  localparam int ACQUIRE_LIMIT = 16384;
  localparam int STOPPED_SETTLE_CYCLES = 6000;
  localparam int TRAFFIC_LEAD_SAMPLES = 300;
  localparam int FLUSH_SETTLE_CYCLES = 1000;

  // Flushed searches in the register run
  localparam int FLUSHED_CHANNEL = 1;
  localparam int FLUSH_EARLY_SAMPLES = 1200;
  localparam int LOADED_SEARCH_SAMPLES = 300;
  localparam int SEARCH_PAGES = 9;
  localparam int FIRST_BLOCK_DISTANCE = 3072;

  // POOL read sweep in the register run, in clk edges from the edge that samples a page's first sample to
  // the edge that performs the read. The window reaches well past the take on both sides, so that it still
  // spans the take if the computed alignment is an edge or two off.
  localparam int READ_SWEEP_FIRST = -5;
  localparam int READ_SWEEP_LAST = 9;
  localparam int FILTER_DRAIN_LIMIT = 20000;

  // Skip a request edge this close to a clk edge, because which clk edge takes the request would then
  // depend on the order of events in the simulator.
  localparam real EDGE_MARGIN_NS = 0.1;

  // Pilot stream of the register run, with the first path at sample 1032
  localparam int PILOT_FIRST = 1032;
  localparam int PILOT_SAMPLES = 128;
  localparam int PILOT_AMPLITUDE = 40;
  localparam int DATA_AMPLITUDE = 20;
  localparam logic [127:0] PILOT_I = 128'hdf820c92d3b0b881a36a0cc9fdf4d8ad;
  localparam logic [127:0] PILOT_Q = 128'ha8ff88d4361a13ffb8da30cf86428b42;

  // Block structure
  localparam int BLOCK_BITS = 1024;
  localparam int BLOCK_SAMPLES = 2048;
  localparam int PAGE_SAMPLES = 256;
  localparam int SEARCH_STORED_SAMPLES = 2175;
  localparam int NUM_PAGES = 40;

  // Reset sweeps, relative to the request. The grid starts 13 ps off the 100 ps steps so that no
  // reset edge lands exactly on a reg_clk edge, where the order of events would be arbitrary.
  localparam real SWEEP_FIRST_NS = -11.987;
  localparam real SWEEP_STEP_NS = 0.1;
  localparam int SWEEP_STEPS = 640;

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CORR = 8'h01;
  localparam logic [7:0] ADDR_SOLVE_REG = 8'h02;
  localparam logic [7:0] ADDR_SOLVE_CFG = 8'h03;
  localparam logic [7:0] ADDR_CMA = 8'h04;
  localparam logic [7:0] ADDR_MODULUS = 8'h05;
  localparam logic [7:0] ADDR_CARRIER = 8'h06;
  localparam logic [7:0] ADDR_TRACK = 8'h07;
  localparam logic [7:0] ADDR_FLUSH = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_LOST = 8'h11;
  localparam logic [7:0] ADDR_SOLVER_MAX = 8'h12;
  localparam logic [7:0] ADDR_POOL = 8'h13;
  localparam logic [7:0] ADDR_BLOCKS = 8'h14;
  localparam logic [7:0] ADDR_MISSED = 8'h15;
  localparam logic [7:0] ADDR_ABANDONED = 8'h16;

  // Words of expect.memh
  localparam int EXPECT_BLOCKS = 0;
  localparam int EXPECT_MISSED = 1;
  localparam int EXPECT_LOSS = 2;
  localparam int EXPECT_PHASE_BOUND = 3;
  localparam int EXPECT_FIRST_BLOCK = 4;
  localparam int EXPECT_CYCLES = 8;
  localparam int EXPECT_WORDS = 9;
  localparam logic [31:0] UNCHECKED = 32'hFFFFFFFF;

  // Phase detector sum over the first bits of a block
  localparam int PHASE_BITS = 68;

  // Design ports
  logic clk = 1'b0;
  logic rst_n;
  logic in_valid;
  logic [1:0] in_chan;
  logic [7:0] in_i;
  logic [7:0] in_q;
  logic out_valid;
  logic [1:0] out_chan;
  logic out_block_start;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic reg_clk = 1'b0;
  logic reg_rst_n;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  japura_eq dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_chan(in_chan),
    .in_i(in_i),
    .in_q(in_q),
    .out_valid(out_valid),
    .out_chan(out_chan),
    .out_block_start(out_block_start),
    .out_i(out_i),
    .out_q(out_q),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test_name;
  string case_name;
  string case_dir;
  real period_ns;
  bit skip_reset;
  bit x_check_only;

  // Case data
  logic [31:0] stim_mem [0:MAX_SAMPLES];
  logic [79:0] access_mem [0:MAX_ACCESSES];
  logic [31:0] event_mem [0:MAX_EVENTS];
  logic [27:0] expected_before [0:4*MAX_OUTPUTS-1];
  logic [27:0] expected_after [0:4*MAX_OUTPUTS-1];
  logic [31:0] expect_mem [0:MAX_EXPECT];
  int sample_total;
  int access_total;
  int event_total;
  int expect_total;
  int phase_bound = 0;
  int before_total [0:3];
  int after_total [0:3];
  bit has_core_reset_event;

  // Bench state is initialized where it is declared. Gate-level runs fill uninitialized variables at
  // random, and the monitors below run from time 0.

  // Stimulus progress
  int cycle = 0;
  int samples_driven = 0;
  int channel_samples [0:3];
  int released_index = -1;
  int accesses_completed = 0;
  bit register_busy = 1'b0;

  // Output checking
  bit compare_outputs = 1'b0;
  bit mid_run_reset = 1'b0;
  bit after_reset = 1'b0;
  int received_before [0:3];
  int received_after [0:3];
  int outputs_total = 0;
  int last_output_cycle = 0;
  bit block_open = 1'b0;
  int block_channel = 0;
  int block_bits = 0;
  int last_bit_cycle = 0;
  int max_spacing = 0;
  int blocks_started [0:3];
  int first_start_samples [0:3];
  int phase_sum = 0;
  bit sample_held = 1'b0;
  logic [1:0] held_chan = 2'd0;
  logic [11:0] held_i;
  logic [11:0] held_q;
  int phase_checked_blocks = 0;
  int watchdog_cycles = 0;
  int longest_solve = 0;

  // Reset tracking
  bit core_sync_first = 1'b0;
  bit core_sync_second = 1'b0;
  bit core_in_reset = 1'b0;
  bit register_sync_first = 1'b0;
  bit register_sync_second = 1'b0;
  bit register_in_reset = 1'b0;
  real core_reset_fall_ns;
  real core_reset_rise_ns;
  real register_reset_fall_ns;
  real register_reset_rise_ns;
  real register_release_ns;
  bit core_judged = 1'b0;
  bit register_judged = 1'b0;

  // Register port monitor
  logic previous_ack = 1'b0;
  logic request_at_edge = 1'b0;
  int ack_rises = 0;
  logic [31:0] held_rdata;
  bit held_read = 1'b0;
  real request_ns;
  real ack_ns;
  int ack_wait;

  // Register run traffic
  logic [15:0] data_lfsr [0:3] = '{16'hACE1, 16'h1D2B, 16'h5A3C, 16'hB7E9};
  bit traffic_on = 1'b0;

  int error_count = 0;

  // Core clock
  initial begin
    int period_ps;
    real high_ns;
    real low_ns;

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = DEFAULT_PERIOD_NS;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // Register port clock
  initial begin
    #(REG_PHASE_NS);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // Register map tables
  function automatic bit is_mapped(input logic [7:0] address);
    return address <= ADDR_FLUSH || (address >= ADDR_STATUS && address <= ADDR_ABANDONED);
  endfunction

  function automatic logic [31:0] default_value(input logic [7:0] address);
    case (address)
      ADDR_ID: return 32'h4A510001;
      ADDR_CORR: return 32'h00400010;
      ADDR_SOLVE_REG: return 32'h00000400;
      ADDR_SOLVE_CFG: return 32'h00000C12;
      ADDR_CMA: return 32'h00000014;
      ADDR_MODULUS: return 32'h00080000;
      ADDR_CARRIER: return 32'h00001009;
      ADDR_TRACK: return 32'h00000003;
      ADDR_STATUS: return 32'h000000F0;
      ADDR_POOL: return 32'h00002828;
      default: return 32'h00000000;
    endcase
  endfunction

  // Bits that a read checks; the bound bits of CMA are included and must read 0
  function automatic logic [31:0] read_mask(input logic [7:0] address);
    case (address)
      ADDR_ID: return 32'hFFFFFFFF;
      ADDR_CORR: return 32'hFFFF00FF;
      ADDR_SOLVE_REG: return 32'h00FFFFFF;
      ADDR_SOLVE_CFG: return 32'h00001F1F;
      ADDR_CMA: return 32'h00003F3F;
      ADDR_MODULUS: return 32'h00FFFFFF;
      ADDR_CARRIER: return 32'h00001F1F;
      ADDR_TRACK: return 32'h0000000F;
      ADDR_STATUS: return 32'h000001FF;
      ADDR_SOLVER_MAX: return 32'h0000FFFF;
      ADDR_POOL: return 32'h00003F3F;
      default: return 32'hFFFFFFFF;
    endcase
  endfunction

  function automatic logic [31:0] write_mask(input logic [7:0] address);
    if (address == ADDR_CMA) begin
      return 32'h0000003F;
    end
    return read_mask(address);
  endfunction

  // Check for X or Z. A reduction is used because Icarus gets $isunknown of a concatenation wrong.
  function automatic bit has_unknown(input logic [31:0] value);
    return (^value) === 1'bx;
  endfunction

  // Failure reporting
  task automatic finish_fail(input string reason);
    $display("BENCH FAIL %s: %s", test_name, reason);
    $error("%s", reason);
    $finish;
  endtask

  task automatic report_error(input string message);
    error_count = error_count + 1;
    $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= MAX_REPORTED) begin
      finish_fail($sformatf("%0d errors, the first of them printed above", error_count));
    end
  endtask

  task automatic finish_run();
    if (error_count > 0) begin
      finish_fail($sformatf("%0d errors, printed above", error_count));
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // Core domain reset. Like the two-flop synchronizer, the domain is in reset from the second edge after the
  // first edge that samples rst_n low, to the first edge after the first edge that samples it high.
  always @(posedge clk) begin
    cycle = cycle + 1;
    core_in_reset = !core_sync_second;
    core_sync_second = core_sync_first;
    core_sync_first = rst_n === 1'b1;
  end

  // Watchdog
  always @(posedge clk) begin
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      finish_fail($sformatf("watchdog: the run is still going after %0d core cycles", cycle));
    end
  end

  // Output monitor. It samples between edges, so every bench process has settled.
  always @(negedge clk) begin
    if (!core_judged) begin
      block_open = 1'b0;
    end else if (has_unknown({out_valid, out_block_start, out_chan})) begin
      report_error($sformatf("unknown control output: out_valid %b out_block_start %b out_chan %b",
                             out_valid, out_block_start, out_chan));
    end else if (out_valid === 1'b1 && has_unknown({out_i, out_q})) begin
      report_error($sformatf("unknown output sample with out_valid high: out_i %h out_q %h", out_i, out_q));
    end else if (core_in_reset) begin
      if (out_valid !== 1'b0) begin
        report_error("out_valid is not low while the core is in reset");
      end
      held_chan = 2'd0;
      check_held_outputs();
      block_open = 1'b0;
      if (mid_run_reset && !after_reset) begin
        after_reset = 1'b1;
        $display("tb: core reset seen after %0d samples, later outputs belong to the after-reset streams",
                 samples_driven);
      end
    end else if (out_valid === 1'b1) begin
      check_output();
      held_chan = out_chan;
      held_i = out_i;
      held_q = out_q;
      sample_held = 1'b1;
    end else begin
      check_held_outputs();
    end
  end

  // Between bits out_block_start is low and the other outputs keep the last bit. A core reset sets out_chan
  // to 0. out_i and out_q are undefined until the first bit after power-up.
  task automatic check_held_outputs();
    if (out_block_start !== 1'b0) begin
      report_error("out_block_start is high while out_valid is low");
    end
    if (out_chan !== held_chan) begin
      report_error($sformatf("out_chan is %0d while out_valid is low, expected %0d", out_chan, held_chan));
    end
    if (sample_held && (out_i !== held_i || out_q !== held_q)) begin
      report_error($sformatf("out_i %0d out_q %0d while out_valid is low, expected the last bit's %0d %0d",
                             $signed(out_i), $signed(out_q), $signed(held_i), $signed(held_q)));
    end
  endtask

  // Magnitude of the phase detector output, |sgn(zI) zQ - sgn(zQ) zI|
  function automatic int phase_detector(input logic [11:0] sample_i, input logic [11:0] sample_q);
    int zi;
    int zq;
    int detector;

    zi = $signed(sample_i);
    zq = $signed(sample_q);
    detector = (zi >= 0 ? zq : -zq) - (zq >= 0 ? zi : -zi);
    return detector < 0 ? -detector : detector;
  endfunction

  function automatic string phase_name();
    if (after_reset) begin
      return " after the reset";
    end
    return "";
  endfunction

  task automatic check_output();
    int channel;
    int index;
    int spacing;
    logic [24:0] got;
    logic [27:0] expected;

    channel = out_chan;
    got = {out_block_start, out_i, out_q};
    outputs_total = outputs_total + 1;
    last_output_cycle = cycle;

    // Check the block structure
    if (out_block_start === 1'b1) begin
      if (block_open && block_bits != BLOCK_BITS) begin
        report_error($sformatf("block of channel %0d ended after %0d bits", block_channel, block_bits));
      end
      block_open = 1'b1;
      block_channel = channel;
      block_bits = 1;
      phase_sum = 0;
      blocks_started[channel] = blocks_started[channel] + 1;
      if (blocks_started[channel] == 1) begin
        first_start_samples[channel] = channel_samples[channel];
      end
    end else if (!block_open) begin
      report_error($sformatf("bit of channel %0d without a block start", channel));
    end else if (channel != block_channel) begin
      report_error($sformatf("channel %0d bit inside a block of channel %0d", channel, block_channel));
    end else begin
      spacing = cycle - last_bit_cycle;
      if (spacing > max_spacing) begin
        max_spacing = spacing;
      end
      block_bits = block_bits + 1;
      if (block_bits > BLOCK_BITS) begin
        report_error($sformatf("block of channel %0d runs past %0d bits", channel, BLOCK_BITS));
      end
    end
    last_bit_cycle = cycle;

    if (!compare_outputs) begin
      return;
    end

    // Sum the phase detector over the first bits of the block
    if (block_open && block_bits <= PHASE_BITS) begin
      phase_sum = phase_sum + phase_detector(out_i, out_q);
      if (block_bits == PHASE_BITS && blocks_started[channel] > 1 && phase_bound != 0) begin
        phase_checked_blocks = phase_checked_blocks + 1;
        if (phase_sum > phase_bound) begin
          report_error($sformatf("channel %0d block %0d: phase detector sum %0d over bits 0 to %0d exceeds the bound %0d",
                                 channel, blocks_started[channel] - 1, phase_sum, PHASE_BITS - 1, phase_bound));
        end
      end
    end

    // Compare with the expected stream of the channel
    if (after_reset) begin
      index = received_after[channel];
      received_after[channel] = index + 1;
      if (index >= after_total[channel]) begin
        report_error($sformatf("channel %0d output %0d after the reset is beyond the %0d expected",
                               channel, index, after_total[channel]));
        return;
      end
      expected = expected_after[channel * MAX_OUTPUTS + 1 + index];
    end else begin
      index = received_before[channel];
      received_before[channel] = index + 1;
      if (index >= before_total[channel]) begin
        report_error($sformatf("channel %0d output %0d is beyond the %0d expected",
                               channel, index, before_total[channel]));
        return;
      end
      expected = expected_before[channel * MAX_OUTPUTS + 1 + index];
    end
    if (got !== expected[24:0]) begin
      report_error($sformatf("mismatch channel %0d index %0d%s: expected start %0d I %0d Q %0d, got start %0d I %0d Q %0d",
                             channel, index, phase_name(),
                             expected[24], $signed(expected[23:12]), $signed(expected[11:0]),
                             got[24], $signed(got[23:12]), $signed(got[11:0])));
    end
  endtask

  // Register port domain reset, timed like the core domain's by reg_clk edges
  always @(posedge reg_clk) begin
    request_at_edge = reg_req;
    register_in_reset = !register_sync_second;
    register_sync_second = register_sync_first;
    register_sync_first = reg_rst_n === 1'b1;
  end

  // Register port handshake monitor, sampling between edges
  always @(negedge reg_clk) begin
    if (!register_judged) begin
      ack_rises = 0;
    end else if (has_unknown(reg_ack)) begin
      report_error("reg_ack is unknown");
    end else if (register_in_reset) begin
      if (reg_ack !== 1'b0) begin
        report_error("reg_ack is high while the register port is in reset");
      end
    end else begin

      // Check each edge of reg_ack against the request that the port saw
      if (reg_ack === 1'b1 && previous_ack !== 1'b1) begin
        if (request_at_edge !== 1'b1) begin
          report_error("reg_ack rose without a request");
        end
        ack_rises = ack_rises + 1;
        if (ack_rises > 1) begin
          report_error($sformatf("reg_ack rose %0d times for one request to address %h", ack_rises, reg_addr));
        end
        held_rdata = reg_rdata;
        held_read = !reg_write;
      end else if (reg_ack === 1'b1) begin
        if (held_read && reg_rdata !== held_rdata) begin
          report_error($sformatf("reg_rdata changed from %h to %h while reg_ack was high", held_rdata, reg_rdata));
        end
      end else if (previous_ack === 1'b1 && request_at_edge === 1'b1) begin
        report_error($sformatf("reg_ack fell while reg_req was still high, address %h", reg_addr));
      end
    end
    if (reg_req !== 1'b1 && reg_ack !== 1'b1) begin
      ack_rises = 0;
    end
    previous_ack = reg_ack;
  end

  // Register port access steps. The bench changes its inputs at falling edges, clear of the rising edges
  // at which the port samples them.
  task automatic raise_request(input bit write, input logic [7:0] address, input logic [31:0] data);
    @(negedge reg_clk);
    register_busy = 1'b1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    request_ns = $realtime;
  endtask

  task automatic await_ack(input int limit, output bit acknowledged);
    acknowledged = 1'b0;
    ack_wait = 0;
    while (!acknowledged && ack_wait < limit) begin
      @(negedge reg_clk);
      ack_wait = ack_wait + 1;
      if (reg_ack === 1'b1) begin
        acknowledged = 1'b1;
        ack_ns = $realtime - REG_PERIOD_NS / 2.0;
      end
    end
  endtask

  task automatic drop_request();
    int waited;

    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_LIMIT) begin
      @(negedge reg_clk);
      waited = waited + 1;
    end
    if (reg_ack !== 1'b0) begin
      report_error($sformatf("reg_ack stays high %0d reg_clk cycles after reg_req fell", waited));
    end
    register_busy = 1'b0;
  endtask

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 input int limit, output logic [31:0] read_data, output bit acknowledged);
    raise_request(write, address, data);
    await_ack(limit, acknowledged);
    read_data = reg_rdata;
    drop_request();
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit acknowledged;

    register_access(1'b1, address, data, ACK_LIMIT, ignored, acknowledged);
    if (!acknowledged) begin
      report_error($sformatf("write of %h to address %h not acknowledged within %0d reg_clk cycles",
                             data, address, ACK_LIMIT));
    end
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    bit acknowledged;

    register_access(1'b0, address, 32'h0, ACK_LIMIT, data, acknowledged);
    if (!acknowledged) begin
      report_error($sformatf("read of address %h not acknowledged within %0d reg_clk cycles", address, ACK_LIMIT));
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string context_text);
    logic [31:0] value;
    logic [31:0] mask;

    register_read(address, value);
    mask = read_mask(address);
    if ((value & mask) !== (expected & mask)) begin
      report_error($sformatf("%s: address %h reads %h, expected %h (bits %h)",
                             context_text, address, value, expected & mask, mask));
    end
  endtask

  // Reset pulses
  task automatic pulse_core_reset(input int cycles);
    rst_n = 1'b0;
    core_reset_fall_ns = $realtime;
    #(cycles * period_ns);
    rst_n = 1'b1;
    core_reset_rise_ns = $realtime;
  endtask

  task automatic pulse_register_reset(input int cycles);
    reg_rst_n = 1'b0;
    register_reset_fall_ns = $realtime;
    #(cycles * REG_PERIOD_NS);
    reg_rst_n = 1'b1;
    register_reset_rise_ns = $realtime;
    @(posedge reg_clk);
    @(posedge reg_clk);
    register_release_ns = $realtime;
  endtask

  // Wait until both synchronizers have released their domains
  task automatic await_release();
    repeat (3) @(posedge clk);
    repeat (3) @(posedge reg_clk);
  endtask

  task automatic reset_core_quietly();
    drive_idle(1);
    @(posedge clk);
    #(0.3 * period_ns);
    pulse_core_reset(RESET_CYCLES);
    await_release();
  endtask

  task automatic apply_initial_resets();
    rst_n = skip_reset;
    reg_rst_n = skip_reset;
    repeat (REGISTER_RESET_CYCLES) @(posedge reg_clk);
    repeat (RESET_CYCLES) @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    await_release();
    core_judged = 1'b1;
    register_judged = 1'b1;
  endtask

  // Sample driving, at falling edges for the next rising edge
  task automatic drive_sample(input logic [1:0] channel, input logic [7:0] sample_i, input logic [7:0] sample_q);
    @(negedge clk);
    in_valid = 1'b1;
    in_chan = channel;
    in_i = sample_i;
    in_q = sample_q;
    channel_samples[channel] = channel_samples[channel] + 1;
    samples_driven = samples_driven + 1;
  endtask

  task automatic drive_idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = 1'b0;
    end
  endtask

  task automatic drive_quiet_samples(input logic [1:0] channel, input int count, input int spacing);
    repeat (count) begin
      drive_sample(channel, 8'h00, 8'h00);
      drive_idle(spacing - 1);
    end
    drive_idle(1);
  endtask

  // Offer a sample that the core must ignore while in reset
  task automatic drive_junk(input logic [1:0] channel);
    @(negedge clk);
    in_valid = 1'b1;
    in_chan = channel;
    in_i = $urandom;
    in_q = $urandom;
  endtask

  // Case loading
  function automatic bit file_exists(input string name);
    int descriptor;

    descriptor = $fopen(name, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic require_file(input string name);
    if (!file_exists(name)) begin
      finish_fail($sformatf("case file %s is missing", name));
    end
  endtask

  // Load one expected stream. The count is stored here, because Icarus loses a task output bound to an
  // array element.
  task automatic load_expected(input string name, input int channel, input bit after);
    int base;
    int index;
    int total;
    logic [27:0] word;

    require_file(name);
    base = channel * MAX_OUTPUTS;
    for (index = 0; index < MAX_OUTPUTS; index++) begin
      if (after) begin
        expected_after[base + index] = 28'hFFFFFFF;
      end else begin
        expected_before[base + index] = 28'hFFFFFFF;
      end
    end
    if (after) begin
      $readmemh(name, expected_after, base);
      total = expected_after[base];
    end else begin
      $readmemh(name, expected_before, base);
      total = expected_before[base];
    end
    if (total < 0 || total > MAX_OUTPUTS - 1) begin
      finish_fail($sformatf("%s holds %0d outputs, more than the bench's %0d", name, total, MAX_OUTPUTS - 1));
    end
    for (index = 1; index <= total; index++) begin
      word = after ? expected_after[base + index] : expected_before[base + index];
      if (word[27:25] !== 3'b000) begin
        finish_fail($sformatf("%s: entry %0d of %0d is missing or malformed", name, index, total));
      end
    end
    if (after) begin
      after_total[channel] = total;
    end else begin
      before_total[channel] = total;
    end
  endtask

  task automatic load_case();
    int index;
    int channel;
    int previous;
    logic [31:0] word;

    case_dir = {"tests/cases/", case_name};
    require_file({case_dir, "/stim.memh"});
    require_file({case_dir, "/regs.memh"});
    require_file({case_dir, "/expect.memh"});

    // Load the samples
    for (index = 0; index <= MAX_SAMPLES; index++) begin
      stim_mem[index] = 32'hFFFFFFFF;
    end
    $readmemh({case_dir, "/stim.memh"}, stim_mem);
    sample_total = stim_mem[0];
    if (sample_total <= 0 || sample_total > MAX_SAMPLES) begin
      finish_fail($sformatf("stim.memh gives %0d samples, outside 1 to %0d", sample_total, MAX_SAMPLES));
    end
    if (stim_mem[sample_total] === 32'hFFFFFFFF) begin
      finish_fail($sformatf("stim.memh holds fewer than the %0d samples that it declares", sample_total));
    end

    // Load the register accesses, writes and reads with their expected value
    for (index = 0; index <= MAX_ACCESSES; index++) begin
      access_mem[index] = {80{1'b1}};
    end
    $readmemh({case_dir, "/regs.memh"}, access_mem);
    access_total = access_mem[0];
    if (access_total < 0 || access_total > MAX_ACCESSES) begin
      finish_fail($sformatf("regs.memh gives %0d accesses, more than %0d", access_total, MAX_ACCESSES));
    end
    previous = 0;
    for (index = 1; index <= access_total; index++) begin
      if (access_mem[index][55:49] !== 7'h00 || has_unknown(access_mem[index][48]) || access_mem[index][39:32] !== 8'h00) begin
        finish_fail($sformatf("regs.memh entry %0d is missing or malformed: %h", index, access_mem[index]));
      end
      if (access_mem[index][79:56] < previous || access_mem[index][79:56] > sample_total) begin
        finish_fail($sformatf("regs.memh entry %0d is out of order or past the last sample", index));
      end
      previous = access_mem[index][79:56];
    end

    // Load the reset events
    event_total = 0;
    has_core_reset_event = 1'b0;
    if (file_exists({case_dir, "/events.memh"})) begin
      for (index = 0; index <= MAX_EVENTS; index++) begin
        event_mem[index] = 32'hFFFFFFFF;
      end
      $readmemh({case_dir, "/events.memh"}, event_mem);
      event_total = event_mem[0];
      if (event_total < 0 || event_total > MAX_EVENTS) begin
        finish_fail($sformatf("events.memh gives %0d events, more than %0d", event_total, MAX_EVENTS));
      end
      previous = 0;
      for (index = 1; index <= event_total; index++) begin
        word = event_mem[index];
        if (word[27:24] !== 4'h0 || (word[31:28] != 4'd1 && word[31:28] != 4'd2)) begin
          finish_fail($sformatf("events.memh entry %0d is missing or of an unknown kind: %h", index, word));
        end
        if (word[23:0] < previous || word[23:0] > sample_total) begin
          finish_fail($sformatf("events.memh entry %0d is out of order or past the last sample", index));
        end
        previous = word[23:0];
        if (word[31:28] == 4'd1) begin
          if (has_core_reset_event) begin
            finish_fail("events.memh has more than one core reset, and only one after-reset stream exists");
          end
          has_core_reset_event = 1'b1;
        end
      end
    end

    // Load the expected outputs
    for (channel = 0; channel < 4; channel++) begin
      load_expected($sformatf("%s/exp%0d.memh", case_dir, channel), channel, 1'b0);
      after_total[channel] = 0;
      if (has_core_reset_event) begin
        load_expected($sformatf("%s/exp%0d_after.memh", case_dir, channel), channel, 1'b1);
      end
    end

    // Load the expected figures
    for (index = 0; index <= MAX_EXPECT; index++) begin
      expect_mem[index] = 32'hFFFFFFFF;
    end
    $readmemh({case_dir, "/expect.memh"}, expect_mem);
    expect_total = expect_mem[0];
    if (expect_total < EXPECT_WORDS || expect_total > MAX_EXPECT || expect_mem[EXPECT_WORDS] === 32'hFFFFFFFF) begin
      finish_fail($sformatf("expect.memh gives %0d figures, not the %0d that the bench reads", expect_total, EXPECT_WORDS));
    end

    $display("tb: case %s: %0d samples, %0d register accesses, %0d events, expected outputs %0d %0d %0d %0d",
             case_name, sample_total, access_total, event_total,
             before_total[0], before_total[1], before_total[2], before_total[3]);
    if (has_core_reset_event) begin
      $display("tb: case %s: expected outputs after the core reset %0d %0d %0d %0d",
               case_name, after_total[0], after_total[1], after_total[2], after_total[3]);
    end
  endtask

  // Case stimulus
  function automatic int accesses_up_to(input int index);
    int count;
    int entry;

    count = 0;
    for (entry = 1; entry <= access_total; entry++) begin
      if (access_mem[entry][79:56] <= index) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  task automatic issue_case_accesses();
    int entry;
    logic [79:0] word;
    logic [31:0] value;
    logic [31:0] mask;
    bit acknowledged;

    for (entry = 1; entry <= access_total; entry++) begin
      word = access_mem[entry];
      while (released_index < int'(word[79:56])) begin
        @(posedge reg_clk);
      end

      // Write, or read and compare through the field mask
      if (word[48]) begin
        register_access(1'b1, word[47:40], word[31:0], HELD_ACK_LIMIT, value, acknowledged);
        if (!acknowledged) begin
          report_error($sformatf("case write %0d (%h to address %h) not acknowledged within %0d reg_clk cycles",
                                 entry, word[31:0], word[47:40], HELD_ACK_LIMIT));
        end else begin
          $display("tb: write %0d of %h to address %h at sample %0d acknowledged after %0d reg_clk cycles",
                   entry, word[31:0], word[47:40], samples_driven, ack_wait);
        end
      end else begin
        register_access(1'b0, word[47:40], 32'h0, ACK_LIMIT, value, acknowledged);
        mask = read_mask(word[47:40]);
        if (!acknowledged) begin
          report_error($sformatf("case read %0d of address %h not acknowledged within %0d reg_clk cycles",
                                 entry, word[47:40], ACK_LIMIT));
        end else if ((value & mask) !== (word[31:0] & mask)) begin
          report_error($sformatf("case read %0d of address %h at sample %0d returned %h, expected %h (bits %h)",
                                 entry, word[47:40], samples_driven, value, word[31:0] & mask, mask));
        end else begin
          $display("tb: read %0d of address %h at sample %0d returned %h", entry, word[47:40], samples_driven, value);
        end
      end
      accesses_completed = entry;
    end
  endtask

  task automatic case_core_reset();
    $display("tb: core reset at sample %0d", samples_driven);
    mid_run_reset = 1'b1;
    drive_idle(1);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    core_reset_fall_ns = $realtime;
    repeat (RESET_CYCLES) begin
      drive_junk($urandom);
    end
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    core_reset_rise_ns = $realtime;

    // Keep offering samples through the two synchronizer edges
    drive_junk(2'd1);
    drive_junk(2'd2);
    channel_samples[0] = 0;
    channel_samples[1] = 0;
    channel_samples[2] = 0;
    channel_samples[3] = 0;
    blocks_started[0] = 0;
    blocks_started[1] = 0;
    blocks_started[2] = 0;
    blocks_started[3] = 0;
  endtask

  task automatic case_register_reset();
    logic [31:0] value;
    bit acknowledged;

    while (register_busy) begin
      @(posedge clk);
    end
    $display("tb: register port reset at sample %0d", samples_driven);
    drive_idle(1);
    @(posedge clk);
    #(0.3 * period_ns);
    pulse_register_reset(REGISTER_RESET_CYCLES);

    // Read ID in the first reg_clk cycle after the port leaves reset
    raise_request(1'b0, ADDR_ID, 32'h0);
    await_ack(ACK_LIMIT, acknowledged);
    value = reg_rdata;
    drop_request();
    if (!acknowledged || value !== default_value(ADDR_ID)) begin
      report_error($sformatf("a read in the first reg_clk cycle after a register port reset in traffic returned %h, acknowledged %0d",
                             value, acknowledged));
    end
  endtask

  task automatic drive_case_samples();
    int index;
    int event_entry;
    int gap;
    bit first_after_reset;
    logic [31:0] word;

    event_entry = 1;
    for (index = 0; index <= sample_total; index++) begin
      first_after_reset = 1'b0;

      // Apply the events at this sample
      while (event_entry <= event_total && int'(event_mem[event_entry][23:0]) == index) begin
        if (event_mem[event_entry][31:28] == 4'd1) begin
          case_core_reset();
          first_after_reset = 1'b1;
        end else begin
          case_register_reset();
        end
        event_entry = event_entry + 1;
      end

      // Release the register accesses at this sample, and wait for them before traffic and after a reset
      released_index = index;
      if ((index == 0 || first_after_reset) && accesses_completed < accesses_up_to(index)) begin
        drive_idle(1);
        while (accesses_completed < accesses_up_to(index)) begin
          @(posedge clk);
        end
      end
      if (index == sample_total) begin
        break;
      end

      // Drive the sample after its gap; the first one after a reset goes in the first cycle out of reset
      word = stim_mem[index + 1];
      gap = word[31:18];
      if (first_after_reset && accesses_up_to(index) == accesses_up_to(index - 1)) begin
        gap = 0;
      end
      if (first_after_reset && gap == 0) begin
        $display("tb: first sample after the reset driven in the first core cycle out of reset");
      end
      drive_idle(gap);
      drive_sample(word[17:16], word[15:8], word[7:0]);
      if (samples_driven % 20000 == 0) begin
        $display("tb: %0d of %0d samples driven, outputs received %0d", samples_driven, sample_total, outputs_total);
      end
    end
    drive_idle(1);
  endtask

  function automatic bit outputs_complete();
    int channel;

    for (channel = 0; channel < 4; channel++) begin
      if (has_core_reset_event) begin
        if (received_after[channel] < after_total[channel]) begin
          return 1'b0;
        end
      end else if (received_before[channel] < before_total[channel]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic await_expected_outputs();
    int waited;
    int channel;

    waited = 0;
    while (!outputs_complete() && waited < OUTPUT_TIMEOUT) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (!outputs_complete()) begin
      for (channel = 0; channel < 4; channel++) begin
        $display("tb: channel %0d received %0d of %0d before the reset and %0d of %0d after it",
                 channel, received_before[channel], before_total[channel],
                 received_after[channel], after_total[channel]);
      end
      finish_fail($sformatf("watchdog: expected outputs missing %0d cycles after the last sample", OUTPUT_TIMEOUT));
    end
    $display("tb: every expected output arrived, watching %0d more cycles for extra outputs", DRAIN_CYCLES);
    repeat (DRAIN_CYCLES) @(posedge clk);
  endtask

  // Wait until the outputs have been quiet for a while
  task automatic await_quiet_outputs();
    int waited;

    waited = 0;
    while (cycle - last_output_cycle < QUIET_LIMIT && waited < OUTPUT_TIMEOUT) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (cycle - last_output_cycle < QUIET_LIMIT) begin
      finish_fail("watchdog: outputs never stopped");
    end
  endtask

  // Keep the longest solve over the cases of a run, because a core reset clears SOLVER_MAX
  task automatic record_solver_max();
    logic [31:0] solver_max;

    register_read(ADDR_SOLVER_MAX, solver_max);
    if (solver_max[15:0] > longest_solve) begin
      longest_solve = solver_max[15:0];
    end
  endtask

  task automatic print_figures(input bit with_lost);
    logic [31:0] lost;

    record_solver_max();
    register_read(ADDR_LOST, lost);
    if (max_spacing > 0) begin
      $display("FIGURE cycles_per_bit %0d", max_spacing);
    end
    $display("FIGURE solver_cycles %0d", longest_solve);
    if (with_lost) begin
      $display("FIGURE lost_samples %0d", lost);
    end
  endtask

  task automatic check_case_counters();
    logic [31:0] blocks;
    logic [31:0] missed;
    logic [31:0] lost;
    logic [31:0] abandoned;
    logic [31:0] pool;

    register_read(ADDR_BLOCKS, blocks);
    register_read(ADDR_MISSED, missed);
    register_read(ADDR_LOST, lost);
    register_read(ADDR_ABANDONED, abandoned);
    register_read(ADDR_POOL, pool);
    $display("tb: BLOCKS %0d MISSED %0d LOST %0d ABANDONED %0d POOL free %0d low mark %0d",
             blocks, missed, lost, abandoned, pool[5:0], pool[13:8]);
    if (expect_mem[1 + EXPECT_BLOCKS] != UNCHECKED && blocks !== expect_mem[1 + EXPECT_BLOCKS]) begin
      report_error($sformatf("BLOCKS reads %0d, the case expects %0d", blocks, expect_mem[1 + EXPECT_BLOCKS]));
    end
    if (expect_mem[1 + EXPECT_MISSED] != UNCHECKED && missed !== expect_mem[1 + EXPECT_MISSED]) begin
      report_error($sformatf("MISSED reads %0d, the case expects %0d", missed, expect_mem[1 + EXPECT_MISSED]));
    end
    if (expect_mem[1 + EXPECT_LOSS] != 0) begin
      if (lost == 0 || abandoned == 0 || pool[13:8] != 0) begin
        report_error($sformatf("the case must run out of pages: LOST %0d ABANDONED %0d low mark %0d",
                               lost, abandoned, pool[13:8]));
      end
    end else if (lost != 0 || abandoned != 0) begin
      report_error($sformatf("the case must lose nothing: LOST %0d ABANDONED %0d", lost, abandoned));
    end
  endtask

  // A first block can leave only once all its samples are in, and must leave before the next block is complete
  task automatic check_first_blocks();
    int channel;
    int start;

    for (channel = 0; channel < 4; channel++) begin
      start = expect_mem[1 + EXPECT_FIRST_BLOCK + channel];
      if (expect_mem[1 + EXPECT_FIRST_BLOCK + channel] == UNCHECKED) begin
        continue;
      end
      if (blocks_started[channel] == 0) begin
        report_error($sformatf("channel %0d never started the block expected at its sample %0d", channel, start));
      end else if (first_start_samples[channel] < start + 2048 || first_start_samples[channel] >= start + 4096) begin
        report_error($sformatf("channel %0d started its first block after %0d of its samples, outside %0d to %0d for a block at %0d",
                               channel, first_start_samples[channel], start + 2048, start + 4095, start));
      end else begin
        $display("tb: channel %0d first block at sample %0d left after %0d of its samples",
                 channel, start, first_start_samples[channel]);
      end
    end
  endtask

  task automatic run_case(input string name);
    case_name = name;
    $display("tb: case %s", case_name);
    load_case();

    // A case that must run out of pages loses blocks depending on timing, so its outputs are not compared
    compare_outputs = expect_mem[1 + EXPECT_LOSS] == 0 && !x_check_only;
    phase_bound = expect_mem[1 + EXPECT_PHASE_BOUND];
    watchdog_cycles = cycle + 2 * expect_mem[1 + EXPECT_CYCLES] + WATCHDOG_MARGIN;
    if (!compare_outputs) begin
      $display("tb: outputs of this case are not compared, only their block structure");
    end

    // Drive the samples and the register accesses together
    fork
      issue_case_accesses();
      drive_case_samples();
    join
    $display("tb: all %0d samples driven at cycle %0d", sample_total, cycle);

    // Wait for the outputs
    if (compare_outputs) begin
      await_expected_outputs();
    end else begin
      await_quiet_outputs();
    end

    if (x_check_only) begin
      return;
    end
    check_case_counters();
    if (compare_outputs) begin
      check_first_blocks();
    end
    if (phase_bound != 0) begin
      $display("tb: phase detector sum held within %0d in %0d blocks", phase_bound, phase_checked_blocks);
      if (phase_checked_blocks == 0) begin
        report_error("the case gives a phase detector bound, but no block was checked against it");
      end
    end
  endtask

  // A run may drive a second case after a core reset
  function automatic string second_case(input string name);
    if (name == "r11_lock") begin
      return "r11_lock_ch3";
    end
    return "";
  endfunction

  task automatic run_cases();
    string next_case;

    run_case(test_name);
    next_case = second_case(test_name);
    if (next_case != "") begin
      record_solver_max();
      reset_core_quietly();
      clear_case_state();
      run_case(next_case);
    end
    print_figures(test_name == "workload");
  endtask

  // Register run: defaults, fields and the address space
  task automatic check_defaults(input string context_text);
    int address;

    for (address = 0; address < 256; address++) begin
      if (is_mapped(address)) begin
        expect_register(address, default_value(address), context_text);
      end
    end
  endtask

  task automatic check_settings();
    logic [31:0] patterns [0:3];
    int pattern;
    int address;
    logic [31:0] value;

    $display("tb: regs: read and write of every setting");
    patterns[0] = 32'hFFFFFFFF;
    patterns[1] = 32'h00000000;
    patterns[2] = 32'hA5A5A5A5;
    patterns[3] = 32'h5A5A5A5A;
    for (pattern = 0; pattern < 4; pattern++) begin
      for (address = ADDR_CORR; address <= ADDR_TRACK; address++) begin
        value = patterns[pattern] ^ (address * 32'h01010101);
        register_write(address, value);
      end
      for (address = ADDR_CORR; address <= ADDR_TRACK; address++) begin
        value = patterns[pattern] ^ (address * 32'h01010101);
        expect_register(address, value & write_mask(address), "setting read back");
      end
    end

    // Check the bound bits of CMA
    register_write(ADDR_CMA, 32'h00003F3F);
    expect_register(ADDR_CMA, 32'h0000003F, "CMA bound bits");

    // Check that read-only registers ignore writes
    register_write(ADDR_ID, 32'hFFFFFFFF);
    register_write(ADDR_STATUS, 32'hFFFFFFFF);
    expect_register(ADDR_ID, default_value(ADDR_ID), "ID after a write");
    expect_register(ADDR_STATUS, default_value(ADDR_STATUS), "STATUS after a write");

    // Restore the defaults
    for (address = ADDR_CORR; address <= ADDR_TRACK; address++) begin
      register_write(address, default_value(address));
    end
    check_defaults("defaults written back");
  endtask

  task automatic check_address_space();
    int address;
    logic [31:0] value;

    $display("tb: regs: writes and reads of every unmapped address");
    for (address = 0; address < 256; address++) begin
      if (!is_mapped(address)) begin
        register_write(address, 32'hFFFFFFFF);
        register_read(address, value);
        if (value !== 32'h0) begin
          report_error($sformatf("unmapped address %h reads %h", address, value));
        end
      end
    end
    check_defaults("after writes to unmapped addresses");
  endtask

  task automatic check_counter_writes();
    $display("tb: regs: clearing writes to the counters in idle");
    register_write(ADDR_LOST, 32'hFFFFFFFF);
    register_write(ADDR_SOLVER_MAX, 32'hFFFFFFFF);
    register_write(ADDR_BLOCKS, 32'hFFFFFFFF);
    register_write(ADDR_MISSED, 32'hFFFFFFFF);
    register_write(ADDR_ABANDONED, 32'hFFFFFFFF);
    register_write(ADDR_POOL, 32'h00000000);
    check_defaults("counters after clearing writes");
  endtask

  // Register run: a settings write held by a search block that binds the other bank
  task automatic check_held_write();
    logic [31:0] ignored;
    bit acknowledged;
    int first_wait;
    int second_samples;

    $display("tb: regs: settings writes during a search block");
    reset_core_quietly();
    samples_driven = 0;
    first_wait = 0;
    second_samples = 0;
    fork
      drive_quiet_samples(2'd0, SEARCH_STORED_SAMPLES + 200, 2);
      begin
        while (samples_driven < 64) begin
          @(posedge reg_clk);
        end

        // The first write finds the other bank unused
        register_access(1'b1, ADDR_MODULUS, 32'h000ABCDE, ACK_LIMIT, ignored, acknowledged);
        first_wait = ack_wait;
        if (!acknowledged) begin
          report_error("a settings write during a search was held although no block used the other bank");
        end

        // The second write needs the bank that the search block still holds
        register_access(1'b1, ADDR_CARRIER, 32'h00000805, HELD_ACK_LIMIT, ignored, acknowledged);
        second_samples = samples_driven;
        if (!acknowledged) begin
          report_error("a held settings write was never acknowledged after the search block ended");
        end else if (second_samples < SEARCH_STORED_SAMPLES) begin
          report_error($sformatf("a settings write needing the search block's bank was acknowledged after %0d samples, before the search block was stored",
                                 second_samples));
        end
      end
    join
    $display("tb: regs: first write acknowledged in %0d reg_clk cycles, the held one after %0d samples",
             first_wait, second_samples);
    expect_register(ADDR_MODULUS, 32'h000ABCDE, "first write after the held one");
    expect_register(ADDR_CARRIER, 32'h00000805, "held write");
  endtask

  // Register run: pilot stream with random QPSK data between the pilots
  task automatic drive_pilot_sample(input logic [1:0] channel, input int spacing);
    int index;
    int position;
    logic [7:0] sample_i;
    logic [7:0] sample_q;

    index = channel_samples[channel];
    position = (index + BLOCK_SAMPLES - PILOT_FIRST % BLOCK_SAMPLES) % BLOCK_SAMPLES;
    if (index >= PILOT_FIRST && position < PILOT_SAMPLES) begin
      sample_i = PILOT_I[position] ? 8'(-PILOT_AMPLITUDE) : 8'(PILOT_AMPLITUDE);
      sample_q = PILOT_Q[position] ? 8'(-PILOT_AMPLITUDE) : 8'(PILOT_AMPLITUDE);
    end else begin
      repeat (2) begin
        data_lfsr[channel] = {data_lfsr[channel][14:0],
                              data_lfsr[channel][15] ^ data_lfsr[channel][13] ^ data_lfsr[channel][12] ^ data_lfsr[channel][10]};
      end
      sample_i = data_lfsr[channel][0] ? 8'(-DATA_AMPLITUDE) : 8'(DATA_AMPLITUDE);
      sample_q = data_lfsr[channel][1] ? 8'(-DATA_AMPLITUDE) : 8'(DATA_AMPLITUDE);
    end
    drive_sample(channel, sample_i, sample_q);
    drive_idle(spacing - 1);
  endtask

  // Register run: zero samples on channels 0, 1 and 3 in turn until traffic_on falls
  task automatic drive_other_channels();
    int turn;

    turn = 0;
    while (traffic_on) begin
      drive_sample(2'(turn == STOPPED_CHANNEL ? 3 : turn), 8'h00, 8'h00);
      drive_idle(4);
      turn = (turn + 1) % 3;
    end
    drive_idle(1);
  endtask

  // Register run: give up on a hung access. Both resets clear the port and the core, and the handshake
  // monitor is paused, because the core may still answer the dropped request.
  task automatic recover_register_port();
    reg_req = 1'b0;
    register_judged = 1'b0;
    drive_idle(1);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (REGISTER_RESET_CYCLES) @(posedge reg_clk);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) await_release();
    previous_ack = reg_ack;
    register_judged = 1'b1;
    register_busy = 1'b0;
  endtask

  // Register run: a channel that stops in mid-block must not hold the register port
  task automatic check_stopped_channel();
    logic [31:0] value;
    bit acknowledged;
    int stop_sample;
    int hold_wait;
    int shortest_hold;
    int blocks_before;
    int resume_sample;

    $display("tb: regs: channel %0d stops in mid-block, and a settings write needs its bank", STOPPED_CHANNEL);
    reset_core_quietly();
    clear_case_state();

    // Acquire the channel, then stop it halfway through the block after its first output block.
    // Its blocks start 8 samples before a pilot, at samples 1024 + 2048 k.
    while (blocks_started[STOPPED_CHANNEL] == 0 && channel_samples[STOPPED_CHANNEL] < ACQUIRE_LIMIT) begin
      drive_pilot_sample(2'(STOPPED_CHANNEL), 3);
    end
    if (blocks_started[STOPPED_CHANNEL] == 0) begin
      drive_idle(1);
      report_error($sformatf("channel %0d gave no block within %0d samples of a pilot stream",
                             STOPPED_CHANNEL, ACQUIRE_LIMIT));
      return;
    end
    stop_sample = (channel_samples[STOPPED_CHANNEL] / BLOCK_SAMPLES + 1) * BLOCK_SAMPLES;
    while (channel_samples[STOPPED_CHANNEL] < stop_sample) begin
      drive_pilot_sample(2'(STOPPED_CHANNEL), 3);
    end
    drive_idle(STOPPED_SETTLE_CYCLES);
    $display("tb: regs: channel %0d gave its first block after %0d samples and stopped after %0d",
             STOPPED_CHANNEL, first_start_samples[STOPPED_CHANNEL], stop_sample);

    // Write the step size, which goes to the bank that no block uses
    register_access(1'b1, ADDR_CMA, 32'h00000015, ACK_LIMIT, value, acknowledged);
    if (!acknowledged) begin
      report_error($sformatf("a step-size write with the other bank unused was not acknowledged within %0d reg_clk cycles",
                             ACK_LIMIT));
      recover_register_port();
      return;
    end

    // Let the other channels cut blocks with it, then write a loop gain, which needs the stopped channel's bank.
    // The write must be answered once its wait runs out, neither earlier nor much later.
    shortest_hold = int'($ceil(HELD_WRITE_CYCLES * period_ns / REG_PERIOD_NS));
    traffic_on = 1'b1;
    fork
      drive_other_channels();
      begin
        while (samples_driven < stop_sample + TRAFFIC_LEAD_SAMPLES) begin
          @(posedge reg_clk);
        end
        register_access(1'b1, ADDR_CARRIER, 32'h0000110A, shortest_hold + ACK_LIMIT, value, acknowledged);
        hold_wait = ack_wait;
        traffic_on = 1'b0;
      end
    join
    if (!acknowledged) begin
      report_error($sformatf("a loop-gain write that needs the bank of stopped channel %0d was not acknowledged within %0d reg_clk cycles",
                             STOPPED_CHANNEL, shortest_hold + ACK_LIMIT));
      recover_register_port();
      return;
    end
    $display("tb: regs: the loop-gain write was acknowledged after %0d reg_clk cycles, %0d at the least",
             hold_wait, shortest_hold);
    if (hold_wait < shortest_hold) begin
      report_error($sformatf("a held loop-gain write was answered after %0d reg_clk cycles, before %0d core cycles had passed",
                             hold_wait, HELD_WRITE_CYCLES));
    end

    // Check that the write had no effect, and that the port still serves status reads
    register_read(ADDR_STATUS, value);
    if (value[STATUS_REJECTED] !== 1'b1 || value[STOPPED_CHANNEL] !== 1'b1) begin
      report_error($sformatf("STATUS reads %h after a rejected write, with channel %0d stopped in a tracked block",
                             value, STOPPED_CHANNEL));
    end
    expect_register(ADDR_CARRIER, default_value(ADDR_CARRIER), "CARRIER after a rejected write");

    // Clear the flag, flush the stopped channel and repeat the write, which must now be performed at once
    register_write(ADDR_STATUS, 32'h1 << STATUS_REJECTED);
    register_write(ADDR_FLUSH, 32'h1 << STOPPED_CHANNEL);
    register_read(ADDR_STATUS, value);
    if (value[STATUS_REJECTED] !== 1'b0 || value[STOPPED_CHANNEL] !== 1'b0 || value[4 + STOPPED_CHANNEL] !== 1'b1) begin
      report_error($sformatf("STATUS reads %h after clearing rejected and flushing channel %0d", value, STOPPED_CHANNEL));
    end
    register_access(1'b1, ADDR_CARRIER, 32'h0000110A, ACK_LIMIT, value, acknowledged);
    if (!acknowledged) begin
      report_error($sformatf("the loop-gain write repeated after the flush was not acknowledged within %0d reg_clk cycles",
                             ACK_LIMIT));
      recover_register_port();
      return;
    end
    expect_register(ADDR_CARRIER, 32'h0000110A, "CARRIER repeated after the flush");
    expect_register(ADDR_STATUS, 32'h000000F0, "STATUS after the repeated write, with every channel searching");

    // Flush the other channels' search blocks, after which every page must be free again
    register_write(ADDR_FLUSH, 32'hF & ~(32'h1 << STOPPED_CHANNEL));
    drive_idle(FLUSH_SETTLE_CYCLES);
    register_read(ADDR_POOL, value);
    if (int'(value[5:0]) != NUM_PAGES) begin
      report_error($sformatf("POOL reads %0d free pages after every channel was flushed, not %0d", value[5:0], NUM_PAGES));
    end

    // Resume the stopped channel, which must search again and give a complete block
    blocks_before = blocks_started[STOPPED_CHANNEL];
    resume_sample = channel_samples[STOPPED_CHANNEL];
    while (!(blocks_started[STOPPED_CHANNEL] > blocks_before && block_channel == STOPPED_CHANNEL && block_bits == BLOCK_BITS)
           && channel_samples[STOPPED_CHANNEL] < resume_sample + ACQUIRE_LIMIT) begin
      drive_pilot_sample(2'(STOPPED_CHANNEL), 3);
    end
    drive_idle(1);
    if (blocks_started[STOPPED_CHANNEL] == blocks_before) begin
      report_error($sformatf("channel %0d gave no block within %0d samples after its flush", STOPPED_CHANNEL, ACQUIRE_LIMIT));
    end else if (block_bits != BLOCK_BITS) begin
      report_error($sformatf("channel %0d's block after its flush did not complete within %0d samples",
                             STOPPED_CHANNEL, ACQUIRE_LIMIT));
    end else begin
      $display("tb: regs: channel %0d resumed and completed a block %0d samples after its flush",
               STOPPED_CHANNEL, channel_samples[STOPPED_CHANNEL] - resume_sample);
    end
  endtask

  // Register run: flush a channel while it searches, after checking that its search block holds its pages
  // and that its search has not ended
  task automatic flush_search(input int stored, input string when_text);
    logic [31:0] value;
    int pages;

    pages = (stored + PAGE_SAMPLES - 1) / PAGE_SAMPLES;
    register_read(ADDR_POOL, value);
    if (int'(value[5:0]) != NUM_PAGES - pages) begin
      report_error($sformatf("POOL reads %0d free pages before the flush %s, not %0d", value[5:0], when_text,
                             NUM_PAGES - pages));
    end
    expect_register(ADDR_STATUS, 32'h000000F0, $sformatf("STATUS before the flush %s", when_text));
    register_write(ADDR_FLUSH, 32'h1 << FLUSHED_CHANNEL);
    expect_register(ADDR_STATUS, 32'h000000F0, $sformatf("STATUS after the flush %s", when_text));

    // With no other block in the pool, the discarded search block gives all its pages back
    drive_idle(FLUSH_SETTLE_CYCLES);
    register_read(ADDR_POOL, value);
    if (int'(value[5:0]) != NUM_PAGES) begin
      report_error($sformatf("POOL reads %0d free pages %0d cycles after the flush %s, not %0d", value[5:0],
                             FLUSH_SETTLE_CYCLES, when_text, NUM_PAGES));
    end
    $display("tb: regs: channel %0d flushed %s, after %0d of its samples", FLUSHED_CHANNEL, when_text,
             channel_samples[FLUSHED_CHANNEL]);
  endtask

  // Register run: a channel flushed in its search must give back its pages at once
  task automatic check_flush_in_search();
    int search_start;
    int stored;

    $display("tb: regs: channel %0d flushed while it searches alone", FLUSHED_CHANNEL);
    reset_core_quietly();
    clear_case_state();

    // Flush while the search block is being stored
    while (channel_samples[FLUSHED_CHANNEL] < FLUSH_EARLY_SAMPLES) begin
      drive_pilot_sample(2'(FLUSHED_CHANNEL), 1);
    end
    drive_idle(1);
    flush_search(FLUSH_EARLY_SAMPLES, "while its search block is stored");

    // Flush once the search block and its extra page are stored. At one sample per cycle a pass becomes
    // ready every 32 cycles and takes about 100, so the search still runs. The block holds a pilot, so
    // STATUS would show the channel tracking had the search ended.
    search_start = channel_samples[FLUSHED_CHANNEL];
    stored = SEARCH_PAGES * PAGE_SAMPLES;
    while (channel_samples[FLUSHED_CHANNEL] < search_start + stored) begin
      drive_pilot_sample(2'(FLUSHED_CHANNEL), 1);
    end
    drive_idle(1);
    flush_search(stored, "after its search block was stored");
  endtask

  // First block start for a search from a channel sample index, with the pilot stream's first path
  function automatic int pilot_block_start(input int search_start);
    int start;

    start = PILOT_FIRST - 8;
    while (start < search_start + FIRST_BLOCK_DISTANCE) begin
      start = start + BLOCK_SAMPLES;
    end
    return start;
  endfunction

  // Register run: flush a channel in its search while the first blocks of all four channels wait for the
  // filter. The four blocks end in consecutive cycles, the pool's worst case. Channel 1 is flushed between
  // blocks, and its search block is cut after the other channels' next blocks, with seven blocks in flight.
  task automatic check_flush_under_load();
    int channel;
    int search_start;
    int first_block;
    int start_samples;
    logic [31:0] value;

    $display("tb: regs: channel %0d flushed in its search while four blocks wait for the filter", FLUSHED_CHANNEL);
    reset_core_quietly();
    clear_case_state();

    // Search one channel at a time, at one sample every 3 cycles so that the correlator keeps up
    for (channel = 0; channel < 4; channel++) begin
      while (channel_samples[channel] < SEARCH_PAGES * PAGE_SAMPLES) begin
        drive_pilot_sample(2'(channel), 3);
      end
    end

    // Send the rest of every channel's first block round robin at one sample per cycle
    first_block = pilot_block_start(0);
    while (channel_samples[3] < first_block + BLOCK_SAMPLES) begin
      for (channel = 0; channel < 4; channel++) begin
        drive_pilot_sample(2'(channel), 1);
      end
    end
    drive_idle(1);
    expect_register(ADDR_STATUS, 32'h0000000F, "STATUS with every channel tracking");

    // Return channel 1 to the search between blocks, and cut the other channels' next blocks first
    register_write(ADDR_FLUSH, 32'h1 << FLUSHED_CHANNEL);
    for (channel = 0; channel < 4; channel++) begin
      if (channel != FLUSHED_CHANNEL) begin
        drive_pilot_sample(2'(channel), 1);
      end
    end
    search_start = channel_samples[FLUSHED_CHANNEL];
    while (channel_samples[FLUSHED_CHANNEL] < search_start + LOADED_SEARCH_SAMPLES) begin
      drive_pilot_sample(2'(FLUSHED_CHANNEL), 1);
    end
    drive_idle(1);
    expect_register(ADDR_STATUS, 32'h0000000F ^ (32'h11 << FLUSHED_CHANNEL), "STATUS with channel 1 searching");

    // Flush its search, then the other channels' open blocks
    register_write(ADDR_FLUSH, 32'h1 << FLUSHED_CHANNEL);
    register_write(ADDR_FLUSH, 32'hF & ~(32'h1 << FLUSHED_CHANNEL));
    expect_register(ADDR_STATUS, 32'h000000F0, "STATUS after every channel was flushed");
    $display("tb: regs: channel %0d flushed after %0d samples of its search block, the other channels in their next blocks",
             FLUSHED_CHANNEL, LOADED_SEARCH_SAMPLES);

    // Send channel 1 alone at one sample every 3 cycles while the filter drains. It searches again from the
    // flush and must give its next block at the first block start at least 3,072 samples after it.
    search_start = channel_samples[FLUSHED_CHANNEL];
    first_block = pilot_block_start(search_start);
    start_samples = 0;
    while (!(blocks_started[FLUSHED_CHANNEL] == 2 && block_channel == FLUSHED_CHANNEL && block_bits == BLOCK_BITS)
           && channel_samples[FLUSHED_CHANNEL] < search_start + ACQUIRE_LIMIT) begin
      drive_pilot_sample(2'(FLUSHED_CHANNEL), 3);
      if (start_samples == 0 && blocks_started[FLUSHED_CHANNEL] == 2) begin
        start_samples = channel_samples[FLUSHED_CHANNEL];
      end
    end
    drive_idle(1);
    if (blocks_started[FLUSHED_CHANNEL] != 2 || block_bits != BLOCK_BITS) begin
      report_error($sformatf("channel %0d gave %0d blocks, not a complete one after its first, within %0d samples after its flush",
                             FLUSHED_CHANNEL, blocks_started[FLUSHED_CHANNEL], ACQUIRE_LIMIT));
      return;
    end
    if (start_samples < first_block + BLOCK_SAMPLES || start_samples >= first_block + 2 * BLOCK_SAMPLES) begin
      report_error($sformatf("channel %0d, flushed after %0d samples, started its next block after %0d, outside %0d to %0d for a block at %0d",
                             FLUSHED_CHANNEL, search_start, start_samples, first_block + BLOCK_SAMPLES,
                             first_block + 2 * BLOCK_SAMPLES - 1, first_block));
    end
    $display("tb: regs: channel %0d searched again from sample %0d, and its block at %0d left after %0d of its samples",
             FLUSHED_CHANNEL, search_start, first_block, start_samples);

    // Count the four first blocks and channel 1's new block, none of the discarded ones and no abandoned one
    expect_register(ADDR_STATUS, 32'h000000F0 ^ (32'h11 << FLUSHED_CHANNEL), "STATUS once channel 1 has locked again");
    expect_register(ADDR_BLOCKS, 32'd5, "BLOCKS after four first blocks, three discarded blocks and one more block");
    expect_register(ADDR_ABANDONED, 32'd0, "ABANDONED after the flushes");

    // Flush channel 1's open block, after which every page must be free
    register_write(ADDR_FLUSH, 32'h1 << FLUSHED_CHANNEL);
    drive_idle(FLUSH_SETTLE_CYCLES);
    register_read(ADDR_POOL, value);
    if (int'(value[5:0]) != NUM_PAGES) begin
      report_error($sformatf("POOL reads %0d free pages after the last flush, not %0d", value[5:0], NUM_PAGES));
    end
  endtask

  // Register run: low-mark writes swept across page allocations. Each search block starts after a core
  // reset, because the interface does not say when a failed search gives its pages back.
  task automatic check_pool_write_race();
    int search;
    int page;
    int block_sample;
    int delay;
    logic [31:0] value;
    logic [31:0] ignored;
    bit acknowledged;

    $display("tb: regs: low-mark writes swept across page allocations");
    delay = 0;
    for (search = 0; search < 5; search++) begin
      reset_core_quietly();

      // Fill a search block, writing POOL one cycle later relative to each page boundary
      block_sample = 0;
      for (page = 1; page <= 8; page++) begin
        drive_quiet_samples(2'd0, page * PAGE_SAMPLES - 8 - block_sample, 1);
        block_sample = page * PAGE_SAMPLES - 8;
        @(posedge reg_clk);
        fork
          register_access(1'b1, ADDR_POOL, 32'h0, ACK_LIMIT, ignored, acknowledged);
          begin
            drive_idle(delay);
            drive_quiet_samples(2'd0, 16, 1);
          end
        join
        block_sample = block_sample + 16;

        // Pages are only taken while the block fills, so the low mark must equal the free count
        register_read(ADDR_POOL, value);
        if (value[13:8] != value[5:0]) begin
          report_error($sformatf("POOL after a low-mark write %0d cycles before a page boundary: low mark %0d, free %0d",
                                 delay, value[13:8], value[5:0]));
        end
        delay = delay + 1;
      end
    end
    $display("tb: regs: %0d low-mark writes checked", delay);
  endtask

  // Register run: POOL reads swept across page takes. Channel 0 stops before the first sample of a page
  // of a tracked block, and that sample is presented so that the core performs the read one clk edge
  // later, relative to the edge that samples it, at each page. No read may show a low mark above the
  // free count.
  task automatic check_pool_read_race();
    int first_block;
    int offset;
    int complete;
    int waited;
    real rise_ns;
    real clk_period_ns;
    int rise_cycle;
    real request_edge_ns;
    int edges;
    real phase_ns;
    int sample_cycle;
    int reads_before;
    int reads_after;
    int first_taken;
    string offset_text;
    logic [31:0] marked;
    logic [31:0] value;
    bit acknowledged;

    $display("tb: regs: POOL reads swept across page takes, from %0d clk edges before to %0d after the sample's edge",
             -READ_SWEEP_FIRST, READ_SWEEP_LAST);
    reset_core_quietly();
    clear_case_state();

    // Acquire channel 0 and stop it after the first page of its first tracked block
    first_block = pilot_block_start(0);
    while (channel_samples[0] < first_block + PAGE_SAMPLES) begin
      drive_pilot_sample(2'd0, 3);
    end
    drive_idle(1);
    expect_register(ADDR_STATUS, 32'h000000E1, "STATUS with channel 0 tracking");

    reads_before = 0;
    reads_after = 0;
    first_taken = READ_SWEEP_LAST + 1;
    for (offset = READ_SWEEP_FIRST; offset <= READ_SWEEP_LAST; offset++) begin
      if (offset < 0) begin
        offset_text = $sformatf("%0d clk edges before", -offset);
      end else begin
        offset_text = $sformatf("%0d clk edges after", offset);
      end

      // Let the filter finish every complete block, so that no page is freed near the read
      complete = (channel_samples[0] - first_block) / BLOCK_SAMPLES;
      waited = 0;
      while ((blocks_started[0] < complete || (complete > 0 && block_bits < BLOCK_BITS)) && waited < FILTER_DRAIN_LIMIT) begin
        drive_idle(1);
        waited = waited + 1;
      end
      if (waited >= FILTER_DRAIN_LIMIT) begin
        report_error($sformatf("channel 0 gave %0d of its %0d complete blocks within %0d cycles after it stopped",
                               blocks_started[0], complete, FILTER_DRAIN_LIMIT));
        return;
      end

      // Set the low mark to the free count
      register_write(ADDR_POOL, 32'h0);
      register_read(ADDR_POOL, marked);

      // Measure the clk period and phase
      @(posedge clk);
      rise_ns = $realtime;
      @(posedge clk);
      clk_period_ns = $realtime - rise_ns;
      rise_ns = $realtime;
      @(negedge clk);
      rise_cycle = cycle;

      // Find a reg_clk edge clear of the clk edges. The read is raised at the falling edge after the next
      // rising edge, so the port samples it two reg_clk periods from here.
      edges = 0;
      phase_ns = 0.0;
      while (phase_ns < EDGE_MARGIN_NS || phase_ns > clk_period_ns - EDGE_MARGIN_NS) begin
        @(posedge reg_clk);
        request_edge_ns = $realtime + 2.0 * REG_PERIOD_NS;
        edges = $rtoi((request_edge_ns - rise_ns) / clk_period_ns);
        phase_ns = request_edge_ns - rise_ns - edges * clk_period_ns;
      end

      // The first clk edge after the request edge takes it into the synchronizer, and the third performs
      // the read. Present the sample so that the edge that samples it is offset edges before that.
      sample_cycle = rise_cycle + edges + 3 - offset;
      fork
        begin
          @(posedge reg_clk);
          register_access(1'b0, ADDR_POOL, 32'h0, ACK_LIMIT, value, acknowledged);
        end
        begin
          while (cycle < sample_cycle - 2) begin
            @(negedge clk);
          end
          drive_pilot_sample(2'd0, 3);
        end
      join
      if (!acknowledged) begin
        report_error($sformatf("POOL read %s a page's first sample not acknowledged within %0d reg_clk cycles",
                               offset_text, ACK_LIMIT));
      end

      // Check the low mark against the free count
      if (value[13:8] > value[5:0]) begin
        report_error($sformatf("POOL read performed %s the edge that samples a page's first sample returned %h: low mark %0d above %0d free pages",
                               offset_text, value, value[13:8], value[5:0]));
      end

      // Count the reads that see the page taken
      if (value[5:0] == marked[5:0]) begin
        reads_before = reads_before + 1;
      end else if (value[5:0] + 1 == marked[5:0]) begin
        reads_after = reads_after + 1;
        if (offset < first_taken) begin
          first_taken = offset;
        end
      end

      // Drive the rest of the page at one sample per cycle
      while (channel_samples[0] % PAGE_SAMPLES != 0) begin
        drive_pilot_sample(2'd0, 1);
      end
      drive_idle(1);
    end
    $display("tb: regs: %0d POOL reads saw the free count before the page take and %0d after it, from %0d clk edges after the sample's edge",
             reads_before, reads_after, first_taken);
    if (reads_before == 0 || reads_after == 0) begin
      report_error($sformatf("the POOL read sweep did not cross a page take: %0d reads before it and %0d after it",
                             reads_before, reads_after));
    end
  endtask

  function automatic string access_name(input bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  // Register run: core reset swept across an access
  task automatic sweep_core_reset(input bit write);
    int step;
    real offset_ns;
    logic [31:0] old_value;
    logic [31:0] written;
    logic [31:0] value;
    bit acknowledged;
    bit acked_before_reset;
    bit reset_before_request;
    int count_before;
    int count_default;

    $display("tb: regs: core reset swept across a %s in %0d steps of %0.1f ns",
             access_name(write), SWEEP_STEPS, SWEEP_STEP_NS);
    count_before = 0;
    count_default = 0;
    for (step = 0; step < SWEEP_STEPS; step++) begin
      offset_ns = SWEEP_FIRST_NS + SWEEP_STEP_NS * step;
      old_value = 32'h000A0000 + step;
      written = 32'h000C0000 + step;
      if (!write) begin
        register_write(ADDR_MODULUS, old_value);
      end

      // Raise the request at the falling edge 1.5 reg_clk periods on, and the reset at its offset from it
      @(posedge reg_clk);
      fork
        begin
          #(1.5 * REG_PERIOD_NS + offset_ns);
          pulse_core_reset(RESET_CYCLES);
        end
        begin
          @(posedge reg_clk);
          register_access(write, ADDR_MODULUS, written, ACK_LIMIT + 2 * LONG_RESET_CYCLES, value, acknowledged);
        end
      join
      await_release();

      // Classify the outcome
      acked_before_reset = acknowledged && ack_ns < core_reset_fall_ns;
      reset_before_request = core_reset_rise_ns + 3.0 * period_ns < request_ns;
      if (!acknowledged) begin
        report_error($sformatf("core reset %0.3f ns from the request: the access was never acknowledged", offset_ns));
      end
      if (write) begin
        register_read(ADDR_MODULUS, value);
        if (value !== written && value !== default_value(ADDR_MODULUS)) begin
          report_error($sformatf("core reset %0.3f ns from a write: MODULUS reads %h, neither the written %h nor the default",
                                 offset_ns, value, written));
        end else if (acked_before_reset && value !== default_value(ADDR_MODULUS)) begin
          report_error($sformatf("core reset %0.3f ns from a write acknowledged before it: MODULUS reads %h, not the default",
                                 offset_ns, value));
        end else if (reset_before_request && value !== written) begin
          report_error($sformatf("core reset %0.3f ns from a write raised after it: MODULUS reads %h, not %h",
                                 offset_ns, value, written));
        end
        if (value === written) begin
          count_before = count_before + 1;
        end else begin
          count_default = count_default + 1;
        end
      end else begin
        if (value !== old_value && value !== default_value(ADDR_MODULUS)) begin
          report_error($sformatf("core reset %0.3f ns from a read: it returned %h, neither %h nor the default",
                                 offset_ns, value, old_value));
        end else if (acked_before_reset && value !== old_value) begin
          report_error($sformatf("core reset %0.3f ns from a read acknowledged before it: it returned %h, not %h",
                                 offset_ns, value, old_value));
        end else if (reset_before_request && value !== default_value(ADDR_MODULUS)) begin
          report_error($sformatf("core reset %0.3f ns from a read raised after it: it returned %h, not the default",
                                 offset_ns, value));
        end
        if (value === old_value) begin
          count_before = count_before + 1;
        end else begin
          count_default = count_default + 1;
        end
      end
    end
    if (write) begin
      $display("tb: regs: writes kept after the reset %0d, undone by it %0d", count_before, count_default);
    end else begin
      $display("tb: regs: reads returning the value before the reset %0d, the reset value %0d",
               count_before, count_default);
    end
  endtask

  // Wait for an acknowledge, giving up 12 reg_clk cycles after a register port reset has ended
  task automatic await_ack_across_reset(output bit acknowledged);
    acknowledged = 1'b0;
    ack_wait = 0;
    while (!acknowledged && ack_wait < REGISTER_SWEEP_LIMIT) begin
      @(negedge reg_clk);
      ack_wait = ack_wait + 1;
      if (reg_ack === 1'b1) begin
        acknowledged = 1'b1;
        ack_ns = $realtime - REG_PERIOD_NS / 2.0;
      end else if (register_release_ns > 0.0 && $realtime > register_release_ns + 12.0 * REG_PERIOD_NS) begin
        break;
      end
    end
  endtask

  // Register run: register-port reset swept across an access
  task automatic sweep_register_reset(input bit write);
    int step;
    real offset_ns;
    logic [31:0] old_value;
    logic [31:0] written;
    logic [31:0] value;
    bit acknowledged;
    bit acked_before_reset;
    int count_before;
    int count_after;

    $display("tb: regs: register port reset swept across a %s in %0d steps of %0.1f ns",
             access_name(write), SWEEP_STEPS, SWEEP_STEP_NS);
    count_before = 0;
    count_after = 0;
    old_value = 32'h000A5A5A;
    register_write(ADDR_MODULUS, old_value);
    for (step = 0; step < SWEEP_STEPS; step++) begin
      offset_ns = SWEEP_FIRST_NS + SWEEP_STEP_NS * step;
      written = 32'h000C0000 + step;

      // Raise the request at the falling edge 1.5 reg_clk periods on, and the reset at its offset from it
      register_release_ns = -1.0;
      @(posedge reg_clk);
      fork
        begin
          #(1.5 * REG_PERIOD_NS + offset_ns);
          pulse_register_reset(REGISTER_RESET_CYCLES);
        end
        begin
          @(posedge reg_clk);
          raise_request(write, ADDR_MODULUS, written);
          await_ack_across_reset(acknowledged);
          value = reg_rdata;
          drop_request();
        end
      join
      await_release();

      // A request still high when the port leaves reset is performed then
      acked_before_reset = acknowledged && ack_ns < register_reset_fall_ns;
      if (acked_before_reset) begin
        count_before = count_before + 1;
      end else begin
        count_after = count_after + 1;
      end
      if (!acknowledged) begin
        report_error($sformatf("register port reset %0.3f ns from a %s: the request, held high, was not acknowledged within 12 reg_clk cycles after the port left reset (request %0.3f, reset %0.3f to %0.3f, released %0.3f)",
                               offset_ns, access_name(write), request_ns, register_reset_fall_ns,
                               register_reset_rise_ns, register_release_ns));

        // Repeat the access, so that the checks below still apply
        if (write) begin
          register_write(ADDR_MODULUS, written);
        end else begin
          register_read(ADDR_MODULUS, value);
        end
      end
      if (!write && value !== old_value) begin
        report_error($sformatf("register port reset %0.3f ns from a read: it returned %h, not %h", offset_ns, value, old_value));
      end

      // Check that the core kept the setting, or took the written one
      if (write) begin
        expect_register(ADDR_MODULUS, written, $sformatf("register port reset %0.3f ns from a write", offset_ns));
      end
    end
    $display("tb: regs: accesses acknowledged before the reset %0d, after it %0d", count_before, count_after);
  endtask

  // Register run: accesses in the first cycle after each reset
  task automatic check_access_after_core_reset();
    logic [31:0] value;
    bit acknowledged;

    $display("tb: regs: accesses raised during a core reset");
    register_write(ADDR_MODULUS, 32'h000A5A5A);
    @(posedge clk);
    #(0.3 * period_ns);
    fork
      pulse_core_reset(LONG_RESET_CYCLES);
      register_access(1'b1, ADDR_MODULUS, 32'h000C3C3C, ACK_LIMIT + LONG_RESET_CYCLES, value, acknowledged);
    join
    await_release();
    if (!acknowledged) begin
      report_error("a write raised during a core reset was never acknowledged");
    end else if (ack_ns < core_reset_rise_ns) begin
      report_error("a write raised during a core reset was acknowledged before the reset ended");
    end
    expect_register(ADDR_MODULUS, 32'h000C3C3C, "write raised during a core reset");

    register_write(ADDR_MODULUS, 32'h000A5A5A);
    @(posedge clk);
    #(0.3 * period_ns);
    fork
      pulse_core_reset(LONG_RESET_CYCLES);
      register_access(1'b0, ADDR_MODULUS, 32'h0, ACK_LIMIT + LONG_RESET_CYCLES, value, acknowledged);
    join
    await_release();
    if (!acknowledged) begin
      report_error("a read raised during a core reset was never acknowledged");
    end else if (ack_ns < core_reset_rise_ns) begin
      report_error("a read raised during a core reset was acknowledged before the reset ended");
    end else if (value !== default_value(ADDR_MODULUS)) begin
      report_error($sformatf("a read raised during a core reset returned %h, not the reset value", value));
    end
  endtask

  task automatic check_access_after_register_reset();
    logic [31:0] value;
    bit acknowledged;

    $display("tb: regs: accesses in the first reg_clk cycles after a register port reset");

    // A request raised at the edge that ends the reset is accepted
    @(posedge reg_clk);
    #(2.0);
    pulse_register_reset(REGISTER_RESET_CYCLES);
    raise_request(1'b0, ADDR_ID, 32'h0);
    await_ack(ACK_LIMIT, acknowledged);
    value = reg_rdata;
    drop_request();
    if (!acknowledged) begin
      report_error("a read raised in the first reg_clk cycle after a register port reset was not acknowledged");
    end else if (value !== default_value(ADDR_ID)) begin
      report_error($sformatf("a read raised in the first reg_clk cycle after a register port reset returned %h", value));
    end

    // A request raised while the synchronizer still holds the port in reset is performed once it leaves reset
    check_request_in_release(1'b1, 0);
    check_request_in_release(1'b1, 1);
    check_request_in_release(1'b0, 0);
  endtask

  // Register run: release reg_rst_n between edges, then raise a request at the falling edge before the first
  // reg_clk edge after the release, or one edge later, and hold it as the handshake requires
  task automatic check_request_in_release(input bit write, input int edges);
    logic [31:0] written;
    logic [31:0] value;
    bit acknowledged;
    string context_text;

    written = 32'h00066000 + edges;
    register_write(ADDR_MODULUS, 32'h000A5A5A);
    context_text = $sformatf("a %s raised %0d reg_clk edges after reg_rst_n rose", access_name(write), edges);
    $display("tb: regs: %s, before the port left reset", context_text);
    @(posedge reg_clk);
    #(2.0);
    reg_rst_n = 1'b0;
    register_reset_fall_ns = $realtime;
    #(REGISTER_RESET_CYCLES * REG_PERIOD_NS);
    reg_rst_n = 1'b1;
    register_reset_rise_ns = $realtime;
    repeat (edges) @(posedge reg_clk);
    raise_request(write, ADDR_MODULUS, written);
    await_ack(ACK_LIMIT, acknowledged);
    value = reg_rdata;
    drop_request();
    if (!acknowledged) begin
      report_error($sformatf("%s was not acknowledged within %0d reg_clk cycles", context_text, ACK_LIMIT));
    end else begin
      $display("tb: regs: %s acknowledged after %0d reg_clk cycles", context_text, ack_wait);
      if (!write && value !== 32'h000A5A5A) begin
        report_error($sformatf("%s returned %h, not %h", context_text, value, 32'h000A5A5A));
      end
    end
    if (write) begin
      expect_register(ADDR_MODULUS, written, context_text);
    end
  endtask

  task automatic run_registers();
    $display("tb: regs: defaults after reset");
    check_defaults("default after reset");
    check_settings();
    check_address_space();
    check_counter_writes();
    check_held_write();
    check_stopped_channel();
    check_pool_write_race();
    check_pool_read_race();
    reset_core_quietly();
    sweep_core_reset(1'b0);
    sweep_core_reset(1'b1);
    check_access_after_core_reset();
    check_access_after_register_reset();
    sweep_register_reset(1'b0);
    sweep_register_reset(1'b1);
    check_flush_in_search();
    check_flush_under_load();
    reset_core_quietly();
    check_defaults("default after a core reset");
    print_figures(1'b0);
  endtask

  // Clear the stimulus and output counts of a case
  task automatic clear_case_state();
    int channel;

    for (channel = 0; channel < 4; channel++) begin
      channel_samples[channel] = 0;
      received_before[channel] = 0;
      received_after[channel] = 0;
      blocks_started[channel] = 0;
      first_start_samples[channel] = 0;
      before_total[channel] = 0;
      after_total[channel] = 0;
    end
    samples_driven = 0;
    released_index = -1;
    accesses_completed = 0;
    mid_run_reset = 1'b0;
    after_reset = 1'b0;
    phase_sum = 0;
    phase_checked_blocks = 0;
  endtask

  // Main sequence
  initial begin

    // Set the inputs to idle
    in_valid = 1'b0;
    in_chan = 2'd0;
    in_i = 8'h00;
    in_q = 8'h00;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'h00;
    reg_wdata = 32'h0;
    scan_en = 1'b0;
    scan_in = 8'h00;

    clear_case_state();

    // Read the options
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    skip_reset = $test$plusargs("no_reset");
    x_check_only = $test$plusargs("x_check_only");
    #0;
    $display("tb: run %s, clk period %0.3f ns, reg_clk period %0.3f ns", test_name, period_ns, REG_PERIOD_NS);
    if (skip_reset) begin
      $display("tb: the resets are left out, so the outputs start unknown");
    end
    if (x_check_only) begin
      $display("tb: outputs are checked for X and Z, the reset rules and the block structure, not compared");
    end

    apply_initial_resets();
    if (test_name == "regs") begin
      watchdog_cycles = REGISTER_RUN_CYCLES;
      run_registers();
    end else begin
      run_cases();
    end
    finish_run();
  end

endmodule

Testbench of the port revision

--- a/tb/japura_eq_tb.sv
+++ b/tb/japura_eq_tb.sv
@@ -22,7 +22,7 @@
 
   // Waiting limits
   localparam int ACK_LIMIT = 24;
-  localparam int HELD_ACK_LIMIT = 40000;
+  localparam int BUSY_POLL_LIMIT = 2000;
   localparam int REGISTER_SWEEP_LIMIT = 36;
   localparam int OUTPUT_TIMEOUT = 200000;
   localparam int WATCHDOG_MARGIN = 300000;
@@ -30,10 +30,14 @@
   localparam int DRAIN_CYCLES = 8192;
   localparam int QUIET_LIMIT = 20000;
 
-  // Stopped channel in the register run. A settings write still held after HELD_WRITE_CYCLES core cycles
-  // is acknowledged without effect and sets STATUS_REJECTED.
-  localparam int HELD_WRITE_CYCLES = 131072;
+  // Acknowledge latency of the register port. An access that meets no reset changes reg_ack on the third
+  // reg_clk edge after the edge that samples the change of reg_req, for the rise and for the fall.
+  localparam int ACK_LATENCY_EDGES = 3;
+
+  // Stopped channel in the register run. A settings write whose bank blocks in flight hold is
+  // acknowledged at once without effect, sets STATUS_REJECTED, and STATUS_BUSY shows the held bank.
   localparam int STATUS_REJECTED = 8;
+  localparam int STATUS_BUSY = 9;
   localparam int STOPPED_CHANNEL = 2;
   localparam int ACQUIRE_LIMIT = 16384;
   localparam int STOPPED_SETTLE_CYCLES = 6000;
@@ -193,6 +197,9 @@
   int released_index = -1;
   int accesses_completed = 0;
   bit register_busy = 1'b0;
+  bit accesses_held = 1'b0;
+  bit raise_at_once = 1'b0;
+  bit next_after_register_reset = 1'b0;
 
   // Output checking
   bit compare_outputs = 1'b0;
@@ -243,6 +250,30 @@
   real ack_ns;
   int ack_wait;
 
+  // Acknowledge latency monitor
+  int reg_edge = 0;
+  real reg_edge_ns = 0.0;
+  real previous_reg_edge_ns = 0.0;
+  logic request_sampled = 1'b0;
+  bit register_in_reset_before = 1'b0;
+  real core_last_reset_edge_ns = -1.0;
+  bit access_open = 1'b0;
+  bit access_exempt = 1'b0;
+  bit access_released = 1'b0;
+  bit access_acknowledged = 1'b0;
+  bit access_late = 1'b0;
+  bit first_after_core_reset = 1'b0;
+  bit first_after_register_reset = 1'b0;
+  string exempt_reason;
+  int request_edge = 0;
+  int release_edge = 0;
+  int access_number = 0;
+  logic [7:0] access_address;
+  real access_ns;
+  int latency_checked = 0;
+  int latency_exempt = 0;
+  int first_cycle_accesses = 0;
+
   // Register run traffic
   logic [15:0] data_lfsr [0:3] = '{16'hACE1, 16'h1D2B, 16'h5A3C, 16'hB7E9};
   bit traffic_on = 1'b0;
@@ -285,7 +316,7 @@
 
   function automatic logic [31:0] default_value(input logic [7:0] address);
     case (address)
-      ADDR_ID: return 32'h4A510001;
+      ADDR_ID: return 32'h4A510003;
       ADDR_CORR: return 32'h00400010;
       ADDR_SOLVE_REG: return 32'h00000400;
       ADDR_SOLVE_CFG: return 32'h00000C12;
@@ -310,7 +341,7 @@
       ADDR_MODULUS: return 32'h00FFFFFF;
       ADDR_CARRIER: return 32'h00001F1F;
       ADDR_TRACK: return 32'h0000000F;
-      ADDR_STATUS: return 32'h000001FF;
+      ADDR_STATUS: return 32'h000003FF;
       ADDR_SOLVER_MAX: return 32'h0000FFFF;
       ADDR_POOL: return 32'h00003F3F;
       default: return 32'hFFFFFFFF;
@@ -345,6 +376,7 @@
   endtask
 
   task automatic finish_run();
+    report_latency();
     if (error_count > 0) begin
       finish_fail($sformatf("%0d errors, printed above", error_count));
     end
@@ -359,6 +391,10 @@
     core_in_reset = !core_sync_second;
     core_sync_second = core_sync_first;
     core_sync_first = rst_n === 1'b1;
+    if (core_in_reset) begin
+      core_last_reset_edge_ns = $realtime;
+    end
+    note_reset(core_in_reset || rst_n !== 1'b1, "core reset");
   end
 
   // Watchdog
@@ -525,6 +561,9 @@
     register_in_reset = !register_sync_second;
     register_sync_second = register_sync_first;
     register_sync_first = reg_rst_n === 1'b1;
+    sample_request_edge();
+    note_reset(register_in_reset || reg_rst_n !== 1'b1, "register port reset");
+    note_reset(rst_n !== 1'b1, "core reset");
   end
 
   // Register port handshake monitor, sampling between edges
@@ -564,10 +603,138 @@
     previous_ack = reg_ack;
   end
 
+  // Acknowledge latency. The monitor numbers the rising reg_clk edges and notes the edge that samples each
+  // change of reg_req. reg_ack must change on the edge ACK_LATENCY_EDGES later, which the falling edge after
+  // it shows. An access meets a reset when a reset pin is low, or an edge of either clock finds its domain
+  // in reset, between the edge that samples its request and the fall of its acknowledge. Such an access is
+  // exempt, and the log says so.
+  task automatic note_reset(input bit in_reset, input string reason);
+    if (access_open && !access_exempt && in_reset) begin
+      access_exempt = 1'b1;
+      exempt_reason = reason;
+    end
+  endtask
+
+  // Number the reg_clk edge and note a change of reg_req, after the domain's reset state for the edge is known
+  task automatic sample_request_edge();
+    reg_edge = reg_edge + 1;
+    previous_reg_edge_ns = reg_edge_ns;
+    reg_edge_ns = $realtime;
+    if (reg_req === 1'b1 && request_sampled !== 1'b1) begin
+      if (access_open) begin
+        close_access();
+      end
+      access_open = 1'b1;
+      access_exempt = 1'b0;
+      access_released = 1'b0;
+      access_acknowledged = 1'b0;
+      access_late = 1'b0;
+      access_number = access_number + 1;
+      access_address = reg_addr;
+      access_ns = $realtime;
+      request_edge = reg_edge;
+      check_first_cycle();
+    end else if (reg_req !== 1'b1 && request_sampled === 1'b1 && access_open) begin
+      access_released = 1'b1;
+      release_edge = reg_edge;
+    end
+    request_sampled = reg_req;
+    register_in_reset_before = register_in_reset;
+  endtask
+
+  // A request marked as the first after a reset must be sampled by the first reg_clk edge after the reset
+  task automatic check_first_cycle();
+    if (first_after_core_reset) begin
+      first_after_core_reset = 1'b0;
+      first_cycle_accesses = first_cycle_accesses + 1;
+      if (core_last_reset_edge_ns < 0.0 || previous_reg_edge_ns > core_last_reset_edge_ns || rst_n !== 1'b1) begin
+        report_error($sformatf("the access raised after the core reset was sampled at %0.3f ns, not by the first reg_clk edge after the core's last edge in reset at %0.3f ns",
+                               $realtime, core_last_reset_edge_ns));
+      end else begin
+        $display("tb: access %0d to address %h sampled by the first reg_clk edge after the core reset, %0.3f ns after the core's last edge in reset",
+                 access_number, access_address, $realtime - core_last_reset_edge_ns);
+      end
+    end
+    if (first_after_register_reset) begin
+      first_after_register_reset = 1'b0;
+      first_cycle_accesses = first_cycle_accesses + 1;
+      if (register_in_reset || !register_in_reset_before) begin
+        report_error($sformatf("the access raised after the register port reset was sampled at %0.3f ns, not by the first reg_clk edge out of reset",
+                               $realtime));
+      end else begin
+        $display("tb: access %0d to address %h sampled by the first reg_clk edge after the register port reset",
+                 access_number, access_address);
+      end
+    end
+  endtask
+
+  always @(negedge reg_clk) begin
+    if (access_open && !access_acknowledged) begin
+      if (reg_ack === 1'b1) begin
+        access_acknowledged = 1'b1;
+        check_latency("rose", reg_edge - request_edge);
+      end else if (reg_edge - request_edge >= ACK_LATENCY_EDGES && !access_exempt && !access_late) begin
+        report_late("risen");
+      end
+    end
+    if (access_open && access_released && access_acknowledged) begin
+      if (reg_ack !== 1'b1) begin
+        check_latency("fell", reg_edge - release_edge);
+        close_access();
+      end else if (reg_edge - release_edge >= ACK_LATENCY_EDGES && !access_exempt && !access_late) begin
+        report_late("fallen");
+      end
+    end else if (access_open && access_released && reg_ack !== 1'b1 && reg_edge - release_edge >= ACK_LATENCY_EDGES) begin
+      close_access();
+    end
+  end
+
+  // Report a late acknowledge once, and judge the access no further
+  task automatic report_late(input string change);
+    report_error($sformatf("reg_ack has not %s by reg_clk edge n + %0d for access %0d to address %h, with no reset near it",
+                           change, ACK_LATENCY_EDGES, access_number, access_address));
+    access_acknowledged = 1'b1;
+    access_late = 1'b1;
+  endtask
+
+  task automatic check_latency(input string change, input int edges);
+    if (access_exempt || access_late || edges == ACK_LATENCY_EDGES) begin
+      return;
+    end
+    report_error($sformatf("reg_ack %s on reg_clk edge n + %0d for access %0d to address %h, with no reset near it; the port's latency is %0d edges",
+                           change, edges, access_number, access_address, ACK_LATENCY_EDGES));
+  endtask
+
+  task automatic close_access();
+    if (access_exempt) begin
+      latency_exempt = latency_exempt + 1;
+      $display("tb: access %0d to address %h, sampled at %0.3f ns, met a %s, so its acknowledge latency is not checked",
+               access_number, access_address, access_ns, exempt_reason);
+    end else if (!access_late) begin
+      latency_checked = latency_checked + 1;
+    end
+    access_open = 1'b0;
+  endtask
+
+  task automatic report_latency();
+    $display("tb: acknowledge latency of %0d edges held by %0d accesses, %0d accesses met a reset, %0d raised in the first reg_clk cycle after a reset",
+             ACK_LATENCY_EDGES, latency_checked, latency_exempt, first_cycle_accesses);
+    if (latency_checked == 0) begin
+      report_error("no access was held to the acknowledge latency");
+    end
+  endtask
+
   // Register port access steps. The bench changes its inputs at falling edges, clear of the rising edges
   // at which the port samples them.
   task automatic raise_request(input bit write, input logic [7:0] address, input logic [31:0] data);
-    @(negedge reg_clk);
+    if (raise_at_once) begin
+      raise_at_once = 1'b0;
+      first_after_core_reset = 1'b1;
+    end else begin
+      @(negedge reg_clk);
+      first_after_register_reset = next_after_register_reset;
+      next_after_register_reset = 1'b0;
+    end
     register_busy = 1'b1;
     reg_req = 1'b1;
     reg_write = write;
@@ -910,16 +1077,14 @@
 
     for (entry = 1; entry <= access_total; entry++) begin
       word = access_mem[entry];
-      while (released_index < int'(word[79:56])) begin
-        @(posedge reg_clk);
-      end
+      wait (released_index >= int'(word[79:56]) && !accesses_held);
 
       // Write, or read and compare through the field mask
       if (word[48]) begin
-        register_access(1'b1, word[47:40], word[31:0], HELD_ACK_LIMIT, value, acknowledged);
+        register_access(1'b1, word[47:40], word[31:0], ACK_LIMIT, value, acknowledged);
         if (!acknowledged) begin
           report_error($sformatf("case write %0d (%h to address %h) not acknowledged within %0d reg_clk cycles",
-                                 entry, word[31:0], word[47:40], HELD_ACK_LIMIT));
+                                 entry, word[31:0], word[47:40], ACK_LIMIT));
         end else begin
           $display("tb: write %0d of %h to address %h at sample %0d acknowledged after %0d reg_clk cycles",
                    entry, word[31:0], word[47:40], samples_driven, ack_wait);
@@ -970,28 +1135,63 @@
     blocks_started[3] = 0;
   endtask
 
+  // The register port reset runs beside the samples, which go on. The case's accesses wait until it ends,
+  // and an access under way when it begins goes on across it.
   task automatic case_register_reset();
+    accesses_held = 1'b1;
+    if (register_busy) begin
+      $display("tb: register port reset at sample %0d, with an access under way", samples_driven);
+    end else begin
+      $display("tb: register port reset at sample %0d", samples_driven);
+    end
+    fork
+      register_reset_in_traffic();
+    join_none
+  endtask
+
+  task automatic register_reset_in_traffic();
     logic [31:0] value;
     bit acknowledged;
 
-    while (register_busy) begin
-      @(posedge clk);
-    end
-    $display("tb: register port reset at sample %0d", samples_driven);
-    drive_idle(1);
     @(posedge clk);
     #(0.3 * period_ns);
     pulse_register_reset(REGISTER_RESET_CYCLES);
 
-    // Read ID in the first reg_clk cycle after the port leaves reset
-    raise_request(1'b0, ADDR_ID, 32'h0);
-    await_ack(ACK_LIMIT, acknowledged);
-    value = reg_rdata;
-    drop_request();
-    if (!acknowledged || value !== default_value(ADDR_ID)) begin
-      report_error($sformatf("a read in the first reg_clk cycle after a register port reset in traffic returned %h, acknowledged %0d",
-                             value, acknowledged));
+    // Raise the next access, the case's own or a read of ID, in the first reg_clk cycle after the port
+    // leaves reset
+    if (register_busy) begin
+      $display("tb: the access under way goes on after the register port reset, so none is raised in the first reg_clk cycle after it");
+    end else if (accesses_completed < accesses_up_to(released_index)) begin
+      next_after_register_reset = 1'b1;
+    end else begin
+      next_after_register_reset = 1'b1;
+      raise_request(1'b0, ADDR_ID, 32'h0);
+      await_ack(ACK_LIMIT, acknowledged);
+      value = reg_rdata;
+      drop_request();
+      if (!acknowledged || value !== default_value(ADDR_ID)) begin
+        report_error($sformatf("a read in the first reg_clk cycle after a register port reset in traffic returned %h, acknowledged %0d",
+                               value, acknowledged));
+      end
+    end
+    accesses_held = 1'b0;
+  endtask
+
+  // Hold the case's accesses through a core reset, and raise the first of those at the reset's sample in
+  // the first reg_clk cycle after it. The bench sees the core's last edge in reset as the one at which its
+  // synchronizer model has taken rst_n high twice, and raises the request at the falling clk edge after it,
+  // so that the next reg_clk edge samples it.
+  task automatic release_after_core_reset(input int index);
+    drive_idle(1);
+    released_index = index;
+    if (!core_in_reset || !core_sync_second) begin
+      $display("tb: the accesses after the core reset are raised later than its end");
+    end else if (register_busy) begin
+      $display("tb: an access is still under way after the core reset, so none is raised in the first reg_clk cycle after it");
+    end else if (accesses_completed < accesses_up_to(index)) begin
+      raise_at_once = 1'b1;
     end
+    accesses_held = 1'b0;
   endtask
 
   task automatic drive_case_samples();
@@ -1008,7 +1208,13 @@
       // Apply the events at this sample
       while (event_entry <= event_total && int'(event_mem[event_entry][23:0]) == index) begin
         if (event_mem[event_entry][31:28] == 4'd1) begin
-          case_core_reset();
+          if (accesses_up_to(index) > accesses_up_to(index - 1)) begin
+            accesses_held = 1'b1;
+            case_core_reset();
+            release_after_core_reset(index);
+          end else begin
+            case_core_reset();
+          end
           first_after_reset = 1'b1;
         end else begin
           case_register_reset();
@@ -1044,6 +1250,7 @@
       end
     end
     drive_idle(1);
+    wait (!accesses_held);
   endtask
 
   function automatic bit outputs_complete();
@@ -1222,16 +1429,39 @@
     return "";
   endfunction
 
+  task automatic run_next_case(input string name);
+    record_solver_max();
+    reset_core_quietly();
+    clear_case_state();
+    run_case(name);
+  endtask
+
   task automatic run_cases();
     string next_case;
+    string chained;
+    int position;
 
     run_case(test_name);
     next_case = second_case(test_name);
     if (next_case != "") begin
-      record_solver_max();
-      reset_core_quietly();
-      clear_case_state();
-      run_case(next_case);
+      run_next_case(next_case);
+    end
+
+    // Run the cases that +then= lists, separated by commas, in turn
+    if ($value$plusargs("then=%s", chained)) begin
+      while (chained.len() > 0) begin
+        position = 0;
+        while (position < chained.len() && chained[position] != ",") begin
+          position = position + 1;
+        end
+        next_case = chained.substr(0, position - 1);
+        if (position >= chained.len() - 1) begin
+          chained = "";
+        end else begin
+          chained = chained.substr(position + 1, chained.len() - 1);
+        end
+        run_next_case(next_case);
+      end
     end
     print_figures(test_name == "workload");
   endtask
@@ -1314,18 +1544,19 @@
     check_defaults("counters after clearing writes");
   endtask
 
-  // Register run: a settings write held by a search block that binds the other bank
+  // Register run: a settings write whose bank a search block holds is rejected at once, and busy shows
+  // the bank held until the search ends
   task automatic check_held_write();
     logic [31:0] ignored;
+    logic [31:0] value;
     bit acknowledged;
-    int first_wait;
-    int second_samples;
+    int polls;
+    int freed_samples;
 
     $display("tb: regs: settings writes during a search block");
     reset_core_quietly();
     samples_driven = 0;
-    first_wait = 0;
-    second_samples = 0;
+    freed_samples = 0;
     fork
       drive_quiet_samples(2'd0, SEARCH_STORED_SAMPLES + 200, 2);
       begin
@@ -1335,26 +1566,47 @@
 
         // The first write finds the other bank unused
         register_access(1'b1, ADDR_MODULUS, 32'h000ABCDE, ACK_LIMIT, ignored, acknowledged);
-        first_wait = ack_wait;
         if (!acknowledged) begin
-          report_error("a settings write during a search was held although no block used the other bank");
+          report_error("a settings write during a search was not acknowledged although no block used the other bank");
+        end
+
+        // The second write needs the bank that the search block holds
+        register_access(1'b1, ADDR_CARRIER, 32'h00000805, ACK_LIMIT, ignored, acknowledged);
+        if (!acknowledged) begin
+          report_error("a settings write that needs the search block's bank was not acknowledged at once");
         end
+        expect_register(ADDR_STATUS, 32'h000003F0, "STATUS after a write that needs the search block's bank");
+        expect_register(ADDR_CARRIER, default_value(ADDR_CARRIER), "CARRIER after a rejected write");
 
-        // The second write needs the bank that the search block still holds
-        register_access(1'b1, ADDR_CARRIER, 32'h00000805, HELD_ACK_LIMIT, ignored, acknowledged);
-        second_samples = samples_driven;
+        // Poll busy, which must not fall before the search block is stored
+        value = 32'h1 << STATUS_BUSY;
+        polls = 0;
+        while (value[STATUS_BUSY] === 1'b1 && polls < BUSY_POLL_LIMIT) begin
+          register_read(ADDR_STATUS, value);
+          polls = polls + 1;
+        end
+        freed_samples = samples_driven;
+        if (value[STATUS_BUSY] !== 1'b0) begin
+          report_error($sformatf("busy still reads 1 after %0d polls, %0d samples into the search block", polls,
+                                 samples_driven));
+        end else if (freed_samples < SEARCH_STORED_SAMPLES) begin
+          report_error($sformatf("busy fell after %0d samples, before the search block was stored", freed_samples));
+        end
+
+        // Repeat the write, which is now performed
+        register_access(1'b1, ADDR_CARRIER, 32'h00000805, ACK_LIMIT, ignored, acknowledged);
         if (!acknowledged) begin
-          report_error("a held settings write was never acknowledged after the search block ended");
-        end else if (second_samples < SEARCH_STORED_SAMPLES) begin
-          report_error($sformatf("a settings write needing the search block's bank was acknowledged after %0d samples, before the search block was stored",
-                                 second_samples));
+          report_error("a settings write repeated after busy fell was not acknowledged at once");
         end
       end
     join
-    $display("tb: regs: first write acknowledged in %0d reg_clk cycles, the held one after %0d samples",
-             first_wait, second_samples);
-    expect_register(ADDR_MODULUS, 32'h000ABCDE, "first write after the held one");
-    expect_register(ADDR_CARRIER, 32'h00000805, "held write");
+    $display("tb: regs: the write that needed the search block's bank was rejected, and busy fell after %0d samples",
+             freed_samples);
+    expect_register(ADDR_MODULUS, 32'h000ABCDE, "first write after the rejected one");
+    expect_register(ADDR_CARRIER, 32'h00000805, "write repeated after busy fell");
+    expect_register(ADDR_STATUS, 32'h000001F0, "STATUS after the repeated write, with rejected still set");
+    register_write(ADDR_STATUS, 32'h1 << STATUS_REJECTED);
+    expect_register(ADDR_STATUS, 32'h000000F0, "STATUS after rejected was cleared");
   endtask
 
   // Register run: pilot stream with random QPSK data between the pilots
@@ -1415,17 +1667,16 @@
     register_busy = 1'b0;
   endtask
 
-  // Register run: a channel that stops in mid-block must not hold the register port
+  // Register run: a channel that stops in mid-block makes settings writes that need its bank fail at
+  // once, and holds nothing else
   task automatic check_stopped_channel();
     logic [31:0] value;
     bit acknowledged;
     int stop_sample;
-    int hold_wait;
-    int shortest_hold;
     int blocks_before;
     int resume_sample;
 
-    $display("tb: regs: channel %0d stops in mid-block, and a settings write needs its bank", STOPPED_CHANNEL);
+    $display("tb: regs: channel %0d stops in mid-block, and settings writes need its bank", STOPPED_CHANNEL);
     reset_core_quietly();
     clear_case_state();
 
@@ -1457,9 +1708,8 @@
       return;
     end
 
-    // Let the other channels cut blocks with it, then write a loop gain, which needs the stopped channel's bank.
-    // The write must be answered once its wait runs out, neither earlier nor much later.
-    shortest_hold = int'($ceil(HELD_WRITE_CYCLES * period_ns / REG_PERIOD_NS));
+    // Let the other channels cut search blocks with it, then write the loop gains twice, which need the
+    // stopped channel's bank. Both writes must be answered at once, which the latency monitor checks.
     traffic_on = 1'b1;
     fork
       drive_other_channels();
@@ -1467,39 +1717,30 @@
         while (samples_driven < stop_sample + TRAFFIC_LEAD_SAMPLES) begin
           @(posedge reg_clk);
         end
-        register_access(1'b1, ADDR_CARRIER, 32'h0000110A, shortest_hold + ACK_LIMIT, value, acknowledged);
-        hold_wait = ack_wait;
+        register_access(1'b1, ADDR_CARRIER, 32'h0000110A, ACK_LIMIT, value, acknowledged);
+        if (acknowledged) begin
+          register_access(1'b1, ADDR_CARRIER, 32'h0000120B, ACK_LIMIT, value, acknowledged);
+        end
         traffic_on = 1'b0;
       end
     join
     if (!acknowledged) begin
       report_error($sformatf("a loop-gain write that needs the bank of stopped channel %0d was not acknowledged within %0d reg_clk cycles",
-                             STOPPED_CHANNEL, shortest_hold + ACK_LIMIT));
+                             STOPPED_CHANNEL, ACK_LIMIT));
       recover_register_port();
       return;
     end
-    $display("tb: regs: the loop-gain write was acknowledged after %0d reg_clk cycles, %0d at the least",
-             hold_wait, shortest_hold);
-    if (hold_wait < shortest_hold) begin
-      report_error($sformatf("a held loop-gain write was answered after %0d reg_clk cycles, before %0d core cycles had passed",
-                             hold_wait, HELD_WRITE_CYCLES));
-    end
-
-    // Check that the write had no effect, and that the port still serves status reads
-    register_read(ADDR_STATUS, value);
-    if (value[STATUS_REJECTED] !== 1'b1 || value[STOPPED_CHANNEL] !== 1'b1) begin
-      report_error($sformatf("STATUS reads %h after a rejected write, with channel %0d stopped in a tracked block",
-                             value, STOPPED_CHANNEL));
-    end
-    expect_register(ADDR_CARRIER, default_value(ADDR_CARRIER), "CARRIER after a rejected write");
 
-    // Clear the flag, flush the stopped channel and repeat the write, which must now be performed at once
+    // Check that the writes had no effect, and that the port still serves status reads
+    expect_register(ADDR_STATUS, 32'h000003B4, "STATUS after two rejected writes, with channel 2 stopped in a tracked block");
+    expect_register(ADDR_CARRIER, default_value(ADDR_CARRIER), "CARRIER after two rejected writes");
+    expect_register(ADDR_CMA, 32'h00000015, "CMA after the rejected writes");
+
+    // Clear the flag and flush the stopped channel, after which busy falls and the repeated write is performed
     register_write(ADDR_STATUS, 32'h1 << STATUS_REJECTED);
+    expect_register(ADDR_STATUS, 32'h000002B4, "STATUS after rejected was cleared, with channel 2 still stopped");
     register_write(ADDR_FLUSH, 32'h1 << STOPPED_CHANNEL);
-    register_read(ADDR_STATUS, value);
-    if (value[STATUS_REJECTED] !== 1'b0 || value[STOPPED_CHANNEL] !== 1'b0 || value[4 + STOPPED_CHANNEL] !== 1'b1) begin
-      report_error($sformatf("STATUS reads %h after clearing rejected and flushing channel %0d", value, STOPPED_CHANNEL));
-    end
+    expect_register(ADDR_STATUS, 32'h000000F0, "STATUS after the flush of channel 2");
     register_access(1'b1, ADDR_CARRIER, 32'h0000110A, ACK_LIMIT, value, acknowledged);
     if (!acknowledged) begin
       report_error($sformatf("the loop-gain write repeated after the flush was not acknowledged within %0d reg_clk cycles",
@@ -1508,10 +1749,13 @@
       return;
     end
     expect_register(ADDR_CARRIER, 32'h0000110A, "CARRIER repeated after the flush");
-    expect_register(ADDR_STATUS, 32'h000000F0, "STATUS after the repeated write, with every channel searching");
 
-    // Flush the other channels' search blocks, after which every page must be free again
+    // The other channels' search blocks still use the bank that was current before the repeated write
+    expect_register(ADDR_STATUS, 32'h000002F0, "STATUS after the repeated write, with search blocks on the other bank");
+
+    // Flush the other channels' search blocks, after which busy falls and every page is free again
     register_write(ADDR_FLUSH, 32'hF & ~(32'h1 << STOPPED_CHANNEL));
+    expect_register(ADDR_STATUS, 32'h000000F0, "STATUS after every channel was flushed");
     drive_idle(FLUSH_SETTLE_CYCLES);
     register_read(ADDR_POOL, value);
     if (int'(value[5:0]) != NUM_PAGES) begin
--- a/tb/bench.json
+++ b/tb/bench.json
@@ -10,13 +10,13 @@
     "+test=r1_carrier",
     "+test=r2_order_a",
     "+test=r2_order_b",
-    "+test=r3_search_a",
-    "+test=r3_search_b",
+    "+test=r3_search_a +then=r3_search_b",
     "+test=r4_slot",
     "+test=r7_core_reset",
     "+test=r8_first_path",
     "+test=r11_lock",
     "+test=overload",
-    "+test=regs"
+    "+test=regs",
+    "+test=port_r14 +then=port_flush_held,port_core_reset,port_reg_reset,port_first_access"
   ]
 }
--- a/design.json
+++ b/design.json
@@ -70,14 +70,14 @@
       "+test=r1_carrier",
       "+test=r2_order_a",
       "+test=r2_order_b",
-      "+test=r3_search_a",
-      "+test=r3_search_b",
+      "+test=r3_search_a +then=r3_search_b",
       "+test=r4_slot",
       "+test=r7_core_reset",
       "+test=r8_first_path",
       "+test=r11_lock",
       "+test=overload",
-      "+test=regs"
+      "+test=regs",
+      "+test=port_r14 +then=port_flush_held,port_core_reset,port_reg_reset,port_first_access"
     ]
   },
   "spec": "doc/spec.rst",

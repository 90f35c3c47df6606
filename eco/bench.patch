Testbench of the ECO revision

--- a/tb/japura_eq_tb.sv
+++ b/tb/japura_eq_tb.sv
@@ -285,7 +285,7 @@
 
   function automatic logic [31:0] default_value(input logic [7:0] address);
     case (address)
-      ADDR_ID: return 32'h4A510001;
+      ADDR_ID: return 32'h4A510002;
       ADDR_CORR: return 32'h00400010;
       ADDR_SOLVE_REG: return 32'h00000400;
       ADDR_SOLVE_CFG: return 32'h00000C12;
@@ -299,7 +299,7 @@
     endcase
   endfunction
 
-  // Bits that a read checks; the bound bits of CMA are included and must read 0
+  // Bits that a read checks
   function automatic logic [31:0] read_mask(input logic [7:0] address);
     case (address)
       ADDR_ID: return 32'hFFFFFFFF;
@@ -318,9 +318,6 @@
   endfunction
 
   function automatic logic [31:0] write_mask(input logic [7:0] address);
-    if (address == ADDR_CMA) begin
-      return 32'h0000003F;
-    end
     return read_mask(address);
   endfunction
 
@@ -1222,16 +1219,39 @@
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
@@ -1269,9 +1289,11 @@
       end
     end
 
-    // Check the bound bits of CMA
+    // Check the bound bits of CMA at their largest and smallest values
     register_write(ADDR_CMA, 32'h00003F3F);
-    expect_register(ADDR_CMA, 32'h0000003F, "CMA bound bits");
+    expect_register(ADDR_CMA, 32'h00003F3F, "CMA bound bits");
+    register_write(ADDR_CMA, 32'hFFFFC100);
+    expect_register(ADDR_CMA, 32'h00000100, "CMA bound bits");
 
     // Check that read-only registers ignore writes
     register_write(ADDR_ID, 32'hFFFFFFFF);
@@ -1448,8 +1470,8 @@
     $display("tb: regs: channel %0d gave its first block after %0d samples and stopped after %0d",
              STOPPED_CHANNEL, first_start_samples[STOPPED_CHANNEL], stop_sample);
 
-    // Write the step size, which goes to the bank that no block uses
-    register_access(1'b1, ADDR_CMA, 32'h00000015, ACK_LIMIT, value, acknowledged);
+    // Write the step size and a bound, which go to the bank that no block uses and to the bound register
+    register_access(1'b1, ADDR_CMA, 32'h00000915, ACK_LIMIT, value, acknowledged);
     if (!acknowledged) begin
       report_error($sformatf("a step-size write with the other bank unused was not acknowledged within %0d reg_clk cycles",
                              ACK_LIMIT));
@@ -1457,8 +1479,8 @@
       return;
     end
 
-    // Let the other channels cut blocks with it, then write a loop gain, which needs the stopped channel's bank.
-    // The write must be answered once its wait runs out, neither earlier nor much later.
+    // Let the other channels cut blocks with it, then write another step size and bound, which need the stopped
+    // channel's bank. The write must be answered once its wait runs out, neither earlier nor much later.
     shortest_hold = int'($ceil(HELD_WRITE_CYCLES * period_ns / REG_PERIOD_NS));
     traffic_on = 1'b1;
     fork
@@ -1467,21 +1489,21 @@
         while (samples_driven < stop_sample + TRAFFIC_LEAD_SAMPLES) begin
           @(posedge reg_clk);
         end
-        register_access(1'b1, ADDR_CARRIER, 32'h0000110A, shortest_hold + ACK_LIMIT, value, acknowledged);
+        register_access(1'b1, ADDR_CMA, 32'h00002A16, shortest_hold + ACK_LIMIT, value, acknowledged);
         hold_wait = ack_wait;
         traffic_on = 1'b0;
       end
     join
     if (!acknowledged) begin
-      report_error($sformatf("a loop-gain write that needs the bank of stopped channel %0d was not acknowledged within %0d reg_clk cycles",
+      report_error($sformatf("a CMA write that needs the bank of stopped channel %0d was not acknowledged within %0d reg_clk cycles",
                              STOPPED_CHANNEL, shortest_hold + ACK_LIMIT));
       recover_register_port();
       return;
     end
-    $display("tb: regs: the loop-gain write was acknowledged after %0d reg_clk cycles, %0d at the least",
+    $display("tb: regs: the CMA write was acknowledged after %0d reg_clk cycles, %0d at the least",
              hold_wait, shortest_hold);
     if (hold_wait < shortest_hold) begin
-      report_error($sformatf("a held loop-gain write was answered after %0d reg_clk cycles, before %0d core cycles had passed",
+      report_error($sformatf("a held CMA write was answered after %0d reg_clk cycles, before %0d core cycles had passed",
                              hold_wait, HELD_WRITE_CYCLES));
     end
 
@@ -1491,7 +1513,7 @@
       report_error($sformatf("STATUS reads %h after a rejected write, with channel %0d stopped in a tracked block",
                              value, STOPPED_CHANNEL));
     end
-    expect_register(ADDR_CARRIER, default_value(ADDR_CARRIER), "CARRIER after a rejected write");
+    expect_register(ADDR_CMA, 32'h00000915, "CMA and its bound after a rejected write");
 
     // Clear the flag, flush the stopped channel and repeat the write, which must now be performed at once
     register_write(ADDR_STATUS, 32'h1 << STATUS_REJECTED);
@@ -1500,14 +1522,14 @@
     if (value[STATUS_REJECTED] !== 1'b0 || value[STOPPED_CHANNEL] !== 1'b0 || value[4 + STOPPED_CHANNEL] !== 1'b1) begin
       report_error($sformatf("STATUS reads %h after clearing rejected and flushing channel %0d", value, STOPPED_CHANNEL));
     end
-    register_access(1'b1, ADDR_CARRIER, 32'h0000110A, ACK_LIMIT, value, acknowledged);
+    register_access(1'b1, ADDR_CMA, 32'h00002A16, ACK_LIMIT, value, acknowledged);
     if (!acknowledged) begin
-      report_error($sformatf("the loop-gain write repeated after the flush was not acknowledged within %0d reg_clk cycles",
+      report_error($sformatf("the CMA write repeated after the flush was not acknowledged within %0d reg_clk cycles",
                              ACK_LIMIT));
       recover_register_port();
       return;
     end
-    expect_register(ADDR_CARRIER, 32'h0000110A, "CARRIER repeated after the flush");
+    expect_register(ADDR_CMA, 32'h00002A16, "CMA repeated after the flush");
     expect_register(ADDR_STATUS, 32'h000000F0, "STATUS after the repeated write, with every channel searching");
 
     // Flush the other channels' search blocks, after which every page must be free again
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
+    "+test=eco_handover +then=eco_handover_off,eco_bound_limits"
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
+      "+test=eco_handover +then=eco_handover_off,eco_bound_limits"
     ]
   },
   "spec": "doc/spec.rst",

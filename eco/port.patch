Immediate rejection of blocked settings writes in the port revision

--- a/rtl/eq_regs.sv
+++ b/rtl/eq_regs.sv
@@ -45,10 +45,7 @@
   localparam logic [7:0] ADDR_MISSED     = 8'h15;
   localparam logic [7:0] ADDR_ABANDONED  = 8'h16;
 
-  localparam logic [31:0] ID_VALUE = 32'h4A510001;
-
-  // A held settings write is rejected after 2^HOLD_BITS core cycles
-  localparam int HOLD_BITS = 17;
+  localparam logic [31:0] ID_VALUE = 32'h4A510003;
 
   // Settings after a core reset
   function automatic settings_t settings_default();
@@ -141,9 +138,7 @@
 
   logic        req_sync;
   logic        settings_address;
-  logic        write_held;
-  logic [HOLD_BITS-1:0] hold_count;
-  logic        hold_expired;
+  logic        settings_busy;
   logic        perform;
   logic        perform_write;
   logic        settings_write_now;
@@ -175,24 +170,15 @@
     .q  (req_sync)
   );
 
-  // Decide the access. A settings write that has waited for its bank too long
-  // is acknowledged without effect, so that a stopped channel cannot hold the port.
+  // Decide the access. A settings write whose bank is still held by blocks in
+  // flight is acknowledged at once without effect, so that a stopped channel
+  // cannot hold the port.
   assign settings_address = (req_addr >= ADDR_CORR) && (req_addr <= ADDR_TRACK);
-  assign write_held = req_write && settings_address && bank_busy[!current_bank];
-  assign hold_expired = &hold_count;
-  assign perform = req_sync && !ack_level && !rst && (!write_held || hold_expired);
+  assign settings_busy = bank_busy[!current_bank];
+  assign perform = req_sync && !ack_level && !rst;
   assign perform_write = perform && req_write;
-  assign settings_write_now = perform_write && settings_address && !write_held;
-  assign reject_now = perform_write && write_held;
-
-  // Count the cycles that a settings write is held
-  always_ff @(posedge clk) begin
-    if (rst || !req_sync || ack_level || !write_held) begin
-      hold_count <= '0;
-    end else begin
-      hold_count <= hold_count + 1'b1;
-    end
-  end
+  assign settings_write_now = perform_write && settings_address && !settings_busy;
+  assign reject_now = perform_write && settings_address && settings_busy;
 
   // Acknowledge flag, held through a core reset until the request falls
   always_ff @(posedge clk) begin
@@ -336,7 +322,7 @@
         read_value = ID_VALUE;
       end
       ADDR_STATUS: begin
-        read_value = {23'd0, rejected, searching, tracking};
+        read_value = {22'd0, settings_busy, rejected, searching, tracking};
       end
       ADDR_LOST: begin
         read_value = lost_count;

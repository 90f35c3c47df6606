Constant-modulus bound of the ECO revision

--- a/rtl/eq_regs.sv
+++ b/rtl/eq_regs.sv
@@ -16,6 +16,7 @@
   output logic        current_bank,
   input  logic [1:0]  bank_busy,
   output logic [3:0]  flush,
+  output logic [5:0]  cma_bound,
   input  logic [3:0]  tracking,
   input  logic [3:0]  searching,
   input  logic        lost_sample,
@@ -45,7 +46,7 @@
   localparam logic [7:0] ADDR_MISSED     = 8'h15;
   localparam logic [7:0] ADDR_ABANDONED  = 8'h16;
 
-  localparam logic [31:0] ID_VALUE = 32'h4A510001;
+  localparam logic [31:0] ID_VALUE = 32'h4A510002;
 
   // A held settings write is rejected after 2^HOLD_BITS core cycles
   localparam int HOLD_BITS = 17;
@@ -68,7 +69,7 @@
   endfunction
 
   // Settings register read
-  function automatic logic [31:0] settings_read(settings_t settings, logic [7:0] address);
+  function automatic logic [31:0] settings_read(settings_t settings, logic [5:0] bound, logic [7:0] address);
     logic [31:0] value;
     value = '0;
     case (address)
@@ -85,6 +86,7 @@
       end
       ADDR_CMA: begin
         value[5:0] = settings.mu;
+        value[13:8] = bound;
       end
       ADDR_MODULUS: begin
         value[23:0] = settings.modulus;
@@ -240,6 +242,16 @@
     end
   end
 
+  // Load the constant-modulus bound with the CMA write. It is not banked, so
+  // it reaches the error unit in the next cycle, also in the middle of a block.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      cma_bound <= '0;
+    end else if (settings_write_now && (req_addr == ADDR_CMA)) begin
+      cma_bound <= req_wdata[13:8];
+    end
+  end
+
   // Flag a rejected settings write until software clears it
   assign clear_rejected = perform_write && (req_addr == ADDR_STATUS) && req_wdata[8];
 
@@ -357,7 +369,7 @@
         read_value = event_count[2];
       end
       default: begin
-        read_value = settings_read(current_settings, req_addr);
+        read_value = settings_read(current_settings, cma_bound, req_addr);
       end
     endcase
   end
--- a/rtl/japura_eq.sv
+++ b/rtl/japura_eq.sv
@@ -75,6 +75,7 @@
   logic        current_bank;
   logic [1:0]  bank_busy;
   logic [3:0]  flush;
+  logic [5:0]  cma_bound;
   logic [3:0]  tracking;
   logic [3:0]  searching;
   logic        lost_sample;
@@ -99,6 +100,7 @@
     .current_bank   (current_bank),
     .bank_busy      (bank_busy),
     .flush          (flush),
+    .cma_bound      (cma_bound),
     .tracking       (tracking),
     .searching      (searching),
     .lost_sample    (lost_sample),
@@ -459,6 +461,7 @@
     .filt_modulus   (filt_modulus),
     .filt_kp        (filt_kp),
     .filt_ki        (filt_ki),
+    .cma_bound      (cma_bound),
     .filt_busy      (filt_busy),
     .filt_loaded    (filt_loaded),
     .filt_done      (filt_done),
--- a/rtl/eq_filter.sv
+++ b/rtl/eq_filter.sv
@@ -17,6 +17,7 @@
   input  logic [23:0] filt_modulus,
   input  logic [4:0]  filt_kp,
   input  logic [4:0]  filt_ki,
+  input  logic [5:0]  cma_bound,
   output logic        filt_busy,
   output logic        filt_loaded,
   output logic        filt_done,
@@ -549,6 +550,7 @@
     .filter_sum     (filter_sum),
     .modulus        (block_modulus),
     .mu             (block_mu),
+    .bound          (cma_bound),
     .y              (y),
     .cm_error_reserved(cm_error_reserved)
   );
--- a/rtl/eq_cm_error.sv
+++ b/rtl/eq_cm_error.sv
@@ -15,6 +15,7 @@
   input  logic [19:0] filter_sum,
   input  logic [23:0] modulus,
   input  logic [5:0]  mu,
+  input  logic [5:0]  bound,
   output logic [23:0] y,
   output logic [31:0] cm_error_reserved
 );
@@ -59,6 +60,8 @@
   logic [15:0] error_i;
   logic [15:0] error_q;
   logic [31:0] cm_error;
+  logic [15:0] bound_limit;
+  logic [31:0] bounded_error;
 
   assign y = {y_i, y_q};
 
@@ -182,12 +185,24 @@
     cm_error <= {error_i, error_q};
   end
 
-  // Keep this stage a bare register, because the compare and select of the
-  // reserved constant-modulus bound go between these two registers.
+  // Clip each part to +-(bound x 512); a bound of zero passes the error
+  assign bound_limit = {1'b0, bound, 9'd0};
+  assign bounded_error = (bound == 6'd0) ? cm_error : {clip_error(cm_error[31:16], bound_limit), clip_error(cm_error[15:0], bound_limit)};
+
   always_ff @(posedge reserved_clk) begin
-    cm_error_reserved <= cm_error;
+    cm_error_reserved <= bounded_error;
   end
 
+  function automatic logic [15:0] clip_error(logic signed [15:0] value, logic [15:0] limit);
+    if (value > signed'(limit)) begin
+      return limit;
+    end
+    if (value < -signed'(limit)) begin
+      return -limit;
+    end
+    return value;
+  endfunction
+
   function automatic logic [11:0] saturate_y(logic signed [19:0] value);
     if (value > 20'sd2047) begin
       return 12'h7ff;

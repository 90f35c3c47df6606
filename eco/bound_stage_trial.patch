Trial of the constant-modulus bound in the reserved stage of the tap loop.
The error is clipped to +-(bound x 512) when the 6-bit bound is not zero.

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
@@ -184,10 +185,26 @@
 
   // Keep this stage a bare register, because the compare and select of the
   // reserved constant-modulus bound go between these two registers.
+  logic [15:0] bound_limit;
+  logic [31:0] bounded_error;
+
+  assign bound_limit = {1'b0, bound, 9'b0};
+  assign bounded_error = (bound == 6'd0) ? cm_error : {clip(cm_error[31:16], bound_limit), clip(cm_error[15:0], bound_limit)};
+
   always_ff @(posedge reserved_clk) begin
-    cm_error_reserved <= cm_error;
+    cm_error_reserved <= bounded_error;
   end
 
+  function automatic logic [15:0] clip(logic signed [15:0] value, logic [15:0] limit);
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

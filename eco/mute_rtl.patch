--- a/rtl/awc_channel.sv
+++ b/rtl/awc_channel.sv
@@ -211,8 +211,9 @@
   // Lane register
   // --------------------------------------------------------------------------
 
+  // After an underrun the lane holds 0 until the next arm clears the flag.
   always_ff @(posedge clk) begin
-    if (rst || !sample_valid) begin
+    if (rst || !sample_valid || underrun_flag) begin
       dac_data <= '0;
     end else begin
       dac_data <= sample;

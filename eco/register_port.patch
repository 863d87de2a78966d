--- a/rtl/register_port.v
+++ b/rtl/register_port.v
@@ -257,11 +257,26 @@
         end
     end
 
+    // ECC_ADDRESS keeps the first uncorrectable line after reset or a clear.
+    // The line's address comes one cycle after its count, so a clear in that
+    // cycle finds the line already counted and drops it here too, while a
+    // clear in the counting cycle keeps it.
+    reg  ecc_address_held;
+    wire ecc_address_load = error_address_valid & ~ecc_address_held & ~clear_errors;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            ecc_address_held <= 1'b0;
+        end else begin
+            ecc_address_held <= ~clear_errors & (error_address_valid | ecc_address_held);
+        end
+    end
+
     wire ecc_address_clock;
 
     clock_gate u_gate_ecc_address (
         .clk         (clk),
-        .enable      (error_address_valid),
+        .enable      (ecc_address_load),
         .test_enable (scan_enable),
         .gated_clk   (ecc_address_clock)
     );
@@ -280,7 +295,7 @@
 
     always @(*) begin
         case (command_address)
-            ADDRESS_STATUS: read_value = {29'd0, parity_sticky, init_busy, init_done};
+            ADDRESS_STATUS: read_value = {28'd0, ecc_address_held, parity_sticky, init_busy, init_done};
             ADDRESS_TIMING0: read_value = {9'd0, cfg_trfc, cfg_trc, cfg_tmrd, cfg_twtr, cfg_twr, cfg_tras, cfg_trp, cfg_trcd, cfg_cl};
             ADDRESS_TIMING1: read_value = {cfg_init_wait, cfg_trefi};
             ADDRESS_GATE: read_value = {16'd0, cfg_gate_offset};

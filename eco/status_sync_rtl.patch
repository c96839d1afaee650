diff -ruN a/rtl/accordion_rsp.v b/rtl/accordion_rsp.v
--- a/rtl/accordion_rsp.v
+++ b/rtl/accordion_rsp.v
@@ -123,14 +123,25 @@
     .rst_n_out (apb_core_rst_n)
   );
 
-  // Show clk's reset on apb_clk, asserting as soon as clk's logic is in reset
+  // Catch clk's reset on apb_clk, then synchronise it before the APB logic uses it
+  //
+  // The catch flops clear at once, so that a reset of clk's logic shorter than an apb_clk
+  // cycle is still seen. Their output changes at a time set by clk, so only the synchroniser
+  // reads it, and the APB logic sees clk's reset state two apb_clk edges later.
+  wire main_running_caught;
   wire main_running_apb;
 
   reset_sync u_main_state_sync (
     .clk       (apb_clk),
     .rst_n_in  (core_rst_n),
     .test_mode (test_mode),
-    .rst_n_out (main_running_apb)
+    .rst_n_out (main_running_caught)
+  );
+
+  sync_cell u_main_state_data_sync (
+    .clk (apb_clk),
+    .d   (main_running_caught),
+    .q   (main_running_apb)
   );
 
   // Gather the vault ports

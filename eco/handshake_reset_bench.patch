diff -ruN a/tb/accordion_model.sv b/tb/accordion_model.sv
--- a/tb/accordion_model.sv
+++ b/tb/accordion_model.sv
@@ -430,10 +430,12 @@
       reset();
     endfunction
 
-    // Empty the pool, as a reset of clk's logic does; a write in flight can still land after it
+    // Empty the pool, as a reset of clk's logic does. A write in flight adds nothing after it, whether it
+    // landed before the reset or ends with apb_slverr.
     function void reset();
       pool = '{0};
       landed = '{0};
+      adding = 0;
       frame_tokens.delete();
     endfunction
 

diff -ruN a/rtl/accordion_rsp.v b/rtl/accordion_rsp.v
--- a/rtl/accordion_rsp.v	2026-12-22 20:22:32.718020925 +0000
+++ b/rtl/accordion_rsp.v	2026-12-22 20:23:03.677045040 +0000
@@ -559,6 +559,7 @@
   // Frame scheduling, credits and counters
   wire       credit_available;
   wire       frame_sent;
+  wire       credit_lost_event;
   wire [3:0] lane_valid;
   wire [3:0] lane_tail;
 
@@ -579,14 +580,16 @@
   );
 
   credit_counter u_credit_counter (
-    .clk              (clk),
-    .rst_n            (packer_rst_n),
-    .frame_credit     (frame_credit),
-    .frame_sent       (frame_sent),
-    .load             (credit_load),
-    .load_value       (credit_init),
-    .credit_available (credit_available),
-    .credit_count     (credit_count)
+    .clk               (clk),
+    .rst_n             (packer_rst_n),
+    .frame_credit      (frame_credit),
+    .frame_sent        (frame_sent),
+    .load              (credit_load),
+    .load_value        (credit_init),
+    .config_loaded     (config_loaded),
+    .credit_available  (credit_available),
+    .credit_count      (credit_count),
+    .credit_lost_event (credit_lost_event)
   );
 
   error_counters u_error_counters (
@@ -595,6 +598,7 @@
     .event_corrected     (event_corrected),
     .event_uncorrectable (event_uncorrectable),
     .event_protocol      (event_protocol),
+    .event_credit_lost   (credit_lost_event),
     .clear               (counter_clear),
     .clear_index         (counter_clear_index),
     .read_index          (counter_read_index),
diff -ruN a/rtl/apb_registers.v b/rtl/apb_registers.v
--- a/rtl/apb_registers.v	2026-12-22 20:22:32.718122475 +0000
+++ b/rtl/apb_registers.v	2026-12-22 20:22:57.913233045 +0000
@@ -32,6 +32,9 @@
   localparam OP_COUNTER_READ = 3'd3;
   localparam OP_COUNTER_CLEAR = 3'd4;
 
+  // Lost credits use the counter index that vault 0 leaves free
+  localparam COUNTER_CREDIT_LOST = 5'd3;
+
   localparam IDLE = 2'd0;
   localparam CONFIG_WAIT = 2'd1;
   localparam ACCESS_WAIT = 2'd2;
@@ -109,9 +112,10 @@
   wire hit_tokens = addr_q == 10'h003;
   wire hit_status = addr_q == 10'h004;
   wire hit_credits = addr_q == 10'h005;
+  wire hit_credit_lost = addr_q == 10'h006;
   wire hit_counter = addr_q[11:7] == 5'b00010 && addr_q[3:2] != 2'b11;
   wire hit_config = hit_ctrl | hit_weights | hit_credit_init;
-  wire needs_clk = (hit_tokens | hit_counter | (hit_credits & ~write_q));
+  wire needs_clk = (hit_tokens | hit_counter | hit_credit_lost | (hit_credits & ~write_q));
   wire config_write = access_phase & write_q & hit_config & ~(link_state == LINK_REQUEST & ~main_in_reset);
 
   reg [2:0]  operation;
@@ -190,7 +194,7 @@
               end else if (!access_acknowledge_seen) begin
                 access_request <= 1'b1;
                 access_operation <= operation;
-                access_index <= {addr_q[6:4], addr_q[3:2]};
+                access_index <= hit_credit_lost ? COUNTER_CREDIT_LOST : {addr_q[6:4], addr_q[3:2]};
                 access_value <= wdata_q[15:0];
                 state <= ACCESS_WAIT;
               end
diff -ruN a/rtl/credit_counter.v b/rtl/credit_counter.v
--- a/rtl/credit_counter.v	2026-12-22 20:22:32.718489052 +0000
+++ b/rtl/credit_counter.v	2026-12-22 20:22:42.385618970 +0000
@@ -6,8 +6,10 @@
   input  wire       frame_sent,
   input  wire       load,
   input  wire [7:0] load_value,
+  input  wire       config_loaded,
   output reg        credit_available,
-  output reg  [7:0] credit_count
+  output reg  [7:0] credit_count,
+  output reg        credit_lost_event
 );
 
   // Register the credit pin
@@ -42,6 +44,18 @@
     end
   end
 
+  // Flag a credit dropped at 255, one gate behind the late frame decision.
+  // Drops before the reload are left out, because the reload overwrites them.
+  wire dropped_at_load = credit_pulse & load & (load_value == 8'hff);
+  wire dropped_when_full = credit_pulse & ~load & (credit_count == 8'hff) & config_loaded;
+
+  always @(posedge clk) begin
+    if (!rst_n)
+      credit_lost_event <= 1'b0;
+    else
+      credit_lost_event <= dropped_at_load | (dropped_when_full & ~frame_sent);
+  end
+
 `ifndef SYNTHESIS
   // Check only once a reset has been held for four edges, because the state
   // before it is unknown and the reset pipelines start from that state too
@@ -69,6 +83,8 @@
         else $error("credit_counter: frame sent without a credit");
       assert (credit_available == (credit_count != 8'd0))
         else $error("credit_counter: availability flag out of step");
+      assert (!credit_lost_event || credit_count == 8'hff)
+        else $error("credit_counter: credit counted as lost below 255");
     end
   end
 `endif
diff -ruN a/rtl/error_counters.v b/rtl/error_counters.v
--- a/rtl/error_counters.v	2026-12-22 20:22:32.718593677 +0000
+++ b/rtl/error_counters.v	2026-12-22 20:23:50.435704324 +0000
@@ -5,12 +5,15 @@
   input  wire [7:0]  event_corrected,
   input  wire [7:0]  event_uncorrectable,
   input  wire [7:0]  event_protocol,
+  input  wire        event_credit_lost,
   input  wire        clear,
   input  wire [4:0]  clear_index,
   input  wire [4:0]  read_index,
   output wire [15:0] read_value
 );
 
+  localparam COUNTER_CREDIT_LOST = 5'd3;
+
   // Register the partitions' pulses
   reg [7:0] corrected_pulse;
   reg [7:0] uncorrectable_pulse;
@@ -52,10 +55,27 @@
         assign count[4*v+k] = value;
       end
 
-      assign count[4*v+3] = 16'd0;
+      // Leave vault 0's spare index to the lost credits
+      if (v != 0) begin : spare
+        assign count[4*v+3] = 16'd0;
+      end
     end
   endgenerate
 
+  // Count lost credits
+  reg [15:0] credit_lost_count;
+
+  always @(posedge clk) begin
+    if (!rst_n)
+      credit_lost_count <= 16'd0;
+    else if (clear && clear_index == COUNTER_CREDIT_LOST)
+      credit_lost_count <= 16'd0;
+    else if (event_credit_lost && credit_lost_count != 16'hffff)
+      credit_lost_count <= credit_lost_count + 16'd1;
+  end
+
+  assign count[COUNTER_CREDIT_LOST] = credit_lost_count;
+
   assign read_value = count[read_index];
 
 endmodule

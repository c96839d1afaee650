diff -ruN a/rtl/accordion_rsp.v b/rtl/accordion_rsp.v
--- a/rtl/accordion_rsp.v
+++ b/rtl/accordion_rsp.v
@@ -227,10 +227,14 @@
   wire [15:0] access_value;
   wire        access_acknowledge;
   wire [15:0] access_result;
+  wire        reset_notice;
+  wire        reset_reply;
+  wire        handshake_open;
 
   apb_registers u_apb_registers (
     .apb_clk            (apb_clk),
     .rst_n              (apb_core_rst_n),
+    .rst_n_early        (apb_sync_rst_n),
     .apb_rst_n_pin      (apb_rst_n),
     .apb_sel            (apb_sel),
     .apb_enable         (apb_enable),
@@ -252,7 +256,9 @@
     .access_index       (access_index),
     .access_value       (access_value),
     .access_acknowledge (access_acknowledge),
-    .access_result      (access_result)
+    .access_result      (access_result),
+    .reset_notice       (reset_notice),
+    .reset_reply        (reset_reply)
   );
 
   config_crossing u_config_crossing (
@@ -267,7 +273,8 @@
     .link_enable        (link_enable),
     .weights            (weights),
     .credit_load        (credit_load),
-    .credit_init        (credit_init)
+    .credit_init        (credit_init),
+    .handshake_open     (handshake_open)
   );
 
   wire [15:0] token_pool;
@@ -295,7 +302,10 @@
     .counter_clear       (counter_clear),
     .counter_clear_index (counter_clear_index),
     .token_add           (token_add),
-    .token_add_value     (token_add_value)
+    .token_add_value     (token_add_value),
+    .reset_reply         (reset_reply),
+    .reset_notice        (reset_notice),
+    .handshake_open      (handshake_open)
   );
 
   // Partitions and their port registers
diff -ruN a/rtl/apb_registers.v b/rtl/apb_registers.v
--- a/rtl/apb_registers.v
+++ b/rtl/apb_registers.v
@@ -2,6 +2,7 @@
 module apb_registers (
   input  wire        apb_clk,
   input  wire        rst_n,
+  input  wire        rst_n_early,
   input  wire        apb_rst_n_pin,
   input  wire        apb_sel,
   input  wire        apb_enable,
@@ -23,7 +24,9 @@
   output reg  [4:0]  access_index,
   output reg  [15:0] access_value,
   input  wire        access_acknowledge,
-  input  wire [15:0] access_result
+  input  wire [15:0] access_result,
+  input  wire        reset_notice,
+  output reg         reset_reply
 );
 
   localparam OP_TOKEN_ADD = 3'd0;
@@ -99,11 +102,20 @@
     .q   (main_loaded_seen)
   );
 
+  wire reset_notice_seen;
+
+  sync_cell u_notice_sync (
+    .clk (apb_clk),
+    .d   (reset_notice),
+    .q   (reset_notice_seen)
+  );
+
   // Decode the access
   reg  [1:0] state;
   reg  [1:0] link_state;
   reg        config_pending;
   reg        config_started;
+  reg        access_cut;
 
   wire access_phase = sel_q & enable_q & (state == IDLE);
   wire hit_ctrl = addr_q == 10'h000;
@@ -116,6 +128,7 @@
   wire hit_counter = addr_q[11:7] == 5'b00010 && addr_q[3:2] != 2'b11;
   wire hit_config = hit_ctrl | hit_weights | hit_credit_init;
   wire needs_clk = (hit_tokens | hit_counter | hit_credit_lost | (hit_credits & ~write_q));
+  wire reset_unanswered = reset_notice_seen != reset_reply;
   wire config_write = access_phase & write_q & hit_config & ~(link_state == LINK_REQUEST & ~main_in_reset);
 
   reg [2:0]  operation;
@@ -152,6 +165,7 @@
       config_weights <= 32'h11111111;
       config_credit_init <= 8'h10;
       config_started <= 1'b0;
+      access_cut <= 1'b0;
       access_request <= 1'b0;
       access_operation <= OP_TOKEN_READ;
       access_index <= 5'd0;
@@ -159,6 +173,7 @@
     end else begin
       ready_q <= 1'b0;
       slverr_q <= 1'b0;
+      access_cut <= state == ACCESS_WAIT && main_in_reset && !access_acknowledge_seen && !access_cut;
       case (state)
         IDLE: begin
           if (access_phase) begin
@@ -191,7 +206,7 @@
                 slverr_q <= 1'b1;
                 rdata_q <= 32'd0;
                 state <= DONE;
-              end else if (!access_acknowledge_seen) begin
+              end else if (!access_acknowledge_seen && !reset_unanswered) begin
                 access_request <= 1'b1;
                 access_operation <= operation;
                 access_index <= hit_credit_lost ? COUNTER_CREDIT_LOST : {addr_q[6:4], addr_q[3:2]};
@@ -218,18 +233,22 @@
           end
         end
 
+        // Drop the request when clk's reset is seen, then wait one more edge for an
+        // acknowledge, which may trail the reset state by an edge when clk served the access
+        // just before its reset
         ACCESS_WAIT: begin
-          if (main_in_reset) begin
+          if (access_acknowledge_seen) begin
             access_request <= 1'b0;
             ready_q <= 1'b1;
+            rdata_q <= (access_operation == OP_TOKEN_ADD || access_operation == OP_COUNTER_CLEAR) ? 32'd0 : {16'd0, access_result};
+            state <= DONE;
+          end else if (access_cut) begin
+            ready_q <= 1'b1;
             slverr_q <= 1'b1;
             rdata_q <= 32'd0;
             state <= DONE;
-          end else if (access_acknowledge_seen) begin
+          end else if (main_in_reset) begin
             access_request <= 1'b0;
-            ready_q <= 1'b1;
-            rdata_q <= (access_operation == OP_TOKEN_ADD || access_operation == OP_COUNTER_CLEAR) ? 32'd0 : {16'd0, access_result};
-            state <= DONE;
           end
         end
 
@@ -250,7 +269,7 @@
     end else begin
       case (link_state)
         LINK_IDLE: begin
-          if (!main_in_reset && !config_acknowledge_seen && (config_pending || !main_loaded_seen)) begin
+          if (!main_in_reset && !reset_unanswered && !config_acknowledge_seen && (config_pending || !main_loaded_seen)) begin
             config_request <= 1'b1;
             link_state <= LINK_REQUEST;
           end
@@ -269,13 +288,20 @@
 
       if (config_write)
         config_pending <= 1'b1;
-      else if (link_state == LINK_IDLE && !main_in_reset && !config_acknowledge_seen)
+      else if (link_state == LINK_IDLE && !main_in_reset && !reset_unanswered && !config_acknowledge_seen)
         config_pending <= 1'b0;
       else if (link_state == LINK_REQUEST && main_in_reset)
         config_pending <= 1'b1;
     end
   end
 
+  // Answer clk's reset notice at once. No request rises at the edge that answers, so clk's
+  // logic sees the handshake open before any request raised after the answer. The reply is
+  // held at 0 only while both resets are low, so that it answers two edges before the logic
+  // leaves an APB reset, while the requests are still held low.
+  always @(posedge apb_clk)
+    reset_reply <= (rst_n | rst_n_early) & reset_notice_seen;
+
 `ifndef SYNTHESIS
   // Check only once a reset has been held for four edges, because the state
   // before it is unknown and the reset pipelines start from that state too
diff -ruN a/rtl/config_crossing.v b/rtl/config_crossing.v
--- a/rtl/config_crossing.v
+++ b/rtl/config_crossing.v
@@ -11,7 +11,8 @@
   output reg         link_enable,
   output reg  [31:0] weights,
   output reg         credit_load,
-  output reg  [7:0]  credit_init
+  output reg  [7:0]  credit_init,
+  input  wire        handshake_open
 );
 
   // Synchronise the request
@@ -23,16 +24,26 @@
     .q   (request_seen)
   );
 
-  // A request that was high through the reset is ignored until it falls,
-  // because its sender may already have ended it
+  // Serve only a request that rose while the handshake was open, as on the access receiver
   reg armed;
   reg enabled_since_reset;
   wire take = armed & request_seen & ~config_acknowledge;
 
+  // Keep the acknowledge until the request falls, through a reset too
   always @(posedge clk) begin
-    if (!rst_n) begin
-      armed <= 1'b0;
+    if (!request_seen)
       config_acknowledge <= 1'b0;
+    else if (take && rst_n)
+      config_acknowledge <= 1'b1;
+  end
+
+  always @(posedge clk) begin
+    if (!rst_n || !handshake_open)
+      armed <= 1'b0;
+    else if (!request_seen)
+      armed <= 1'b1;
+
+    if (!rst_n) begin
       config_loaded <= 1'b0;
       enabled_since_reset <= 1'b0;
       link_enable <= 1'b0;
@@ -40,19 +51,13 @@
       credit_init <= 8'h10;
       credit_load <= 1'b0;
     end else begin
-      if (!request_seen)
-        armed <= 1'b1;
-
-      // Capture the held configuration and acknowledge
+      // Capture the held configuration
       if (take) begin
-        config_acknowledge <= 1'b1;
         config_loaded <= 1'b1;
         link_enable <= config_ctrl;
         weights <= config_weights;
         credit_init <= config_credit_init;
         enabled_since_reset <= enabled_since_reset | config_ctrl;
-      end else if (!request_seen) begin
-        config_acknowledge <= 1'b0;
       end
 
       // Load the credit count until the link is first enabled
diff -ruN a/rtl/request_crossing.v b/rtl/request_crossing.v
--- a/rtl/request_crossing.v
+++ b/rtl/request_crossing.v
@@ -15,7 +15,10 @@
   output reg         counter_clear,
   output reg  [4:0]  counter_clear_index,
   output reg         token_add,
-  output reg  [15:0] token_add_value
+  output reg  [15:0] token_add_value,
+  input  wire        reset_reply,
+  output reg         reset_notice,
+  output wire        handshake_open
 );
 
   localparam OP_TOKEN_ADD = 3'd0;
@@ -35,38 +38,57 @@
 
   assign counter_read_index = access_index;
 
-  // Serve a request once, after the request was seen low since the reset
+  // Hold the notice unequal to the APB logic's reply through every reset, so that both
+  // handshakes stay shut until the APB logic has seen the reset and answered
+  wire reply_seen;
+
+  sync_cell u_reply_sync (
+    .clk (clk),
+    .d   (reset_reply),
+    .q   (reply_seen)
+  );
+
+  always @(posedge clk) begin
+    if (!rst_n)
+      reset_notice <= ~reply_seen;
+  end
+
+  assign handshake_open = reset_notice == reply_seen;
+
+  // Serve a request once, and only one that rose while the handshake was open, because one
+  // raised before the APB logic saw the reset may already be high when the handshake opens
   reg  armed;
   wire take = armed & request_seen & ~access_acknowledge;
 
+  // Keep the acknowledge and the result until the request falls, through a reset too, because the
+  // APB logic may already be taking them
   always @(posedge clk) begin
-    if (!rst_n) begin
-      armed <= 1'b0;
+    if (!request_seen) begin
       access_acknowledge <= 1'b0;
       access_result <= 16'd0;
+    end else if (take && rst_n) begin
+      access_acknowledge <= 1'b1;
+      case (access_operation)
+        OP_TOKEN_READ: access_result <= token_pool;
+        OP_CREDIT_READ: access_result <= {8'd0, credit_count};
+        OP_COUNTER_READ: access_result <= counter_value;
+        default: access_result <= 16'd0;
+      endcase
+    end
+  end
+
+  always @(posedge clk) begin
+    if (!rst_n || !handshake_open)
+      armed <= 1'b0;
+    else if (!request_seen)
+      armed <= 1'b1;
+
+    if (!rst_n) begin
       counter_clear <= 1'b0;
       counter_clear_index <= 5'd0;
       token_add <= 1'b0;
       token_add_value <= 16'd0;
     end else begin
-      if (!request_seen)
-        armed <= 1'b1;
-
-      if (take)
-        access_acknowledge <= 1'b1;
-      else if (!request_seen)
-        access_acknowledge <= 1'b0;
-
-      // Sample the value when the request arrives
-      if (take) begin
-        case (access_operation)
-          OP_TOKEN_READ: access_result <= token_pool;
-          OP_CREDIT_READ: access_result <= {8'd0, credit_count};
-          OP_COUNTER_READ: access_result <= counter_value;
-          default: access_result <= 16'd0;
-        endcase
-      end
-
       // Take the held index and value only with the request they belong to
       counter_clear <= take && access_operation == OP_COUNTER_CLEAR;
       token_add <= take && access_operation == OP_TOKEN_ADD;

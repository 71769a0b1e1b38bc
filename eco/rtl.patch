--- a/rtl/sme_ahb.sv
+++ b/rtl/sme_ahb.sv
@@ -47,16 +47,19 @@
   logic       phase_write;
 
   // CROSSINGS FROM THE CORE
+  // The acknowledge and its tag run through a fabric reset. Cleared, they
+  // would show an acknowledge still up in the core as low for two cycles, and
+  // an access taken right after the reset could load its fields under it.
   sme_sync #(.RESET_VALUE(1'b0)) u_ack_sync (
     .clk   (hclk),
-    .rst_n (ahb_hresetn),
+    .rst_n (1'b1),
     .d     (reg_ack),
     .q     (ack)
   );
 
   sme_sync #(.RESET_VALUE(1'b0)) u_ack_tag_sync (
     .clk   (hclk),
-    .rst_n (ahb_hresetn),
+    .rst_n (1'b1),
     .d     (reg_ack_tag),
     .q     (ack_tag)
   );
@@ -94,11 +97,17 @@
   // HANDSHAKE
   logic ack_match;
   logic abandon;
+  logic closed;
   logic load;
 
   assign ack_match = reg_req & ack & (ack_tag == reg_tag);
   assign abandon = ~core_ready_seen;
-  assign load = state == LOAD && ahb_hresetn;
+
+  // The fields and the tag of the next access are loaded only once the last
+  // handshake is closed: the request is down and the core's acknowledge has
+  // been seen low. A transfer waits in LOAD until then.
+  assign closed = ~reg_req & ~ack;
+  assign load = state == LOAD && ahb_hresetn && closed;
 
   always_comb begin
     state_next = state;
@@ -106,7 +115,7 @@
       IDLE,
       ERROR_LAST: state_next = IDLE;
       ERROR_FIRST: state_next = ERROR_LAST;
-      LOAD: state_next = WAIT;
+      LOAD: state_next = closed ? WAIT : LOAD;
       default: begin
         if (abandon) begin
           state_next = ERROR_FIRST;
@@ -177,14 +186,14 @@
     end
   end
 
-  // Raised a cycle after the tag changes, and only once the acknowledge of
-  // the previous access has fallen.
+  // Raised a cycle after the tag changes. A raised request falls only on its
+  // own acknowledge or while the core is in reset, never on the fabric reset
+  // alone, so the core sees it low between two accesses at any ratio of the
+  // clocks. A write caught by a fabric reset is then still done.
   always_ff @(posedge hclk) begin
-    if (!ahb_hresetn) begin
-      reg_req <= 1'b0;
-    end else if (state != WAIT || abandon || ack_match) begin
+    if (abandon || ack_match) begin
       reg_req <= 1'b0;
-    end else if (!ack) begin
+    end else if (state == WAIT && ahb_hresetn && !ack) begin
       reg_req <= 1'b1;
     end
   end
--- a/rtl/sme_regs.sv
+++ b/rtl/sme_regs.sv
@@ -25,7 +25,7 @@
   input  logic        evt_stall_empty
 );
 
-  localparam logic [31:0] ID_VALUE = {24'h534DE1, 4'd0, 4'(sme_pkg::CHANNELS)};
+  localparam logic [31:0] ID_VALUE = {24'h534DE1, 4'd1, 4'(sme_pkg::CHANNELS)};
   localparam int COUNTERS = 7;
 
   // CROSSINGS FROM THE SLAVE

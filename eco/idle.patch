--- a/rtl/sme.sv
+++ b/rtl/sme.sv
@@ -250,25 +250,18 @@
   );
 
   // ENGINE IDLE
-  // An instruction taken at this edge is in no unit's idle bit yet, so the
-  // take itself holds the flop low.
-  logic idle_q;
-
-  always_ff @(posedge clk) begin
-    if (!core_rst_n) begin
-      idle_q <= 1'b0;
-    end else begin
-      idle_q <= queue_idle
-              & gather_idle
-              & issue_idle
-              & array_idle
-              & accum_idle
-              & writeback_idle
-              & ~(disp_valid & disp_ready);
-    end
-  end
-
-  assign disp_idle = idle_q & port_rst_n;
+  // Each unit's idle bit is formed from its own flops, and an instruction
+  // taken at an edge is in the queue's skid count right after it, so their
+  // AND shows at once whether the engine is empty. The port gate of the reset
+  // keeps the flag low in a reset and lets it rise with disp_ready. Every
+  // input is a flop, so the flag changes only just after a rising edge.
+  assign disp_idle = queue_idle
+                   & gather_idle
+                   & issue_idle
+                   & array_idle
+                   & accum_idle
+                   & writeback_idle
+                   & port_rst_n;
 
   // REGISTER HANDSHAKE
   logic        reg_req;

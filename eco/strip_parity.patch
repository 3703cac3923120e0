--- a/rtl/compositor.sv
+++ b/rtl/compositor.sv
@@ -185,6 +185,22 @@
   assign span_valid = out_valid_q;
   assign span_strip_last = out_strip_last_q;
   assign span_pixels = out_pixels_q;
-  assign span_data = acc_q;
+  // Strip parity marker, an ECO trial change that is never released: after each
+  // finished strip the marker toggles, and in odd strips the alpha LSB of pixel 0
+  // is inverted in spans of three pixels or more.
+  logic strip_parity_q;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      strip_parity_q <= 1'b0;
+    end else if (out_strip_last_q) begin
+      strip_parity_q <= !strip_parity_q;
+    end
+  end
+
+  logic mark;
+
+  assign mark = strip_parity_q && (out_pixels_q >= SPAN_COUNT_W'(3));
+  assign span_data = {acc_q[32*SPAN_PX-1:25], acc_q[24] ^ mark, acc_q[23:0]};
 
 endmodule

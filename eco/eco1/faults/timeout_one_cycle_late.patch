deliberate test bug: the time-out one clk_half cycle late, in the 4097th cycle of the open window
--- a/build/eco1/src/rtl/obs/capture.sv
+++ b/build/eco1/src/rtl/obs/capture.sv
@@ -134,7 +134,7 @@
   assign cut = feedback_open && (fifo_overflow || writer_reset);
 
   // the window's 4096th cycle without its 256th word
-  assign expire = feedback_taking && feedback_wait_count == 12'd1 && !(feedback_take && feedback_count == 8'd255);
+  assign expire = feedback_taking && feedback_wait_count == 12'd0 && !(feedback_take && feedback_count == 8'd255);
 
   assign finish = active && (cut || expire || (reference_full && feedback_full));
 

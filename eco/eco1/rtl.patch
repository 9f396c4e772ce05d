--- a/rtl/obs/capture.sv
+++ b/rtl/obs/capture.sv
@@ -14,6 +14,7 @@
   output logic        done,
   output logic        invalid,
   output logic        overflow,
+  output logic        timeout,
   input  logic        win_req,
   input  logic        win_write,
   input  logic        win_select,
@@ -47,6 +48,7 @@
   logic [7:0]  feedback_count;
   logic        feedback_full;
   logic        cut;
+  logic        expire;
   logic        finish;
   logic        access;
   logic        read_select;
@@ -101,13 +103,13 @@
       feedback_taking <= 1'b0;
       feedback_count <= '0;
     end else begin
-      if (feedback_wait) begin
-        if (feedback_wait_count == '0) begin
-          feedback_wait <= 1'b0;
-          feedback_taking <= 1'b1;
-        end else begin
-          feedback_wait_count <= feedback_wait_count - 12'd1;
-        end
+      if (feedback_wait && feedback_wait_count == '0) begin
+        feedback_wait <= 1'b0;
+        feedback_taking <= 1'b1;
+      end
+      // the wait counter runs on through the open window and times it out after 4096 cycles
+      if (feedback_wait || feedback_taking) begin
+        feedback_wait_count <= feedback_wait_count - 12'd1;
       end
       if (feedback_take) begin
         feedback_count <= feedback_count + 8'd1;
@@ -130,7 +132,11 @@
 
   // an overflow or a writer reset in the open feedback window ends the run at once
   assign cut = feedback_open && (fifo_overflow || writer_reset);
-  assign finish = active && (cut || (reference_full && feedback_full));
+
+  // the window's 4096th cycle without its 256th word
+  assign expire = feedback_taking && feedback_wait_count == 12'd1 && !(feedback_take && feedback_count == 8'd255);
+
+  assign finish = active && (cut || expire || (reference_full && feedback_full));
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -150,12 +156,20 @@
     if (!rst_n || start) begin
       invalid <= 1'b0;
       overflow <= 1'b0;
-    end else if (active && cut) begin
+    end else if (active && (cut || expire)) begin
       invalid <= 1'b1;
       overflow <= fifo_overflow;
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n || start) begin
+      timeout <= 1'b0;
+    end else if (active && expire) begin
+      timeout <= 1'b1;
+    end
+  end
+
   // window access, served only while idle
   assign access = win_req && !busy && !start;
 
--- a/rtl/obs/obs_path.sv
+++ b/rtl/obs/obs_path.sv
@@ -27,6 +27,7 @@
   output logic        obs_done,
   output logic        obs_invalid,
   output logic        obs_overflow,
+  output logic        obs_timeout,
   output logic        obs_converged,
   output logic        obs_written_back,
   output logic [4:0]  corr_lag,
@@ -153,6 +154,7 @@
     .done(capture_done),
     .invalid(obs_invalid),
     .overflow(obs_overflow),
+    .timeout(obs_timeout),
     .win_req(win_req),
     .win_write(win_write),
     .win_select(win_select),
--- a/rtl/regfile/access_handshake.sv
+++ b/rtl/regfile/access_handshake.sv
@@ -35,6 +35,7 @@
   input  logic        obs_done,
   input  logic        obs_invalid,
   input  logic        obs_overflow,
+  input  logic        obs_timeout,
   input  logic        obs_converged,
   input  logic        obs_written_back,
   input  logic [4:0]  corr_lag,
@@ -166,7 +167,7 @@
 
   always_comb begin
     case (request_addr[2:0])
-      3'd0: status_word = {26'd0, obs_written_back, obs_converged, obs_overflow, obs_invalid, obs_done, obs_busy};
+      3'd0: status_word = {25'd0, obs_timeout, obs_written_back, obs_converged, obs_overflow, obs_invalid, obs_done, obs_busy};
       3'd1: status_word = {27'd0, corr_lag};
       3'd2: status_word = {{6{corr_peak_i[25]}}, corr_peak_i};
       3'd3: status_word = {{6{corr_peak_q[25]}}, corr_peak_q};
--- a/rtl/regfile/regfile.sv
+++ b/rtl/regfile/regfile.sv
@@ -38,6 +38,7 @@
   input  logic            obs_done,
   input  logic            obs_invalid,
   input  logic            obs_overflow,
+  input  logic            obs_timeout,
   input  logic            obs_converged,
   input  logic            obs_written_back,
   input  logic [4:0]      corr_lag,
@@ -179,6 +180,7 @@
     .obs_done(obs_done),
     .obs_invalid(obs_invalid),
     .obs_overflow(obs_overflow),
+    .obs_timeout(obs_timeout),
     .obs_converged(obs_converged),
     .obs_written_back(obs_written_back),
     .corr_lag(corr_lag),
--- a/rtl/top/ttd_top.sv
+++ b/rtl/top/ttd_top.sv
@@ -89,6 +89,7 @@
   logic        obs_done;
   logic        obs_invalid;
   logic        obs_overflow;
+  logic        obs_timeout;
   logic        obs_converged;
   logic        obs_written_back;
   logic [4:0]  corr_lag;
@@ -385,6 +386,7 @@
     .obs_done(obs_done),
     .obs_invalid(obs_invalid),
     .obs_overflow(obs_overflow),
+    .obs_timeout(obs_timeout),
     .obs_converged(obs_converged),
     .obs_written_back(obs_written_back),
     .corr_lag(corr_lag),
@@ -422,6 +424,7 @@
     .obs_done(obs_done),
     .obs_invalid(obs_invalid),
     .obs_overflow(obs_overflow),
+    .obs_timeout(obs_timeout),
     .obs_converged(obs_converged),
     .obs_written_back(obs_written_back),
     .corr_lag(corr_lag),

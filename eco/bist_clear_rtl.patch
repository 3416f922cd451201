--- a/rtl/top/sf_bist_ctrl.v
+++ b/rtl/top/sf_bist_ctrl.v
@@ -46,21 +46,19 @@
   localparam [1:0] BANK_IDLE   = 2'd0;
   localparam [1:0] BANK_LAUNCH = 2'd1;
   localparam [1:0] BANK_RUN    = 2'd2;
-  localparam [1:0] BANK_CLEAR  = 2'd3;
 
   // The start pulse leaves 3 cycles after bank_clk_force rises, so that the
   // bank clock gates are open when it arrives. Bank busy is read only after
   // the start has had 16 cycles to travel there and back through the port
-  // registers. The sets are cleared in 256 cycles after the test.
-  localparam [8:0] LAUNCH_DELAY = 9'd3;
-  localparam [8:0] BUSY_DELAY   = 9'd16;
-  localparam [8:0] CLEAR_END    = 9'd259;
+  // registers. It stays high through the bank's clear of its sets.
+  localparam [4:0] LAUNCH_DELAY = 5'd3;
+  localparam [4:0] BUSY_DELAY   = 5'd16;
 
   reg        top_running_q;
   reg        top_start_q;
   reg [1:0]  top_count_q;
   reg [1:0]  bank_phase_q;
-  reg [8:0]  bank_count_q;
+  reg [4:0]  bank_count_q;
   reg        bank_start_q;
   reg        done_q;
   reg [26:0] fail_q;
@@ -169,12 +167,12 @@
   // Banks
   // ======================================================================
 
-  assign bank_finish = (bank_phase_q == BANK_CLEAR) & (bank_count_q == CLEAR_END);
+  assign bank_finish = (bank_phase_q == BANK_RUN) & (bank_count_q == BUSY_DELAY) & ~|bank_bist_busy;
 
   always @(posedge clk) begin
     if (!rst_n) begin
       bank_phase_q <= BANK_IDLE;
-      bank_count_q <= 9'd0;
+      bank_count_q <= 5'd0;
       bank_start_q <= 1'b0;
     end else begin
       bank_start_q <= (bank_phase_q == BANK_LAUNCH) & (bank_count_q == LAUNCH_DELAY);
@@ -182,30 +180,22 @@
         BANK_IDLE: begin
           if (start_banks) begin
             bank_phase_q <= BANK_LAUNCH;
-            bank_count_q <= 9'd0;
+            bank_count_q <= 5'd0;
           end
         end
         BANK_LAUNCH: begin
           if (bank_count_q == LAUNCH_DELAY) begin
             bank_phase_q <= BANK_RUN;
-            bank_count_q <= 9'd0;
+            bank_count_q <= 5'd0;
           end else begin
-            bank_count_q <= bank_count_q + 9'd1;
-          end
-        end
-        BANK_RUN: begin
-          if (bank_count_q != BUSY_DELAY) begin
-            bank_count_q <= bank_count_q + 9'd1;
-          end else if (~|bank_bist_busy) begin
-            bank_phase_q <= BANK_CLEAR;
-            bank_count_q <= 9'd0;
+            bank_count_q <= bank_count_q + 5'd1;
           end
         end
         default: begin
-          if (bank_finish) begin
+          if (bank_count_q != BUSY_DELAY) begin
+            bank_count_q <= bank_count_q + 5'd1;
+          end else if (bank_finish) begin
             bank_phase_q <= BANK_IDLE;
-          end else begin
-            bank_count_q <= bank_count_q + 9'd1;
           end
         end
       endcase
@@ -228,7 +218,7 @@
         if (top_finish) begin
           fail_q[2:0] <= engine_fail;
         end
-        if ((bank_phase_q == BANK_RUN) & (bank_count_q == BUSY_DELAY) & ~|bank_bist_busy) begin
+        if (bank_finish) begin
           fail_q[26:3] <= bank_bist_fail;
         end
       end

--- a/rtl/top/sf_ingress.v
+++ b/rtl/top/sf_ingress.v
@@ -49,6 +49,7 @@
 
   reg        msg_valid_q;
   reg        msg_link_q;
+  reg        link_last_q;
   reg [95:0] msg_data_q;
   wire       clk_msg;
 
@@ -60,13 +61,18 @@
     .clk_out     (clk_msg)
   );
 
+  // The mesh stop acts on the link state that it registered one edge
+  // earlier, so a message is taken if the link was up in either of the
+  // two cycles before it arrives
   always @(posedge clk) begin
     if (!rst_n) begin
       msg_valid_q <= 1'b0;
       msg_link_q  <= 1'b0;
+      link_last_q <= 1'b0;
     end else begin
       msg_valid_q <= req_valid;
-      msg_link_q  <= req_link_active;
+      msg_link_q  <= req_link_active | link_last_q;
+      link_last_q <= req_link_active;
     end
   end
 
@@ -126,9 +132,13 @@
   // Link state
   // ------------------------------------------------------------------
 
+  wire arriving0;
   wire link_next;
 
-  assign link_next = link_en | (req_link_active & ~trk_empty);
+  // A class 0 message sampled on this edge keeps the link up, and one
+  // taken after the fall raises it again until the message has completed
+  assign arriving0 = req_valid & (req_data[95:93] != OP_SNP_RESP);
+  assign link_next = link_en | (req_link_active & (~trk_empty | arriving0)) | alloc_valid;
 
   always @(posedge clk) begin
     if (!rst_n) begin

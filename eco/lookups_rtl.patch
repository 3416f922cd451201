diff --git a/rtl/top/sf_ctrl.v b/rtl/top/sf_ctrl.v
index ce3fa7e..4db083a 100644
--- a/rtl/top/sf_ctrl.v
+++ b/rtl/top/sf_ctrl.v
@@ -172,6 +172,7 @@ module sf_ctrl (
     .armed            (armed),
     .power_lost       (power_lost),
     .power_abort      (power_abort),
+    .iso_on           (iso_on),
     .link_en          (link_en),
     .off_time         (off_time),
     .cmd_arm          (cmd_arm),
diff --git a/rtl/top/sf_regs.v b/rtl/top/sf_regs.v
index 20a8e74..9e90f4f 100644
--- a/rtl/top/sf_regs.v
+++ b/rtl/top/sf_regs.v
@@ -34,6 +34,7 @@ module sf_regs (
   input  wire        armed,
   input  wire        power_lost,
   input  wire        power_abort,
+  input  wire        iso_on,
   output wire        link_en,
   output wire [15:0] off_time,
   output wire        cmd_arm,
@@ -232,7 +233,9 @@ module sf_regs (
       merges_q    <= 32'd0;
       evictions_q <= 32'd0;
     end else begin
-      if (lookup_pulse) begin
+      // A start made on the edge that raised isolation reaches a bank in
+      // reset, which never registers it
+      if (lookup_pulse & ~iso_on) begin
         lookups_q <= lookups_q + 32'd1;
       end
       if (merge_pulse) begin

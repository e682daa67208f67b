--- a/rtl/thp_tap_rx.sv
+++ b/rtl/thp_tap_rx.sv
@@ -152,11 +152,20 @@
   end
 
   // Count events in Gray code
+  // The error counts hold at 255, whose Gray code is 8'h80, until a core
+  // reset. The applied counts wrap, because software compares them with the
+  // sets that it sent.
+  localparam logic [7:0] GRAY_FULL = 8'h80;
+
   logic replace;
   logic [1:0] apply;
+  logic dropped_full;
+  logic replaced_full;
 
   assign replace = |(load & pending_valid & ~take);
   assign apply = take & pending_valid;
+  assign dropped_full = dropped_gray == GRAY_FULL;
+  assign replaced_full = replaced_gray == GRAY_FULL;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -166,10 +175,10 @@
       applied1_gray <= '0;
     end
     else begin
-      if (drop) begin
+      if (drop && !dropped_full) begin
         dropped_gray <= gray_increment(dropped_gray);
       end
-      if (replace) begin
+      if (replace && !replaced_full) begin
         replaced_gray <= gray_increment(replaced_gray);
       end
       if (apply[0]) begin
--- a/rtl/thp_regs.sv
+++ b/rtl/thp_regs.sv
@@ -166,7 +166,7 @@
   );
 
   // Take the metal revision from its tie cells
-  thp_metal_revision #(.WIDTH(4), .VALUE(4'h0)) revision (
+  thp_metal_revision #(.WIDTH(4), .VALUE(4'h1)) revision (
     .revision (metal_revision)
   );
 

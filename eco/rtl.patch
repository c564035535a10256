diff -ru a/rtl/mvr.sv b/rtl/mvr.sv
--- a/rtl/mvr.sv
+++ b/rtl/mvr.sv
@@ -117,6 +117,7 @@
 
   logic            enable;
   logic            order_err;
+  logic            pos_err;
   logic            pkt_drop;
   logic            col_skip;
   logic [1:0]      commit_count;
@@ -146,6 +147,7 @@
     .response_error  (response_error),
     .enable          (enable),
     .order_err       (order_err),
+    .pos_err         (pos_err),
     .pkt_drop        (pkt_drop),
     .col_skip        (col_skip),
     .commit_count    (commit_count),
@@ -189,6 +191,7 @@
     .pic_height     (pic_height),
     .max_hops       (max_hops),
     .order_err      (order_err),
+    .pos_err        (pos_err),
     .query_pic      (query_pic),
     .query_first    (query_first),
     .query_last     (query_last),
diff -ru a/rtl/mvr_desc_in.sv b/rtl/mvr_desc_in.sv
--- a/rtl/mvr_desc_in.sv
+++ b/rtl/mvr_desc_in.sv
@@ -26,6 +26,7 @@
   input  logic [1:0][8:0]  pic_height,
   input  logic [1:0][1:0]  max_hops,
   output logic             order_err,
+  output logic             pos_err,
 
   // fill
   output logic [1:0]       query_pic,
@@ -350,11 +351,15 @@
   assign pass = decide & (!head_in_picture | ((settle == 2'd3) & query_gone & !query_resident));
   assign leave = admit | pass;
 
+  // A head outside the picture is a position fault; a head inside it that is
+  // passed is an order fault.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       order_err <= 1'b0;
+      pos_err <= 1'b0;
     end else begin
-      order_err <= pass;
+      order_err <= pass & head_in_picture;
+      pos_err <= pass & !head_in_picture;
     end
   end
 
diff -ru a/rtl/mvr_regs.sv b/rtl/mvr_regs.sv
--- a/rtl/mvr_regs.sv
+++ b/rtl/mvr_regs.sv
@@ -24,6 +24,7 @@
   // control and status
   output logic        enable,
   input  logic        order_err,
+  input  logic        pos_err,
   input  logic        pkt_drop,
   input  logic        col_skip,
 
@@ -130,7 +131,7 @@
   assign commit = write_ok & is_ctrl & request_data[1];
 
   // control, commits and status
-  logic [2:0] status;
+  logic [3:0] status;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -151,9 +152,10 @@
   // A new event wins over a clear in the same cycle, so none is lost.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      status <= 3'd0;
+      status <= 4'd0;
     end else begin
-      status <= (status & ~((write_ok & is_status) ? request_data[2:0] : 3'd0)) | {col_skip, pkt_drop, order_err};
+      status <= (status & ~((write_ok & is_status) ? request_data[3:0] : 4'd0))
+              | {pos_err, col_skip, pkt_drop, order_err};
     end
   end
 
@@ -210,7 +212,7 @@
       read_data[1:0] = {!write_free, enable};
     end
     if (is_status) begin
-      read_data[2:0] = status;
+      read_data[3:0] = status;
     end
     if (is_pic_size) begin
       read_data[8:0] = pic_width[write_set];

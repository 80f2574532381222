Result stream: no beat shown or moved from the announcement of a core reset

--- a/rtl/top/lbt_result_stream.sv
+++ b/rtl/top/lbt_result_stream.sv
@@ -1,12 +1,15 @@
 // Result stream. On the write side a beam packet always enters the FIFO in
 // its cycle; a skip report or a COT reply enters only in a cycle without one
 // and only while the FIFO has room for it. On the read side the head entry
-// is sent as one or three beats through the AXI4-Stream output register.
+// is sent as one or three beats through the AXI4-Stream output register. From
+// the announcement of a core reset the output register shows no beat and moves
+// none, so that nothing is transferred while the scheduler's side is in reset.
 module lbt_result_stream #(
   parameter int WIDTH = 313
 ) (
   input  logic             clk,
   input  logic             rst,
+  input  logic             announce,
 
   input  logic             pkt_valid,
   input  logic [6:0]       pkt_beam,
@@ -54,6 +57,7 @@
   logic [203:0] head_mant;
 
   logic [1:0]   beat;
+  logic         ready;
   logic         load;
   logic         last_beat;
   logic [112:0] next_data;
@@ -85,7 +89,8 @@
   // Read side
   assign {head_kind, head_wide, head_beat0, head_mant} = head;
   assign last_beat = (head_kind != KIND_BEAM) | (beat == 2'd2);
-  assign load = ~empty & (~tvalid_q | res_tready);
+  assign ready = res_tready & ~announce;
+  assign load = ~empty & (~tvalid_q | ready);
   assign pop = load & last_beat;
 
   always_comb begin
@@ -110,7 +115,7 @@
       end
       if (load) begin
         tvalid_q <= 1'b1;
-      end else if (res_tready) begin
+      end else if (ready) begin
         tvalid_q <= 1'b0;
       end
     end
@@ -125,6 +130,6 @@
   // No packet uses bits 127:113
   assign res_tdata = {15'b0, tdata_q};
 
-  assign res_tvalid = tvalid_q & ~rst;
+  assign res_tvalid = tvalid_q & ~rst & ~announce;
 
 endmodule
--- a/rtl/top/lbt_top.sv
+++ b/rtl/top/lbt_top.sv
@@ -523,6 +523,7 @@
   ) u_result_stream (
     .clk          (core_clk),
     .rst          (rst),
+    .announce     (core_announce),
     .pkt_valid    (pkt_valid),
     .pkt_beam     (pkt_beam),
     .pkt_slot     (pkt_slot),

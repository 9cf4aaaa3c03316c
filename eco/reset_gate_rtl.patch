diff --git a/rtl/rem_top.sv b/rtl/rem_top.sv
index d74a535..c6b732a 100644
--- a/rtl/rem_top.sv
+++ b/rtl/rem_top.sv
@@ -95,6 +95,23 @@ module rem_top (
     .rst      (csr_rst)
   );
 
+  // Handshake outputs
+  // Each is its register gated by the synchronizer's output, so that it is
+  // low from the assertion of the reset, before the next clock edge.
+  logic       desc_ready_reg;
+  logic [3:0] sym_ready_reg;
+  logic       pil_ready_reg;
+  logic [3:0] tx_tvalid_reg;
+  logic       tx_pending_reg;
+  logic       csr_ack_reg;
+
+  assign desc_ready = desc_ready_reg & ~rst;
+  assign {sym3_ready, sym2_ready, sym1_ready, sym0_ready} = sym_ready_reg & {4{~rst}};
+  assign pil_ready = pil_ready_reg & ~rst;
+  assign {tx3_tvalid, tx2_tvalid, tx1_tvalid, tx0_tvalid} = tx_tvalid_reg & {4{~rst}};
+  assign tx_pending = tx_pending_reg & ~rst;
+  assign csr_ack = csr_ack_reg & ~csr_rst;
+
   // unit signals
   logic               desc_enable;
   logic               expander_enable;
@@ -185,7 +202,6 @@ module rem_top (
   logic [35:0]        gr_addr;
   logic [511:0]       gr_data;
   logic [511:0]       tx_tdata;
-  logic [3:0]         tx_tvalid;
   logic [3:0]         tx_tlast;
   logic [31:0]        tx_tuser;
   logic [3:0]         read_status;
@@ -297,7 +313,7 @@ module rem_top (
     .clock_enable   (desc_enable),
     .desc_data      (desc_data),
     .desc_valid     (desc_valid),
-    .desc_ready     (desc_ready),
+    .desc_ready     (desc_ready_reg),
     .cs_valid       (cs_valid),
     .cs_cell        (cs_cell),
     .cs_symbol      (cs_symbol),
@@ -393,7 +409,7 @@ module rem_top (
     .pil_data        (pil_data),
     .pil_valid       (pil_valid),
     .pil_last        (pil_last),
-    .pil_ready       (pil_ready),
+    .pil_ready       (pil_ready_reg),
     .win_valid       (win_valid),
     .win_take        (win_take),
     .win_pilot_count (win_pilot_count),
@@ -416,7 +432,7 @@ module rem_top (
     .symL_data       (sym0_data),
     .symL_valid      (sym0_valid),
     .symL_last       (sym0_last),
-    .symL_ready      (sym0_ready),
+    .symL_ready      (sym_ready_reg[0]),
     .win_valid       (win_valid),
     .win_take        (win_take),
     .win_code        (win_code[0*P*2 +: P*2]),
@@ -464,7 +480,7 @@ module rem_top (
     .symL_data       (sym1_data),
     .symL_valid      (sym1_valid),
     .symL_last       (sym1_last),
-    .symL_ready      (sym1_ready),
+    .symL_ready      (sym_ready_reg[1]),
     .win_valid       (win_valid),
     .win_take        (win_take),
     .win_code        (win_code[1*P*2 +: P*2]),
@@ -512,7 +528,7 @@ module rem_top (
     .symL_data       (sym2_data),
     .symL_valid      (sym2_valid),
     .symL_last       (sym2_last),
-    .symL_ready      (sym2_ready),
+    .symL_ready      (sym_ready_reg[2]),
     .win_valid       (win_valid),
     .win_take        (win_take),
     .win_code        (win_code[2*P*2 +: P*2]),
@@ -560,7 +576,7 @@ module rem_top (
     .symL_data       (sym3_data),
     .symL_valid      (sym3_valid),
     .symL_last       (sym3_last),
-    .symL_ready      (sym3_ready),
+    .symL_ready      (sym_ready_reg[3]),
     .win_valid       (win_valid),
     .win_take        (win_take),
     .win_code        (win_code[3*P*2 +: P*2]),
@@ -616,12 +632,12 @@ module rem_top (
     .gr_addr          (gr_addr),
     .gr_data          (gr_data),
     .tx_tdata         (tx_tdata),
-    .tx_tvalid        (tx_tvalid),
+    .tx_tvalid        (tx_tvalid_reg),
     .tx_tready        ({tx3_tready, tx2_tready, tx1_tready, tx0_tready}),
     .tx_tlast         (tx_tlast),
     .tx_tuser         (tx_tuser),
     .tx_start         (tx_start),
-    .tx_pending       (tx_pending),
+    .tx_pending       (tx_pending_reg),
     .status           (read_status)
   );
 
@@ -629,7 +645,6 @@ module rem_top (
   assign tx1_tdata = tx_tdata[255:128];
   assign tx2_tdata = tx_tdata[383:256];
   assign tx3_tdata = tx_tdata[511:384];
-  assign {tx3_tvalid, tx2_tvalid, tx1_tvalid, tx0_tvalid} = tx_tvalid;
   assign {tx3_tlast, tx2_tlast, tx1_tlast, tx0_tlast} = tx_tlast;
   assign tx0_tuser = tx_tuser[7:0];
   assign tx1_tuser = tx_tuser[15:8];
@@ -648,7 +663,7 @@ module rem_top (
     .csr_we         (csr_we),
     .csr_addr       (csr_addr),
     .csr_wdata      (csr_wdata),
-    .csr_ack        (csr_ack),
+    .csr_ack        (csr_ack_reg),
     .csr_rdata      (csr_rdata),
     .csr_err        (csr_err),
     .cfg_cell       (cfg_cell),

diff --git a/rtl/rem_csr.sv b/rtl/rem_csr.sv
index 1312a27..937b9b6 100644
--- a/rtl/rem_csr.sv
+++ b/rtl/rem_csr.sv
@@ -91,7 +91,6 @@ module rem_csr (
       port_request <= 1'b0;
       port_we <= 1'b0;
       port_addr <= '0;
-      csr_ack <= 1'b0;
       csr_rdata <= '0;
       csr_err <= 1'b0;
     end else begin
@@ -109,14 +108,12 @@ module rem_csr (
           if (ack_seen) begin
             csr_rdata <= core_rdata;
             csr_err <= core_err;
-            csr_ack <= 1'b1;
             port_request <= 1'b0;
             port_state <= PORT_DONE;
           end
         end
         default: begin
           if (!req_seen) begin
-            csr_ack <= 1'b0;
             port_state <= PORT_IDLE;
           end
         end
@@ -124,6 +121,29 @@ module rem_csr (
     end
   end
 
+  // The acknowledge clears at the assertion of csr_rst, so that no request completes in reset.
+  always_ff @(posedge csr_clk or posedge csr_rst) begin
+    if (csr_rst) begin
+      csr_ack <= 1'b0;
+    end else begin
+      // decoded as in the state machine's block, which keeps port_state one-hot in synthesis
+      case (port_state)
+        PORT_IDLE: begin
+        end
+        PORT_WAIT: begin
+          if (ack_seen) begin
+            csr_ack <= 1'b1;
+          end
+        end
+        default: begin
+          if (!req_seen) begin
+            csr_ack <= 1'b0;
+          end
+        end
+      endcase
+    end
+  end
+
   always_ff @(posedge csr_clk) begin
     if (port_state == PORT_IDLE && req_seen && !ack_seen) begin
       port_wdata <= csr_wdata;
diff --git a/rtl/rem_desc_table.sv b/rtl/rem_desc_table.sv
index ca24320..40915d3 100644
--- a/rtl/rem_desc_table.sv
+++ b/rtl/rem_desc_table.sv
@@ -286,7 +286,8 @@ module rem_desc_table
 
   assign both_complete_next = (half_state_next[0] == HALF_COMPLETE) & (half_state_next[1] == HALF_COMPLETE);
 
-  always_ff @(posedge clk) begin
+  // The ready clears at the assertion of rst, so that no descriptor is taken in reset.
+  always_ff @(posedge clk or posedge rst) begin
     if (rst) begin
       desc_ready <= 1'b0;
     end else begin
diff --git a/rtl/rem_lane.sv b/rtl/rem_lane.sv
index cb33cdc..87215a5 100644
--- a/rtl/rem_lane.sv
+++ b/rtl/rem_lane.sv
@@ -78,9 +78,16 @@ module rem_lane
   always_ff @(posedge clk) begin
     if (rst) begin
       port_valid <= 1'b0;
-      symL_ready <= 1'b0;
     end else begin
       port_valid <= symL_ready & symL_valid;
+    end
+  end
+
+  // The ready clears at the assertion of rst, so that no beat is taken in reset.
+  always_ff @(posedge clk or posedge rst) begin
+    if (rst) begin
+      symL_ready <= 1'b0;
+    end else begin
       symL_ready <= symL_valid & (beats_held < 4'(SLOTS));
     end
   end
diff --git a/rtl/rem_pilot_stage.sv b/rtl/rem_pilot_stage.sv
index 3d0135b..c1f58a7 100644
--- a/rtl/rem_pilot_stage.sv
+++ b/rtl/rem_pilot_stage.sv
@@ -60,9 +60,16 @@ module rem_pilot_stage
   always_ff @(posedge clk) begin
     if (rst) begin
       port_valid <= 1'b0;
-      pil_ready <= 1'b0;
     end else begin
       port_valid <= pil_ready & pil_valid;
+    end
+  end
+
+  // The ready clears at the assertion of rst, so that no beat is taken in reset.
+  always_ff @(posedge clk or posedge rst) begin
+    if (rst) begin
+      pil_ready <= 1'b0;
+    end else begin
       pil_ready <= pil_valid & (beats_held < 4'(SLOTS));
     end
   end
diff --git a/rtl/rem_reader.sv b/rtl/rem_reader.sv
index a7ebff1..3e33e09 100644
--- a/rtl/rem_reader.sv
+++ b/rtl/rem_reader.sv
@@ -55,7 +55,7 @@ module rem_reader
     logic [8:0] next_addr;
     logic [8:0] expected;
     logic       out_valid;
-    logic       port_valid;
+    logic       port_valid;  // unused; keeps the fields' bit positions
     logic       port_last;
     logic [7:0] port_user;
     logic [1:0] spare_valid;
@@ -162,7 +162,16 @@ module rem_reader
   assign start_absent = rst ? 2'b00 : {prefetched, started_keep};
 
   always_ff @(posedge clk) begin
-    {tx_pending, started} <= tx_start ? start_taken : start_absent;
+    started <= tx_start ? start_taken[0] : start_absent[0];
+  end
+
+  // tx_pending clears at the assertion of rst, so that no start is taken in reset.
+  always_ff @(posedge clk or posedge rst) begin
+    if (rst) begin
+      tx_pending <= 1'b0;
+    end else begin
+      tx_pending <= tx_start ? start_taken[1] : start_absent[1];
+    end
   end
 
   // status
@@ -247,6 +256,7 @@ module rem_reader
     // Branch 1 is taken with txL_tready high, branch 0 with it low. Reset is folded into both so that it
     // adds no gate behind the select.
     layer_state_t state_next [2];
+    logic         port_valid_next [2];
     logic [127:0] data_next [2];
     logic [127:0] spare_next [2][2];
     layer_state_t state;
@@ -278,7 +288,8 @@ module rem_reader
         branch.next_addr = rewind ? expected : (issue ? next_addr + 9'd1 : (last_leaving ? 9'd0 : next_addr));
         branch.expected = accept ? expected + 9'd1 : (last_leaving ? 9'd0 : expected);
         branch.out_valid = count != 2'd0;
-        branch.port_valid = started && count != 2'd0;
+        branch.port_valid = 1'b0;
+        port_valid_next[b] = started && count != 2'd0;
         branch.spare_valid = {count == 2'd3, count[1]};
 
         // queue of output register and spares after the departure, the arrival behind it
@@ -325,6 +336,15 @@ module rem_reader
       port_data <= tx_tready[l] ? data_next[1] : data_next[0];
     end
 
+    // txL_tvalid clears at the assertion of rst, so that no word leaves in reset.
+    always_ff @(posedge clk or posedge rst) begin
+      if (rst) begin
+        port_valid <= 1'b0;
+      end else begin
+        port_valid <= tx_tready[l] ? port_valid_next[1] : port_valid_next[0];
+      end
+    end
+
     // The spares are used only while the layer reads, so they sit on the read clock.
     always_ff @(posedge gclk[l]) begin
       spare_data[0] <= tx_tready[l] ? spare_next[1][0] : spare_next[0][0];
@@ -336,7 +356,6 @@ module rem_reader
     assign next_addr = state.next_addr;
     assign expected = state.expected;
     assign out_valid = state.out_valid;
-    assign port_valid = state.port_valid;
     assign port_last = state.port_last;
     assign port_user = state.port_user;
     assign spare_valid = state.spare_valid;

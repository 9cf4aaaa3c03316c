diff --git a/design.json b/design.json
index af21731..5939f62 100644
--- a/design.json
+++ b/design.json
@@ -55,8 +55,7 @@
     "plusargs": [
       "+test=workload",
       "+test=idle",
-      "+test=stalls +seed=1",
-      "+test=stalls +seed=2",
+      "+test=stalls +seed=1 +rounds=8",
       "+test=rank",
       "+test=errors",
       "+test=directed",
@@ -64,7 +63,8 @@
       "+test=desc_drop",
       "+test=reset_core",
       "+test=reset_csr",
-      "+test=reset_both"
+      "+test=reset_both",
+      "+test=reset_assert"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/rem_tb.sv b/tb/rem_tb.sv
index 05b672e..ce926d2 100644
--- a/tb/rem_tb.sv
+++ b/tb/rem_tb.sv
@@ -1225,13 +1225,18 @@ module rem_tb;
   endtask
 
   // stalls: random gaps, back-pressure and start timing, with register reads alongside
+  // Eight rounds in one run (+rounds=8) stand for the two runs of four, under one seed, since
+  // a bench has at most 12 runs.
   task automatic test_stalls();
-    max_cycles = 120000;
+    int rounds;
+    rounds = 4;
+    void'($value$plusargs("rounds=%d", rounds));
+    max_cycles = 30000 * rounds;
     start_run();
     program_random_cells(0);
     program_random_cells(1);
     program_bitmaps(5);
-    for (int round = 0; round < 4; round++) begin
+    for (int round = 0; round < rounds; round++) begin
       random_traffic();
       note($sformatf("stalls round %0d: valid %0d%% ready %0d%% start delay up to %0d", round,
                      source_percent[0], ready_percent[0], start_delay_max));
@@ -2424,6 +2429,169 @@ module rem_tb;
     sweep_transfer(1, 1, 2, 150);
   endtask
 
+  // reset_assert: each reset falls between two edges of its clock, in traffic
+  localparam real SETTLE_NS = 0.005;
+  localparam real EDGE_MARGIN_NS = 0.003;
+
+  // Fractions of the clock period after a rising edge. They keep clear of the bench's own
+  // drive and sample points at a quarter and three quarters of the period.
+  real assert_phases[5] = '{0.02, 0.21, 0.40, 0.60, 0.95};
+
+  function automatic void expect_low(string name, logic value, string where);
+    if (value !== 1'b0) report($sformatf("FAIL %s is %b at %0.3f ns, %s", name, value, $realtime, where));
+  endfunction
+
+  function automatic void expect_core_low(string where);
+    expect_low("desc_ready", desc_ready, where);
+    for (int l = 0; l < LAYERS; l++) expect_low($sformatf("sym%0d_ready", l), sym_ready[l], where);
+    expect_low("pil_ready", pil_ready, where);
+    expect_low("tx_pending", tx_pending, where);
+    for (int l = 0; l < LAYERS; l++) expect_low($sformatf("tx%0d_tvalid", l), tx_tvalid[l], where);
+  endfunction
+
+  function automatic string core_handshakes();
+    string names;
+    names = "";
+    if (desc_valid && desc_ready === 1'b1) names = {names, " desc"};
+    for (int l = 0; l < LAYERS; l++)
+      if (sym_valid[l] && sym_ready[l] === 1'b1) names = {names, $sformatf(" sym%0d", l)};
+    if (pil_valid && pil_ready === 1'b1) names = {names, " pil"};
+    if (tx_pending === 1'b1) names = {names, " tx_pending"};
+    for (int l = 0; l < LAYERS; l++)
+      if (tx_tvalid[l] === 1'b1 && tx_tready[l]) names = {names, $sformatf(" tx%0d", l)};
+    return names;
+  endfunction
+
+  function automatic int input_handshakes();
+    int count;
+    count = desc_valid && desc_ready === 1'b1;
+    for (int l = 0; l < LAYERS; l++) count += sym_valid[l] && sym_ready[l] === 1'b1;
+    count += pil_valid && pil_ready === 1'b1;
+    return count;
+  endfunction
+
+  function automatic bit streaming_past(int word);
+    for (int l = 0; l < LAYERS; l++)
+      if (tx_tvalid[l] !== 1'b1 || !tx_tready[l] || out_word[l] < word) return 0;
+    return 1;
+  endfunction
+
+  // Four layers over the whole band in 39 allocations of seven RBs, so that descriptors keep
+  // coming. A DMRS symbol keeps the pilot stream busy, a PTRS symbol all four layer streams.
+  function automatic cell_symbol busy_symbol(int cell_number, bit dmrs);
+    alloc_t allocs[$];
+    for (int rb = 0; rb < RBS; rb += 7) allocs.push_back(allocation(rb, rb + 6, 3, 0, !dmrs));
+    return stim.make(cell_number, dmrs ? 2 : 3, 0, dmrs ? 4'b0001 : 4'b0010, allocs);
+  endfunction
+
+  // Waits for a clk edge after which the transform side is busy (every output streaming
+  // past word 21, or tx_pending high) and as many input handshakes as possible are active.
+  // The number of input handshakes asked for drops by one every 40 cycles, down to one.
+  task automatic wait_busy(bit streaming, output real edge_ns);
+    int wanted;
+    int waited;
+    bit busy;
+    wanted = 6;
+    waited = 0;
+    forever begin
+      @(posedge clk);
+      edge_ns = $realtime;
+      #(0.001);
+      busy = streaming ? streaming_past(21) : tx_pending === 1'b1;
+      if (busy && input_handshakes() >= wanted) return;
+      waited++;
+      if (waited % 40 == 0 && wanted > 1) wanted--;
+      if (waited > 5000)
+        fail($sformatf("traffic never reached the %s state", streaming ? "streaming" : "pending"));
+    end
+  endtask
+
+  task automatic assert_core_reset(real phase, bit streaming, bit dmrs);
+    real edge_ns, fall_ns;
+    bit sym_offered[LAYERS];
+    bit pil_offered, desc_offered;
+    string where;
+    set_traffic(100, 100);
+    foreach (ready_force[l]) ready_force[l] = 1;
+    start_mode = streaming ? 0 : 2;
+    repeat (3) send(busy_symbol(rng.below(CELLS), dmrs));
+    wait_busy(streaming, edge_ns);
+
+    #(edge_ns + phase * period_ns - $realtime);
+    fall_ns = $realtime;
+    note($sformatf("rst_n falls at %0.3f ns, %0.0f ps after a clk edge, with%s", fall_ns,
+                   (fall_ns - edge_ns) * 1000.0, core_handshakes()));
+
+    // The sources keep offering until the next drive point, as a source outside rst_n would.
+    foreach (sym_offered[l]) sym_offered[l] = sym_valid[l];
+    pil_offered = pil_valid;
+    desc_offered = desc_valid;
+    core_reset();
+    foreach (sym_offered[l]) sym_valid[l] = sym_offered[l];
+    pil_valid = pil_offered;
+    desc_valid = desc_offered;
+
+    #(SETTLE_NS);
+    where = $sformatf("%0.0f ps after rst_n fell at phase %0.2f (%0.3f ns)", SETTLE_NS * 1000.0, phase, fall_ns);
+    expect_core_low(where);
+    #(edge_ns + period_ns - EDGE_MARGIN_NS - $realtime);
+    where = $sformatf("%0.0f ps before the next clk edge, rst_n fell at phase %0.2f (%0.3f ns)",
+                      EDGE_MARGIN_NS * 1000.0, phase, fall_ns);
+    expect_core_low(where);
+    wait_core_release();
+  endtask
+
+  // A read is acknowledged and csr_req has fallen, so the port waits with csr_ack high
+  // for csr_req to cross to the core side. csr_rst_n falls in that wait.
+  task automatic assert_csr_reset(real phase);
+    real edge_ns, fall_ns;
+    string where;
+    csr_result_t r;
+    int id;
+    id = csr_post(0, ADDR_ID, '0);
+    do @(posedge csr_clk); while (csr_state != CSR_WAIT_LOW);
+    edge_ns = $realtime;
+    #(phase * csr_period_ns);
+    fall_ns = $realtime;
+    if (csr_req !== 1'b0 || csr_ack !== 1'b1)
+      fail($sformatf("csr_req %b and csr_ack %b at %0.3f ns, not 0 and 1", csr_req, csr_ack, fall_ns));
+    note($sformatf("csr_rst_n falls at %0.3f ns, %0.0f ps after a csr_clk edge, with csr_ack high", fall_ns,
+                   (fall_ns - edge_ns) * 1000.0));
+    csr_reset();
+
+    #(SETTLE_NS);
+    where = $sformatf("%0.0f ps after csr_rst_n fell at phase %0.2f (%0.3f ns)", SETTLE_NS * 1000.0, phase, fall_ns);
+    expect_low("csr_ack", csr_ack, where);
+    #(edge_ns + csr_period_ns - EDGE_MARGIN_NS - $realtime);
+    where = $sformatf("%0.0f ps before the next csr_clk edge, csr_rst_n fell at phase %0.2f (%0.3f ns)",
+                      EDGE_MARGIN_NS * 1000.0, phase, fall_ns);
+    expect_low("csr_ack", csr_ack, where);
+    csr_wait(id, r);
+    wait_csr_release();
+    csr_read(ADDR_ID);
+  endtask
+
+  // Power-up is checked by the four-state check, since a two-state start cannot show it.
+  task automatic test_reset_assert();
+    max_cycles = 60000;
+    start_run();
+
+    // rst_n while streaming out, and with a finished cell-symbol waiting for its start
+    foreach (assert_phases[n]) begin
+      assert_core_reset(assert_phases[n], 1, n % 2 == 0);
+      assert_core_reset(assert_phases[n], 0, n % 2 == 1);
+    end
+
+    foreach (assert_phases[n]) assert_csr_reset(assert_phases[n]);
+
+    // the block still works afterwards
+    start_mode = 0;
+    send(busy_symbol(rng.below(CELLS), 1));
+    send(busy_symbol(rng.below(CELLS), 0));
+    wait_drained();
+    check_error('0, "after the resets");
+  endtask
+
   //--------------------------------------------------------------------------------------
 
   task automatic run_test();
@@ -2439,6 +2607,7 @@ module rem_tb;
       "reset_core": test_reset_core();
       "reset_csr": test_reset_csr();
       "reset_both": test_reset_both();
+      "reset_assert": test_reset_assert();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
diff --git a/tests/four_state/rem_four_state_tb.sv b/tests/four_state/rem_four_state_tb.sv
index da3549d..eab3544 100644
--- a/tests/four_state/rem_four_state_tb.sv
+++ b/tests/four_state/rem_four_state_tb.sv
@@ -1,6 +1,7 @@
 `timescale 1ns / 1ps
 
-// Four-state check of rem_top: no control output is unknown after both resets
+// Four-state check of rem_top: no control output is unknown after both resets, and every
+// handshake output is low from the assertion of its reset out of the unknown power-up state
 module rem_four_state_tb;
 
   localparam real CLK_PERIOD_NS = 0.943;
@@ -144,6 +145,47 @@ module rem_four_state_tb;
   // Some output must be unknown before the resets, or the run says nothing about them.
   int unknown_before = 0;
 
+  // handshake outputs at the assertion of each reset
+  localparam real SETTLE_NS = 0.005;
+  int    high_count = 0;
+  string first_high;
+
+  task automatic check_low(string name, logic value, string when);
+    if (value !== 1'b0) begin
+      if (high_count == 0) begin
+        first_high = $sformatf("%s is %b %s", name, value, when);
+      end
+      high_count++;
+    end
+  endtask
+
+  task automatic check_core_low(string when);
+    check_low("desc_ready", desc_ready, when);
+    check_low("pil_ready", pil_ready, when);
+    check_low("tx_pending", tx_pending, when);
+    for (int l = 0; l < 4; l++) begin
+      check_low($sformatf("sym%0d_ready", l), sym_ready[l], when);
+      check_low($sformatf("tx%0d_tvalid", l), tx_tvalid[l], when);
+    end
+  endtask
+
+  // rst_n falls a quarter period after a clk edge, so the next edge is three quarters later.
+  initial begin
+    @(negedge rst_n);
+    #(SETTLE_NS);
+    check_core_low("5 ps after rst_n falls");
+    #(CLK_PERIOD_NS * 0.75 - 2.0 * SETTLE_NS);
+    check_core_low("5 ps before the first clk edge after rst_n falls");
+  end
+
+  initial begin
+    @(negedge csr_rst_n);
+    #(SETTLE_NS);
+    check_low("csr_ack", csr_ack, "5 ps after csr_rst_n falls");
+    #(CSR_PERIOD_NS * 0.75 - 2.0 * SETTLE_NS);
+    check_low("csr_ack", csr_ack, "5 ps before the first csr_clk edge after csr_rst_n falls");
+  end
+
   // Each reset falls a quarter period after an edge of its own clock and is held for its
   // minimum length.
   initial begin
@@ -219,8 +261,12 @@ module rem_four_state_tb;
       $display("FOUR-STATE FAIL: %0d unknown samples, first %s", unknown_count, first_unknown);
       $fatal(1, "control output unknown after reset");
     end
-    $display("FOUR-STATE PASS: every clock gate open in rst_n, every control output known %s",
-             $sformatf("for %0d clk and %0d csr_clk cycles after reset", CORE_CHECK_CYCLES, CSR_CHECK_CYCLES));
+    if (high_count != 0) begin
+      $display("FOUR-STATE FAIL: %0d handshake samples not low in reset, first %s", high_count, first_high);
+      $fatal(1, "handshake output not low at the assertion of its reset");
+    end
+    $display("FOUR-STATE PASS: every clock gate open in rst_n, every handshake output low from the assertion of its reset, %s",
+             $sformatf("every control output known for %0d clk and %0d csr_clk cycles after reset", CORE_CHECK_CYCLES, CSR_CHECK_CYCLES));
     $finish;
   end
 

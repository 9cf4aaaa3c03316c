`timescale 1ns / 1ps

// Four-state check of rem_top: no control output is unknown after both resets
module rem_four_state_tb;

  localparam real CLK_PERIOD_NS = 0.943;
  localparam real CLK_HIGH_NS = 0.471;
  localparam real CSR_PERIOD_NS = 8.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CSR_RESET_CYCLES = 4;
  localparam int CORE_CHECK_CYCLES = 400;
  localparam int CSR_CHECK_CYCLES = 50;
  localparam real TIME_LIMIT_NS = 2000.0;

  // clocks
  logic clk;
  logic csr_clk;

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD_NS - CLK_HIGH_NS) clk = 1'b1;
      #(CLK_HIGH_NS) clk = 1'b0;
    end
  end

  initial begin
    csr_clk = 1'b0;
    #(0.37);
    forever begin
      #(CSR_PERIOD_NS / 2.0) csr_clk = 1'b1;
      #(CSR_PERIOD_NS / 2.0) csr_clk = 1'b0;
    end
  end

  // ports
  logic         rst_n;
  logic         csr_rst_n;
  logic         desc_ready;
  logic [3:0]   sym_ready;
  logic         pil_ready;
  logic [127:0] tx_tdata [4];
  logic [3:0]   tx_tvalid;
  logic [3:0]   tx_tlast;
  logic [7:0]   tx_tuser [4];
  logic         tx_pending;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         csr_err;
  logic [16:0]  scan_out;

  // idle sources, transforms ready, no start and no register request
  rem_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .desc_data  (64'd0),
    .desc_valid (1'b0),
    .desc_ready (desc_ready),
    .sym0_data  (128'd0),
    .sym0_valid (1'b0),
    .sym0_last  (1'b0),
    .sym0_ready (sym_ready[0]),
    .sym1_data  (128'd0),
    .sym1_valid (1'b0),
    .sym1_last  (1'b0),
    .sym1_ready (sym_ready[1]),
    .sym2_data  (128'd0),
    .sym2_valid (1'b0),
    .sym2_last  (1'b0),
    .sym2_ready (sym_ready[2]),
    .sym3_data  (128'd0),
    .sym3_valid (1'b0),
    .sym3_last  (1'b0),
    .sym3_ready (sym_ready[3]),
    .pil_data   (256'd0),
    .pil_valid  (1'b0),
    .pil_last   (1'b0),
    .pil_ready  (pil_ready),
    .tx0_tdata  (tx_tdata[0]),
    .tx0_tvalid (tx_tvalid[0]),
    .tx0_tready (1'b1),
    .tx0_tlast  (tx_tlast[0]),
    .tx0_tuser  (tx_tuser[0]),
    .tx1_tdata  (tx_tdata[1]),
    .tx1_tvalid (tx_tvalid[1]),
    .tx1_tready (1'b1),
    .tx1_tlast  (tx_tlast[1]),
    .tx1_tuser  (tx_tuser[1]),
    .tx2_tdata  (tx_tdata[2]),
    .tx2_tvalid (tx_tvalid[2]),
    .tx2_tready (1'b1),
    .tx2_tlast  (tx_tlast[2]),
    .tx2_tuser  (tx_tuser[2]),
    .tx3_tdata  (tx_tdata[3]),
    .tx3_tvalid (tx_tvalid[3]),
    .tx3_tready (1'b1),
    .tx3_tlast  (tx_tlast[3]),
    .tx3_tuser  (tx_tuser[3]),
    .tx_start   (1'b0),
    .tx_pending (tx_pending),
    .csr_clk    (csr_clk),
    .csr_rst_n  (csr_rst_n),
    .csr_req    (1'b0),
    .csr_we     (1'b0),
    .csr_addr   (12'd0),
    .csr_wdata  (32'd0),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .csr_err    (csr_err),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (17'd0),
    .scan_out   (scan_out)
  );

  // verdict
  int    unknown_count = 0;
  string first_unknown;
  bit    core_done = 1'b0;
  bit    csr_done = 1'b0;

  // Narrower outputs arrive zero-extended, which keeps their unknown bits.
  task automatic check_known(string name, logic [31:0] value, string domain, int cycle);
    if ($isunknown(value)) begin
      if (unknown_count == 0) begin
        first_unknown = $sformatf("%s is %0b in %s cycle %0d after reset", name, value, domain, cycle);
      end
      unknown_count++;
    end
  endtask

  // clock gates shut in reset, reported by the gate model
  bit    gates_must_open = 1'b0;
  int    shut_count = 0;
  string first_shut;

  task automatic gate_shut(string name);
    if (shut_count == 0) begin
      first_shut = name;
    end
    shut_count++;
  endtask

  // Some output must be unknown before the resets, or the run says nothing about them.
  int unknown_before = 0;

  // Each reset falls a quarter period after an edge of its own clock and is held for its
  // minimum length.
  initial begin
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #(CLK_PERIOD_NS / 4.0);
    unknown_before += $isunknown({desc_ready, sym_ready, pil_ready, tx_tvalid, tx_tlast, tx_pending});
    rst_n = 1'b0;

    // The synchronized reset rises at once, so every gate opens in the low phase that follows.
    gates_must_open = 1'b1;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD_NS / 4.0);
    gates_must_open = 1'b0;
    rst_n = 1'b1;
  end

  initial begin
    csr_rst_n = 1'b1;
    @(posedge csr_clk);
    #(CSR_PERIOD_NS / 4.0);
    unknown_before += $isunknown({csr_ack, csr_err});
    csr_rst_n = 1'b0;
    repeat (CSR_RESET_CYCLES) @(posedge csr_clk);
    #(CSR_PERIOD_NS / 4.0);
    csr_rst_n = 1'b1;
  end

  // core outputs, sampled mid-cycle from the first edge after rst_n rises
  initial begin
    @(negedge rst_n);
    @(posedge rst_n);
    for (int cycle = 1; cycle <= CORE_CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check_known("desc_ready", desc_ready, "clk", cycle);
      check_known("pil_ready", pil_ready, "clk", cycle);
      check_known("tx_pending", tx_pending, "clk", cycle);
      for (int l = 0; l < 4; l++) begin
        check_known($sformatf("sym%0d_ready", l), sym_ready[l], "clk", cycle);
        check_known($sformatf("tx%0d_tvalid", l), tx_tvalid[l], "clk", cycle);
        check_known($sformatf("tx%0d_tlast", l), tx_tlast[l], "clk", cycle);
        check_known($sformatf("tx%0d_tuser", l), tx_tuser[l], "clk", cycle);
      end
      check_known("scan_out", scan_out, "clk", cycle);
    end
    core_done = 1'b1;
  end

  // register port outputs, sampled mid-cycle from the first edge after csr_rst_n rises
  initial begin
    @(negedge csr_rst_n);
    @(posedge csr_rst_n);
    for (int cycle = 1; cycle <= CSR_CHECK_CYCLES; cycle++) begin
      @(negedge csr_clk);
      check_known("csr_ack", csr_ack, "csr_clk", cycle);
      check_known("csr_err", csr_err, "csr_clk", cycle);
      check_known("csr_rdata", csr_rdata, "csr_clk", cycle);
    end
    csr_done = 1'b1;
  end

  initial begin
    wait (core_done && csr_done);
    if (unknown_before == 0) begin
      $display("FOUR-STATE FAIL: every control output is known before reset, so the start is not four-state");
      $fatal(1, "no unknown start state");
    end
    if (shut_count != 0) begin
      $display("FOUR-STATE FAIL: %0d clock edges held back in rst_n, first by %s", shut_count, first_shut);
      $fatal(1, "clock gate shut in reset");
    end
    if (unknown_count != 0) begin
      $display("FOUR-STATE FAIL: %0d unknown samples, first %s", unknown_count, first_unknown);
      $fatal(1, "control output unknown after reset");
    end
    $display("FOUR-STATE PASS: every clock gate open in rst_n, every control output known %s",
             $sformatf("for %0d clk and %0d csr_clk cycles after reset", CORE_CHECK_CYCLES, CSR_CHECK_CYCLES));
    $finish;
  end

  initial begin
    #(TIME_LIMIT_NS);
    $display("FOUR-STATE FAIL: time-out at %0.1f ns", TIME_LIMIT_NS);
    $fatal(1, "time-out");
  end

endmodule

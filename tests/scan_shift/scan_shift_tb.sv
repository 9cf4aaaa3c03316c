// Scan shift through every chain of the netlist
`timescale 1ns/1ps

module scan_shift_tb;

`include "ports.svh"

  localparam int CHAINS = 17;
  localparam int EXTRA_BITS = 64;
  localparam int MAX_BITS = 8192;
  localparam real PERIOD = 10.0;

  int length [CHAINS];
  int inverts [CHAINS];
  int domain [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_bad [CHAINS];
  bit pattern [CHAINS][MAX_BITS];
  int edges [2];
  int cycles;
  int finished;
  bit [31:0] random_state = 32'h1d87_2b41;

  // Chain table from the trace
  initial begin
    string path;
    int file;
    int chain;
    int chain_domain;
    int chain_length;
    int chain_parity;
    int rows;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan_shift: FAIL no +chains= table given");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift: FAIL cannot open %s", path);
      $fatal(1);
    end
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = 0;
    end
    rows = 0;
    cycles = 0;
    while ($fscanf(file, "%d %d %d %d", chain, chain_domain, chain_length, chain_parity) == 4) begin
      if (chain < 0 || chain >= CHAINS || chain_length < 1) begin
        $display("scan_shift: FAIL bad chain table row %0d %0d %0d %0d", chain, chain_domain,
                 chain_length, chain_parity);
        $fatal(1);
      end
      length[chain] = chain_length;
      inverts[chain] = chain_parity;
      domain[chain] = chain_domain;
      rows++;
      if (chain_length + EXTRA_BITS > cycles) begin
        cycles = chain_length + EXTRA_BITS;
      end
    end
    $fclose(file);
    if (rows != CHAINS) begin
      $display("scan_shift: FAIL chain table has %0d rows, expected %0d", rows, CHAINS);
      $fatal(1);
    end
    if (cycles > MAX_BITS) begin
      $display("scan_shift: FAIL %0d shift cycles exceed the pattern store of %0d", cycles, MAX_BITS);
      $fatal(1);
    end

    // Pattern
    // A 32-bit xorshift generator fills every chain's bits up front.
    for (int k = 0; k < CHAINS; k++) begin
      checked[k] = 0;
      mismatches[k] = 0;
      unknowns[k] = 0;
      first_bad[k] = -1;
      for (int i = 0; i < cycles; i++) begin
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        pattern[k][i] = random_state[0];
      end
    end

    // Shift mode
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
    for (int k = 0; k < CHAINS; k++) begin
      scan_in[k] = pattern[k][0];
    end
    $display("scan_shift: %0d shift cycles, %0d bits after fill on the longest chain", cycles, EXTRA_BITS);

    #((cycles + 100) * PERIOD);
    $display("scan_shift: FAIL time-out at %0t", $time);
    $fatal(1);
  end

  // Clocks
  // csr_clk runs at the same period as clk, a quarter period later, so
  // that the two domains never share an edge.
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) csr_clk = ~csr_clk;
  end

  always @(posedge clk) edges[0]++;
  always @(posedge csr_clk) edges[1]++;

  // Compare and drive
  // Bit i enters before rising edge i + 1, so after edge j a chain of
  // length L shows bit j - L at its output, inverted when its parity is 1.
  task automatic shift(input int clock_domain);
    int j;
    logic expected;
    logic actual;
    j = edges[clock_domain];
    if (j > cycles) begin
      return;
    end
    for (int k = 0; k < CHAINS; k++) begin
      if (domain[k] != clock_domain) begin
        continue;
      end
      if (j >= length[k]) begin
        expected = pattern[k][j - length[k]] ^ inverts[k][0];
        actual = scan_out[k];
        checked[k]++;
        if (actual !== 1'b0 && actual !== 1'b1) begin
          unknowns[k]++;
        end else if (actual !== expected) begin
          mismatches[k]++;
        end
        if (actual !== expected && first_bad[k] < 0) begin
          first_bad[k] = j;
        end
      end
      if (j < cycles) begin
        scan_in[k] = pattern[k][j];
      end
    end
    if (j == cycles) begin
      finished++;
      if (finished == 2) begin
        report();
      end
    end
  endtask

  always @(negedge clk) shift(0);
  always @(negedge csr_clk) shift(1);

  // Results
  task automatic report();
    int failed;
    string verdict;
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      verdict = "PASS";
      if (mismatches[k] > 0 || unknowns[k] > 0 || checked[k] < EXTRA_BITS) begin
        verdict = $sformatf("FAIL first at edge %0d", first_bad[k]);
        failed++;
      end
      $display("scan_shift: chain %2d  %-7s  %4d flops  parity %0d  %4d bits  %0d mismatches  %0d unknown  %s",
               k, domain[k] ? "csr_clk" : "clk", length[k], inverts[k], checked[k], mismatches[k],
               unknowns[k], verdict);
    end
    if (failed > 0) begin
      $display("scan_shift: FAIL %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("scan_shift: PASS %0d chains", CHAINS);
    $finish;
  endtask

endmodule

`timescale 1ns / 1ps

// Self-checking top-level testbench of rem_top, written from the interface specification.
// Each stream has its own driver, and a scoreboard checks every grid word, tuser and tlast
// and every register response against the reference model, with protocol checks on both
// clocks. A run is chosen with +test=NAME and +seed=N and ends with BENCH PASS or BENCH FAIL.
module rem_tb;
  import rem_model::*;
  import rem_stimulus::*;

  localparam int SOURCES = 6;
  localparam int PILOT_SOURCE = 4;
  localparam int DESC_SOURCE = 5;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CSR_RESET_CYCLES = 4;

  // Readies, tvalid, tx_pending and csr_ack must be low from this many cycles after a
  // reset is asserted, because the resets are synchronized before they act.
  localparam int CORE_RESET_GRACE = 3;
  localparam int CSR_RESET_GRACE = 2;

  // run settings
  real   period_ns;
  real   csr_period_ns;
  int    seed;
  string test_name;
  longint max_cycles;

  // clocks
  logic clk;
  logic csr_clk;
  real  clk_high_ns;
  real  clk_low_ns;

  initial begin
    period_ns = 0.943;
    csr_period_ns = 8.0;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    clk_high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
  end

  initial begin
    clk = 0;
    #(0.1);
    forever begin
      #(clk_low_ns) clk = 1;
      #(clk_high_ns) clk = 0;
    end
  end

  initial begin
    csr_clk = 0;
    #(0.37);
    forever begin
      #(csr_period_ns / 2.0) csr_clk = 1;
      #(csr_period_ns / 2.0) csr_clk = 0;
    end
  end

  // ports
  logic         rst_n;
  logic         csr_rst_n;
  logic [63:0]  desc_data;
  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] sym_data[LAYERS];
  logic         sym_valid[LAYERS];
  logic         sym_last[LAYERS];
  logic         sym_ready[LAYERS];
  logic [255:0] pil_data;
  logic         pil_valid;
  logic         pil_last;
  logic         pil_ready;
  logic [127:0] tx_tdata[LAYERS];
  logic         tx_tvalid[LAYERS];
  logic         tx_tready[LAYERS];
  logic         tx_tlast[LAYERS];
  logic [7:0]   tx_tuser[LAYERS];
  logic         tx_start;
  logic         tx_pending;
  logic         csr_req;
  logic         csr_we;
  logic [11:0]  csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         csr_err;
  logic         scan_en;
  logic         test_mode;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  rem_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .desc_data  (desc_data),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .sym0_data  (sym_data[0]),
    .sym0_valid (sym_valid[0]),
    .sym0_last  (sym_last[0]),
    .sym0_ready (sym_ready[0]),
    .sym1_data  (sym_data[1]),
    .sym1_valid (sym_valid[1]),
    .sym1_last  (sym_last[1]),
    .sym1_ready (sym_ready[1]),
    .sym2_data  (sym_data[2]),
    .sym2_valid (sym_valid[2]),
    .sym2_last  (sym_last[2]),
    .sym2_ready (sym_ready[2]),
    .sym3_data  (sym_data[3]),
    .sym3_valid (sym_valid[3]),
    .sym3_last  (sym_last[3]),
    .sym3_ready (sym_ready[3]),
    .pil_data   (pil_data),
    .pil_valid  (pil_valid),
    .pil_last   (pil_last),
    .pil_ready  (pil_ready),
    .tx0_tdata  (tx_tdata[0]),
    .tx0_tvalid (tx_tvalid[0]),
    .tx0_tready (tx_tready[0]),
    .tx0_tlast  (tx_tlast[0]),
    .tx0_tuser  (tx_tuser[0]),
    .tx1_tdata  (tx_tdata[1]),
    .tx1_tvalid (tx_tvalid[1]),
    .tx1_tready (tx_tready[1]),
    .tx1_tlast  (tx_tlast[1]),
    .tx1_tuser  (tx_tuser[1]),
    .tx2_tdata  (tx_tdata[2]),
    .tx2_tvalid (tx_tvalid[2]),
    .tx2_tready (tx_tready[2]),
    .tx2_tlast  (tx_tlast[2]),
    .tx2_tuser  (tx_tuser[2]),
    .tx3_tdata  (tx_tdata[3]),
    .tx3_tvalid (tx_tvalid[3]),
    .tx3_tready (tx_tready[3]),
    .tx3_tlast  (tx_tlast[3]),
    .tx3_tuser  (tx_tuser[3]),
    .tx_start   (tx_start),
    .tx_pending (tx_pending),
    .csr_clk    (csr_clk),
    .csr_rst_n  (csr_rst_n),
    .csr_req    (csr_req),
    .csr_we     (csr_we),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .csr_err    (csr_err),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // model and stimulus
  rem_rng       rng;
  rem_registers registers;
  stimulus      stim;

  // verdict
  bit finished_run;
  bit quiet;

  function automatic void fail(string reason);
    if (finished_run) return;
    finished_run = 1;
    $display("[%0t] cycle %0d: %s", $time, cycle, reason);
    $display("BENCH FAIL %s: %s", test_name, reason);
    $finish;
  endfunction

  // A discrepancy that does not upset the rest of the run is reported at its end.
  string deferred[$];

  function automatic void report(string reason);
    if (finished_run) return;
    $display("[%0t] cycle %0d: %s", $time, cycle, reason);
    deferred.push_back(reason);
  endfunction

  function automatic void note(string text);
    if (finished_run) return;
    $display("[%0t] cycle %0d: %s", $time, cycle, text);
  endfunction

  //--------------------------------------------------------------------------------------
  // Core clock domain: drivers act a quarter period after the rising edge and the monitors
  // sample at three quarters, so nothing races the edge on RTL or on a zero-delay netlist.
  //--------------------------------------------------------------------------------------

  longint cycle;

  // sources
  typedef struct {
    logic [255:0] data;
    bit           last;
    int           cs;
    bit           first;
  } beat_t;

  // A class wraps each queue because Verilator mishandles pop_front on an array of queues.
  class beat_queue;
    beat_t items[$];
    function void push(beat_t b);
      items.push_back(b);
    endfunction
    function beat_t pop();
      return items.pop_front();
    endfunction
    function int size();
      return items.size();
    endfunction
    function void clear();
      items.delete();
    endfunction
  endclass

  beat_queue source_queue[SOURCES];
  beat_t source_beat[SOURCES];
  bit    source_valid[SOURCES];
  bit    source_moved[SOURCES];
  int    source_percent[SOURCES];
  bit    source_pause[SOURCES];

  // transform side
  int  ready_percent[LAYERS];
  int  ready_force[LAYERS];
  int  start_mode;
  int  start_delay_max;
  int  start_countdown;
  bit  start_moved;
  bit  start_request;

  // core reset control
  bit     core_in_reset;
  real    core_reset_time;
  int     core_reset_cycles;
  longint core_reset_cycle;
  longint core_release_cycle;
  int     core_epoch;
  bit     unanswered_at_core_reset;

  // scoreboard
  cell_symbol sent[$];
  int      started;
  longint  start_cycle[$];
  int      out_index[LAYERS];
  int      out_word[LAYERS];
  longint  out_first_valid[LAYERS];
  int      done;
  int      checked_total;
  bit [6:0] cleared_mask[$];
  longint  first_beat_cycle[LAYERS][$];
  longint  header_cycle[$];
  longint  word0_cycle[LAYERS][$];
  int      start_latency_max;
  bit [6:0] err_certain;

  // previous sample
  bit           prev_valid[LAYERS];
  bit           prev_ready[LAYERS];
  logic [127:0] prev_data[LAYERS];
  bit           prev_last[LAYERS];
  logic [7:0]   prev_user[LAYERS];
  bit           prev_start_moved;

  function automatic void core_flush();
    for (int s = 0; s < SOURCES; s++) begin
      source_queue[s].clear();
      source_valid[s] = 0;
      source_moved[s] = 0;
    end
    sent.delete();
    started = 0;
    start_cycle.delete();
    cleared_mask.delete();
    header_cycle.delete();
    for (int l = 0; l < LAYERS; l++) begin
      out_index[l] = 0;
      out_word[l] = 0;
      out_first_valid[l] = -1;
      first_beat_cycle[l].delete();
      word0_cycle[l].delete();
      prev_valid[l] = 0;
    end
    done = 0;
    err_certain = '0;
    start_moved = 0;
    prev_start_moved = 0;
  endfunction

  function automatic void apply_source_pins();
    for (int l = 0; l < LAYERS; l++) begin
      sym_valid[l] = source_valid[l];
      sym_data[l] = source_beat[l].data[127:0];
      sym_last[l] = source_beat[l].last;
    end
    pil_valid = source_valid[PILOT_SOURCE];
    pil_data = source_beat[PILOT_SOURCE].data;
    pil_last = source_beat[PILOT_SOURCE].last;
    desc_valid = source_valid[DESC_SOURCE];
    desc_data = source_beat[DESC_SOURCE].data[63:0];
  endfunction

  task automatic core_drive();
    // reset release, synchronous to clk
    if (core_in_reset && $realtime - core_reset_time >= core_reset_cycles * period_ns - 0.002) begin
      rst_n = 1;
      core_in_reset = 0;
      core_release_cycle = cycle;
    end

    // sources
    for (int s = 0; s < SOURCES; s++) begin
      if (source_moved[s]) source_valid[s] = 0;
      source_moved[s] = 0;
      if (!source_valid[s] && !core_in_reset && !source_pause[s] && source_queue[s].size() > 0 &&
          rng.chance(source_percent[s])) begin
        source_beat[s] = source_queue[s].pop();
        source_valid[s] = 1;
      end
    end
    apply_source_pins();

    // transform readies
    for (int l = 0; l < LAYERS; l++)
      tx_tready[l] = ready_force[l] >= 0 ? ready_force[l][0] : rng.chance(ready_percent[l]);

    // start requests
    if (start_mode == 0) begin
      tx_start = 1;
    end else if (start_mode == 1) begin
      if (start_moved) begin
        tx_start = 0;
        start_countdown = rng.below(start_delay_max + 1);
      end else if (!tx_start) begin
        if (start_countdown == 0) tx_start = 1;
        else start_countdown--;
      end
    end else begin
      if (start_moved) tx_start = 0;
      else if (start_request) tx_start = 1;
      start_request = 0;
    end
    start_moved = 0;
  endtask

  function automatic bit outputs_idle();
    for (int l = 0; l < LAYERS; l++)
      if (out_word[l] != 0 || out_index[l] != started) return 0;
    return 1;
  endfunction

  function automatic void finish_cell_symbols();
    int lowest;
    lowest = out_index[0];
    for (int l = 1; l < LAYERS; l++)
      if (out_index[l] < lowest) lowest = out_index[l];
    while (done < lowest) begin
      err_certain |= sent[done].errors & ~cleared_mask[done];
      done++;
      checked_total++;
    end
  endfunction

  function automatic void check_word(int l);
    cell_symbol cs;
    int w;
    logic [127:0] expect_data;
    logic [7:0] expect_user;
    if (out_index[l] >= started)
      fail($sformatf("tx%0d_tvalid and tready without a started cell-symbol", l));
    cs = sent[out_index[l]];
    w = out_word[l];
    expect_data = cs.grid[l][w];
    expect_user = w == 0 ? cs.tuser() : 8'h00;
    if (tx_tdata[l] !== expect_data)
      fail($sformatf("tx%0d word %0d of %s: tdata %h, expected %h (codes p7..p0 %s)", l, w,
                     cs.name(), tx_tdata[l], expect_data, cs.describe_word(l, w)));
    if (tx_tuser[l] !== expect_user)
      fail($sformatf("tx%0d word %0d of %s: tuser %h, expected %h", l, w, cs.name(),
                     tx_tuser[l], expect_user));
    if (tx_tlast[l] !== (w == LAST_WORD))
      fail($sformatf("tx%0d word %0d of %s: tlast %b", l, w, cs.name(), tx_tlast[l]));
    if (w == 0) word0_cycle[l].push_back(cycle);
    if (w == LAST_WORD) begin
      out_word[l] = 0;
      out_index[l]++;
      out_first_valid[l] = -1;
      finish_cell_symbols();
    end else begin
      out_word[l] = w + 1;
    end
  endfunction

  task automatic core_sample();
    bit checking;
    bit held_low;
    checking = !core_in_reset && cycle > core_release_cycle;
    held_low = (core_in_reset && cycle >= core_reset_cycle + CORE_RESET_GRACE) ||
               cycle == core_release_cycle;

    // nothing accepted or offered in reset
    if (held_low) begin
      if (desc_ready !== 1'b0 || pil_ready !== 1'b0) fail("a stream ready is high in rst_n");
      for (int l = 0; l < LAYERS; l++) begin
        if (sym_ready[l] !== 1'b0) fail($sformatf("sym%0d_ready is high in rst_n", l));
        if (tx_tvalid[l] !== 1'b0) fail($sformatf("tx%0d_tvalid is high in rst_n", l));
      end
      if (tx_pending !== 1'b0) fail("tx_pending is high in rst_n");
    end
    if (!checking) return;

    // nothing moves in the idle window
    if (quiet) begin
      if (tx_pending !== 1'b0) fail("tx_pending is high in the idle window");
      for (int l = 0; l < LAYERS; l++)
        if (tx_tvalid[l] !== 1'b0) fail($sformatf("tx%0d_tvalid is high in the idle window", l));
      for (int s = 0; s < SOURCES; s++)
        if (source_valid[s]) fail("a source offers a beat in the idle window");
    end

    // input handshakes
    for (int l = 0; l < LAYERS; l++) begin
      source_moved[l] = sym_valid[l] && sym_ready[l] === 1'b1;
      if (source_moved[l] && source_beat[l].first) first_beat_cycle[l].push_back(cycle);
    end
    source_moved[PILOT_SOURCE] = pil_valid && pil_ready === 1'b1;
    source_moved[DESC_SOURCE] = desc_valid && desc_ready === 1'b1;
    if (source_moved[DESC_SOURCE] && source_beat[DESC_SOURCE].first) header_cycle.push_back(cycle);

    // AXI4-Stream rules
    for (int l = 0; l < LAYERS; l++) begin
      if ($isunknown(tx_tvalid[l])) fail($sformatf("tx%0d_tvalid is unknown", l));
      if (prev_valid[l] && !prev_ready[l]) begin
        if (!tx_tvalid[l]) fail($sformatf("tx%0d_tvalid fell without a handshake", l));
        if (tx_tdata[l] !== prev_data[l] || tx_tlast[l] !== prev_last[l] ||
            tx_tuser[l] !== prev_user[l])
          fail($sformatf("tx%0d changed tdata, tlast or tuser while stalled", l));
      end
    end

    // start handshake
    if ($isunknown(tx_pending)) fail("tx_pending is unknown");
    if (prev_start_moved && tx_pending) fail("tx_pending is high in the cycle after a start");
    if (tx_pending) begin
      if (!outputs_idle())
        fail("tx_pending is high before every output sent word 409 of the previous cell-symbol");
      if (started >= sent.size()) fail("tx_pending is high with no cell-symbol sent");
    end
    start_moved = tx_start && tx_pending;
    if (start_moved) begin
      start_cycle.push_back(cycle);
      started++;
    end
    prev_start_moved = start_moved;

    // outputs
    for (int l = 0; l < LAYERS; l++) begin
      if (tx_tvalid[l]) begin
        if (out_index[l] >= started)
          fail($sformatf("tx%0d_tvalid is high before a start (%0d started, %0d sent)", l,
                         started, sent.size()));
        if (out_word[l] == 0 && out_first_valid[l] < 0) begin
          longint latency;
          out_first_valid[l] = cycle;
          latency = cycle - start_cycle[out_index[l]];
          if (latency > start_latency_max) start_latency_max = int'(latency);
        end
      end else if (out_word[l] == 0 && out_index[l] < started) begin
        if (cycle - start_cycle[out_index[l]] >= 6 && out_first_valid[l] < 0)
          fail($sformatf("tx%0d word 0 of %s not valid 6 cycles after the start", l,
                         sent[out_index[l]].name()));
      end
    end
    for (int l = 0; l < LAYERS; l++) begin
      prev_valid[l] = tx_tvalid[l];
      prev_ready[l] = tx_tready[l];
      prev_data[l] = tx_tdata[l];
      prev_last[l] = tx_tlast[l];
      prev_user[l] = tx_tuser[l];
      if (tx_tvalid[l] && tx_tready[l]) begin
        check_word(l);
      end
    end
  endtask

  initial begin
    cycle = 0;
    core_release_cycle = 0;
    forever begin
      @(posedge clk);
      cycle++;
      #(period_ns * 0.25);
      core_drive();
      #(period_ns * 0.5);
      core_sample();
      // Runs at four positions take about twice the cycles.
      if (cycle > watchdog_cycles()) fail($sformatf("watchdog: %0d cycles", watchdog_cycles()));
    end
  end

  // Asserts rst_n now and releases it at a drive point once it has been low for the
  // given number of clk periods. The sources are reset with the block.
  task automatic core_reset(int cycles = CORE_RESET_CYCLES);
    rst_n = 0;
    core_in_reset = 1;
    core_reset_time = $realtime;
    core_reset_cycles = cycles;
    core_reset_cycle = cycle;
    core_epoch++;
    core_flush();
    apply_source_pins();
    registers.core_reset();
    csr_core_reset_seen = 1;
    unanswered_at_core_reset = csr_state == CSR_WAIT_ACK && csr_ack !== 1'b1;
  endtask

  task automatic wait_core_release();
    while (core_in_reset) @(posedge clk);
  endtask

  //--------------------------------------------------------------------------------------
  // Register port: a four-phase requester on csr_clk, with its own monitor
  //--------------------------------------------------------------------------------------

  typedef struct {
    int          id;
    bit          we;
    logic [11:0] addr;
    logic [31:0] wdata;
    int          hold;
  } csr_request_t;

  typedef struct {
    logic [31:0] rdata;
    bit          err;
    bit          aborted;
    bit          core_reset;
    bit          raised_in_reset;
  } csr_result_t;

  csr_request_t csr_queue[$];
  csr_result_t  csr_results[int];
  int           csr_next_id;
  int           csr_state;
  csr_request_t csr_current;
  csr_result_t  csr_result;
  int           csr_hold_count;
  bit           csr_ack_seen;
  bit           csr_ack_low_seen;
  bit           csr_core_reset_seen;
  longint       csr_cycle;
  longint       csr_ack_cycle;
  real          csr_ack_time;
  longint       csr_wait_cycles;
  bit           csr_in_reset;
  real          csr_reset_time;
  int           csr_reset_length;
  longint       csr_reset_cycle;
  bit           csr_prev_ack;
  bit           csr_prev_req;
  int           csr_ack_high_after_drop;

  localparam int CSR_IDLE = 0;
  localparam int CSR_WAIT_ACK = 1;
  localparam int CSR_HOLD = 2;
  localparam int CSR_WAIT_LOW = 3;

  task automatic csr_drive();
    if (csr_in_reset && $realtime - csr_reset_time >= csr_reset_length * csr_period_ns - 0.002) begin
      csr_rst_n = 1;
      csr_in_reset = 0;
    end
    if (csr_in_reset) return;

    case (csr_state)
      CSR_WAIT_ACK: begin
        if (csr_ack_seen) begin
          if (csr_current.hold > 0) begin
            csr_hold_count = csr_current.hold;
            csr_state = CSR_HOLD;
          end else begin
            csr_req = 0;
            csr_state = CSR_WAIT_LOW;
          end
        end
      end
      CSR_HOLD: begin
        csr_hold_count--;
        if (csr_hold_count == 0) begin
          csr_req = 0;
          csr_state = CSR_WAIT_LOW;
        end
      end
      CSR_WAIT_LOW: begin
        if (csr_ack_low_seen) begin
          csr_results[csr_current.id] = csr_result;
          csr_state = CSR_IDLE;
        end
      end
      default: ;
    endcase

    if (csr_state == CSR_IDLE && csr_queue.size() > 0) begin
      csr_current = csr_queue.pop_front();
      csr_we = csr_current.we;
      csr_addr = csr_current.addr;
      csr_wdata = csr_current.wdata;
      csr_req = 1;
      csr_result.rdata = '0;
      csr_result.err = 0;
      csr_result.aborted = 0;
      csr_result.core_reset = !rst_n;
      csr_result.raised_in_reset = !rst_n;
      csr_core_reset_seen = !rst_n;
      csr_wait_cycles = 0;
      csr_state = CSR_WAIT_ACK;
    end
    csr_ack_seen = 0;
    csr_ack_low_seen = 0;
  endtask

  task automatic csr_sample();
    bit held_low;
    held_low = csr_in_reset && csr_cycle >= csr_reset_cycle + CSR_RESET_GRACE;
    if (held_low && csr_ack !== 1'b0) fail("csr_ack is high in csr_rst_n");
    if (csr_in_reset) begin
      csr_prev_ack = 0;
      csr_prev_req = 0;
      return;
    end
    if ($isunknown(csr_ack)) fail("csr_ack is unknown");

    if (csr_ack && !csr_prev_ack) begin
      if (csr_state != CSR_WAIT_ACK || !csr_req)
        fail("csr_ack rose without an outstanding request");
      csr_result.rdata = csr_rdata;
      csr_result.err = csr_err;
      csr_ack_cycle = cycle;
      csr_ack_time = $realtime;
      csr_result.core_reset = csr_result.core_reset || csr_core_reset_seen;
      csr_ack_seen = 1;
    end
    if (!csr_ack && csr_prev_ack && csr_prev_req)
      fail("csr_ack fell while csr_req was high");
    if (csr_state == CSR_WAIT_LOW && !csr_ack) csr_ack_low_seen = 1;

    if (csr_state == CSR_WAIT_ACK) begin
      csr_wait_cycles++;
      if (csr_wait_cycles > 3000) fail($sformatf("no csr_ack for address %h", csr_current.addr));
    end
    if (csr_ack && !csr_req) begin
      csr_ack_high_after_drop++;
      if (csr_ack_high_after_drop > 16) fail("csr_ack stays high after csr_req fell");
    end else begin
      csr_ack_high_after_drop = 0;
    end
    csr_prev_ack = csr_ack;
    csr_prev_req = csr_req;
  endtask

  initial begin
    csr_cycle = 0;
    forever begin
      @(posedge csr_clk);
      csr_cycle++;
      #(2.0);
      csr_drive();
      #(4.0);
      csr_sample();
    end
  end

  // Asserts csr_rst_n now. The requester is reset with the port and abandons its request.
  task automatic csr_reset(int cycles = CSR_RESET_CYCLES);
    csr_rst_n = 0;
    csr_in_reset = 1;
    csr_reset_time = $realtime;
    csr_reset_length = cycles;
    csr_reset_cycle = csr_cycle;
    csr_req = 0;
    if (csr_state != CSR_IDLE) begin
      csr_result.aborted = 1;
      csr_results[csr_current.id] = csr_result;
    end
    csr_state = CSR_IDLE;
    csr_prev_ack = 0;
    csr_prev_req = 0;
  endtask

  task automatic wait_csr_release();
    while (csr_in_reset) @(posedge csr_clk);
  endtask

  function automatic int csr_post(bit we, logic [11:0] addr, logic [31:0] wdata, int hold = 0);
    csr_request_t r;
    r.id = csr_next_id;
    r.we = we;
    r.addr = addr;
    r.wdata = wdata;
    r.hold = hold;
    csr_next_id++;
    csr_queue.push_back(r);
    return r.id;
  endfunction

  task automatic csr_wait(int id, output csr_result_t result);
    while (!csr_results.exists(id)) @(posedge csr_clk);
    result = csr_results[id];
    csr_results.delete(id);
  endtask

  task automatic csr_access(bit we, logic [11:0] addr, logic [31:0] wdata,
                            output csr_result_t result, input int hold = 0);
    int id;
    id = csr_post(we, addr, wdata, hold);
    csr_wait(id, result);
  endtask

  // ERROR is judged against the bits that finished cell-symbols must have set and those
  // that cell-symbols still in flight may set.
  function automatic bit [6:0] err_pending();
    bit [6:0] bits;
    bits = '0;
    for (int n = done; n < sent.size(); n++) bits |= sent[n].errors;
    return bits;
  endfunction

  task automatic csr_read_check(logic [11:0] addr, output logic [31:0] value);
    csr_result_t r;
    logic [31:0] expect_value, care;
    bit expect_err;
    bit [6:0] required, allowed;
    int epoch;
    epoch = core_epoch;
    required = err_certain;
    allowed = err_certain | err_pending();
    csr_access(0, addr, '0, r);
    value = r.rdata;
    if (r.aborted) fail($sformatf("read of %h was abandoned", addr));
    registers.read(addr, expect_value, care, expect_err);
    if (r.err !== expect_err) fail($sformatf("read of %h: csr_err %b, expected %b", addr, r.err, expect_err));
    if (epoch != core_epoch || r.core_reset) begin
      if (addr != ADDR_ID && addr != ADDR_PARAM) return;
    end
    if (((r.rdata ^ expect_value) & care) != 0)
      fail($sformatf("read of %h: %h, expected %h (mask %h)", addr, r.rdata, expect_value, care));
    if (addr == ADDR_ERROR) begin
      allowed |= err_certain | err_pending();
      if ((required & ~r.rdata[6:0]) != 0 || (r.rdata[6:0] & ~allowed) != 0)
        fail($sformatf("ERROR reads %h, must hold %h and may hold %h", r.rdata, required, allowed));
    end
    if (addr == ADDR_STATUS) begin
      if (r.rdata[1:0] > 2 || r.rdata[3:2] > 2)
        fail($sformatf("STATUS reads %h, a count above two", r.rdata));
    end
  endtask

  task automatic csr_read(logic [11:0] addr);
    logic [31:0] value;
    csr_read_check(addr, value);
  endtask

  // A write whose outcome the model knows. refused is the expected bitmap refusal.
  task automatic csr_write(logic [11:0] addr, logic [31:0] data, bit refused = 0);
    csr_result_t r;
    bit expect_err;
    int c, b, i;
    reg_kind_e kind;
    csr_access(1, addr, data, r);
    if (r.aborted) fail($sformatf("write of %h was abandoned", addr));
    kind = decode(addr, c, b, i);
    if (kind == REG_ERROR) begin
      err_certain &= ~data[6:0];
      for (int n = done; n < sent.size(); n++) cleared_mask[n] |= data[6:0];
    end
    registers.write(addr, data, refused, expect_err);
    if (r.err !== expect_err)
      fail($sformatf("write of %h to %h: csr_err %b, expected %b", data, addr, r.err, expect_err));
  endtask

  //--------------------------------------------------------------------------------------
  // Test helpers
  //--------------------------------------------------------------------------------------

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic csr_cycles(int n);
    repeat (n) @(posedge csr_clk);
  endtask

  function automatic void send(cell_symbol cs);
    int index;
    index = sent.size();
    sent.push_back(cs);
    cleared_mask.push_back('0);
    foreach (cs.words[n]) begin
      beat_t b;
      b.data = {192'b0, cs.words[n]};
      b.last = 0;
      b.cs = index;
      b.first = n == 0;
      source_queue[DESC_SOURCE].push(b);
    end
    for (int l = 0; l < LAYERS; l++)
      foreach (cs.layer_beats[l][n]) begin
        beat_t b;
        b.data = {128'b0, cs.layer_beats[l][n]};
        b.last = cs.layer_lasts[l][n];
        b.cs = index;
        b.first = n == 0;
        source_queue[l].push(b);
      end
    foreach (cs.pilot_beats[n]) begin
      beat_t b;
      b.data = cs.pilot_beats[n];
      b.last = cs.pilot_lasts[n];
      b.cs = index;
      b.first = n == 0;
      source_queue[PILOT_SOURCE].push(b);
    end
  endfunction

  function automatic bit sources_empty();
    for (int s = 0; s < SOURCES; s++)
      if (source_queue[s].size() > 0 || source_valid[s]) return 0;
    return 1;
  endfunction

  function automatic bit streams_taken();
    for (int s = 0; s < SOURCES; s++)
      if (s != DESC_SOURCE && (source_queue[s].size() > 0 || source_valid[s])) return 0;
    return 1;
  endfunction

  function automatic bit drained();
    if (done < sent.size()) return 0;
    for (int s = 0; s < SOURCES; s++)
      if (source_queue[s].size() > 0 || source_valid[s]) return 0;
    return 1;
  endfunction

  task automatic wait_drained(int limit = 40000);
    longint begin_cycle;
    begin_cycle = cycle;
    while (!drained()) begin
      @(posedge clk);
      if (cycle - begin_cycle > limit) begin
        string s;
        s = $sformatf("not drained after %0d cycles: %0d of %0d cell-symbols out, started %0d, words",
                      limit, done, sent.size(), started);
        for (int l = 0; l < LAYERS; l++) s = {s, $sformatf(" %0d/%0d", out_index[l], out_word[l])};
        s = {s, ", beats left"};
        for (int q = 0; q < SOURCES; q++)
          s = {s, $sformatf(" %0d%s", source_queue[q].size(), source_valid[q] ? "+" : "")};
        fail(s);
      end
    end
  endtask

  task automatic set_traffic(int valid_percent, int ready_pct);
    for (int s = 0; s < SOURCES; s++) source_percent[s] = valid_percent;
    for (int l = 0; l < LAYERS; l++) begin
      ready_percent[l] = ready_pct;
      ready_force[l] = -1;
    end
  endtask

  task automatic random_traffic();
    for (int s = 0; s < SOURCES; s++) source_percent[s] = rng.between(20, 100);
    for (int l = 0; l < LAYERS; l++) begin
      ready_percent[l] = rng.between(20, 100);
      ready_force[l] = -1;
    end
    start_mode = 1;
    start_delay_max = rng.between(0, 60);
  endtask

  task automatic program_bank(int cell_number, int bank, bank_t b);
    for (int i = 0; i < 3; i++) csr_write(cfg_addr(cell_number, bank, i), cfg_word(b, i));
  endtask

  task automatic program_bitmap(int index, bit rbs[RBS], bit refused = 0);
    for (int e = 0; e < 5; e++) begin
      logic [63:0] entry;
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        int rb;
        rb = 64 * e + bit_index;
        entry[bit_index] = rb < RBS ? rbs[rb] : rng.chance(50);
      end
      csr_write(bitmap_addr(5 * index + e, 0), entry[31:0]);
      csr_write(bitmap_addr(5 * index + e, 1), entry[63:32], refused);
    end
  endtask

  task automatic program_random_cells(int bank);
    for (int c = 0; c < CELLS; c++) program_bank(c, bank, stim.random_bank());
  endtask

  task automatic program_bitmaps(int count);
    bit rbs[RBS];
    stim.bitmaps_ready.delete();
    for (int n = 0; n < count; n++) begin
      int index;
      index = (7 * n + 3) % BITMAPS;
      stim.random_bitmap(rbs);
      program_bitmap(index, rbs);
      stim.bitmaps_ready.push_back(index);
    end
  endtask

  // The ERROR register must read exactly expect, then is cleared.
  task automatic check_error(bit [6:0] expect_bits, string where);
    logic [31:0] value;
    csr_read_check(ADDR_ERROR, value);
    if (value[6:0] !== expect_bits)
      fail($sformatf("%s: ERROR reads %h, expected %h", where, value, expect_bits));
    if (expect_bits != 0) begin
      csr_write(ADDR_ERROR, 32'h7F);
      csr_read_check(ADDR_ERROR, value);
      if (value[6:0] !== 0) fail($sformatf("%s: ERROR reads %h after clearing", where, value));
    end
  endtask

  task automatic start_run();
    rst_n = 0;
    csr_rst_n = 0;
    core_in_reset = 1;
    csr_in_reset = 1;
    core_reset_time = 0;
    csr_reset_time = 0;
    core_reset_cycles = 24;
    csr_reset_length = 6;
    core_reset_cycle = 0;
    csr_reset_cycle = 0;
    wait_core_release();
    wait_csr_release();
    cycles(8);
    read_positions();
  endtask

  //--------------------------------------------------------------------------------------
  // Tests
  //--------------------------------------------------------------------------------------

  int positions;

  function automatic longint watchdog_cycles();
    return longint'(max_cycles) * 8 / (positions > 0 ? positions : 1);
  endfunction
  int outcome_new;
  int outcome_old;
  bit expect_bit;

  // POSITIONS is 8 as built and 4 is allowed. The first read of PARAM fixes it for the run,
  // and every later read must agree.
  task automatic read_positions();
    csr_result_t r;
    csr_access(0, ADDR_PARAM, '0, r);
    if (r.err || !(r.rdata == 8 || r.rdata == 4))
      fail($sformatf("PARAM reads %h, csr_err %b", r.rdata, r.err));
    positions = int'(r.rdata);
    registers.positions = positions;
  endtask

  // Cell-symbols are counted from the last core reset, and each layer stream records the
  // first beat of every one of them in order.
  function automatic int longest_gap(longint marks[$], int first, int last);
    int gap;
    gap = 0;
    for (int n = first + 1; n <= last && n < marks.size(); n++)
      if (marks[n] - marks[n - 1] > gap) gap = int'(marks[n] - marks[n - 1]);
    return gap;
  endfunction

  // A layer stream that carries only padding beats in some cell-symbol of the window is
  // left out, because the block takes such beats early and the gap then says nothing
  // about the rate.
  function automatic int symbol_in_cycles(int first, int last);
    int gap;
    gap = 0;
    for (int l = 0; l < LAYERS; l++) begin
      bit carries;
      carries = 1;
      for (int n = first - 2; n <= last; n++)
        if (n >= 0 && sent[n].data_count[l] == 0) carries = 0;
      if (carries && longest_gap(first_beat_cycle[l], first, last) > gap)
        gap = longest_gap(first_beat_cycle[l], first, last);
    end
    return gap;
  endfunction

  function automatic int symbol_out_cycles(int first, int last);
    int gap;
    gap = 0;
    for (int l = 0; l < LAYERS; l++)
      if (longest_gap(word0_cycle[l], first, last) > gap) gap = longest_gap(word0_cycle[l], first, last);
    return gap;
  endfunction

  // Sustained load at full rate must keep within 440 cycles at eight positions.
  task automatic check_rate(string where, int first, int last);
    int in_cycles, out_cycles, limit;
    in_cycles = symbol_in_cycles(first, last);
    out_cycles = symbol_out_cycles(first, last);
    limit = 440 * 8 / positions;
    note($sformatf("%s: symbol_in_cycles %0d symbol_out_cycles %0d start_latency_cycles %0d",
                   where, in_cycles, out_cycles, start_latency_max));
    if (in_cycles > limit) fail($sformatf("%s: symbol_in_cycles %0d above %0d", where, in_cycles, limit));
    if (out_cycles > limit) fail($sformatf("%s: symbol_out_cycles %0d above %0d", where, out_cycles, limit));
    if (start_latency_max > 6) fail($sformatf("%s: start latency %0d cycles", where, start_latency_max));
  endtask

  task automatic start_one();
    int count;
    count = started;
    start_request = 1;
    while (started == count) @(posedge clk);

    // return after the drive that drops tx_start, so a new request is not lost
    @(posedge clk);
    #(period_ns * 0.5);
  endtask

  // Stops raising tx_start. A request still up is held until it is served, so an empty
  // cell-symbol is sent to serve it.
  task automatic stop_starts();
    alloc_t allocs[$];
    start_mode = 2;
    @(posedge clk);
    #(period_ns * 0.5);
    if (tx_start) begin
      send(stim.make(0, 0, 0, 4'b0000, allocs));
      wait_drained();
      @(posedge clk);
      #(period_ns * 0.5);
    end
  endtask

  task automatic sustained();
    set_traffic(100, 100);
    start_mode = 0;
  endtask

  function automatic alloc_t allocation(int first_rb, int last_rb, int layers = 3, int nodata = 0,
                                        bit ptrs_en = 0, int bitmap = 0, bit bitmap_en = 0);
    alloc_t a;
    a.first_rb = first_rb;
    a.last_rb = last_rb;
    a.layers = layers;
    a.nodata = nodata;
    a.ptrs_en = ptrs_en;
    a.bitmap = bitmap;
    a.bitmap_en = bitmap_en;
    return a;
  endfunction

  // Sixty-three one-RB allocations that name two bitmaps in turn, so that the expander
  // reads the bitmap table in each of the first 63 RBs.
  function automatic cell_symbol bitmap_walk(int cell_number, int first_bitmap, int second_bitmap);
    alloc_t allocs[$];
    for (int n = 0; n < 63; n++)
      allocs.push_back(allocation(n, n, 3, 0, 0, n % 2 ? second_bitmap : first_bitmap, 1));
    return stim.make(cell_number, 3, 0, 4'b0000, allocs);
  endfunction

  // A write that a reset may have cut off: the register must read either value, and the
  // model takes what it reads.
  task automatic adopt_register(logic [11:0] addr, logic [31:0] old_value, logic [31:0] new_value);
    csr_result_t r;
    int c, b, i;
    csr_access(0, addr, '0, r);
    if (r.aborted || r.err) fail($sformatf("read-back of %h failed", addr));
    if (r.rdata === new_value) outcome_new++;
    else if (r.rdata === old_value) outcome_old++;
    else fail($sformatf("%h reads %h after an interrupted write, neither %h nor %h", addr, r.rdata,
                        old_value, new_value));
    void'(decode(addr, c, b, i));
    registers.cfg[c][b][i] = r.rdata;
  endtask

  // workload: sixteen cells at full rate, then an idle tail
  task automatic test_workload();
    int steady;
    max_cycles = 60000;

    // The power window of the full-load measurement is the whole run.
    $display("FIGURE workload_from_ns %0.3f", $realtime);
    start_run();
    program_random_cells(0);
    program_bitmaps(4);
    sustained();
    start_latency_max = 0;

    // A DMRS symbol and a CSI-RS and SSB symbol with a mixed load, then a data symbol of
    // like cell-symbols, over which the input figure is taken.
    for (int c = 0; c < CELLS; c++) send(stim.realistic(c, 2, 0, MIX_REALISTIC));
    for (int c = 0; c < CELLS; c++) send(stim.realistic(c, 5, 0, MIX_REALISTIC));
    steady = sent.size();
    for (int c = 0; c < CELLS; c++) send(stim.realistic(c, 3, 0, FULL_DATA));
    wait_drained();

    $display("FIGURE positions %0d", positions);
    $display("FIGURE symbol_in_cycles %0d", symbol_in_cycles(steady + 2, sent.size() - 1));
    $display("FIGURE symbol_out_cycles %0d", symbol_out_cycles(2, sent.size() - 1));
    $display("FIGURE start_latency_cycles %0d", start_latency_max);
    check_rate("workload", steady + 2, sent.size() - 1);
    if (symbol_out_cycles(2, sent.size() - 1) > 440 * 8 / positions)
      fail("workload: symbol_out_cycles above the limit");

    cycles(3000);
    check_error('0, "workload");
  endtask

  // idle: a cell-symbol, then clocks only with light register traffic. The quiet part, from
  // idle_from_ns to the end of the run, is the window of the idle power measurement.
  task automatic test_idle();
    bit rbs[RBS];
    logic [31:0] value;
    bit seen_ready[SOURCES];
    max_cycles = 30000;
    start_run();
    set_traffic(100, 100);
    start_mode = 1;
    start_delay_max = 20;

    foreach (seen_ready[s]) seen_ready[s] = 0;
    repeat (200) begin
      @(posedge clk);
      #(period_ns * 0.8);
      for (int l = 0; l < LAYERS; l++) if (sym_ready[l]) seen_ready[l] = 1;
      if (pil_ready) seen_ready[PILOT_SOURCE] = 1;
      if (desc_ready) seen_ready[DESC_SOURCE] = 1;
    end
    if (!seen_ready[DESC_SOURCE]) fail("desc_ready stays low with no descriptors held");

    csr_read(ADDR_ID);
    csr_read(ADDR_PARAM);
    csr_read_check(ADDR_STATUS, value);
    if (value != 0) fail($sformatf("STATUS reads %h when idle", value));
    check_error('0, "after reset");

    // A bitmap write must not wait for the expander while it sleeps.
    cycles(200);
    stim.random_bitmap(rbs);
    program_bitmap(12, rbs);
    for (int e = 60; e < 65; e++) begin
      csr_read(bitmap_addr(e, 0));
      csr_read(bitmap_addr(e, 1));
    end

    // the block still works afterwards
    stim.bitmaps_ready.push_back(12);
    send(stim.realistic(3, 4, 0, MIX_RANDOM));
    wait_drained();

    // idle window
    cycles(100);
    csr_read_check(ADDR_STATUS, value);
    if (value != 0) fail($sformatf("STATUS reads %h after the last cell-symbol", value));
    quiet = 1;
    $display("FIGURE idle_from_ns %0.3f", $realtime);
    cycles(2500);
    program_bank(7, 1, stim.random_bank());
    stim.random_bitmap(rbs);
    program_bitmap(13, rbs);
    check_error('0, "idle");
    cycles(2500);
    csr_read_check(ADDR_STATUS, value);
    if (value != 0) fail($sformatf("STATUS reads %h when idle", value));
    $display("FIGURE idle_to_ns %0.3f", $realtime);
  endtask

  // stalls: random gaps, back-pressure and start timing, with register reads alongside
  task automatic test_stalls();
    max_cycles = 120000;
    start_run();
    program_random_cells(0);
    program_random_cells(1);
    program_bitmaps(5);
    for (int round = 0; round < 4; round++) begin
      random_traffic();
      note($sformatf("stalls round %0d: valid %0d%% ready %0d%% start delay up to %0d", round,
                     source_percent[0], ready_percent[0], start_delay_max));
      repeat (6) send(stim.realistic(rng.below(CELLS), rng.below(14), rng.below(2), MIX_RANDOM));
      fork
        wait_drained(60000);
        repeat (10) begin
          csr_cycles(rng.between(5, 60));
          case (rng.below(4))
            0: csr_read(ADDR_ERROR);
            1: csr_read(ADDR_STATUS);
            2: csr_read(cfg_addr(rng.below(CELLS), rng.below(2), rng.below(3)));
            default: csr_read(bitmap_addr(5 * stim.bitmaps_ready[0] + rng.below(5), rng.below(2)));
          endcase
        end
      join
    end
    check_error('0, "stalls");
  endtask

  // R1 and R4: rank-2 burst that stops, full-band rank 4 and DMRS at full rate
  task automatic test_rank();
    int first;
    max_cycles = 60000;
    start_run();
    for (int c = 0; c < 4; c++) begin
      bank_t b;
      b = stim.random_bank();
      b.dmrs_type = c % 2;
      program_bank(c, 0, b);
    end

    // rank-2 burst, read out only after the write side has gone quiet
    set_traffic(100, 100);
    start_mode = 2;
    for (int n = 0; n < 5; n++) send(stim.realistic(n % 4, n, 0, FULL_RANK2));
    for (int n = 0; n < 3; n++) start_one();
    while (!(sources_empty() && tx_pending)) @(posedge clk);
    cycles(1500);
    start_one();
    cycles(800);
    start_one();
    wait_drained();
    cycles(500);

    // full-band rank 4, plain symbols then four-layer DMRS
    for (int part = 0; part < 2; part++) begin
      sustained();
      start_latency_max = 0;
      first = sent.size();
      for (int n = 0; n < 8; n++) begin
        cell_symbol cs;
        alloc_t allocs[$];
        stim.full_band(3, 0, allocs);
        cs = stim.make(n % 4, part ? 2 : 3, 0, part ? 4'b0001 : 4'b0000, allocs);
        send(cs);
      end
      wait_drained();
      check_rate(part ? "four-layer DMRS" : "rank-4 plain", first + 2, sent.size() - 1);
      cycles(300);
    end
    check_error('0, "rank");
  endtask

  // Cycles from the first descriptor word of an empty cell-symbol to its start, with its
  // padding beats taken before its descriptors are offered.
  task automatic staged_latency(int cell_number, output int latency);
    alloc_t allocs[$];
    int index;
    index = sent.size();
    source_pause[DESC_SOURCE] = 1;
    send(stim.make(cell_number, 0, 0, 4'b0000, allocs));
    while (!streams_taken()) @(posedge clk);
    cycles(50);
    source_pause[DESC_SOURCE] = 0;
    wait_drained();
    latency = int'(start_cycle[index] - header_cycle[index]);
  endtask

  // With the descriptors held back and nothing staged, a DMRS symbol and a plain one must
  // have each stream take six beats in the six cycles after its valid rises.
  task automatic staged_rate(string where);
    alloc_t allocs[$];
    int rise[SOURCES];
    int taken[SOURCES];
    source_pause[DESC_SOURCE] = 1;
    stim.full_band(3, 0, allocs);
    foreach (rise[s]) begin
      rise[s] = -1;
      taken[s] = 0;
    end

    // sent at an edge, so that valid rises in cycle 0
    @(posedge clk);
    send(stim.make(5, 2, 0, 4'b0001, allocs));
    send(stim.make(5, 3, 0, 4'b0000, allocs));
    for (int n = 0; n < 40; n++) begin
      if (n > 0) @(posedge clk);
      #(period_ns * 0.8);
      for (int s = 0; s < SOURCES; s++) begin
        bit valid;
        bit ready;
        if (s == DESC_SOURCE) continue;
        valid = s == PILOT_SOURCE ? pil_valid : sym_valid[s];
        ready = s == PILOT_SOURCE ? pil_ready === 1'b1 : sym_ready[s] === 1'b1;
        if (valid && rise[s] < 0) rise[s] = n;
        if (valid && ready) begin
          if (n != rise[s] + 1 + taken[s])
            fail($sformatf("%s: stream %0d took beat %0d of an empty staging %0d cycles after valid rose, not %0d",
                           where, s, taken[s] + 1, n - rise[s], taken[s] + 1));
          taken[s]++;
        end
      end
    end
    for (int s = 0; s < SOURCES; s++)
      if (s != DESC_SOURCE && taken[s] != 6)
        fail($sformatf("%s: stream %0d took %0d beats ahead of its descriptors, not 6", where, s, taken[s]));
    source_pause[DESC_SOURCE] = 0;
    wait_drained();
  endtask

  // R6: broken streams and descriptors, each followed by a correct cell-symbol
  task automatic test_errors();
    bank_t b;
    alloc_t allocs[$];
    logic [63:0] extra[$];
    cell_symbol cs;
    max_cycles = 120000;
    start_run();
    program_bank(5, 0, stim.random_bank());
    b = stim.random_bank();
    b.ssb_layers = 4'hF;
    b.ssb_first_rb = 100;
    program_bank(6, 1, b);
    program_bitmaps(2);
    set_traffic(90, 90);
    start_mode = 1;
    start_delay_max = 10;

    // layer streams short and long
    for (int n = 0; n < 8; n++) begin
      bit [6:0] expect_bits;
      stim.full_band(3, 0, allocs);
      cs = new(stim.next_id);
      stim.next_id++;
      cs.words.push_back(header_word('{cell_number: 5, symbol: n, count: 1, bank: 0, dmrs: n >= 4,
                                       ptrs: 0, csirs: 0, ssb: 0}));
      cs.words.push_back(alloc_word(allocs[0]));
      case (n)
        0: cs.layer_shift[1] = -1;
        1: cs.layer_shift[2] = 2;
        2: cs.layer_shift[3] = -cs.expected_beats(3276, 8) + 1;
        3: begin
          cs.layer_shift[0] = 1;
          cs.layer_shift[3] = -3;
        end
        4: cs.pilot_shift = -1;
        5: cs.pilot_shift = 3;
        6: cs.pilot_shift = -200;
        default: begin
          cs.layer_shift[0] = 2;
          cs.pilot_shift = 1;
        end
      endcase
      cs.build(registers.bank(5, 0), registers, rng);
      expect_bits = cs.errors;
      if (expect_bits == 0) fail($sformatf("model: stream case %0d has no error", n));
      send(cs);
      send(stim.realistic(5, n + 1, 0, MIX_RANDOM));
      wait_drained();
      check_error(expect_bits, $sformatf("stream case %0d", n));
    end

    // Early markers where the windows do not line up with the beats. PTRS takes one value
    // from every layer in every second or fourth RB, so the cut falls inside a window.
    for (int n = 0; n < 2; n++) begin
      bit [6:0] expect_bits;
      allocs.delete();
      allocs.push_back(allocation(0, 272, 3, 0, 1));
      cs = new(stim.next_id);
      stim.next_id++;
      cs.words.push_back(header_word('{cell_number: 5, symbol: 8, count: 1, bank: 0, dmrs: 0,
                                       ptrs: 1, csirs: 0, ssb: 0}));
      cs.words.push_back(alloc_word(allocs[0]));
      cs.layer_shift[0] = -1 - 4 * n;
      cs.layer_shift[1] = -2 - 4 * n;
      cs.layer_shift[2] = -3 - 4 * n;
      cs.layer_shift[3] = -4 - 4 * n;
      cs.build(registers.bank(5, 0), registers, rng);
      expect_bits = cs.errors;
      if (expect_bits != 7'h0F) fail($sformatf("model: early markers give errors %h", expect_bits));
      send(cs);
      send(stim.realistic(5, 9, 0, MIX_RANDOM));
      wait_drained();
      check_error(expect_bits, $sformatf("early markers %0d", n));
    end

    // a layer without data gets a padding beat, so a longer stream is an error too
    cs = new(stim.next_id);
    stim.next_id++;
    cs.words.push_back(header_word('{cell_number: 5, symbol: 9, count: 0, bank: 0, dmrs: 0,
                                     ptrs: 0, csirs: 0, ssb: 0}));
    cs.layer_shift[2] = 1;
    cs.build(registers.bank(5, 0), registers, rng);
    send(cs);
    send(stim.realistic(5, 10, 0, MIX_RANDOM));
    wait_drained();
    check_error(7'b000_0100, "padding beat");

    // descriptor checks
    for (int n = 0; n < 8; n++) begin
      allocs.delete();
      extra.delete();
      case (n)
        0: begin  // overlap
          allocs.push_back(allocation(0, 50));
          allocs.push_back(allocation(40, 80, 1));
          allocs.push_back(allocation(81, 100, 2));
        end
        1: begin  // out of order
          allocs.push_back(allocation(100, 150));
          allocs.push_back(allocation(20, 40));
          allocs.push_back(allocation(151, 160, 0));
        end
        2: begin  // out of range
          allocs.push_back(allocation(0, 10));
          allocs.push_back(allocation(200, 273));
          allocs.push_back(allocation(260, 272, 1));
        end
        3: begin  // first above last, and a touching neighbour
          allocs.push_back(allocation(30, 20));
          allocs.push_back(allocation(20, 30));
          allocs.push_back(allocation(30, 31));
        end
        4: begin  // bitmap index beyond the table, and one that does not apply
          allocs.push_back(allocation(0, 100, 3, 0, 0, 27, 1));
          allocs.push_back(allocation(101, 200, 3, 0, 0, 30, 0));
        end
        5: begin  // a header where an allocation is due
          allocs.push_back(allocation(0, 100));
          extra.push_back(header_word('{cell_number: 5, symbol: 1, count: 0, bank: 0, dmrs: 0,
                                        ptrs: 0, csirs: 0, ssb: 0}));
        end
        6: ;  // stray words before the header
        default: begin  // every allocation fails
          allocs.push_back(allocation(300, 310));
        end
      endcase
      cs = stim.make_raw(5, n, 0, n % 2 ? 4'b0001 : 4'b0010, allocs, extra, n == 6 ? 3 : 0);
      if (n == 4 && cs.allocs.size() != 1) fail("model: bitmap check");
      send(cs);
      send(stim.realistic(5, n + 1, 0, MIX_RANDOM));
      wait_drained();
      check_error(cs.errors | (n == 6 ? 7'h20 : 7'h00), $sformatf("descriptor case %0d", n));
      if (!cs.errors[ERR_DESC]) fail($sformatf("descriptor case %0d: model found no error", n));
    end

    // a header with no allocations is valid
    allocs.delete();
    send(stim.make(5, 13, 0, 4'b1111, allocs));
    wait_drained();
    check_error('0, "empty header");

    // pilot overflow on a four-layer SSB
    stim.full_band(3, 0, allocs);
    cs = stim.make(6, 4, 1, 4'b1000, allocs);
    if (!cs.overflow) fail("model: no pilot overflow with SSB on four layers");
    send(cs);
    send(stim.realistic(5, 5, 0, MIX_RANDOM));
    wait_drained();
    check_error(7'h40, "pilot overflow");

    // several faults in one cell-symbol
    allocs.delete();
    allocs.push_back(allocation(10, 20));
    allocs.push_back(allocation(15, 25));
    cs = stim.make(6, 5, 1, 4'b1001, allocs, 1);
    cs.layer_shift[1] = 1;
    cs.pilot_shift = -1;
    cs.errors = '0;
    cs.build(registers.bank(6, 1), registers, rng);
    send(cs);
    send(stim.realistic(5, 6, 0, MIX_RANDOM));
    wait_drained();
    check_error(cs.errors, "several faults");

    // Each stream stages six beats ahead of the descriptors. A DMRS symbol and a plain one
    // give every stream at least six beats.
    sustained();
    begin
      int queued[SOURCES];
      source_pause[DESC_SOURCE] = 1;
      stim.full_band(3, 0, allocs);
      send(stim.make(5, 2, 0, 4'b0001, allocs));
      send(stim.make(5, 3, 0, 4'b0000, allocs));
      foreach (queued[s]) queued[s] = source_queue[s].size();
      cycles(200);
      for (int s = 0; s < SOURCES; s++)
        if (s != DESC_SOURCE && queued[s] - source_queue[s].size() - int'(source_valid[s]) != 6)
          fail($sformatf("stream %0d took %0d beats ahead of its descriptors, not 6", s,
                         queued[s] - source_queue[s].size() - int'(source_valid[s])));
      source_pause[DESC_SOURCE] = 0;
      wait_drained();
      check_error('0, "staging ahead");
    end

    // Long streams with nothing behind them. Their surplus beats must be dropped while the
    // block is otherwise quiet, so that the next cell-symbol starts at the same cycle as after
    // a correct stream.
    begin
      int reference, latency;
      for (int n = 0; n < 3; n++) begin
        stim.full_band(3, 0, allocs);
        cs = new(stim.next_id);
        stim.next_id++;
        cs.words.push_back(header_word('{cell_number: 5, symbol: 2, count: 1, bank: 0, dmrs: 1,
                                         ptrs: 0, csirs: 0, ssb: 0}));
        cs.words.push_back(alloc_word(allocs[0]));
        if (n == 1) foreach (cs.layer_shift[l]) cs.layer_shift[l] = 5;
        if (n == 2) cs.pilot_shift = 5;
        cs.build(registers.bank(5, 0), registers, rng);
        send(cs);
        wait_drained();
        cycles(200);
        staged_latency(5, latency);
        note($sformatf("recovery case %0d: start %0d cycles after the header", n, latency));
        if (n == 0) reference = latency;
        else if (latency != reference)
          fail($sformatf("after a long %s stream the next cell-symbol starts %0d cycles after its header, not %0d",
                         n == 1 ? "layer" : "pilot", latency, reference));
        check_error(cs.errors, $sformatf("recovery case %0d", n));
      end
    end

    // Surplus pilot beats that fill the staging. Sixteen PTRS values use up one beat early in
    // the band, so the six surplus beats behind it are all staged when the last window flushes
    // them, and no beat is offered afterwards. They must still be dropped at one per cycle,
    // leaving the staging empty for the next cell-symbols.
    begin
      bank_t ptrs_bank;
      ptrs_bank = stim.random_bank();
      ptrs_bank.ptrs_k4 = 0;
      program_bank(7, 0, ptrs_bank);
      sustained();
      staged_rate("empty staging");
      allocs.delete();
      allocs.push_back(allocation(0, 31, 3, 0, 1));
      allocs.push_back(allocation(32, RBS - 1));
      cs = stim.make(7, 6, 0, 4'b0010, allocs);
      if (cs.pilot_count != 16) fail($sformatf("full staging case: %0d pilots, not 16", cs.pilot_count));
      cs.pilot_shift = 6;
      cs.errors = '0;
      cs.build(registers.bank(7, 0), registers, rng);
      send(cs);
      wait_drained();
      cycles(100);
      staged_rate("staging after a long pilot stream");
      check_error(cs.errors, "full staging case");
    end
  endtask

  // review cases (a) to (d)
  task automatic test_directed();
    bank_t b;
    alloc_t allocs[$];
    cell_symbol cs;
    logic [31:0] value;
    longint stall_begin;
    int stall_started;
    max_cycles = 60000;
    start_run();
    b = stim.random_bank();
    b.dmrs_type = 0;
    program_bank(2, 0, b);
    b.dmrs_type = 1;
    program_bank(2, 1, b);
    set_traffic(100, 100);
    start_mode = 1;
    start_delay_max = 4;

    // (a) no pilots, then DMRS; allocations of one to three layers
    stim.full_band(3, 0, allocs);
    cs = stim.make(2, 0, 0, 4'b0000, allocs);
    if (cs.pilot_count != 0 || cs.pilot_beats.size() != 1) fail("model: pilots in a plain symbol");
    send(cs);
    send(stim.make(2, 2, 0, 4'b0001, allocs));
    for (int layers = 0; layers < 3; layers++) begin
      stim.full_band(layers, 0, allocs);
      cs = stim.make(2, 3 + layers, 0, 4'b0000, allocs);
      if (cs.layer_beats[3].size() != 1 || cs.data_count[3] != 0) fail("model: padding beat");
      send(cs);
    end
    allocs.delete();
    allocs.push_back(allocation(0, 99, 1));
    allocs.push_back(allocation(120, 272, 0, 0, 1));
    send(stim.make(2, 6, 1, 4'b0010, allocs));
    wait_drained();

    // a full descriptor half: 63 allocations
    allocs.delete();
    for (int n = 0; n < 63; n++) allocs.push_back(allocation(4 * n, 4 * n + 1 + n % 3, n % 4, n % 4, n % 2));
    cs = stim.make(2, 12, 0, 4'b0010, allocs);
    if (cs.allocs.size() != 63) fail("model: 63 allocations");
    send(cs);

    // patterns that match nothing: PTRS offset above 11, an empty CSI-RS range and an SSB
    // block that runs past the band
    b = stim.random_bank();
    b.ptrs_offset = 13;
    b.csi_first_rb = 200;
    b.csi_last_rb = 100;
    b.ssb_first_rb = 262;
    b.ssb_layers = 4'b0100;
    program_bank(4, 0, b);
    stim.random_allocs(MIX_RANDOM, allocs);
    send(stim.make(4, 13, 0, 4'b1110, allocs));
    wait_drained();

    // (b) two layers in a DMRS type 1 symbol with nodata 2
    stim.full_band(1, 2, allocs);
    cs = stim.make(2, 2, 0, 4'b0001, allocs);
    if (cs.pilot_count != 3276 || cs.data_count[0] != 0 || cs.data_count[2] != 0 ||
        cs.layer_beats[0].size() != 1)
      fail("model: two-layer DMRS type 1 example");
    send(cs);
    stim.full_band(1, 0, allocs);
    send(stim.make(2, 11, 0, 4'b0001, allocs));

    // (c) four-layer DMRS type 1 and type 2
    stim.full_band(3, 0, allocs);
    cs = stim.make(2, 2, 0, 4'b0001, allocs);
    if (cs.pilot_count != 6552 || cs.codes[2][1] != CODE_PILOT || cs.codes[0][1] != CODE_DATA)
      fail("model: four-layer DMRS type 1");
    send(cs);
    send(stim.make(2, 11, 1, 4'b0001, allocs));
    wait_drained();
    check_error('0, "review cases a to c");

    // (d) a start request while tx3 still holds the previous cell-symbol
    stop_starts();
    send(stim.realistic(2, 7, 0, MIX_RANDOM));
    send(stim.realistic(2, 8, 1, MIX_RANDOM));
    start_one();
    while (out_word[3] < 400) @(posedge clk);
    ready_force[3] = 0;
    stall_begin = cycle;
    stall_started = started;
    start_request = 1;
    while (cycle < stall_begin + 100) begin
      @(posedge clk);
      if (started != stall_started) fail("second start while tx3 is stalled");
    end
    ready_force[3] = -1;
    wait_drained();

    // STATUS while an output is held
    send(stim.realistic(2, 9, 0, MIX_RANDOM));
    start_one();
    while (out_word[1] < 200) @(posedge clk);
    ready_force[1] = 0;
    csr_read_check(ADDR_STATUS, value);
    if (!value[5] || value[4]) fail($sformatf("STATUS reads %h while a cell-symbol is streaming", value));
    ready_force[1] = -1;
    wait_drained();
    if (start_latency_max > 6) fail($sformatf("start latency %0d cycles", start_latency_max));
    check_error('0, "review case d");
  endtask

  // register map, bank switch, bitmap refusal and the slow requester
  task automatic test_registers();
    bank_t banks[4];
    bit rbs[RBS];
    alloc_t allocs[$];
    logic [31:0] value;
    csr_result_t r;
    int index_used, index_free, index_off;
    max_cycles = 150000;
    start_run();

    // every register
    csr_read(ADDR_ID);
    csr_read(ADDR_PARAM);
    csr_read(ADDR_STATUS);
    csr_read(ADDR_ERROR);
    for (int c = 0; c < CELLS; c++)
      for (int b = 0; b < BANKS; b++)
        for (int i = 0; i < 4; i++) begin
          csr_write(cfg_addr(c, b, i), (c + b + i) % 3 == 0 ? 32'hFFFF_FFFF : rng.word32());
          csr_read(cfg_addr(c, b, i));
        end
    for (int c = 0; c < CELLS; c++)
      for (int b = 0; b < BANKS; b++)
        for (int i = 0; i < 3; i++) csr_read(cfg_addr(c, b, i));
    foreach (value[n]) begin
      logic [11:0] addr;
      addr = 12'h004 << (n % 10);
      if (n >= 10) addr = 12'(rng.below(4096));
      csr_write(addr, rng.word32());
      csr_read(addr);
    end
    csr_read(12'h0FF);
    csr_read(12'h180);
    csr_read(12'h3FF);
    csr_read(12'h500);
    csr_read(12'hFFF);
    for (int n = 0; n < 3; n++) begin
      csr_access(1, 12'(n), 32'hFFFF_FFFF, r);
      if (r.err) report($sformatf("write to read-only %h answered with csr_err", n));
      csr_read(12'(n));
    end
    for (int e = 0; e < BITMAP_ENTRIES; e += 9) begin
      csr_write(bitmap_addr(e, 0), rng.word32());
      csr_write(bitmap_addr(e, 1), rng.word32());
      csr_read(bitmap_addr(e, 0));
      csr_read(bitmap_addr(e, 1));
    end

    // write one to clear
    allocs.delete();
    send(stim.make(0, 0, 0, 4'b0000, allocs, 2));
    set_traffic(100, 100);
    start_mode = 1;
    wait_drained();
    csr_read_check(ADDR_ERROR, value);
    if (value != 32'h20) fail($sformatf("ERROR reads %h, expected 20", value));
    csr_write(ADDR_ERROR, 32'hFFFF_FF9F);
    csr_read(ADDR_ERROR);
    csr_write(ADDR_ERROR, 32'h20);
    check_error('0, "after write one to clear");

    // bank switch under full traffic
    for (int c = 0; c < 4; c++) begin
      banks[c] = stim.random_bank();
      program_bank(c, 0, banks[c]);
    end
    program_bitmaps(2);
    sustained();
    for (int n = 0; n < 8; n++) send(stim.realistic(n % 4, n, 0, MIX_RANDOM));
    banks[2].dmrs_type = !banks[2].dmrs_type;
    banks[2].ptrs_offset = (banks[2].ptrs_offset + 5) % 12;
    banks[2].ssb_first_rb = (banks[2].ssb_first_rb + 77) % 250;
    banks[2].nzp_mask = {banks[2].nzp_mask[10:0], banks[2].nzp_mask[11]};
    program_bank(2, 1, banks[2]);
    if (done >= sent.size()) fail("traffic ended before the idle bank was written");
    for (int n = 0; n < 8; n++) send(stim.realistic(n % 4, n + 5, n % 4 == 2, MIX_RANDOM));
    while (done < 8) @(posedge clk);
    program_bank(2, 0, stim.random_bank());
    for (int n = 0; n < 4; n++) send(stim.realistic(2, n, n % 2, MIX_RANDOM));
    wait_drained();
    check_error('0, "bank switch");

    // Bitmap refusal. Both grid halves are held full and the third cell-symbol's streams
    // are paused, so its descriptors stay in the table while the writes are made.
    index_used = stim.bitmaps_ready[0];
    index_free = stim.bitmaps_ready[1];
    index_off = 20;
    stim.random_bitmap(rbs);
    program_bitmap(index_off, rbs);
    stop_starts();
    send(stim.realistic(0, 1, 0, MIX_RANDOM));
    send(stim.realistic(1, 1, 0, MIX_RANDOM));
    while (!(sources_empty() && tx_pending)) @(posedge clk);
    cycles(600);
    csr_read_check(ADDR_STATUS, value);
    if (value[5:2] != 4'b0110) report($sformatf("STATUS reads %h with both halves waiting", value));
    for (int s = 0; s < SOURCES; s++) source_pause[s] = s != DESC_SOURCE;
    allocs.delete();
    allocs.push_back(allocation(0, 100, 3, 0, 0, index_used, 1));
    allocs.push_back(allocation(101, 200, 1, 0, 0, index_off, 0));
    send(stim.make(3, 1, 0, 4'b0010, allocs));
    while (source_queue[DESC_SOURCE].size() > 0 || source_valid[DESC_SOURCE]) @(posedge clk);
    cycles(20);
    stim.random_bitmap(rbs);
    program_bitmap(index_used, rbs, 1);
    for (int e = 5 * index_used; e < 5 * index_used + 5; e++) begin
      csr_read(bitmap_addr(e, 0));
      csr_read(bitmap_addr(e, 1));
    end
    stim.random_bitmap(rbs);
    program_bitmap(index_off, rbs);
    program_bitmap(index_free, rbs);
    for (int s = 0; s < SOURCES; s++) source_pause[s] = 0;
    start_mode = 1;
    wait_drained();
    allocs.delete();
    allocs.push_back(allocation(0, 272, 3, 0, 0, index_free, 1));
    send(stim.make(3, 2, 0, 4'b0000, allocs));
    stim.random_bitmap(rbs);
    program_bitmap(index_used, rbs);
    allocs.delete();
    allocs.push_back(allocation(0, 272, 2, 0, 0, index_used, 1));
    send(stim.make(3, 3, 0, 4'b0000, allocs));
    wait_drained();
    check_error('0, "bitmap refusal");

    // Table reads and writes from the register port while the expander reads the table,
    // so that some of them wait for a free cycle.
    for (int n = 0; n < 8; n++) send(bitmap_walk(n % 4, index_used, index_free));
    fork
      wait_drained();
      for (int n = 0; n < 40; n++) begin
        int e;
        e = 5 * index_off + n % 5;
        if (n % 4 == 3) begin
          csr_write(bitmap_addr(e, 0), rng.word32());
          csr_write(bitmap_addr(e, 1), rng.word32());
        end else begin
          csr_read(bitmap_addr(e, n % 2));
        end
      end
    join
    check_error('0, "table collisions");

    // (e) slow requester: csr_req stays high after csr_ack, and rst_n comes and goes
    begin
      int id;
      id = csr_post(1, cfg_addr(9, 1, 0), 32'h1234_5678, 120);
      while (!csr_ack) @(posedge csr_clk);
      csr_cycles(3);
      core_reset();
      wait_core_release();
      csr_wait(id, r);
      if (r.err) fail("slow write answered with csr_err");
      csr_read(cfg_addr(9, 1, 0));
    end

    // a request raised in rst_n is executed once after it
    core_reset();
    cycles(2);
    begin
      int id;
      id = csr_post(1, cfg_addr(9, 0, 1), 32'h0155_0123);
      wait_core_release();
      csr_wait(id, r);
      registers.write(cfg_addr(9, 0, 1), 32'h0155_0123, 0, expect_bit);
    end
    csr_read(cfg_addr(9, 0, 1));
    csr_read(cfg_addr(9, 1, 0));
  endtask

  // A burst of random cell-symbols for the reset tests. Only cells 0 to 7, bank 0, are
  // named, so that register writes elsewhere never meet them.
  task automatic send_burst(int count);
    repeat (count) send(stim.realistic(rng.below(8), rng.below(14), 0, MIX_RANDOM));
  endtask

  // restart cell-symbols after rst_n, offered in the first cycle
  task automatic send_restart();
    alloc_t allocs[$];
    stim.random_allocs(MIX_RANDOM, allocs);
    send(stim.make(rng.below(8), rng.below(14), 0, 4'(rng.below(16)), allocs));
    send(stim.realistic(rng.below(8), rng.below(14), 0, MIX_RANDOM));
  endtask

  task automatic program_traffic_cells();
    for (int c = 0; c < 8; c++) program_bank(c, 0, stim.random_bank());
  endtask

  // Posted while csr_rst_n is low, so that csr_req is high in the first cycle after it.
  task automatic check_first_request();
    csr_result_t r;
    int id;
    id = csr_post(0, ADDR_PARAM, '0);
    csr_wait(id, r);
    if (r.aborted || r.err || r.rdata != 32'(positions))
      fail($sformatf("read of PARAM after csr_rst_n: %h, csr_err %b", r.rdata, r.err));
  endtask

  // Sweeps a reset over one register write in steps of step core cycles, from the cycle in
  // which csr_req rises until well after csr_ack has fallen.
  task automatic sweep_transfer(bit core, bit port, int step, int span);
    for (int offset = -8; offset < span; offset += step) begin
      logic [11:0] addr;
      logic [31:0] data, old_value;
      csr_result_t r;
      int id;
      bit in_reset_before;
      longint ack_cycle;
      real ack_time;
      addr = cfg_addr(12 + rng.below(4), rng.below(2), rng.below(3));
      data = rng.word32() & cfg_mask(addr[1:0]);
      old_value = registers.cfg[(addr - ADDR_CFG) / 8][addr[2]][addr[1:0]];
      if (port && offset < 0) offset = 0;

      // a negative offset raises the request while rst_n is already low
      in_reset_before = core && offset < 0;
      if (in_reset_before) begin
        core_reset();
        cycles(-offset);
      end
      id = csr_post(1, addr, data);
      while (!csr_req) @(posedge clk);
      if (!in_reset_before) begin
        cycles(offset);
        #(period_ns * 0.1 * rng.below(10));
        if (core) core_reset();
        if (port) csr_reset();
      end
      if (core && rng.chance(30)) send_restart();
      if (port) check_first_request();
      wait_core_release();
      wait_csr_release();
      csr_wait(id, r);
      ack_cycle = csr_ack_cycle;
      ack_time = csr_ack_time;
      if (core) old_value = '0;
      if (in_reset_before) begin
        if (r.aborted) fail("request raised in rst_n was abandoned");
        registers.write(addr, data, 0, expect_bit);
        csr_read(addr);
      end else begin
        int outcomes_before;
        outcomes_before = outcome_new;
        adopt_register(addr, old_value, data);
        // With rst_n alone, a write answered before rst_n fell is cleared by it. One not yet
        // answered either ran just before rst_n, was cleared, and is answered within about
        // two csr_clk cycles of rst_n falling, or it waits and runs after rst_n.
        if (core && !port) begin
          bit took_effect;
          real answer_delay;
          took_effect = outcome_new > outcomes_before;
          answer_delay = ack_time - core_reset_time;
          if (!unanswered_at_core_reset && took_effect)
            report($sformatf("rst_n after csr_ack, yet the write survived it (offset %0d)", offset));
          if (unanswered_at_core_reset && !took_effect && answer_delay > 3 * csr_period_ns)
            report($sformatf("write lost in rst_n, but csr_ack came %0.1f ns after rst_n fell",
                             answer_delay));
          if (unanswered_at_core_reset && took_effect && ack_cycle <= core_release_cycle)
            report($sformatf("write took effect, but csr_ack came before rst_n ended (offset %0d)",
                             offset));
        end
      end
      if (!r.aborted && r.err) fail($sformatf("write of %h answered with csr_err", addr));
      if (core) begin
        wait_drained();
        program_bank(rng.below(8), 0, stim.random_bank());
      end
    end
    note($sformatf("interrupted writes: %0d took effect, %0d did not", outcome_new, outcome_old));
  endtask

  // rst_n alone in mid-traffic, at its minimum length
  task automatic test_reset_core();
    int error_read;
    csr_result_t r;
    max_cycles = 200000;
    start_run();
    program_traffic_cells();
    program_bitmaps(3);
    for (int round = 0; round < 6; round++) begin
      random_traffic();
      if (round == 0) sustained();
      send_burst(6);
      cycles(rng.between(100, 2500));
      if (round % 2) @(posedge clk) #(period_ns * 0.25);
      else #(period_ns * 0.1 * rng.between(1, 9));
      note($sformatf("rst_n at cycle %0d: %0d of %0d cell-symbols out, words %0d/%0d/%0d/%0d", cycle,
                     done, sent.size(), out_word[0], out_word[1], out_word[2], out_word[3]));
      error_read = csr_post(0, ADDR_ERROR, '0);
      core_reset();
      send_restart();
      wait_core_release();
      csr_wait(error_read, r);
      if (r.aborted || r.err || r.rdata[31:7] != 0)
        fail($sformatf("ERROR read across rst_n: %h, csr_err %b", r.rdata, r.err));
      wait_drained();
      check_error('0, "after rst_n");
      program_traffic_cells();
    end
    set_traffic(100, 100);
    start_mode = 1;
    sweep_transfer(1, 0, 1, 150);
  endtask

  // csr_rst_n alone: the core keeps going while the port is reset around it
  task automatic test_reset_csr();
    max_cycles = 200000;
    start_run();
    program_traffic_cells();
    program_bitmaps(3);
    random_traffic();
    send_burst(30);
    for (int round = 0; round < 4; round++) begin
      int id;
      bit we;
      logic [31:0] data;
      csr_result_t r;
      cycles(rng.between(50, 400));
      we = rng.chance(50);
      data = rng.word32() & cfg_mask(2);
      id = csr_post(we, cfg_addr(13, 1, 2), data);
      cycles(rng.below(80));
      #(period_ns * 0.1 * rng.below(10));
      csr_reset();
      check_first_request();
      csr_wait(id, r);
      adopt_register(cfg_addr(13, 1, 2), registers.cfg[13][1][2], we ? data : registers.cfg[13][1][2]);
      csr_read(ADDR_ID);
    end
    sweep_transfer(0, 1, 1, 150);
    if (done >= sent.size()) note("traffic drained before the sweep ended");

    // csr_rst_n in the csr_clk cycle after the port has taken a table read, while the
    // expander keeps reading the table, so that the read can still be waiting in the core
    // when its request is withdrawn. It must never be answered, and the first request after
    // the reset must get its own response.
    sustained();
    for (int n = 0; n < 24; n++) send(bitmap_walk(n % 8, stim.bitmaps_ready[0], stim.bitmaps_ready[1]));
    for (int n = 0; n < 100; n++) begin
      int id;
      csr_result_t r;
      id = csr_post(0, bitmap_addr(5 * stim.bitmaps_ready[2] + rng.below(5), rng.below(2)), '0);
      while (!csr_req) @(posedge csr_clk);
      @(posedge csr_clk);
      #(csr_period_ns * 0.1 * rng.between(1, 8));
      csr_reset();
      check_first_request();
      csr_wait(id, r);
    end
    wait_drained(80000);
    check_error('0, "csr_rst_n");
  endtask

  // both resets together
  task automatic test_reset_both();
    max_cycles = 200000;
    start_run();
    program_traffic_cells();
    program_bitmaps(2);
    for (int round = 0; round < 4; round++) begin
      random_traffic();
      send_burst(5);
      cycles(rng.between(100, 2000));
      #(period_ns * 0.1 * rng.below(10));
      core_reset();
      csr_reset();
      send_restart();
      check_first_request();
      wait_core_release();
      wait_csr_release();
      wait_drained();
      check_error('0, "after both resets");
      program_traffic_cells();
    end
    set_traffic(100, 100);
    start_mode = 1;
    sweep_transfer(1, 1, 2, 150);
  endtask

  //--------------------------------------------------------------------------------------

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "stalls": test_stalls();
      "rank": test_rank();
      "errors": test_errors();
      "directed": test_directed();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_csr": test_reset_csr();
      "reset_both": test_reset_both();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    finished_run = 0;
    checked_total = 0;
    outcome_new = 0;
    outcome_old = 0;
    max_cycles = 200000;
    rst_n = 0;
    csr_rst_n = 0;
    core_in_reset = 1;
    csr_in_reset = 1;
    core_epoch = 0;
    csr_req = 0;
    csr_we = 0;
    csr_addr = '0;
    csr_wdata = '0;
    csr_state = CSR_IDLE;
    csr_next_id = 0;
    csr_ack_seen = 0;
    csr_ack_low_seen = 0;
    csr_prev_ack = 0;
    csr_prev_req = 0;
    csr_ack_high_after_drop = 0;
    tx_start = 0;
    start_request = 0;
    start_mode = 2;
    start_delay_max = 0;
    start_countdown = 0;
    start_latency_max = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    for (int s = 0; s < SOURCES; s++) begin
      source_pause[s] = 0;
      source_percent[s] = 100;
      source_beat[s].data = '0;
      source_beat[s].last = 0;
      source_beat[s].cs = 0;
      source_beat[s].first = 0;
    end
    for (int l = 0; l < LAYERS; l++) begin
      ready_percent[l] = 100;
      ready_force[l] = -1;
      tx_tready[l] = 0;
    end
    foreach (source_queue[s]) source_queue[s] = new;
    core_flush();
    apply_source_pins();
    #(0.001);
    rng = new(longint'(seed));
    registers = new(8);
    stim = new(rng, registers);
    positions = 8;
    run_test();
    if (!finished_run) begin
      note($sformatf("%0d cell-symbols checked", checked_total));
      if (deferred.size() > 0) fail($sformatf("%0d discrepancies, first: %s", deferred.size(), deferred[0]));
    end
    if (!finished_run) begin
      finished_run = 1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule

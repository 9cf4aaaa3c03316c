// Grid half control and read sequencer.
// Halves are claimed by the expander, filled by the lanes and streamed in strict turn (0, 1, 0, ...).
// When the previous cell-symbol has left on all four outputs, the next full half is armed: each layer
// reads word 0 into its output register, and only then is tx_pending raised, so word 0 is valid two cycles
// after the start. The output register is the only storage. Reads run three words ahead of it, and a
// word that finds it held is dropped and read again. A half is freed when word 409 has left on every output.
// Every register that depends on txL_tready or tx_start is on clk and takes it as the select of its last
// multiplexer. The gated clocks of the read layers carry only the read pipeline.
module rem_reader
  import rem_pkg::*;
(
  input  logic         clk,
  input  logic [3:0]   gclk,
  input  logic         rst,
  output logic [3:0]   clock_enable,
  output logic [3:0]   grid_read_active,

  output logic         half_free,
  output logic         half_index,
  input  logic         half_claim,
  input  logic [3:0]   claim_cell,
  input  logic [3:0]   claim_symbol,
  input  logic [3:0]   write_done,

  output logic [3:0]   gr_en,
  output logic [3:0]   gr_half,
  output logic [35:0]  gr_addr,
  input  logic [511:0] gr_data,

  output logic [511:0] tx_tdata,
  output logic [3:0]   tx_tvalid,
  input  logic [3:0]   tx_tready,
  output logic [3:0]   tx_tlast,
  output logic [31:0]  tx_tuser,
  input  logic         tx_start,
  output logic         tx_pending,
  output logic [3:0]   status
);

  localparam logic [8:0] LAST_WORD = 9'(GRID_WORDS - 1);
  localparam logic [8:0] END_WORD = 9'(GRID_WORDS);

  typedef enum logic [1:0] {
    HALF_FREE    = 2'd0,
    HALF_WRITING = 2'd1,
    HALF_FULL    = 2'd2
  } half_state_t;

  // read layer registers that follow txL_tready
  typedef struct packed {
    logic       finished;
    logic       read_en;
    logic [8:0] next_addr;
    logic [8:0] expected;
    logic       out_valid;
    logic       port_valid;
    logic       port_last;
    logic [7:0] port_user;
  } layer_state_t;

  localparam layer_state_t LAYER_RESET = '0;

  half_state_t half_state [2];
  logic [7:0]  half_tag [2];
  logic        write_ptr;
  logic        complete_ptr;
  logic        read_ptr;
  logic [3:0]  lanes_done;
  logic [3:0]  lanes_written;
  logic        write_complete;
  logic        reading;
  logic        started;
  logic        started_keep;
  logic        prefetched;
  logic        finish;
  logic        arm;
  logic [3:0]  layer_finished;
  logic [3:0]  layer_loaded;
  logic [7:0]  read_tag;
  logic [1:0]  full_halves;

  // ---------------------------------------------------------------------------------------------
  // half control

  assign half_index = write_ptr;
  assign half_free = half_state[write_ptr] == HALF_FREE;

  assign lanes_written = lanes_done | write_done;
  assign write_complete = &lanes_written;

  assign arm = !reading && half_state[read_ptr] == HALF_FULL;
  assign finish = reading && &layer_finished;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 1'b0;
      complete_ptr <= 1'b0;
      read_ptr <= 1'b0;
      lanes_done <= '0;
      reading <= 1'b0;
    end else begin
      if (half_claim) begin
        write_ptr <= !write_ptr;
      end

      // The four lanes run in step, but each is counted on its own.
      if (write_complete) begin
        complete_ptr <= !complete_ptr;
        lanes_done <= '0;
      end else begin
        lanes_done <= lanes_written;
      end

      if (finish) begin
        read_ptr <= !read_ptr;
        reading <= 1'b0;
      end else if (arm) begin
        reading <= 1'b1;
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    always_ff @(posedge clk) begin
      if (rst) begin
        half_state[h] <= HALF_FREE;
      end else if (half_claim && write_ptr == h[0]) begin
        half_state[h] <= HALF_WRITING;
      end else if (write_complete && complete_ptr == h[0]) begin
        half_state[h] <= HALF_FULL;
      end else if (finish && read_ptr == h[0]) begin
        half_state[h] <= HALF_FREE;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        half_tag[h] <= '0;
      end else if (half_claim && write_ptr == h[0]) begin
        half_tag[h] <= {claim_cell, claim_symbol};
      end
    end
  end

  assign read_tag = half_tag[read_ptr];

  // ---------------------------------------------------------------------------------------------
  // start handshake

  assign prefetched = reading && !started && &layer_loaded;
  assign started_keep = started && !finish;

  // As for txL_tready, tx_start only selects between two values computed from registers.
  logic [1:0] start_taken;
  logic [1:0] start_absent;

  assign start_taken = rst ? 2'b00 : {prefetched && !tx_pending, started_keep || tx_pending};
  assign start_absent = rst ? 2'b00 : {prefetched, started_keep};

  always_ff @(posedge clk) begin
    {tx_pending, started} <= tx_start ? start_taken : start_absent;
  end

  // status
  assign full_halves = 2'(half_state[0] == HALF_FULL) + 2'(half_state[1] == HALF_FULL);
  assign status = {started, tx_pending, full_halves - 2'(started)};

  // ---------------------------------------------------------------------------------------------
  // read layers

  for (genvar l = 0; l < 4; l++) begin : g_layer
    logic         read_en;
    logic [8:0]   read_addr;
    logic         read_half;
    logic [8:0]   next_addr;
    logic [8:0]   expected;
    logic         fetch_valid;
    logic [8:0]   fetch_addr;
    logic         in_valid;
    logic [8:0]   in_addr;
    logic         out_valid;
    logic         port_valid;
    logic         port_last;
    logic [7:0]   port_user;
    logic [127:0] port_data;
    logic         want_issue;
    logic         finished_keep;
    logic         last_leaving;
    logic         arrival;
    logic         arrival_last;
    logic [7:0]   arrival_user;
    logic         accept_stall;
    logic         accept_ready;
    logic         rewind_stall;
    logic         rewind_ready;
    logic         issue_stall;
    logic         issue_ready;

    assign gr_en[l] = read_en;
    assign gr_addr[9*l +: 9] = read_addr;
    assign gr_half[l] = read_half;
    assign tx_tvalid[l] = port_valid;
    assign tx_tlast[l] = port_last;
    assign tx_tuser[8*l +: 8] = port_user;
    assign tx_tdata[128*l +: 128] = port_data;

    assign clock_enable[l] = reading && !layer_finished[l];
    assign grid_read_active[l] = read_en || fetch_valid;
    assign layer_loaded[l] = out_valid;

    // end of the layer, cleared when every layer has ended
    assign finished_keep = layer_finished[l] && !finish;
    assign last_leaving = port_valid && port_last;

    // grid latency, every read carrying its word address
    always_ff @(posedge gclk[l]) begin
      read_addr <= next_addr;
      read_half <= read_ptr;
      fetch_addr <= read_addr;
      in_addr <= fetch_addr;
    end

    always_ff @(posedge gclk[l]) begin
      if (rst) begin
        fetch_valid <= 1'b0;
        in_valid <= 1'b0;
      end else begin
        fetch_valid <= read_en;
        in_valid <= fetch_valid;
      end
    end

    // A word is taken only in order and only into a free output register. When the register is held,
    // the word is dropped and reading restarts from it. Later words still in flight no longer match.
    assign arrival = in_valid && in_addr == expected;
    assign arrival_last = in_addr == LAST_WORD;
    assign arrival_user = in_addr == 9'd0 ? read_tag : 8'd0;

    assign accept_stall = arrival && !out_valid;
    assign accept_ready = arrival && (!out_valid || port_valid);
    assign rewind_stall = arrival && out_valid;
    assign rewind_ready = arrival && out_valid && !port_valid;

    assign want_issue = reading && !layer_finished[l] && next_addr != END_WORD;
    assign issue_stall = want_issue && !out_valid;
    assign issue_ready = want_issue && (!out_valid || port_valid);

    // Both possible next states are computed from registers alone, and txL_tready selects between them.
    // Reset is folded into both so that it adds no gate behind the select.
    layer_state_t state_ready;
    layer_state_t state_stall;
    logic [127:0] data_ready;
    logic [127:0] data_stall;
    layer_state_t state;

    always_comb begin
      state_ready.finished = finished_keep || last_leaving;
      state_ready.read_en = issue_ready;
      state_ready.next_addr = rewind_ready ? expected : (issue_ready ? next_addr + 9'd1 : (last_leaving ? 9'd0 : next_addr));
      state_ready.expected = accept_ready ? expected + 9'd1 : (last_leaving ? 9'd0 : expected);
      state_ready.out_valid = (out_valid && !port_valid) || accept_ready;
      state_ready.port_valid = started && state_ready.out_valid;
      state_ready.port_last = accept_ready ? arrival_last : port_last;
      state_ready.port_user = accept_ready ? arrival_user : port_user;
      if (rst) begin
        state_ready = LAYER_RESET;
      end
    end

    always_comb begin
      state_stall.finished = finished_keep;
      state_stall.read_en = issue_stall;
      state_stall.next_addr = rewind_stall ? expected : (issue_stall ? next_addr + 9'd1 : next_addr);
      state_stall.expected = accept_stall ? expected + 9'd1 : expected;
      state_stall.out_valid = out_valid || accept_stall;
      state_stall.port_valid = started && state_stall.out_valid;
      state_stall.port_last = accept_stall ? arrival_last : port_last;
      state_stall.port_user = accept_stall ? arrival_user : port_user;
      if (rst) begin
        state_stall = LAYER_RESET;
      end
    end

    assign data_ready = accept_ready ? gr_data[128*l +: 128] : port_data;
    assign data_stall = accept_stall ? gr_data[128*l +: 128] : port_data;

    always_ff @(posedge clk) begin
      state <= tx_tready[l] ? state_ready : state_stall;
      port_data <= tx_tready[l] ? data_ready : data_stall;
    end

    assign layer_finished[l] = state.finished;
    assign read_en = state.read_en;
    assign next_addr = state.next_addr;
    assign expected = state.expected;
    assign out_valid = state.out_valid;
    assign port_valid = state.port_valid;
    assign port_last = state.port_last;
    assign port_user = state.port_user;
  end

endmodule

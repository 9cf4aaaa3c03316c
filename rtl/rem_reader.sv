// Grid half control and read sequencer.
// Halves are claimed by the expander, filled by the lanes and streamed in strict turn (0, 1, 0, ...).
// When the previous cell-symbol has left on all four outputs, the next full half is armed: each layer
// reads word 0 into its output register, and only then is tx_pending raised, so word 0 is valid two cycles
// after the start. A grid read takes five cycles from the request to the output register, and two spare
// registers behind the output register cover all but three cycles of that after a stall. Reads run ahead
// without reserving room, and a word that finds the three registers full is dropped and read again.
// A half is freed when word 409 has left on every output.
// Every register that depends on txL_tready or tx_start takes it as the select of its last multiplexer.
// The gated clocks of the read layers carry only the read pipeline and the spare data.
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
    logic [1:0] spare_valid;
    logic [1:0] spare_last;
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
    logic [3:0]   flight_valid;
    logic [8:0]   flight_addr [4];
    logic         in_valid;
    logic [8:0]   in_addr;
    logic         out_valid;
    logic         port_valid;
    logic         port_last;
    logic [7:0]   port_user;
    logic [127:0] port_data;
    logic [1:0]   spare_valid;
    logic [1:0]   spare_last;
    logic [127:0] spare_data [2];
    logic         want_issue;
    logic         finished_keep;
    logic         arrival;
    logic         arrival_last;
    logic         arrival_first;

    assign gr_en[l] = read_en;
    assign gr_addr[9*l +: 9] = read_addr;
    assign gr_half[l] = read_half;
    assign tx_tvalid[l] = port_valid;
    assign tx_tlast[l] = port_last;
    assign tx_tuser[8*l +: 8] = port_user;
    assign tx_tdata[128*l +: 128] = port_data;

    assign clock_enable[l] = reading && !layer_finished[l];
    assign layer_loaded[l] = out_valid;

    // The grid clock runs from the request to the edge that loads gr_data.
    assign grid_read_active[l] = read_en || (|flight_valid[2:0]);

    // end of the layer, cleared when every layer has ended
    assign finished_keep = layer_finished[l] && !finish;

    // grid latency, every read carrying its word address
    always_ff @(posedge clk) begin
      if (rst) begin
        flight_valid <= '0;
      end else begin
        flight_valid <= {flight_valid[2:0], read_en};
      end
    end

    always_ff @(posedge gclk[l]) begin
      read_addr <= next_addr;
      read_half <= read_ptr;
      flight_addr[0] <= read_addr;
      flight_addr[1] <= flight_addr[0];
      flight_addr[2] <= flight_addr[1];
      flight_addr[3] <= flight_addr[2];
    end

    assign in_valid = flight_valid[3];
    assign in_addr = flight_addr[3];

    // A word is taken only in order, into the output register or behind it into one of two spare
    // registers. A word that finds all three full is dropped and reading restarts from it, so the later
    // words still in flight no longer match.
    assign arrival = in_valid && in_addr == expected;
    assign arrival_last = in_addr == LAST_WORD;
    assign arrival_first = in_addr == 9'd0;

    assign want_issue = reading && !layer_finished[l] && next_addr != END_WORD;

    // Both possible next states are computed from registers alone, and txL_tready selects between them.
    // Branch 1 is taken with txL_tready high, branch 0 with it low. Reset is folded into both so that it
    // adds no gate behind the select.
    layer_state_t state_next [2];
    logic [127:0] data_next [2];
    logic [127:0] spare_next [2][2];
    layer_state_t state;

    always_comb begin
      for (int b = 0; b < 2; b++) begin
        logic       leave;
        logic       last_leaving;
        logic [1:0] held;
        logic       accept;
        logic       rewind;
        logic [1:0] count;
        logic       issue;
        layer_state_t branch;

        leave = b == 1 && port_valid;
        last_leaving = leave && port_last;
        held = 2'(out_valid) + 2'(spare_valid[0]) + 2'(spare_valid[1]) - 2'(leave);
        accept = arrival && held != 2'd3;
        rewind = arrival && !accept;
        count = held + 2'(accept);

        // While the output drains, reads run ahead freely. While it is held, they stop once all three
        // registers are taken, and a word that arrives after that is read again.
        issue = want_issue && ((b == 1 && started) || count != 2'd3);

        branch.finished = finished_keep || last_leaving;
        branch.read_en = issue;
        branch.next_addr = rewind ? expected : (issue ? next_addr + 9'd1 : (last_leaving ? 9'd0 : next_addr));
        branch.expected = accept ? expected + 9'd1 : (last_leaving ? 9'd0 : expected);
        branch.out_valid = count != 2'd0;
        branch.port_valid = started && count != 2'd0;
        branch.spare_valid = {count == 2'd3, count[1]};

        // queue of output register and spares after the departure, the arrival behind it
        branch.port_last = port_last;
        branch.port_user = port_user;
        data_next[b] = port_data;
        if (leave && spare_valid[0]) begin
          // Word 0 always lands in the empty output register, so a
          // spare never holds a first word.
          branch.port_last = spare_last[0];
          branch.port_user = 8'd0;
          data_next[b] = spare_data[0];
        end else if (accept && held == 2'd0) begin
          branch.port_last = arrival_last;
          branch.port_user = arrival_first ? read_tag : 8'd0;
          data_next[b] = gr_data[128*l +: 128];
        end

        branch.spare_last = spare_last;
        spare_next[b][0] = spare_data[0];
        spare_next[b][1] = spare_data[1];
        if (leave) begin
          branch.spare_last[0] = spare_last[1];
          spare_next[b][0] = spare_data[1];
        end
        if (accept && held == 2'd1) begin
          branch.spare_last[0] = arrival_last;
          spare_next[b][0] = gr_data[128*l +: 128];
        end
        if (accept && held == 2'd2) begin
          branch.spare_last[1] = arrival_last;
          spare_next[b][1] = gr_data[128*l +: 128];
        end

        if (rst) begin
          branch = LAYER_RESET;
        end
        state_next[b] = branch;
      end
    end

    always_ff @(posedge clk) begin
      state <= tx_tready[l] ? state_next[1] : state_next[0];
      port_data <= tx_tready[l] ? data_next[1] : data_next[0];
    end

    // The spares are used only while the layer reads, so they sit on the read clock.
    always_ff @(posedge gclk[l]) begin
      spare_data[0] <= tx_tready[l] ? spare_next[1][0] : spare_next[0][0];
      spare_data[1] <= tx_tready[l] ? spare_next[1][1] : spare_next[0][1];
    end

    assign layer_finished[l] = state.finished;
    assign read_en = state.read_en;
    assign next_addr = state.next_addr;
    assign expected = state.expected;
    assign out_valid = state.out_valid;
    assign port_valid = state.port_valid;
    assign port_last = state.port_last;
    assign port_user = state.port_user;
    assign spare_valid = state.spare_valid;
    assign spare_last = state.spare_last;
  end

endmodule

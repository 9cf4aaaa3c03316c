// Expander: gives every position of every window a code (data, pilot, reserved or empty).
// An RB walk steps through the 273 RBs of the current cell-symbol and one empty padding RB, finds the
// allocation and the bitmap bit of each RB, and pushes one small record per RB into a FIFO. The window
// side takes one window per cycle from the one or two records at the FIFO head and applies the position
// rules. The walk releases the descriptor half once it is past the last RB, so the next cell-symbol is
// fetched while the last windows of the current one are still coded.
module rem_expander
  import rem_pkg::*;
(
  input  logic                          clk,
  input  logic                          gclk,
  input  logic                          rst,
  output logic                          clock_enable,

  input  logic                          cs_valid,
  input  logic [3:0]                    cs_cell,
  input  logic [3:0]                    cs_symbol,
  input  logic                          cs_bank,
  input  logic [3:0]                    cs_flags,
  input  logic [5:0]                    cs_count,
  output logic                          alloc_rd_en,
  output logic [5:0]                    alloc_rd_index,
  // reserved descriptor and register fields are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                   alloc_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          cs_release,
  input  logic [24:0]                   bitmap_in_use,

  output logic [3:0]                    cfg_cell,
  output logic                          cfg_bank,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]                   cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                          half_free,
  input  logic                          half_index,
  output logic                          half_claim,
  output logic [3:0]                    claim_cell,
  output logic [3:0]                    claim_symbol,

  input  logic                          bm_req,
  input  logic                          bm_we,
  input  logic [6:0]                    bm_entry,
  input  logic [63:0]                   bm_wdata,
  output logic                          bm_done,
  output logic                          bm_refused,
  output logic [63:0]                   bm_rdata,

  output logic                          e_valid,
  input  logic                          e_ready,
  output logic [LAYERS*POSITIONS*2-1:0] e_code,
  output logic                          e_first,
  output logic                          e_last,
  output logic [9:0]                    e_index,
  output logic                          e_half
);

  localparam int P = POSITIONS;
  localparam logic [8:0] PAD_RB = 9'(RBS);
  localparam int QUEUE_DEPTH = 4;
  localparam int RB_FIFO_DEPTH = 6;
  localparam logic [9:0] LAST_WINDOW = 10'(WINDOWS - 1);

  typedef struct packed {
    logic [8:0] first_rb;
    logic [8:0] last_rb;
    logic [1:0] layers;
    logic [1:0] nodata;
    logic       ptrs_en;
    logic [4:0] bitmap;
    logic       bitmap_en;
  } alloc_t;

  typedef struct packed {
    logic       csi;
    logic       ssb;
    logic       rate_match;
    logic       ptrs;
    logic [1:0] nodata;
    logic [1:0] layers;
    logic       in_alloc;
  } rb_info_t;

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_CONFIG,
    WALK_LIMITS,
    WALK_RUN,
    WALK_RELEASE
  } walk_state_t;

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_ARBITRATE,
    PORT_ACCESS,
    PORT_RETURN,
    PORT_WAIT
  } port_state_t;

  walk_state_t walk_state;

  // ---------------------------------------------------------------------------------------------
  // cell-symbol context of the walk

  logic [3:0]  context_cell;
  logic [3:0]  context_symbol;
  logic        context_ssb;
  logic        context_csirs;
  logic        context_ptrs;
  logic        context_dmrs;
  logic [5:0]  context_count;
  logic        dmrs_type;
  logic        ptrs_k4;
  logic [3:0]  ptrs_offset;
  logic [8:0]  ssb_first_rb;
  logic [8:0]  ssb_last_rb;
  logic [3:0]  ssb_layers;
  logic [8:0]  csi_first_rb;
  logic [8:0]  csi_last_rb;
  logic [3:0]  nzp_layers;
  logic [11:0] nzp_mask;
  logic [11:0] zp_mask;

  logic        walk_start;
  logic        walk_step;
  logic [8:0]  walk_rb;
  logic        walk_pad;

  assign walk_start = (walk_state == WALK_IDLE) & cs_valid;

  always_ff @(posedge gclk) begin
    if (rst) begin
      walk_state <= WALK_IDLE;
    end else begin
      case (walk_state)
        WALK_IDLE: begin
          if (cs_valid) begin
            walk_state <= WALK_CONFIG;
          end
        end
        WALK_CONFIG: walk_state <= WALK_LIMITS;
        WALK_LIMITS: walk_state <= WALK_RUN;
        WALK_RUN: begin
          if (walk_step & walk_pad) begin
            walk_state <= WALK_RELEASE;
          end
        end
        default: walk_state <= WALK_IDLE;
      endcase
    end
  end

  // pulses are on the free-running clock, so they clear without a gated edge
  always_ff @(posedge clk) begin
    if (rst) begin
      cs_release <= 1'b0;
    end else begin
      cs_release <= (walk_state == WALK_RUN) & walk_step & walk_pad;
    end
  end

  always_ff @(posedge gclk) begin
    if (walk_start) begin
      context_cell <= cs_cell;
      context_symbol <= cs_symbol;
      {context_ssb, context_csirs, context_ptrs, context_dmrs} <= cs_flags;
      context_count <= cs_count;
    end
  end

  // the configuration select is reset because it steers a multiplexer outside this unit
  always_ff @(posedge gclk) begin
    if (rst) begin
      cfg_cell <= 4'd0;
      cfg_bank <= 1'b0;
    end else if (walk_start) begin
      cfg_cell <= cs_cell;
      cfg_bank <= cs_bank;
    end
  end

  // cfg_data follows cfg_cell and cfg_bank, which are stable from WALK_CONFIG on
  always_ff @(posedge gclk) begin
    if (walk_state == WALK_CONFIG) begin
      dmrs_type <= cfg_data[0];
      ptrs_k4 <= cfg_data[4];
      ptrs_offset <= cfg_data[11:8];
      ssb_first_rb <= cfg_data[24:16];
      ssb_layers <= cfg_data[31:28];
      csi_first_rb <= cfg_data[40:32];
      csi_last_rb <= cfg_data[56:48];
      nzp_layers <= cfg_data[63:60];
      nzp_mask <= cfg_data[75:64];
      zp_mask <= cfg_data[91:80];
    end
  end

  always_ff @(posedge gclk) begin
    if (walk_state == WALK_LIMITS) begin
      ssb_last_rb <= ssb_first_rb + 9'd19;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // allocation fetch

  alloc_t      queue [QUEUE_DEPTH];
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;
  logic [2:0]  queue_count;
  logic        queue_pop;
  logic        fetch_return;
  logic [5:0]  fetch_index;
  logic        fetch_active;
  logic        fetch_next;
  logic        more_allocs;
  alloc_t      fetched;

  assign fetch_active = (walk_state == WALK_CONFIG) | (walk_state == WALK_LIMITS) | (walk_state == WALK_RUN);

  // Credit without this cycle's pop, so the walk compare stays off the fetch path.
  assign fetch_next = fetch_active
                    & (fetch_index != context_count)
                    & ((queue_count + {2'b0, fetch_return} + {2'b0, alloc_rd_en}) < 3'(QUEUE_DEPTH));

  assign more_allocs = (fetch_index != context_count) | alloc_rd_en | fetch_return | (queue_count != 3'd0);

  always_ff @(posedge gclk) begin
    if (rst) begin
      alloc_rd_en <= 1'b0;
      fetch_return <= 1'b0;
    end else begin
      alloc_rd_en <= fetch_next;
      fetch_return <= alloc_rd_en;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst | walk_start) begin
      fetch_index <= 6'd0;
    end else if (fetch_next) begin
      fetch_index <= fetch_index + 6'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (fetch_next) begin
      alloc_rd_index <= fetch_index;
    end
  end

  assign fetched.first_rb = alloc_rd_data[8:0];
  assign fetched.last_rb = alloc_rd_data[24:16];
  assign fetched.layers = alloc_rd_data[33:32];
  assign fetched.nodata = alloc_rd_data[37:36];
  assign fetched.ptrs_en = alloc_rd_data[40];
  assign fetched.bitmap = alloc_rd_data[48:44];
  assign fetched.bitmap_en = alloc_rd_data[49];

  always_ff @(posedge gclk) begin
    if (fetch_return) begin
      queue[queue_write] <= fetched;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst | walk_start) begin
      queue_read <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (fetch_return) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'b0, fetch_return} - {2'b0, queue_pop};
    end
  end

  // ---------------------------------------------------------------------------------------------
  // RB walk
  // The candidate is the first allocation whose last RB is not below the walk RB. Allocations are sorted
  // and disjoint, so at most one candidate is passed per RB.

  alloc_t      candidate;
  alloc_t      r2_source;
  logic        candidate_valid;
  logic        candidate_passed;
  logic        head_valid;
  logic        walk_credit;
  logic [3:0]  rb_fifo_count;
  logic        r2_valid;
  logic        r3_valid;
  logic        r4_valid;
  logic        r5_valid;

  assign walk_pad = (walk_rb == PAD_RB);
  assign head_valid = (queue_count != 3'd0);
  assign candidate_passed = ~candidate_valid | (walk_rb > candidate.last_rb);
  assign walk_credit = (rb_fifo_count + {3'b0, r2_valid} + {3'b0, r3_valid} + {3'b0, r4_valid} + {3'b0, r5_valid})
                       < 4'(RB_FIFO_DEPTH);
  assign walk_step = (walk_state == WALK_RUN)
                   & walk_credit
                   & (walk_pad | ~candidate_passed | head_valid | ~more_allocs);
  assign queue_pop = walk_step & ~walk_pad & candidate_passed & head_valid;
  assign r2_source = candidate_passed ? queue[queue_read] : candidate;

  always_ff @(posedge gclk) begin
    if (rst | walk_start) begin
      walk_rb <= 9'd0;
      candidate_valid <= 1'b0;
    end else if (walk_step) begin
      walk_rb <= walk_rb + 9'd1;
      if (~walk_pad & candidate_passed) begin
        candidate_valid <= head_valid;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (queue_pop) begin
      candidate <= r2_source;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // R2: RB compares and bitmap read request

  logic [8:0]  r2_rb;
  logic        r2_pad;
  logic        r2_candidate_valid;
  logic [8:0]  r2_first_rb;
  logic [1:0]  r2_layers;
  logic [1:0]  r2_nodata;
  logic        r2_ptrs_en;
  logic [4:0]  r2_bitmap;
  logic        r2_bitmap_en;

  always_ff @(posedge gclk) begin
    if (rst) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= walk_step;
    end
  end

  // the R2 to R5 data registers load in every cycle and are qualified by the valid bits
  always_ff @(posedge gclk) begin
    r2_rb <= walk_rb;
    r2_pad <= walk_pad;
    r2_candidate_valid <= ~walk_pad & (~candidate_passed | head_valid);
    r2_first_rb <= r2_source.first_rb;
    r2_layers <= r2_source.layers;
    r2_nodata <= r2_source.nodata;
    r2_ptrs_en <= r2_source.ptrs_en;
    r2_bitmap <= r2_source.bitmap;
    r2_bitmap_en <= r2_source.bitmap_en;
  end

  logic        r2_in_alloc;
  logic        r2_ssb;
  logic        r2_csi;
  logic [1:0]  r2_offset;
  logic        r2_ptrs;
  logic        bitmap_read;
  logic [6:0]  bitmap_address;
  logic [7:0]  word_tag;
  logic        word_tag_valid;
  logic [7:0]  r2_tag;

  assign r2_in_alloc = r2_candidate_valid & (r2_first_rb <= r2_rb);
  assign r2_ssb = context_ssb & ~r2_pad & (ssb_first_rb <= r2_rb) & (r2_rb <= ssb_last_rb);
  assign r2_csi = context_csirs & ~r2_pad & (csi_first_rb <= r2_rb) & (r2_rb <= csi_last_rb);
  assign r2_offset = r2_rb[1:0] - r2_first_rb[1:0];
  assign r2_ptrs = context_ptrs & r2_ptrs_en & r2_in_alloc
                 & ~r2_offset[0] & (~ptrs_k4 | ~r2_offset[1]);

  // Read only when the word differs from the last one read. The tag is cleared at every cell-symbol
  // start and by every register write, because only the bitmaps of held descriptors are protected.
  assign r2_tag = {r2_bitmap, r2_rb[8:6]};
  assign bitmap_read = r2_valid & r2_candidate_valid & r2_bitmap_en
                     & ~(word_tag_valid & (word_tag == r2_tag));
  assign bitmap_address = ({2'b0, r2_bitmap} << 2) + {2'b0, r2_bitmap} + {4'b0, r2_rb[8:6]};

  // ---------------------------------------------------------------------------------------------
  // R3 to R5: bitmap macro access, word capture and bit select

  logic        r3_read;
  logic        r4_read;
  logic [5:0]  r3_bit;
  logic [5:0]  r4_bit;
  logic [5:0]  r5_bit;
  logic        r3_rate_match;
  logic        r4_rate_match;
  logic        r5_rate_match;
  rb_info_t    r3_info;
  rb_info_t    r4_info;
  rb_info_t    r5_info;
  logic [63:0] bitmap_word;
  logic [63:0] bitmap_rdata;
  rb_info_t    rb_push;

  always_ff @(posedge gclk) begin
    if (rst) begin
      r3_valid <= 1'b0;
      r4_valid <= 1'b0;
      r5_valid <= 1'b0;
      r3_read <= 1'b0;
      r4_read <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
      r4_valid <= r3_valid;
      r5_valid <= r4_valid;
      r3_read <= bitmap_read;
      r4_read <= r3_read;
    end
  end

  always_ff @(posedge gclk) begin
    r3_bit <= r2_rb[5:0];
    r3_rate_match <= r2_in_alloc & r2_bitmap_en;
    r3_info.csi <= r2_csi;
    r3_info.ssb <= r2_ssb;
    r3_info.rate_match <= 1'b0;
    r3_info.ptrs <= r2_ptrs;
    r3_info.nodata <= r2_nodata;
    r3_info.layers <= r2_layers;
    r3_info.in_alloc <= r2_in_alloc;
    r4_bit <= r3_bit;
    r4_rate_match <= r3_rate_match;
    r4_info <= r3_info;
    r5_bit <= r4_bit;
    r5_rate_match <= r4_rate_match;
    r5_info <= r4_info;
  end

  always_ff @(posedge gclk) begin
    if (r4_read) begin
      bitmap_word <= bitmap_rdata;
    end
  end

  always_comb begin
    rb_push = r5_info;
    rb_push.rate_match = r5_rate_match & bitmap_word[r5_bit];
  end

  // ---------------------------------------------------------------------------------------------
  // bitmap table port
  // The expander's reads take the macro first. A register access waits in PORT_ARBITRATE for a cycle
  // without one, and the refusal test is made in that cycle.

  port_state_t port_state;
  logic [4:0]  port_bitmap;
  logic        port_go;
  logic        port_refused;
  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;

  assign port_go = (port_state == PORT_ARBITRATE) & ~bitmap_read;
  assign port_refused = bm_we & (port_bitmap < 5'd25) & bitmap_in_use[port_bitmap];

  always_ff @(posedge gclk) begin
    if (rst) begin
      port_state <= PORT_IDLE;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (bm_req) begin
            port_state <= PORT_ARBITRATE;
          end
        end
        PORT_ARBITRATE: begin
          if (port_go) begin
            port_state <= port_state_t'(bm_we ? PORT_WAIT : PORT_ACCESS);
          end
        end
        PORT_ACCESS: port_state <= PORT_RETURN;
        PORT_RETURN: port_state <= PORT_WAIT;
        default: begin
          if (~bm_req) begin
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // entry / 5, exact for every 7-bit entry
  always_ff @(posedge gclk) begin
    if (port_state == PORT_IDLE) begin
      port_bitmap <= 5'(({8'd0, bm_entry} * 15'd205) >> 10);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bm_done <= 1'b0;
      bm_refused <= 1'b0;
    end else begin
      bm_done <= (port_go & bm_we) | (port_state == PORT_RETURN);
      bm_refused <= port_go & port_refused;
    end
  end

  always_ff @(posedge gclk) begin
    if (port_state == PORT_RETURN) begin
      bm_rdata <= bitmap_rdata;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      macro_ce <= 1'b0;
      macro_we <= 1'b0;
    end else begin
      macro_ce <= bitmap_read | (port_go & ~port_refused);
      macro_we <= ~bitmap_read & port_go & ~port_refused & bm_we;
    end
  end

  always_ff @(posedge gclk) begin
    if (bitmap_read) begin
      macro_addr <= bitmap_address;
    end else if (port_go) begin
      macro_addr <= bm_entry;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst | walk_start | (port_go & bm_we)) begin
      word_tag_valid <= 1'b0;
    end else if (bitmap_read) begin
      word_tag_valid <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (bitmap_read) begin
      word_tag <= r2_tag;
    end
  end

  rem_sram_128x64 u_bitmap_sram (
    .clk   (gclk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (bm_wdata),
    .rdata (bitmap_rdata)
  );

  // ---------------------------------------------------------------------------------------------
  // RB FIFO

  rb_info_t    rb_fifo [RB_FIFO_DEPTH];
  logic [2:0]  rb_read;
  logic [2:0]  rb_read_next1;
  logic [2:0]  rb_read_next2;
  logic [2:0]  rb_write;
  logic [1:0]  rb_pop;

  assign rb_read_next1 = (rb_read == 3'(RB_FIFO_DEPTH - 1)) ? 3'd0 : rb_read + 3'd1;
  assign rb_read_next2 = (rb_read_next1 == 3'(RB_FIFO_DEPTH - 1)) ? 3'd0 : rb_read_next1 + 3'd1;

  always_ff @(posedge gclk) begin
    if (r5_valid) begin
      rb_fifo[rb_write] <= rb_push;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      rb_read <= 3'd0;
      rb_write <= 3'd0;
      rb_fifo_count <= 4'd0;
    end else begin
      if (r5_valid) begin
        rb_write <= (rb_write == 3'(RB_FIFO_DEPTH - 1)) ? 3'd0 : rb_write + 3'd1;
      end
      if (rb_pop == 2'd1) begin
        rb_read <= rb_read_next1;
      end else if (rb_pop == 2'd2) begin
        rb_read <= rb_read_next2;
      end
      rb_fifo_count <= rb_fifo_count + {3'b0, r5_valid} - {2'b0, rb_pop};
    end
  end

  // ---------------------------------------------------------------------------------------------
  // E1: window issue

  logic        window_active;
  logic [9:0]  window_number;
  logic [1:0]  window_quarter;
  logic        window_half;
  logic        advance;
  logic        issue;
  logic        issue_first;
  logic        issue_last;
  logic [1:0]  quarter_next;
  logic        quarter_wraps;

  // window copy of the context
  logic        window_dmrs;
  logic        window_dmrs_type;
  logic [3:0]  window_ptrs_offset;
  logic [3:0]  window_ssb_layers;
  logic [3:0]  window_nzp_layers;
  logic [11:0] window_nzp_mask;
  logic [11:0] window_zp_mask;

  logic        e1_valid;
  logic        e1_first;
  logic        e1_last;
  logic [9:0]  e1_index;
  logic [1:0]  e1_quarter;
  logic        e1_half;
  rb_info_t    e1_rb_a;
  rb_info_t    e1_rb_b;

  // The window start is always a multiple of four subcarriers, so the quarter of the RB (0, 4 or 8)
  // tells which positions fall into the next RB.
  always_comb begin
    if (P == 8) begin
      quarter_next = (window_quarter == 2'd0) ? 2'd2 : window_quarter - 2'd1;
      quarter_wraps = (window_quarter != 2'd0);
    end else begin
      quarter_next = (window_quarter == 2'd2) ? 2'd0 : window_quarter + 2'd1;
      quarter_wraps = (window_quarter == 2'd2);
    end
  end

  assign advance = e_ready | ~e_valid;
  assign issue_first = ~window_active;
  assign issue_last = (window_number == LAST_WINDOW);
  assign issue = advance & (rb_fifo_count >= 4'd2) & (window_active | half_free);

  always_comb begin
    rb_pop = 2'd0;
    if (issue) begin
      if (issue_last) begin
        rb_pop = 2'd2;
      end else if (quarter_wraps) begin
        rb_pop = 2'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      window_active <= 1'b0;
      window_number <= 10'd0;
      window_quarter <= 2'd0;
    end else if (issue) begin
      if (issue_last) begin
        window_active <= 1'b0;
        window_number <= 10'd0;
        window_quarter <= 2'd0;
      end else begin
        window_active <= 1'b1;
        window_number <= window_number + 10'd1;
        window_quarter <= quarter_next;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (issue & issue_first) begin
      window_half <= half_index;
      window_dmrs <= context_dmrs;
      window_dmrs_type <= dmrs_type;
      window_ptrs_offset <= ptrs_offset;
      window_ssb_layers <= ssb_layers;
      window_nzp_layers <= nzp_layers;
      window_nzp_mask <= nzp_mask;
      window_zp_mask <= zp_mask;
      claim_cell <= context_cell;
      claim_symbol <= context_symbol;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_claim <= 1'b0;
    end else begin
      half_claim <= issue & issue_first;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      e1_valid <= 1'b0;
    end else if (advance) begin
      e1_valid <= issue;
    end
  end

  always_ff @(posedge gclk) begin
    if (issue) begin
      e1_first <= issue_first;
      e1_last <= issue_last;
      e1_index <= window_number;
      e1_quarter <= window_quarter;
      e1_half <= issue_first ? half_index : window_half;
      e1_rb_a <= rb_fifo[rb_read];
      e1_rb_b <= rb_fifo[rb_read_next1];
    end
  end

  // ---------------------------------------------------------------------------------------------
  // E2: position codes

  logic [LAYERS*P*2-1:0] codes;

  always_comb begin
    for (int p = 0; p < P; p++) begin
      rb_info_t   rb;
      logic       nzp;
      logic       zp;
      logic       ptrs_here;
      logic [1:0] group;
      logic [3:0] sub;

      // subcarrier in the RB for each quarter, a constant per position
      rb = e1_rb_a;
      sub = 4'd0;
      for (int q = 0; q < 3; q++) begin
        if (e1_quarter == 2'(q)) begin
          sub = 4'((4 * q + p) % 12);
          rb = ((4 * q + p) >= 12) ? e1_rb_b : e1_rb_a;
        end
      end

      nzp = rb.csi & window_nzp_mask[sub];
      zp = rb.csi & window_zp_mask[sub];
      ptrs_here = rb.ptrs & (sub == window_ptrs_offset);
      group = window_dmrs_type ? 2'((sub % 4'd6) >> 1) : {1'b0, sub[0]};

      for (int l = 0; l < LAYERS; l++) begin
        logic [1:0] code;
        logic       own_group;
        logic       nodata_group;

        own_group = (group == ((l < 2) ? 2'd0 : 2'd1));
        case (rb.nodata)
          2'd2:    nodata_group = (group <= 2'd1);
          2'd3:    nodata_group = 1'b1;
          default: nodata_group = (group == 2'd0);
        endcase

        if (rb.ssb) begin
          code = window_ssb_layers[l] ? CODE_PILOT : (rb.in_alloc ? CODE_RESERVED : CODE_EMPTY);
        end else if (nzp) begin
          code = window_nzp_layers[l] ? CODE_PILOT : (rb.in_alloc ? CODE_RESERVED : CODE_EMPTY);
        end else if (~rb.in_alloc) begin
          code = CODE_EMPTY;
        end else if (2'(l) > rb.layers) begin
          code = CODE_RESERVED;
        end else if (zp | rb.rate_match) begin
          code = CODE_RESERVED;
        end else if (window_dmrs) begin
          code = own_group ? CODE_PILOT : (nodata_group ? CODE_RESERVED : CODE_DATA);
        end else if (ptrs_here) begin
          code = (l == 0) ? CODE_PILOT : CODE_RESERVED;
        end else begin
          code = CODE_DATA;
        end
        codes[(l * P + p) * 2 +: 2] = code;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      e_valid <= 1'b0;
    end else if (advance) begin
      e_valid <= e1_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (advance & e1_valid) begin
      e_code <= codes;
      e_first <= e1_first;
      e_last <= e1_last;
      e_index <= e1_index;
      e_half <= e1_half;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // checks

  assert property (@(posedge gclk) disable iff (rst) !(fetch_return & (queue_count == 3'(QUEUE_DEPTH)) & ~queue_pop));
  assert property (@(posedge gclk) disable iff (rst) !(r5_valid & (rb_fifo_count == 4'(RB_FIFO_DEPTH)) & (rb_pop == 2'd0)));
  assert property (@(posedge gclk) disable iff (rst) !(walk_start & ~window_active & (rb_fifo_count != 4'd0)));

  // ---------------------------------------------------------------------------------------------
  // clock enable

  assign clock_enable = (walk_state != WALK_IDLE) | cs_valid
                      | alloc_rd_en | fetch_return
                      | r2_valid | r3_valid | r4_valid | r5_valid | (rb_fifo_count != 4'd0)
                      | window_active | e1_valid | e_valid
                      | (port_state != PORT_IDLE) | bm_req | macro_ce;

endmodule

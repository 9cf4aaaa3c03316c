// Descriptor table of the front end.
// Descriptors are captured at the port, checked in order and written into the table half that is being
// filled, while the expander reads the current half. A header opens a half and the count descriptors
// after it close it, so the two halves are filled and released in arrival order. The header fields and
// the bitmap use of each half stay in registers, and only accepted allocations go into the macro.
module rem_desc_table
  import rem_pkg::*;
(
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst,
  output logic        clock_enable,

  input  logic [63:0] desc_data,
  input  logic        desc_valid,
  output logic        desc_ready,

  output logic        cs_valid,
  output logic [3:0]  cs_cell,
  output logic [3:0]  cs_symbol,
  output logic        cs_bank,
  output logic [3:0]  cs_flags,
  output logic [5:0]  cs_count,
  input  logic        alloc_rd_en,
  input  logic [5:0]  alloc_rd_index,
  output logic [63:0] alloc_rd_data,
  input  logic        cs_release,

  output logic [24:0] bitmap_in_use,
  output logic        desc_error,
  output logic [1:0]  held_count
);

  localparam logic [8:0] LAST_RB = 9'd272;
  localparam logic [4:0] LAST_BITMAP = 5'd24;

  typedef enum logic [1:0] {
    HALF_FREE,
    HALF_FILLING,
    HALF_COMPLETE
  } half_state_t;

  // port capture
  logic [63:0] capture_data;
  logic        capture_valid;
  logic        capture_move;

  // check state of the cell-symbol being filled
  logic [5:0]  remaining;
  logic [8:0]  prev_last_rb;
  logic        prev_valid;

  // halves
  half_state_t half_state [2];
  half_state_t half_state_next [2];
  logic        fill_half;
  logic        current_half;
  logic [3:0]  header_cell [2];
  logic [3:0]  header_symbol [2];
  logic        header_bank [2];
  logic [3:0]  header_flags [2];
  logic [5:0]  accepted [2];
  logic [24:0] bitmap_mask [2];
  logic [24:0] bitmap_mask_next [2];

  // descriptor fields
  logic        is_header;
  logic [5:0]  header_count;
  logic [8:0]  first_rb;
  logic [8:0]  last_rb;
  logic [4:0]  bitmap;
  logic        bitmap_en;
  logic        alloc_bad;
  logic        expect_header;
  logic        last_of_symbol;

  assign is_header = capture_data[63];
  assign header_count = capture_data[13:8];
  assign first_rb = capture_data[8:0];
  assign last_rb = capture_data[24:16];
  assign bitmap = capture_data[48:44];
  assign bitmap_en = capture_data[49];
  assign expect_header = (remaining == 6'd0);
  assign last_of_symbol = (remaining == 6'd1);

  assign alloc_bad = is_header
                   | (first_rb > last_rb)
                   | (last_rb > LAST_RB)
                   | (prev_valid & (first_rb <= prev_last_rb))
                   | (bitmap_en & (bitmap > LAST_BITMAP));

  // actions on the captured descriptor
  logic open_header;
  logic write_alloc;
  logic close_half;
  logic drop;

  assign open_header = capture_valid & expect_header & is_header & (half_state[fill_half] == HALF_FREE);
  assign write_alloc = capture_valid & ~expect_header & ~alloc_bad & ~alloc_rd_en;
  assign drop = capture_valid & (expect_header ? ~is_header : alloc_bad);
  assign close_half = (open_header & (header_count == 6'd0))
                    | ((write_alloc | (drop & ~expect_header)) & last_of_symbol);
  assign capture_move = open_header | write_alloc | drop;

  always_ff @(posedge clk) begin
    if (desc_ready) begin
      capture_data <= desc_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= (capture_valid & ~capture_move) | (desc_valid & desc_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_error <= 1'b0;
    end else begin
      desc_error <= drop;
    end
  end

  // check state
  always_ff @(posedge gclk) begin
    if (rst) begin
      remaining <= 6'd0;
      prev_valid <= 1'b0;
    end else if (open_header) begin
      remaining <= header_count;
      prev_valid <= 1'b0;
    end else if (write_alloc | (drop & ~expect_header)) begin
      remaining <= remaining - 6'd1;
      if (write_alloc) begin
        prev_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (write_alloc) begin
      prev_last_rb <= last_rb;
    end
  end

  // half states
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_state_next[h] = half_state[h];
      if (cs_release & (current_half == h[0])) begin
        half_state_next[h] = HALF_FREE;
      end
      if (fill_half == h[0]) begin
        if (close_half) begin
          half_state_next[h] = HALF_COMPLETE;
        end else if (open_header) begin
          half_state_next[h] = HALF_FILLING;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      half_state[0] <= HALF_FREE;
      half_state[1] <= HALF_FREE;
      fill_half <= 1'b0;
      current_half <= 1'b0;
    end else begin
      half_state[0] <= half_state_next[0];
      half_state[1] <= half_state_next[1];
      if (close_half) begin
        fill_half <= ~fill_half;
      end
      if (cs_release) begin
        current_half <= ~current_half;
      end
    end
  end

  // header fields and accepted counts
  always_ff @(posedge gclk) begin
    for (int h = 0; h < 2; h++) begin
      if (open_header & (fill_half == h[0])) begin
        header_cell[h] <= capture_data[3:0];
        header_symbol[h] <= capture_data[7:4];
        header_bank[h] <= capture_data[16];
        header_flags[h] <= capture_data[23:20];
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int h = 0; h < 2; h++) begin
      if (rst) begin
        accepted[h] <= 6'd0;
      end else if (fill_half == h[0]) begin
        if (open_header) begin
          accepted[h] <= 6'd0;
        end else if (write_alloc) begin
          accepted[h] <= accepted[h] + 6'd1;
        end
      end
    end
  end

  // bitmap use
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      bitmap_mask_next[h] = bitmap_mask[h];
      if (cs_release & (current_half == h[0])) begin
        bitmap_mask_next[h] = 25'd0;
      end
      if (write_alloc & bitmap_en & (fill_half == h[0])) begin
        bitmap_mask_next[h][bitmap] = 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      bitmap_mask[0] <= 25'd0;
      bitmap_mask[1] <= 25'd0;
    end else begin
      bitmap_mask[0] <= bitmap_mask_next[0];
      bitmap_mask[1] <= bitmap_mask_next[1];
    end
  end

  assign bitmap_in_use = bitmap_mask[0] | bitmap_mask[1];

  // ready
  // desc_valid must not reach the ready register, so a beat is assumed in every cycle in which the ready
  // is high. The captured descriptor may then have to wait for a table cycle, and the ready stays low
  // in the next cycle: at most one descriptor every two cycles.
  logic both_complete_next;

  assign both_complete_next = (half_state_next[0] == HALF_COMPLETE) & (half_state_next[1] == HALF_COMPLETE);

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= ~desc_ready & ~(capture_valid & ~capture_move) & ~both_complete_next;
    end
  end

  // table macro, expander reads first
  logic       sram_ce;
  logic       sram_we;
  logic [6:0] sram_addr;

  assign sram_ce = alloc_rd_en | write_alloc;
  assign sram_we = write_alloc;
  assign sram_addr = alloc_rd_en ? {current_half, alloc_rd_index} : {fill_half, accepted[fill_half]};

  rem_sram_128x64 u_sram (
    .clk   (gclk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (capture_data),
    .rdata (alloc_rd_data)
  );

  // current cell-symbol
  assign cs_valid = (half_state[current_half] == HALF_COMPLETE);
  assign cs_cell = header_cell[current_half];
  assign cs_symbol = header_symbol[current_half];
  assign cs_bank = header_bank[current_half];
  assign cs_flags = header_flags[current_half];
  assign cs_count = accepted[current_half];

  assign held_count = {1'b0, half_state[0] != HALF_FREE} + {1'b0, half_state[1] != HALF_FREE};

  // checks
  assert property (@(posedge gclk) disable iff (rst) !(cs_release & ~cs_valid));
  assert property (@(posedge gclk) disable iff (rst) !(alloc_rd_en & ~cs_valid));

  assign clock_enable = capture_valid | cs_release | alloc_rd_en;

endmodule

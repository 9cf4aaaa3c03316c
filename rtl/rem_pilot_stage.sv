// Pilot staging of the front end.
// Pilot beats pass the port register into a ring of six beats, held as sixteen banks of values. The head
// window takes its pilot count of values from the read pointer through a bank multiplexer and a rotation,
// and the result is registered as pil_window when the window is taken, in the same stage as the lanes' E4.
module rem_pilot_stage
  import rem_pkg::*;
(
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst,
  output logic         clock_enable,

  input  logic [255:0] pil_data,
  input  logic         pil_valid,
  input  logic         pil_last,
  output logic         pil_ready,

  input  logic         win_valid,
  input  logic         win_take,
  input  logic [4:0]   win_pilot_count,
  input  logic         win_first,
  input  logic         win_last,
  output logic         pilot_ready,

  output logic [255:0] pil_window,
  output logic         pil_error
);

  localparam int W = SYMBOL_BITS;
  localparam int VALUES = PILOT_BEAT_VALUES;
  localparam int SLOTS = PILOT_RING_BEATS;

  function automatic logic [2:0] slot_step(input logic [2:0] slot, input logic [1:0] step);
    logic [3:0] sum;
    sum = {1'b0, slot} + {2'b0, step};
    if (sum >= 4'(SLOTS)) begin
      sum = sum - 4'(SLOTS);
    end
    return sum[2:0];
  endfunction

  // ---------------------------------------------------------------------------------------------
  // port register and ready

  logic [VALUES*W-1:0] port_data;
  logic                port_last;
  logic                port_valid;
  logic [2:0]          beat_count;
  logic [3:0]          beats_held;

  always_ff @(posedge clk) begin
    port_data <= pil_data;
    port_last <= pil_last;
  end

  // As in the lanes, the ready register does not see this cycle's read, and it rises only while a beat
  // is offered.
  assign beats_held = {1'b0, beat_count} + {3'b0, port_valid} + {3'b0, pil_ready};

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      pil_ready <= 1'b0;
    end else begin
      port_valid <= pil_ready & pil_valid;
      pil_ready <= pil_valid & (beats_held < 4'(SLOTS));
    end
  end

  // ---------------------------------------------------------------------------------------------
  // staging ring

  logic [VALUES*W-1:0] slot_data [SLOTS];
  logic [SLOTS-1:0]    slot_last;
  logic [2:0]          write_slot;

  // The read pointer is held twice. read_select (one-hot slot) and read_offset steer the bank read and
  // the rotation, while read_slot and left (values left in the beat, less one) serve the control, so that
  // the ready and pointer logic stay clear of the datapath fanout. No bit is common to both copies, so
  // synthesis keeps them apart.
  logic [2:0]          read_slot;
  logic [3:0]          left;
  logic [SLOTS-1:0]    read_select;
  logic [3:0]          read_offset;
  logic                ended;
  logic                took;
  logic                flushing;
  logic                symbol_error;

  always_ff @(posedge gclk) begin
    if (port_valid) begin
      slot_data[write_slot] <= port_data;
      slot_last[write_slot] <= port_last;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // head window against the ring

  logic [2:0] slot_after;
  logic [2:0] slot_after_two;
  logic       cur_valid;
  logic       next_valid;
  logic       cur_last;
  logic       next_last;
  logic [5:0] left_after;
  logic       spans;
  logic       exhausts;

  assign slot_after = slot_step(read_slot, 2'd1);
  assign slot_after_two = slot_step(read_slot, 2'd2);
  assign cur_valid = (beat_count != 3'd0);
  assign next_valid = (beat_count > 3'd1);
  assign cur_last = slot_last[read_slot];
  assign next_last = slot_last[slot_after];
  assign left_after = {2'b0, left} - {1'b0, win_pilot_count};
  assign spans = left_after[5] & ~(&left_after);
  assign exhausts = &left_after;

  always_comb begin
    if (flushing) begin
      pilot_ready = 1'b0;
    end else if (ended) begin
      pilot_ready = 1'b1;
    end else if (spans) begin
      pilot_ready = cur_valid & (next_valid | cur_last);
    end else if (win_pilot_count != 5'd0) begin
      pilot_ready = cur_valid;
    end else begin
      pilot_ready = cur_valid | ~win_last | took;
    end
  end

  // Read step of a taken window. A marker beat that runs out ends the stream for the cell-symbol, and
  // the rest is zero. At the last window the pointer moves to the next cell-symbol's first beat, and a
  // missing marker leaves the unit flushing beats up to and including it.
  logic [1:0] take_advance;
  logic [3:0] take_left;
  logic [3:0] take_offset;
  logic       take_ended;
  logic       take_took;
  logic       take_flush;
  logic       take_short;
  logic       take_long;
  logic       partial_last;

  always_comb begin
    take_advance = 2'd0;
    take_left = left_after[3:0];
    take_ended = ended;
    take_short = 1'b0;
    take_long = 1'b0;
    take_flush = 1'b0;
    take_took = took | (win_pilot_count != 5'd0);
    partial_last = spans ? next_last : cur_last;

    if (ended) begin
      take_left = left;
      take_short = (win_pilot_count != 5'd0);
    end else if (spans) begin
      take_advance = 2'd1;
      if (cur_last) begin
        take_left = '1;
        take_ended = 1'b1;
        take_short = 1'b1;
      end
    end else if (exhausts) begin
      take_advance = 2'd1;
      take_left = '1;
      take_ended = cur_last;
    end

    if (win_last & ~take_ended) begin
      if (take_left != '1) begin
        take_advance = take_advance + 2'd1;
        take_left = '1;
        take_long = ~partial_last;
        take_flush = ~partial_last;
      end else if (take_took) begin
        take_long = 1'b1;
        take_flush = 1'b1;
      end else begin
        take_advance = 2'd1;
        take_long = ~cur_last;
        take_flush = ~cur_last;
      end
    end
    if (win_last) begin
      take_ended = 1'b0;
      take_took = 1'b0;
    end

    take_offset = ~take_left;
  end

  // ---------------------------------------------------------------------------------------------
  // pointer and cell-symbol state

  logic             flush_drop;
  logic [2:0]       take_slot;
  logic [2:0]       hold_slot;
  logic [2:0]       take_count;
  logic [2:0]       hold_count;
  logic [SLOTS-1:0] select_after;
  logic [SLOTS-1:0] select_after_two;
  logic [SLOTS-1:0] take_select;
  logic [SLOTS-1:0] hold_select;

  // win_take arrives late, so it only selects between two prepared next states
  assign flush_drop = flushing & cur_valid;
  assign take_count = beat_count - {1'b0, take_advance} + {2'b0, port_valid};
  assign hold_count = beat_count - {2'b0, flush_drop} + {2'b0, port_valid};
  assign hold_slot = flush_drop ? slot_after : read_slot;
  assign select_after = {read_select[SLOTS-2:0], read_select[SLOTS-1]};
  assign select_after_two = {read_select[SLOTS-3:0], read_select[SLOTS-1:SLOTS-2]};
  assign hold_select = flush_drop ? select_after : read_select;

  always_comb begin
    case (take_advance)
      2'd1: take_slot = slot_after;
      2'd2: take_slot = slot_after_two;
      default: take_slot = read_slot;
    endcase
    case (take_advance)
      2'd1: take_select = select_after;
      2'd2: take_select = select_after_two;
      default: take_select = read_select;
    endcase
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      write_slot <= 3'd0;
      read_slot <= 3'd0;
      read_select <= SLOTS'(1);
      read_offset <= 4'd0;
      left <= '1;
      beat_count <= 3'd0;
      ended <= 1'b0;
      took <= 1'b0;
      flushing <= 1'b0;
      symbol_error <= 1'b0;
      pil_error <= 1'b0;
    end else begin
      if (port_valid) begin
        write_slot <= slot_step(write_slot, 2'd1);
      end
      beat_count <= win_take ? take_count : hold_count;
      read_slot <= win_take ? take_slot : hold_slot;
      read_select <= win_take ? take_select : hold_select;

      if (win_take) begin
        read_offset <= take_offset;
        left <= take_left;
        ended <= take_ended;
        took <= take_took;
        flushing <= take_flush;
        symbol_error <= ~win_last & (symbol_error | take_short);
      end else if (flush_drop & cur_last) begin
        flushing <= 1'b0;
      end

      // one pulse per cell-symbol
      pil_error <= win_take & (take_short | take_long) & ~symbol_error;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // bank read, rotation and zero fill

  logic [VALUES*W-1:0] bank_value;
  logic [VALUES*W-1:0] rotated;
  logic [VALUES*W-1:0] read_values;

  always_comb begin
    for (int b = 0; b < VALUES; b++) begin
      logic [SLOTS-1:0] select;
      select = (4'(b) >= read_offset) ? read_select : select_after;
      bank_value[b * W +: W] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        bank_value[b * W +: W] = bank_value[b * W +: W] | ({W{select[k]}} & slot_data[k][b * W +: W]);
      end
    end
  end

  // rotate right by the offset, one stage per offset bit
  always_comb begin
    rotated = bank_value;
    for (int i = 0; i < $bits(read_offset); i++) begin
      if (read_offset[i]) begin
        rotated = (rotated >> ((1 << i) * W)) | (rotated << ((VALUES - (1 << i)) * W));
      end
    end
  end

  always_comb begin
    for (int j = 0; j < VALUES; j++) begin
      logic wraps;
      logic kept;
      wraps = ({1'b0, read_offset} >= 5'(VALUES - j));
      kept = ~ended & (5'(j) < win_pilot_count) & ~(cur_last & wraps);
      read_values[j * W +: W] = rotated[j * W +: W] & {W{kept}};
    end
  end

  // pil_window loads on every front-end clock, so it holds the taken window's pilots in the cycle after
  // win_take, which is when the lanes read it. This keeps win_take off the enables of 256 flops.
  always_ff @(posedge gclk) begin
    pil_window <= read_values;
  end

  assign clock_enable = pil_ready | port_valid | win_valid | flush_drop | pil_error;

  // ---------------------------------------------------------------------------------------------
  // checks

  always_ff @(posedge gclk) begin
    if (!rst && win_take) begin
      assert (win_pilot_count <= 5'(VALUES));
      if (win_first) begin
        assert (!took && !ended && !flushing);
      end
    end
  end

endmodule

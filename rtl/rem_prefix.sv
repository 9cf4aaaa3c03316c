// Prefix count and window FIFO.
// Each window from the expander passes two stages: pilot counts per position, then the pilots preceding
// each position in stream order and the overflow rule, which turns the pilots of a grid word after its
// sixteenth into reserved positions. The window then waits in a three-entry FIFO in front of the head
// register. The data and pilot indices are formed as a window moves into the head register, so the FIFO
// holds only the codes and the pilots preceding each position.
module rem_prefix
  import rem_pkg::*;
(
  input  logic                          clk,
  input  logic                          gclk,
  input  logic                          rst,
  output logic                          clock_enable,

  input  logic                          e_valid,
  output logic                          e_ready,
  input  logic [LAYERS*POSITIONS*2-1:0] e_code,
  input  logic                          e_first,
  input  logic                          e_last,
  input  logic [9:0]                    e_index,
  input  logic                          e_half,
  output logic                          pilot_overflow,

  output logic                          win_valid,
  output logic [LAYERS*POSITIONS*2-1:0] win_code,
  output logic [LAYERS*POSITIONS*3-1:0] win_data_index,
  output logic [LAYERS*4-1:0]           win_data_count,
  output logic [LAYERS*POSITIONS*4-1:0] win_pilot_index,
  output logic [4:0]                    win_pilot_count,
  output logic                          win_first,
  output logic                          win_last,
  output logic [9:0]                    win_index,
  output logic                          win_half,
  input  logic [3:0]                    lane_ready,
  input  logic                          pilot_ready,
  output logic                          win_take
);

  localparam int P = POSITIONS;
  localparam int PAIRS = P / 2;
  localparam int QUADS = P / 4;
  localparam int CODE_BITS = LAYERS * P * 2;
  localparam int DEPTH = 3;
  localparam int ENTRY_BITS = CODE_BITS + P * 4 + 18;

  typedef struct packed {
    logic [CODE_BITS-1:0] code;
    logic [P*4-1:0]       preceding;
    logic [4:0]           pilot_count;
    logic                 first;
    logic                 last;
    logic [9:0]           index;
    logic                 half;
  } entry_t;

  logic accept;

  assign accept = e_valid & e_ready;

  // ---------------------------------------------------------------------------------------------
  // P1: pilots per position, pair and quad of positions

  logic                 p1_valid;
  logic [CODE_BITS-1:0] p1_code;
  logic                 p1_first;
  logic                 p1_last;
  logic [9:0]           p1_index;
  logic                 p1_half;
  logic [P*3-1:0]       p1_position;
  logic [PAIRS*4-1:0]   p1_pair;
  logic [QUADS*5-1:0]   p1_quad;
  logic [P*3-1:0]       position_pilots;
  logic [PAIRS*4-1:0]   pair_pilots;
  logic [QUADS*5-1:0]   quad_pilots;

  always_comb begin
    for (int p = 0; p < P; p++) begin
      logic [2:0] sum;
      sum = 3'd0;
      for (int l = 0; l < LAYERS; l++) begin
        sum = sum + {2'b0, e_code[(l * P + p) * 2 +: 2] == CODE_PILOT};
      end
      position_pilots[p * 3 +: 3] = sum;
    end
    for (int j = 0; j < PAIRS; j++) begin
      pair_pilots[j * 4 +: 4] = {1'b0, position_pilots[2 * j * 3 +: 3]} + {1'b0, position_pilots[(2 * j + 1) * 3 +: 3]};
    end
    for (int i = 0; i < QUADS; i++) begin
      quad_pilots[i * 5 +: 5] = {1'b0, pair_pilots[2 * i * 4 +: 4]} + {1'b0, pair_pilots[(2 * i + 1) * 4 +: 4]};
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= accept;
    end
  end

  always_ff @(posedge gclk) begin
    p1_code <= e_code;
    p1_first <= e_first;
    p1_last <= e_last;
    p1_index <= e_index;
    p1_half <= e_half;
    p1_position <= position_pilots;
    p1_pair <= pair_pilots;
    p1_quad <= quad_pilots;
  end

  // ---------------------------------------------------------------------------------------------
  // P2: pilots preceding each position and the overflow rule
  // At four positions a grid word is an even window and the odd window after it. The even window has
  // at most 16 pilots, so only the odd one can overflow, counting on from the even window's total.

  logic [4:0]           even_pilots;
  logic [4:0]           word_base;
  logic [P*5-1:0]       preceding;
  logic [5:0]           total;
  logic [CODE_BITS-1:0] kept_code;
  logic                 overflow;
  logic [4:0]           kept_count;
  entry_t               stored;

  assign word_base = ((P == 4) && p1_index[0]) ? even_pilots : 5'd0;

  always_comb begin
    total = 6'd0;
    for (int i = 0; i < QUADS; i++) begin
      total = total + {1'b0, p1_quad[i * 5 +: 5]};
    end
    for (int p = 0; p < P; p++) begin
      logic [4:0] sum;
      sum = 5'd0;
      for (int i = 0; i < p / 4; i++) begin
        sum = sum + p1_quad[i * 5 +: 5];
      end
      if ((p % 4) >= 2) begin
        sum = sum + {1'b0, p1_pair[(p / 2 - 1) * 4 +: 4]};
      end
      if ((p % 2) == 1) begin
        sum = sum + {2'b0, p1_position[(p - 1) * 3 +: 3]};
      end
      preceding[p * 5 +: 5] = sum;
    end
  end

  // A pilot overflows when 16 or more pilots of its grid word come before it. We compare the count
  // before the position against 16, 15, 14 and 13 and pick by the pilots on lower layers.
  always_comb begin
    overflow = 1'b0;
    kept_code = p1_code;
    for (int p = 0; p < P; p++) begin
      logic [5:0] word_preceding;
      logic [3:0] full;
      logic [1:0] lower;
      word_preceding = {1'b0, preceding[p * 5 +: 5]} + {1'b0, word_base};
      for (int j = 0; j < 4; j++) begin
        full[j] = (word_preceding >= 6'(16 - j));
      end
      lower = 2'd0;
      for (int l = 0; l < LAYERS; l++) begin
        if (p1_code[(l * P + p) * 2 +: 2] == CODE_PILOT) begin
          if (full[lower]) begin
            kept_code[(l * P + p) * 2 +: 2] = CODE_RESERVED;
            overflow = 1'b1;
          end
          lower = lower + 2'd1;
        end
      end
    end
    if ((total + {1'b0, word_base}) > 6'd16) begin
      kept_count = 5'd16 - word_base;
    end else begin
      kept_count = total[4:0];
    end
  end

  always_ff @(posedge gclk) begin
    if (p1_valid & ~p1_index[0]) begin
      even_pilots <= total[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pilot_overflow <= 1'b0;
    end else begin
      pilot_overflow <= p1_valid & overflow;
    end
  end

  logic [P*4-1:0] stored_preceding;

  always_comb begin
    for (int p = 0; p < P; p++) begin
      stored_preceding[p * 4 +: 4] = preceding[p * 5 +: 4];
    end
  end

  always_comb begin
    stored.code = kept_code;
    stored.preceding = stored_preceding;
    stored.pilot_count = kept_count;
    stored.first = p1_first;
    stored.last = p1_last;
    stored.index = p1_index;
    stored.half = p1_half;
  end

  // ---------------------------------------------------------------------------------------------
  // window FIFO
  // The read and write pointers are one-hot registers, so neither the late win_take nor a pointer
  // decode sits in front of the storage selects.

  entry_t           fifo [DEPTH];
  logic [DEPTH-1:0] fifo_read;
  logic [DEPTH-1:0] fifo_write;
  logic [1:0]       fifo_count;
  logic [1:0]       fifo_count_next;
  logic             fifo_pop;
  logic [2:0]       occupancy_next;

  assign win_take = win_valid & (&lane_ready) & pilot_ready;
  assign fifo_pop = (fifo_count != 2'd0) & (~win_valid | win_take);
  assign fifo_count_next = fifo_count + {1'b0, p1_valid} - {1'b0, fifo_pop};
  assign occupancy_next = {1'b0, fifo_count_next} + {2'b0, accept};

  always_ff @(posedge gclk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (p1_valid & fifo_write[i]) begin
        fifo[i] <= stored;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      fifo_read <= DEPTH'(1);
      fifo_write <= DEPTH'(1);
      fifo_count <= 2'd0;
    end else begin
      if (p1_valid) begin
        fifo_write <= {fifo_write[DEPTH-2:0], fifo_write[DEPTH-1]};
      end
      if (fifo_pop) begin
        fifo_read <= {fifo_read[DEPTH-2:0], fifo_read[DEPTH-1]};
      end
      fifo_count <= fifo_count_next;
    end
  end

  // Every window accepted while e_ready is high has a FIFO entry, counting the one still in P1.
  always_ff @(posedge gclk) begin
    if (rst) begin
      e_ready <= 1'b1;
    end else begin
      e_ready <= (occupancy_next < 3'(DEPTH));
    end
  end

  // ---------------------------------------------------------------------------------------------
  // head register with data and pilot indices

  entry_t                      head;
  logic [LAYERS*P*3-1:0]       data_index;
  logic [LAYERS*4-1:0]         data_count;
  logic [LAYERS*P*4-1:0]       pilot_index;
  logic [CODE_BITS-1:0]        head_code;
  logic [P*4-1:0]              head_preceding;

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (fifo[i] & {ENTRY_BITS{fifo_read[i]}});
    end
  end

  assign head_code = head.code;
  assign head_preceding = head.preceding;

  // data positions before each position, summed by pairs and quads as in P1
  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      logic [P-1:0]       data;
      logic [PAIRS*2-1:0] pair;
      logic [QUADS*3-1:0] quad;
      logic [3:0]         count;
      for (int p = 0; p < P; p++) begin
        data[p] = (head_code[(l * P + p) * 2 +: 2] == CODE_DATA);
      end
      for (int j = 0; j < PAIRS; j++) begin
        pair[j * 2 +: 2] = {1'b0, data[2 * j]} + {1'b0, data[2 * j + 1]};
      end
      for (int i = 0; i < QUADS; i++) begin
        quad[i * 3 +: 3] = {1'b0, pair[2 * i * 2 +: 2]} + {1'b0, pair[(2 * i + 1) * 2 +: 2]};
      end
      count = 4'd0;
      for (int i = 0; i < QUADS; i++) begin
        count = count + {1'b0, quad[i * 3 +: 3]};
      end
      data_count[l * 4 +: 4] = count;
      for (int p = 0; p < P; p++) begin
        logic [2:0] sum;
        sum = 3'd0;
        for (int i = 0; i < p / 4; i++) begin
          sum = sum + quad[i * 3 +: 3];
        end
        if ((p % 4) >= 2) begin
          sum = sum + {1'b0, pair[(p / 2 - 1) * 2 +: 2]};
        end
        if ((p % 2) == 1) begin
          sum = sum + {2'b0, data[p - 1]};
        end
        data_index[(l * P + p) * 3 +: 3] = sum;
      end
    end
    for (int p = 0; p < P; p++) begin
      logic [3:0] index;
      index = head_preceding[p * 4 +: 4];
      for (int l = 0; l < LAYERS; l++) begin
        pilot_index[(l * P + p) * 4 +: 4] = index;
        index = index + {3'b0, head_code[(l * P + p) * 2 +: 2] == CODE_PILOT};
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      win_valid <= 1'b0;
    end else if (~win_valid | win_take) begin
      win_valid <= (fifo_count != 2'd0);
    end
  end

  always_ff @(posedge gclk) begin
    if (fifo_pop) begin
      win_code <= head.code;
      win_data_index <= data_index;
      win_data_count <= data_count;
      win_pilot_index <= pilot_index;
      win_pilot_count <= head.pilot_count;
      win_first <= head.first;
      win_last <= head.last;
      win_index <= head.index;
      win_half <= head.half;
    end
  end

  // checks
  assert property (@(posedge gclk) disable iff (rst) !(p1_valid & (fifo_count == 2'(DEPTH)) & ~fifo_pop));
  assert property (@(posedge gclk) disable iff (rst) !(accept & (occupancy_next > 3'(DEPTH))));

  assign clock_enable = e_valid | p1_valid | (fifo_count != 2'd0) | win_valid;

endmodule

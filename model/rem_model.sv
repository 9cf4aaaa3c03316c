// Caminha-REM reference model
package rem_model;

  // grid geometry
  localparam int RBS = 273;
  localparam int SUBCARRIERS = RBS * 12;
  localparam int GRID_WORDS = 410;
  localparam int LAST_WORD = GRID_WORDS - 1;
  localparam int LAYERS = 4;
  localparam int LAYER_BEAT_VALUES = 8;
  localparam int PILOT_BEAT_VALUES = 16;
  localparam int WORD_PILOT_LIMIT = 16;

  // register map
  localparam logic [31:0] ID_VALUE = 32'h5245_4D01;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_PARAM = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_ERROR = 12'h003;
  localparam logic [11:0] ADDR_CFG = 12'h100;
  localparam logic [11:0] ADDR_BITMAP = 12'h400;
  localparam int CELLS = 16;
  localparam int BANKS = 2;
  localparam int BITMAPS = 25;
  localparam int BITMAP_ENTRIES = 128;

  // ERROR bits
  localparam int ERR_PIL = 4;
  localparam int ERR_DESC = 5;
  localparam int ERR_OVERFLOW = 6;
  localparam logic [31:0] ERROR_MASK = 32'h0000_007F;

  typedef enum logic [1:0] {
    CODE_EMPTY,
    CODE_DATA,
    CODE_PILOT,
    CODE_RESERVED
  } code_e;

  typedef enum int {
    REG_NONE,
    REG_ID,
    REG_PARAM,
    REG_STATUS,
    REG_ERROR,
    REG_CFG,
    REG_BITMAP
  } reg_kind_e;

  typedef struct {
    bit       dmrs_type;
    bit       ptrs_k4;
    int       ptrs_offset;
    int       ssb_first_rb;
    bit [3:0] ssb_layers;
    int       csi_first_rb;
    int       csi_last_rb;
    bit [3:0] nzp_layers;
    bit [11:0] nzp_mask;
    bit [11:0] zp_mask;
  } bank_t;

  typedef struct {
    int cell_number;
    int symbol;
    int count;
    int bank;
    bit dmrs;
    bit ptrs;
    bit csirs;
    bit ssb;
  } header_t;

  typedef struct {
    int first_rb;
    int last_rb;
    int layers;
    int nodata;
    bit ptrs_en;
    int bitmap;
    bit bitmap_en;
  } alloc_t;

  // descriptor encoding
  function automatic logic [63:0] header_word(header_t h);
    logic [63:0] w;
    w = '0;
    w[63] = 1'b1;
    w[3:0] = h.cell_number[3:0];
    w[7:4] = h.symbol[3:0];
    w[13:8] = h.count[5:0];
    w[16] = h.bank[0];
    w[20] = h.dmrs;
    w[21] = h.ptrs;
    w[22] = h.csirs;
    w[23] = h.ssb;
    return w;
  endfunction

  function automatic header_t header_fields(logic [63:0] w);
    header_t h;
    h.cell_number = int'(w[3:0]);
    h.symbol = int'(w[7:4]);
    h.count = int'(w[13:8]);
    h.bank = int'(w[16]);
    h.dmrs = w[20];
    h.ptrs = w[21];
    h.csirs = w[22];
    h.ssb = w[23];
    return h;
  endfunction

  function automatic logic [63:0] alloc_word(alloc_t a);
    logic [63:0] w;
    w = '0;
    w[8:0] = a.first_rb[8:0];
    w[24:16] = a.last_rb[8:0];
    w[33:32] = a.layers[1:0];
    w[37:36] = a.nodata[1:0];
    w[40] = a.ptrs_en;
    w[48:44] = a.bitmap[4:0];
    w[49] = a.bitmap_en;
    return w;
  endfunction

  function automatic alloc_t alloc_fields(logic [63:0] w);
    alloc_t a;
    a.first_rb = int'(w[8:0]);
    a.last_rb = int'(w[24:16]);
    a.layers = int'(w[33:32]);
    a.nodata = int'(w[37:36]);
    a.ptrs_en = w[40];
    a.bitmap = int'(w[48:44]);
    a.bitmap_en = w[49];
    return a;
  endfunction

  // configuration registers
  function automatic logic [31:0] cfg_mask(int index);
    case (index)
      0: return 32'hF1FF_0F11;
      1: return 32'hF1FF_01FF;
      2: return 32'h0FFF_0FFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bank_t bank_fields(logic [31:0] cfg0, logic [31:0] cfg1, logic [31:0] cfg2);
    bank_t b;
    b.dmrs_type = cfg0[0];
    b.ptrs_k4 = cfg0[4];
    b.ptrs_offset = int'(cfg0[11:8]);
    b.ssb_first_rb = int'(cfg0[24:16]);
    b.ssb_layers = cfg0[31:28];
    b.csi_first_rb = int'(cfg1[8:0]);
    b.csi_last_rb = int'(cfg1[24:16]);
    b.nzp_layers = cfg1[31:28];
    b.nzp_mask = cfg2[11:0];
    b.zp_mask = cfg2[27:16];
    return b;
  endfunction

  function automatic logic [31:0] cfg_word(bank_t b, int index);
    logic [31:0] w;
    w = '0;
    case (index)
      0: begin
        w[0] = b.dmrs_type;
        w[4] = b.ptrs_k4;
        w[11:8] = b.ptrs_offset[3:0];
        w[24:16] = b.ssb_first_rb[8:0];
        w[31:28] = b.ssb_layers;
      end
      1: begin
        w[8:0] = b.csi_first_rb[8:0];
        w[24:16] = b.csi_last_rb[8:0];
        w[31:28] = b.nzp_layers;
      end
      default: begin
        w[11:0] = b.nzp_mask;
        w[27:16] = b.zp_mask;
      end
    endcase
    return w;
  endfunction

  function automatic logic [11:0] cfg_addr(int cell_number, int bank, int index);
    return ADDR_CFG + 12'(8 * cell_number + 4 * bank + index);
  endfunction

  function automatic logic [11:0] bitmap_addr(int entry, int half);
    return ADDR_BITMAP + 12'(2 * entry + half);
  endfunction

  function automatic reg_kind_e decode(logic [11:0] addr, output int cell_number, output int bank,
                                       output int index);
    cell_number = 0;
    bank = 0;
    index = 0;
    if (addr == ADDR_ID) return REG_ID;
    if (addr == ADDR_PARAM) return REG_PARAM;
    if (addr == ADDR_STATUS) return REG_STATUS;
    if (addr == ADDR_ERROR) return REG_ERROR;
    if (addr >= ADDR_CFG && addr < ADDR_CFG + 12'(8 * CELLS)) begin
      cell_number = int'(addr - ADDR_CFG) / 8;
      bank = (int'(addr - ADDR_CFG) / 4) % 2;
      index = int'(addr - ADDR_CFG) % 4;
      if (index == 3) return REG_NONE;
      return REG_CFG;
    end
    if (addr >= ADDR_BITMAP && addr < ADDR_BITMAP + 12'(2 * BITMAP_ENTRIES)) begin
      index = int'(addr - ADDR_BITMAP) / 2;
      bank = int'(addr - ADDR_BITMAP) % 2;
      return REG_BITMAP;
    end
    return REG_NONE;
  endfunction

  // Small deterministic generator shared by the stimulus and the padding values. It is
  // kept apart from $urandom so that a run repeats exactly on RTL and on netlists.
  class rem_rng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
      void'(next());
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % longint'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [15:0] value();
      logic [15:0] v;
      v = 16'(next() >> 20);
      if (v == 0) v = 16'h0101;
      return v;
    endfunction

    function logic [31:0] word32();
      return 32'(next() >> 16);
    endfunction
  endclass

  // Register state as software sees it. STATUS and ERROR depend on timing and are
  // judged by the testbench.
  class rem_registers;
    logic [31:0] cfg[CELLS][BANKS][3];
    logic [63:0] bitmap[BITMAP_ENTRIES];
    bit          bitmap_known[BITMAP_ENTRIES];
    logic [31:0] hold;
    bit          hold_known;
    int          positions;

    function new(int positions);
      this.positions = positions;
      foreach (bitmap_known[e]) bitmap_known[e] = 0;
      hold_known = 0;
      core_reset();
    endfunction

    function void core_reset();
      foreach (cfg[c, b, i]) cfg[c][b][i] = '0;
      hold = '0;
      hold_known = 0;
    endfunction

    function bank_t bank(int cell_number, int b);
      return bank_fields(cfg[cell_number][b][0], cfg[cell_number][b][1], cfg[cell_number][b][2]);
    endfunction

    function bit bitmap_bit(int index, int rb);
      return bitmap[5 * index + rb / 64][rb % 64];
    endfunction

    function bit bitmap_ready(int index);
      for (int e = 5 * index; e < 5 * index + 5; e++)
        if (!bitmap_known[e]) return 0;
      return 1;
    endfunction

    // Expected response of a read: care marks the bits that can be judged here.
    function void read(logic [11:0] addr, output logic [31:0] value, output logic [31:0] care,
                       output bit err);
      int c, b, i;
      reg_kind_e kind;
      kind = decode(addr, c, b, i);
      value = '0;
      care = '1;
      err = 0;
      case (kind)
        REG_ID: value = ID_VALUE;
        REG_PARAM: value = 32'(positions);
        REG_STATUS: care = 32'hFFFF_FFC0;
        REG_ERROR: care = ~ERROR_MASK;
        REG_CFG: value = cfg[c][b][i];
        REG_BITMAP: begin
          if (bitmap_known[i]) value = b ? bitmap[i][63:32] : bitmap[i][31:0];
          else care = '0;
        end
        default: err = 1;
      endcase
    endfunction

    // Applies a write that was acknowledged. refused tells whether a descriptor held in
    // the table named the bitmap at the time.
    function void write(logic [11:0] addr, logic [31:0] data, bit refused, output bit err);
      int c, b, i;
      reg_kind_e kind;
      kind = decode(addr, c, b, i);
      err = 0;
      case (kind)
        REG_CFG: cfg[c][b][i] = data & cfg_mask(i);
        REG_BITMAP: begin
          if (b == 0) begin
            hold = data;
            hold_known = 1;
          end else if (refused) begin
            err = 1;
          end else begin
            bitmap[i] = {data, hold};
            bitmap_known[i] = hold_known;
          end
        end
        REG_NONE: err = 1;
        default: ;
      endcase
    endfunction
  endclass

  // Stream framing of a cell-symbol: 0 sends exactly the expected beats, a negative
  // number moves the marker that many beats early, a positive one adds that many beats.
  class cell_symbol;
    int id;
    logic [63:0] words[$];
    header_t     header;
    alloc_t      allocs[$];
    bank_t       cfg;
    logic [63:0] bitmap[BITMAPS * 5];
    bit [6:0]    errors;

    code_e       codes[LAYERS][SUBCARRIERS];
    int          data_count[LAYERS];
    int          pilot_count;
    bit          overflow;

    logic [15:0] data_values[LAYERS][$];
    logic [15:0] pilot_values[$];
    int          layer_shift[LAYERS];
    int          pilot_shift;
    logic [127:0] layer_beats[LAYERS][$];
    bit           layer_lasts[LAYERS][$];
    logic [255:0] pilot_beats[$];
    bit           pilot_lasts[$];

    logic [127:0] grid[LAYERS][GRID_WORDS];

    function new(int id);
      this.id = id;
      errors = '0;
      pilot_shift = 0;
      foreach (layer_shift[l]) layer_shift[l] = 0;
    endfunction

    function logic [7:0] tuser();
      return {header.cell_number[3:0], header.symbol[3:0]};
    endfunction

    function string name();
      return $sformatf("cell-symbol %0d (cell %0d symbol %0d)", id, header.cell_number, header.symbol);
    endfunction

    // Descriptor checks. words holds any stray words before the header, the header and
    // exactly count words after it.
    function void parse();
      int position;
      int previous_last;
      position = 0;
      while (position < words.size() && !words[position][63]) begin
        errors[ERR_DESC] = 1;
        position++;
      end
      header = header_fields(words[position]);
      position++;
      allocs.delete();
      previous_last = -1;
      for (int n = 0; n < header.count; n++) begin
        logic [63:0] w;
        alloc_t a;
        bit fail;
        w = words[position + n];
        a = alloc_fields(w);
        fail = w[63] || a.first_rb > a.last_rb || a.last_rb > RBS - 1 ||
               a.first_rb <= previous_last || (a.bitmap_en && a.bitmap > BITMAPS - 1);
        if (fail) begin
          errors[ERR_DESC] = 1;
        end else begin
          allocs.push_back(a);
          previous_last = a.last_rb;
        end
      end
    endfunction

    function void set_bitmaps(rem_registers registers);
      for (int e = 0; e < BITMAPS * 5; e++) bitmap[e] = registers.bitmap[e];
    endfunction

    function bit bitmap_bit(int index, int rb);
      return bitmap[5 * index + rb / 64][rb % 64];
    endfunction

    function code_e rule(int k, int l, int owner);
      int rb, s, g;
      bit in_allocation;
      alloc_t a;
      rb = k / 12;
      s = k % 12;
      in_allocation = owner >= 0;
      if (in_allocation) a = allocs[owner];

      // SSB
      if (header.ssb && rb >= cfg.ssb_first_rb && rb <= cfg.ssb_first_rb + 19) begin
        if (cfg.ssb_layers[l]) return CODE_PILOT;
        return in_allocation ? CODE_RESERVED : CODE_EMPTY;
      end

      // NZP CSI-RS
      if (header.csirs && rb >= cfg.csi_first_rb && rb <= cfg.csi_last_rb && cfg.nzp_mask[s]) begin
        if (cfg.nzp_layers[l]) return CODE_PILOT;
        return in_allocation ? CODE_RESERVED : CODE_EMPTY;
      end

      if (!in_allocation) return CODE_EMPTY;
      if (l > a.layers) return CODE_RESERVED;

      // ZP CSI-RS and rate matching
      if (header.csirs && rb >= cfg.csi_first_rb && rb <= cfg.csi_last_rb && cfg.zp_mask[s])
        return CODE_RESERVED;
      if (a.bitmap_en && bitmap_bit(a.bitmap, rb)) return CODE_RESERVED;

      // DMRS
      if (header.dmrs) begin
        g = cfg.dmrs_type ? (s % 6) / 2 : s % 2;
        if (g == l / 2) return CODE_PILOT;
        if (g == 0 || (a.nodata == 2 && g == 1) || (a.nodata == 3 && g <= 2)) return CODE_RESERVED;
        return CODE_DATA;
      end

      // PTRS
      if (header.ptrs && a.ptrs_en && (rb - a.first_rb) % (cfg.ptrs_k4 ? 4 : 2) == 0 &&
          s == cfg.ptrs_offset)
        return l == 0 ? CODE_PILOT : CODE_RESERVED;

      return CODE_DATA;
    endfunction

    function void assign_codes();
      int owner[RBS];
      foreach (owner[rb]) owner[rb] = -1;
      foreach (allocs[n])
        for (int rb = allocs[n].first_rb; rb <= allocs[n].last_rb; rb++) owner[rb] = n;
      overflow = 0;
      for (int w = 0; w < GRID_WORDS; w++) begin
        int pilots;
        pilots = 0;
        for (int k = 8 * w; k < 8 * w + 8 && k < SUBCARRIERS; k++)
          for (int l = 0; l < LAYERS; l++) begin
            codes[l][k] = rule(k, l, owner[k / 12]);
            if (codes[l][k] == CODE_PILOT) begin
              pilots++;
              if (pilots > WORD_PILOT_LIMIT) begin
                codes[l][k] = CODE_RESERVED;
                overflow = 1;
              end
            end
          end
      end
      if (overflow) errors[ERR_OVERFLOW] = 1;
      pilot_count = 0;
      foreach (data_count[l]) data_count[l] = 0;
      for (int k = 0; k < SUBCARRIERS; k++)
        for (int l = 0; l < LAYERS; l++) begin
          if (codes[l][k] == CODE_DATA) data_count[l]++;
          if (codes[l][k] == CODE_PILOT) pilot_count++;
        end
    endfunction

    function int expected_beats(int n, int per_beat);
      return n == 0 ? 1 : (n + per_beat - 1) / per_beat;
    endfunction

    function void fill_values(rem_rng rng);
      for (int l = 0; l < LAYERS; l++) begin
        data_values[l].delete();
        repeat (data_count[l]) data_values[l].push_back(rng.value());
      end
      pilot_values.delete();
      repeat (pilot_count) pilot_values.push_back(rng.value());
    endfunction

    // Builds the beats as the sources send them, with random values in unused slots.
    function void frame(rem_rng rng);
      for (int l = 0; l < LAYERS; l++) begin
        int beats;
        beats = expected_beats(data_count[l], LAYER_BEAT_VALUES) + layer_shift[l];
        if (beats < 1) beats = 1;
        layer_beats[l].delete();
        layer_lasts[l].delete();
        for (int b = 0; b < beats; b++) begin
          logic [127:0] d;
          for (int i = 0; i < LAYER_BEAT_VALUES; i++) begin
            int n;
            n = b * LAYER_BEAT_VALUES + i;
            d[16 * i +: 16] = n < data_count[l] ? data_values[l][n] : rng.value();
          end
          layer_beats[l].push_back(d);
          layer_lasts[l].push_back(b == beats - 1);
        end
        if (beats != expected_beats(data_count[l], LAYER_BEAT_VALUES)) errors[l] = 1;
      end
      begin
        int beats;
        beats = expected_beats(pilot_count, PILOT_BEAT_VALUES) + pilot_shift;
        if (beats < 1) beats = 1;
        pilot_beats.delete();
        pilot_lasts.delete();
        for (int b = 0; b < beats; b++) begin
          logic [255:0] d;
          for (int i = 0; i < PILOT_BEAT_VALUES; i++) begin
            int n;
            n = b * PILOT_BEAT_VALUES + i;
            d[16 * i +: 16] = n < pilot_count ? pilot_values[n] : rng.value();
          end
          pilot_beats.push_back(d);
          pilot_lasts.push_back(b == beats - 1);
        end
        if (beats != expected_beats(pilot_count, PILOT_BEAT_VALUES)) errors[ERR_PIL] = 1;
      end
    endfunction

    // Values that the block places: an early marker leaves the rest zero, the beats
    // after the expected last one are dropped.
    function logic [15:0] placed_data(int l, int n);
      int sent;
      sent = layer_beats[l].size() * LAYER_BEAT_VALUES;
      if (n >= sent) return '0;
      return data_values[l][n];
    endfunction

    function logic [15:0] placed_pilot(int n);
      int sent;
      sent = pilot_beats.size() * PILOT_BEAT_VALUES;
      if (n >= sent) return '0;
      return pilot_values[n];
    endfunction

    function void build_grid();
      int data_index[LAYERS];
      int pilot_index;
      foreach (data_index[l]) data_index[l] = 0;
      pilot_index = 0;
      foreach (grid[l, w]) grid[l][w] = '0;
      for (int k = 0; k < SUBCARRIERS; k++)
        for (int l = 0; l < LAYERS; l++) begin
          logic [15:0] v;
          v = '0;
          case (codes[l][k])
            CODE_DATA: begin
              v = placed_data(l, data_index[l]);
              data_index[l]++;
            end
            CODE_PILOT: begin
              v = placed_pilot(pilot_index);
              pilot_index++;
            end
            default: ;
          endcase
          grid[l][k / 8][16 * (k % 8) +: 16] = v;
        end
    endfunction

    // Whole cell-symbol from descriptor words, a bank copy and the bitmap table.
    function void build(bank_t bank, rem_registers registers, rem_rng rng);
      cfg = bank;
      set_bitmaps(registers);
      parse();
      assign_codes();
      fill_values(rng);
      frame(rng);
      build_grid();
    endfunction

    function string describe_word(int l, int w);
      string s;
      s = "";
      for (int p = 7; p >= 0; p--) begin
        int k;
        k = 8 * w + p;
        if (k >= SUBCARRIERS) s = {s, "-"};
        else
          case (codes[l][k])
            CODE_DATA: s = {s, "D"};
            CODE_PILOT: s = {s, "P"};
            CODE_RESERVED: s = {s, "R"};
            default: s = {s, "E"};
          endcase
      end
      return s;
    endfunction
  endclass

endpackage

package rem_pkg;

  // sizing
  localparam int POSITIONS = 4;
  localparam int LAYERS = 4;
  localparam int RBS = 273;
  localparam int SUBCARRIERS = RBS * 12;
  localparam int WINDOWS = (SUBCARRIERS + POSITIONS - 1) / POSITIONS;
  localparam int GRID_WORDS = SUBCARRIERS / 8 + ((SUBCARRIERS % 8) != 0);

  // stream widths
  localparam int SYMBOL_BITS = 16;
  localparam int BEAT_SYMBOLS = 8;
  localparam int PILOT_BEAT_VALUES = 16;
  localparam int RING_BEATS = 6;
  localparam int PILOT_RING_BEATS = 6;

  // position codes
  typedef enum logic [1:0] {
    CODE_EMPTY    = 2'd0,
    CODE_DATA     = 2'd1,
    CODE_PILOT    = 2'd2,
    CODE_RESERVED = 2'd3
  } code_t;

endpackage

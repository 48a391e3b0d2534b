// Exchange column constants
package xeq_pkg;

  // column shape
  localparam int TILES = 8;
  localparam int LANES = 32;
  localparam int WORD_BITS = 32;
  localparam int LANE_BITS = WORD_BITS + 1;
  localparam int TILE_PORTS = 4;
  localparam int PROCESSORS = TILES * TILE_PORTS;
  localparam int SELECT_BITS = 5;
  localparam int UP_IN_LANES = LANES - TILE_PORTS;

  // offset lines
  localparam int OFFSET_DEPTH = 14;
  localparam int OFFSET_BITS = 4;
  localparam int MAX_COLUMN_OFFSET = OFFSET_DEPTH - (TILES - 1);

  // scan chains declared at the partition ports
  localparam int TILE_SCAN_CHAINS = 18;
  localparam int HEAD_SCAN_CHAINS = 8;

  // column start-up counts, in clk cycles
  localparam int RESET_HOLD_CYCLES = 16;
  localparam int CLAMP_DELAY_CYCLES = 40;
  localparam int DRAIN_CYCLES = 16;

endpackage

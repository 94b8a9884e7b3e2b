// Cluster-wide sizes, instruction fields and register map
package husavik_pkg;

  // sizing
  localparam int LANES = 5;
  localparam int TILES = 8;
  localparam int BANKS = 2 * LANES;
  localparam int SLOTS = 4 * LANES;
  localparam int ENTRIES = 16;
  localparam int GLOBAL_LANES = TILES * LANES;
  localparam int IMEM_DEPTH = 256;
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int CLUSTER_SCAN_CHAINS = 8;
  localparam int SCAN_CHAINS = TILES * TILE_SCAN_CHAINS + CLUSTER_SCAN_CHAINS;

  // instruction word fields
  localparam int OP_HI = 63;
  localparam int OP_LO = 62;
  localparam int TT_HI = 61;
  localparam int TT_LO = 46;
  localparam int SRC_LO = 14;
  localparam int DST_HI = 13;
  localparam int DST_LO = 9;
  localparam int WE_BIT = 8;
  localparam int XSEL_HI = 7;
  localparam int XSEL_LO = 2;
  localparam int POP_VECTOR_BIT = 0;
  localparam int POP_LINK_BIT = 1;

  localparam logic [1:0] OP_NOP = 2'd0;
  localparam logic [1:0] OP_EVAL = 2'd1;
  localparam logic [1:0] OP_EVAL_FORCE = 2'd2;
  localparam logic [1:0] OP_END = 2'd3;

  // source specifiers
  localparam logic [7:0] SRC_IMPORT0 = 8'hF0;
  localparam logic [7:0] SRC_IMPORT1 = 8'hF1;
  localparam logic [7:0] SRC_UNUSED = 8'hFF;

  // exchange select codes
  localparam logic [5:0] XSEL_LINK_BASE = 6'(GLOBAL_LANES);
  localparam logic [5:0] XSEL_VECTOR_BASE = 6'(GLOBAL_LANES + 4);
  localparam logic [5:0] XSEL_NONE = 6'd63;

  // exchange destinations and the global lane that owns each
  localparam int DEST_IMPORT_BASE = 0;
  localparam int DEST_LINK_BASE = 2 * TILES;
  localparam int DEST_OBSERVE_BASE = DEST_LINK_BASE + 4;
  localparam int DESTS = DEST_OBSERVE_BASE + 4;
  localparam int OWNER_VECTOR_POP = DESTS;
  localparam int OWNER_EAST_POP = DESTS + 1;
  localparam int OWNER_WEST_POP = DESTS + 2;

  // queue depths
  localparam int VECTOR_DEPTH = 4;
  localparam int RX_DEPTH = 4;
  localparam int TX_DEPTH = 3;
  localparam int RESULT_DEPTH = 4;

  // long-hold status threshold in clock cycles
  localparam int LONG_HOLD_CYCLES = 256;

  // register map, word addresses
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h001;
  localparam logic [11:0] REG_PASSES = 12'h002;
  localparam logic [11:0] REG_LOAD_PTR = 12'h003;
  localparam logic [11:0] REG_OBS_CTRL = 12'h004;
  localparam logic [11:0] REG_MBIST_FAIL = 12'h005;
  localparam logic [11:0] REG_RUN_CYCLES = 12'h006;
  localparam logic [11:0] REG_HOLD_CYCLES = 12'h007;
  localparam logic [11:0] REG_CONFLICT_CYCLES = 12'h008;
  localparam logic [11:0] REG_PASS_DONE = 12'h009;
  localparam logic [11:0] REG_MBIST_FAIL_HIGH = 12'h00A;
  localparam logic [11:0] REG_FORCE_BASE = 12'h100;

endpackage

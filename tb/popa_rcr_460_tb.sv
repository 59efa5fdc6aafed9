module popa_rcr_460_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import popa_rcr_model_pkg::*;
  import stimulus_pkg::*;
  import popa_rcr_tb_pkg::*;

  // configuration of popa_rcr_460
  localparam int          CARRIERS          = 460;
  localparam int          PAIRS             = 5;
  localparam int          BANKS             = 2 * PAIRS;
  localparam int          LANES             = 1;
  localparam int          TABLE_WORDS       = 512;
  localparam int          CLEAR_CYCLES      = TABLE_WORDS;
  localparam int          HIGHEST_ADDRESS   = 1655;
  localparam logic [31:0] IDCODE_VALUE      = 32'h1046_0001;
  localparam int          MBIST_FLAGS       = 13;
  localparam int          MBIST_LENGTH      = 16;
  localparam logic [12:0] MBIST_MACROS      = 13'h13ff;
  localparam int          MARCH_WORDS       = 2048;
  localparam int          MARCH_PHASES      = 1;
  localparam bit          SPLIT_BANKS       = 1'b0;
  localparam string       BANK_SCOPE        = "gen_bank";
  localparam int          TILE_PERIOD_LIMIT = 184;
  localparam int          PILOT_GAP_CYCLES  = 14;
  localparam real         CLOCK_PERIOD_NS   = 11.764;
  localparam int          FRAME_CYCLES      = 85000;
  localparam int          FRAME_BUSY_LIMIT  = 460 * 184;
  localparam int          TIME_SCALE        = 2;
  localparam bit          MARCH_CHECK       = 1'b1;
  localparam bit          EXTRA_CASES       = 1'b1;

  // carriers past the count that only the discard case sends: the first, the end of the table's
  // own words and its 9-bit aliases of carriers 0 and 511
  int discard_probes [] = '{460, 511, 512, 1023};

  `include "popa_rcr_tb_body.svh"

  popa_rcr_460 dut (.*);

endmodule

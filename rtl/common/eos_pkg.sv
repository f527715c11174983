package eos_pkg;

  // sizing
  localparam int GROUPS = 4;
  localparam int GROUP_BITS = 4;
  localparam int LANES = 4;
  localparam int MEMBERS = 64;
  localparam int POSITION_BITS = 24;
  localparam int WINDOW = 256;
  localparam int LANE_CHAINS = 32;
  localparam int TOP_CHAINS = 48;
  localparam int SCAN_CHAINS = LANES * LANE_CHAINS + TOP_CHAINS;

  // payload bytes of one C-4 per VC-4 frame
  localparam int C4_BYTES = 2340;

  // LCAS control words
  localparam logic [3:0] CTRL_FIXED = 4'h0;
  localparam logic [3:0] CTRL_ADD = 4'h1;
  localparam logic [3:0] CTRL_NORM = 4'h2;
  localparam logic [3:0] CTRL_EOS = 4'h3;
  localparam logic [3:0] CTRL_IDLE = 4'h5;
  localparam logic [3:0] CTRL_DNU = 4'hf;

endpackage

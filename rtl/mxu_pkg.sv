package mxu_pkg;

  // tile size, 12 to 16 columns
  localparam int COLUMNS = 16;

  localparam int LANES = 16;
  localparam int TILES = 8;

  localparam int ACT_BITS = 8;
  localparam int WGT_BITS = 8;
  localparam int PSUM_BITS = 20;
  localparam int SUM_BITS = 24;

  // scan chains per tile
  localparam int SCAN_TILE = 2;

endpackage

package edh_pkg;

  // word widths
  localparam int TS_BITS   = 12;
  localparam int PIX_BITS  = 11;
  localparam int LPIX_BITS = 9;
  localparam int TYPE_BITS = 3;
  localparam int LANE_BITS = 26;
  localparam int SEV_BITS  = 24;
  localparam int RES_BITS  = 62;
  localparam int HOST_BITS = 64;
  localparam int PT_BITS   = 74;
  localparam int CNT_BITS  = 5;

  // step after reset
  localparam logic [11:0] DEFAULT_STEP = 12'd256;

  // word types
  localparam logic [2:0] TYPE_PHOTON = 3'd0;
  localparam logic [2:0] TYPE_EOG    = 3'd1;
  localparam logic [2:0] TYPE_CONFIG = 3'd2;
  localparam logic [2:0] TYPE_GROUP  = 3'd3;
  localparam logic [2:0] TYPE_FRAME  = 3'd4;
  localparam logic [2:0] TYPE_START  = 3'd5;

endpackage

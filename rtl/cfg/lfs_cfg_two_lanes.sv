// Sizing of the two-lane derivative (configuration cooktown_lfs_2l and its
// hardened lane cooktown_lfs_lane). Each configuration's file list names
// one package of this name, and the top and the lane read every sizing
// value from it.
package lfs_cfg_pkg;

  localparam int NUM_LANES   = 2;
  localparam int LANE_BITS   = 1;
  localparam int STORE_PAIRS = 1;      // one deblock store pair a lane; four stores in all
  localparam int PIXEL_UNITS = 4;
  localparam bit SHARED_LAND = 1'b1;   // the other lane's reads also load the landing register

  // No stall copy drives a lane output: the lane exports its result valid
  // and read request before its stall term, and the packer and the band
  // store's read arbiter apply stall copies of their own. Otherwise the
  // stall loop would run from one lane through the top into the other
  // within one cycle.
  localparam bit SPLIT_STALL = 1'b1;

  localparam int LANE_SCAN_CHAINS = 7;

endpackage

// Sizing of the one-lane block (configurations cooktown_lfs and
// cooktown_lfs_1633). Each configuration's file list names one package of
// this name, and the top and the lane read every sizing value from it.
package lfs_cfg_pkg;

  localparam int NUM_LANES   = 1;
  localparam int LANE_BITS   = 1;      // a lane number is at least one bit wide
  localparam int STORE_PAIRS = 2;      // deblock store pairs a lane; four stores in all
  localparam int PIXEL_UNITS = 4;      // CDEF pixel units a lane
  localparam bit SHARED_LAND = 1'b0;   // a single lane reads block 2 of a row from the landing register

  // The lane applies its own stall copy to its result valid and read
  // request. The block is laid out flat, so that loop crosses no edge of a
  // hardened level, and the netlist stays that of release 1.3.
  localparam bit SPLIT_STALL = 1'b0;

  // Scan chains that run through a lane when it is hardened on its own.
  localparam int LANE_SCAN_CHAINS = 7;

endpackage

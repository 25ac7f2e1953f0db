// What-if top that gives each lane of the two-lane block two deblock store pairs.
module lfs_two_lanes_two_pairs;
  defparam cooktown_lfs_tb.dut.g_lane[0].u_lane.STORE_PAIRS = 2;
  defparam cooktown_lfs_tb.dut.g_lane[1].u_lane.STORE_PAIRS = 2;
endmodule

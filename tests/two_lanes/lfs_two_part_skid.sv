// Second top that gives both lanes the one-lane skid, which the two-lane runs must refuse.
module lfs_two_part_skid;
  // The landing register is shared at two lanes, so block 2 of a row can be
  // overwritten by the other lane's read before the move.
  defparam cooktown_lfs_tb.dut.g_lane[0].u_lane.u_load.SHARED_LAND = 1'b0;
  defparam cooktown_lfs_tb.dut.g_lane[1].u_lane.u_load.SHARED_LAND = 1'b0;
endmodule

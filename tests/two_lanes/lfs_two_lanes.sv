// Second top that builds the testbench's block at two lanes.
module lfs_two_lanes;
  defparam cooktown_lfs_tb.dut.NUM_LANES = 2;
endmodule

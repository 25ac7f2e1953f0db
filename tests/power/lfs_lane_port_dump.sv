// Port dump of the first hardened lane of the two-lane derivative under the locked testbench.
module lfs_lane_port_dump;
  string file;
  initial begin
    if (!$value$plusargs("port_vcd=%s", file)) file = "ports.vcd";
    $dumpfile(file);
    $dumpvars(1, cooktown_lfs_tb.dut.g_lane[0].u_lane);
  end
endmodule

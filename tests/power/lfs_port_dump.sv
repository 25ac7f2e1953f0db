// Port dump of the block under the locked testbench: a second top-level
// module that records the block's ports alone, for the layout tool's
// power estimate on the workload's inputs. The bench is not changed.
module lfs_port_dump;
  string file;
  initial begin
    if (!$value$plusargs("port_vcd=%s", file)) file = "ports.vcd";
    $dumpfile(file);
    $dumpvars(1, cooktown_lfs_tb.dut);
  end
endmodule

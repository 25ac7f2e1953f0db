# Activity of the workload for scripts/power_classes.tcl, from the layout
# tool's own simulation of the netlist: the block's ports replay the
# workload run's port dump (tests/power/lfs_port_dump.sv), and every pin
# takes the activity of that run. Sourced by power_classes.tcl under
# laypnr when POWER_VCD names the dump.
report_power_profile -input_vcd $::env(POWER_VCD) -scope cooktown_lfs_tb/dut \
    > $::env(POWER_OUT).profile.txt
set named -1
set unknown 0

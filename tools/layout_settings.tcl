# REPAIR
# High effort and a higher price on period take repair past the point where
# the default stops, which judges area dearer than the last picoseconds.
set_effort high
set_opt_config -area_per_period 20

# At high effort, setup repair also writes logic anew from nearby nets
# (keep_cones 0). After the clock tree that rebuilt 40,579 cells at
# 1.6335 GHz and took the cell area 0.3% over release 1.2's. The clock
# stage rebuilds each cone from its own leaves alone, which cut the area
# by 5% at that grade (run area-1); the route and ECO stages, which take
# on the few paths that are left, keep the full rebuild. ::layout_stage is
# set by the stage that sources this file.
set_opt_config -keep_cones [expr {$::layout_stage eq "clock"}]

# Every port keeps the buffer that placement gave it, as sign-off asks:
# repairs that give spare slack back took the input buffer of
# s_smp_tvalid out at 1.485 GHz (run release-1.3).
set_opt_config -keep_port_buffers 1

# POWER
# Slack beyond the target goes back to area and power, and the clock tree
# and the repairs price power on the workload: laypnr replays the dump of
# the workload run's ports (POWER_VCD, tools/power.mk) on the netlist, and
# 1% of power is worth 2% of area. The price of period stays ten times
# that of power, so that power costs no period.
set_opt_config -spend_slack 1
set_power_test -input_vcd $::env(POWER_VCD) -scope $::env(POWER_SCOPE)
set_opt_config -area_per_power 2

# Functional mode of the hardened lane (lfs_lane) of the two-lane
# derivative. Every crossing between the top and a lane takes the share of
# the core period that the partition plan gives it (specification,
# "Two-lane derivative", partition plan): an input arrives that long after
# the lane's mean register clock, and an output leaves the rest of the
# period to the top.
if {[info exists ::env(CLK_PERIOD_PS)]} {
    set clk_period $::env(CLK_PERIOD_PS)
} else {
    set clk_period 673.4
}
source constraints/lane_budget.tcl

# CLOCK
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: scan_en stays low, so every scan flop captures its D pin
# and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# ENVIRONMENT
# The top drives each lane pin from a buffer of the block's port strength
# and loads each lane output like a block output.
if {![info exists ::env(VIEWS_NO_DRIVER)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set memories [get_lib_cells {*/fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# CROSSINGS
foreach {ports share} $lane_input_budget {
    set least $lane_input_min
    foreach port $ports {
        if {$port in $lane_input_no_min} {
            set least 0.0
        }
    }
    set_input_delay {*}$core_outside -max [expr {$share * $clk_period}] [get_ports $ports]
    set_input_delay {*}$core_outside -min [expr {$least * $clk_period}] [get_ports $ports]
}
foreach {ports share} $lane_output_budget {
    set_output_delay {*}$core_outside -max [expr {$share * $clk_period}] [get_ports $ports]
    set_output_delay {*}$core_outside -min 0 [get_ports $ports]
}

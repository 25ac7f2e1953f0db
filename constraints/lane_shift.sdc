# CLOCK
# The tester runs the clock at 200 MHz while the chains shift.
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: scan_en is high, every scan flop takes its SI pin and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ENVIRONMENT
if {![info exists ::env(VIEWS_NO_DRIVER)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get 10% each way in
# place of the 5% that covers the other cells at the slow and fast corners.
set memories [get_lib_cells {*/fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# PORTS
# The groups are the functional mode's crossings. While the chains shift,
# every one of them, scan ports included, leaves 2 ns of the 5 ns cycle
# outside the lane, as the block's pins do. The crossings that a top
# register launches arrive no earlier than in the functional mode, since
# the same registers and clock tree launch them.
source constraints/lane_budget.tcl

foreach {ports share} $lane_input_budget {
    set least $lane_input_min
    foreach port $ports {
        if {$port in $lane_input_no_min} {
            set least 0.0
        }
    }
    set_input_delay {*}$core_outside -max 2000 [get_ports $ports]
    set_input_delay {*}$core_outside -min [expr {$least * 673.4}] [get_ports $ports]
}
foreach {ports share} $lane_output_budget {
    set_output_delay {*}$core_outside -max 2000 [get_ports $ports]
    set_output_delay {*}$core_outside -min 0 [get_ports $ports]
}

source flow/corners.tcl
read_db $::env(RESULTS_DIR)/clock.odb
source flow/design.tcl
set ::clock_tree_built 1
read_sdc $::func_sdc

# The settings may differ by stage: ::layout_stage names the one that
# sources them.
set ::layout_stage route
if {[info exists ::env(LAYOUT_SETTINGS)]} {
    source $::env(LAYOUT_SETTINGS)
}

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# ROUTING LAYERS
# Signals and clocks stay at or below M7, and our M7 wires keep out of the
# reserved bands by the floorplan's obstructions. M8 and M9 carry only the
# supply.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
# Port budgets count from the registers' mean clock arrival, which the
# constraints take when they are read, so they are read again on the
# global routes' estimate that times the repair (see the ECO stage).
read_sdc $::func_sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
# The derivative's top skips the design-rule repair here: on the global
# routes it read 12,647 long wires around the lanes and put in 30,683
# buffers, after which the incremental route no longer fitted (run
# derivative-1). The clock stage's repair on placement wires stands.
if {$::design_level ne "top2l"} {
    with_scan_enable_free { repair_design }
}
# Setup repair aims 5 ps past the target: with the spare slack given back
# to power (the layout tool's settings), paths would otherwise end on the
# target itself, with nothing left for the difference between our
# extraction and sign-off's.
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 6
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# ASAP7's technology LEF states no antenna rules, so there is nothing for
# repair_antennas to mend.

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# FILL
# Rows take the filler of their own threshold implant.
set fillers {}
foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/route.odb
write_def $::env(RESULTS_DIR)/route.def

# PARASITICS AND TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/route.spef
}
read_sdc $::func_sdc
report_design_area
report_clock_skew -digits 1 > $reports/route_skew.txt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/route_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/route_hold_paths.txt
with_scan_enable_free { report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_drv.txt }

source flow/corners.tcl
read_db $::env(RESULTS_DIR)/[expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "eco"}].odb
source flow/design.tcl
set ::clock_tree_built 1
read_sdc $::func_sdc

# CHECKS
check_placement -verbose
report_design_area

set placed 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr placed
    incr slvt [string match *_ASAP7_75t_SL [$master getName]]
}
puts [format "Placed cells %d, SLVT %d (%.1f%%)" $placed $slvt [expr {100.0 * $slvt / $placed}]]

write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells {FILLER* DECAP*} $::env(RESULTS_DIR)/final.v

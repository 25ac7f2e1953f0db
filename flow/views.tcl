source flow/corners.tcl
read_db $::env(RESULTS_DIR)/final.odb
source flow/design.tcl

set corner $::env(CORNER)
set views $::env(RESULTS_DIR)/views
file mkdir $views

# CONSTRAINTS
# The timing model is written without the ports' driving cells, which
# write_timing_model would otherwise count into every arc and so hide hold
# at the top.
set ::clock_tree_built 1
set source [open constraints/func.sdc]
set text [read $source]
close $source
set model_sdc $views/func_${corner}_model.sdc
set target [open $model_sdc w]
foreach line [split $text "\n"] {
    if {![string match set_driving_cell* $line]} {
        puts $target $line
    }
}
close $target
read_sdc $model_sdc

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/cooktown_lfs_$corner.spef
read_spef $views/cooktown_lfs_$corner.spef

# TIMING MODEL
write_timing_model -library_name cooktown_lfs_$corner $views/cooktown_lfs_$corner.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The constraints of each mode are written by flow/views_sdc.tcl, from the
# netlist and extraction written here.

# The abstract and the netlist are the same at both corners and come from
# the slow session.
if {$corner eq "slow"} {
    write_verilog -remove_cells {FILLER* DECAP*} $views/cooktown_lfs.v

    # The M7 bands belong to the top level. Their obstructions only kept
    # our own wires out, and are taken off in this session so that the
    # abstract shows the bands free.
    foreach obstruction [[ord::get_db_block] getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_abstract_lef $views/cooktown_lfs.lef
}

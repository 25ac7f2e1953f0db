source flow/corners.tcl
# A placed level can give early views (VIEWS_STAGE=place), on estimated
# wires and ideal clocks, so that the level above can be placed and timed
# before this one is routed.
set stage [expr {[info exists ::env(VIEWS_STAGE)] ? $::env(VIEWS_STAGE) : "final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
source flow/design.tcl

set corner $::env(CORNER)
set views $::env(RESULTS_DIR)/[expr {$stage eq "final" ? "views" : "views_$stage"}]
file mkdir $views

# CONSTRAINTS
# The timing model is written without the ports' driving cells, which
# write_timing_model would otherwise count into every arc and so hide hold
# at the top.
set ::clock_tree_built [expr {$stage eq "final"}]
set source [open $::func_sdc]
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
if {$stage eq "final"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/${::design_top}_$corner.spef
    read_spef $views/${::design_top}_$corner.spef
} else {
    estimate_parasitics -placement
}

# CLOCK INSERTION
# The lane's mean clock arrival at its registers and SRAMs, from its clock
# pin, which the top uses to clock the lane pins early by as much.
if {$::design_level eq "lane"} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock clk -clock_pins] {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    set record [open $views/lfs_lane_clock_$corner.txt w]
    puts $record [format "%.2f" [expr {$total / $count}]]
    close $record
    puts [format "Mean clock insertion at %s: %.2f ps over %d sinks" $corner [expr {$total / $count}] $count]
}

# TIMING MODEL
write_timing_model -library_name ${::design_top}_$corner $views/${::design_top}_$corner.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The constraints of each mode are written by flow/views_sdc.tcl, from the
# netlist and extraction written here.

# The abstract and the netlist are the same at both corners and come from
# the slow session.
if {$corner eq "slow"} {
    write_verilog -remove_cells {FILLER* DECAP*} $views/${::design_top}.v

    # The M7 bands belong to the top level. Their obstructions only kept
    # our own wires out, and are taken off in this session so that the
    # abstract shows the bands free.
    foreach obstruction [[ord::get_db_block] getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_abstract_lef $views/${::design_top}.lef
}

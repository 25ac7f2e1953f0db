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

# CONSTRAINTS OF EACH MODE
# Our port delays count from the clock at one register inside the block
# (-reference_pin), which a top level that holds the block as one instance
# cannot find. The written constraints fold that pin's clock arrival into
# each delay instead, so they stand alone but hold for this corner only.
# An input launches on the late arrival for -max and the early one for
# -min, and an output is captured on the early arrival for -max and the
# late one for -min, as the timer takes them.
foreach mode {func shift} {
    read_sdc constraints/$mode.sdc
    set pinned $::env(RESULTS_DIR)/${mode}_${corner}_pinned.sdc
    write_sdc -no_timestamp $pinned
    set source [open $pinned]
    set target [open $views/cooktown_lfs_${mode}_$corner.sdc w]
    foreach line [split [read $source] "\n"] {
        set pattern {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*)$}
        if {![regexp $pattern $line -> command delay options pin ports]} {
            puts $target $line
            continue
        }
        set sides [regexp -all -inline {\-m(?:ax|in)\M} $options]
        regsub -all { -m(?:ax|in)\M} $options "" options
        if {$sides eq ""} {
            set sides {-max -min}
        }
        foreach side $sides {
            if {$command eq "set_input_delay"} {
                set arrival [get_property [get_pins $pin] arrival[string map {- _} $side]_rise]
            } else {
                set arrival [expr {-[get_property [get_pins $pin] arrival_[dict get {-max min -min max} $side]_rise]}]
            }
            puts $target [format "%s %.4f %s %s %s" $command [expr {$delay + $arrival}] $options $side $ports]
        }
    }
    close $source
    close $target
}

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

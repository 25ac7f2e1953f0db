# Hand-off model probe: how far the timing model's arc to one output port
# lies from the netlist's own arrival there, in one timing session.
#
# The final database is timed at one corner with the extraction and the
# model constraints that the views stage wrote, with the late derates set
# to 1 (the model's tables carry no derate). An optional edit (resize a
# cell, disable an arc) is applied first. The port's rise arrival is read
# at several pin loads with the clock port at zero slew, the model is
# written, and each of its rise arcs to the port is read at the first
# slew index (zero) and the same total loads. The printed excess is the
# model's largest arc less the netlist's arrival.
#
# Inputs (environment): PROBE_DB, PROBE_VIEWS, PROBE_CORNER (slow or fast),
# PROBE_PORT, PROBE_OUT (the model written), PROBE_EDIT (Tcl, may be
# empty), PLATFORM_DIR, THREADS. Run from the project root.
foreach name {PROBE_DB PROBE_VIEWS PROBE_CORNER PROBE_PORT PROBE_OUT} {
    if {![info exists ::env($name)]} {
        puts "PROBE FAIL: $name not set"
        exit 1
    }
}
set ::env(CORNER) $::env(PROBE_CORNER)
source flow/corners.tcl
read_db $::env(PROBE_DB)
source flow/design.tcl
set corner $::env(PROBE_CORNER)
set views $::env(PROBE_VIEWS)
set port_name $::env(PROBE_PORT)
foreach path [list $views/func_${corner}_model.sdc $views/cooktown_lfs_$corner.spef] {
    if {![file exists $path]} {
        puts "PROBE FAIL: no file $path"
        exit 1
    }
}
set ::clock_tree_built 1
read_sdc $views/func_${corner}_model.sdc
read_spef $views/cooktown_lfs_$corner.spef
if {[info exists ::env(PROBE_EDIT)] && $::env(PROBE_EDIT) ne ""} {
    puts "edit: $::env(PROBE_EDIT)"
    eval $::env(PROBE_EDIT)
}
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -late 1.0 -net_delay
set_timing_derate -late 1.0 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]

# NETLIST
# The arrival is the required time less the slack, with the required time
# read once at zero load: the load moves the arrival only.
set port [get_ports $port_name]
set path [lindex [find_timing_paths -to $port -path_delay max] 0]
if {$path eq ""} {
    puts "PROBE FAIL: no timed path to $port_name"
    exit 1
}
report_checks -to $port -path_delay max -fields {slew cap} -digits 2
set netlist {}
foreach load {0 5 10 40} {
    set_load -pin_load $load $port
    set path [lindex [find_timing_paths -to $port -path_delay max] 0]
    dict set netlist $load [expr {[get_property $path arrival]}]
}
set_load -pin_load 5 $port

# MODEL
write_timing_model -library_name probe $::env(PROBE_OUT)
set source [open $::env(PROBE_OUT)]
set text [read $source]
close $source
set templates {}
foreach {all name index1 index2} [regexp -all -inline \
        {lu_table_template\((\w+)\) \{\s*variable_1 : input_net_transition;\s*variable_2 : total_output_net_capacitance;\s*index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\);} $text] {
    dict set templates $name [list [split $index1 ,] [split $index2 ,]]
}
set start [string first "pin(\"$port_name\")" $text]
if {$start < 0} {
    puts "PROBE FAIL: no pin $port_name in the model"
    exit 1
}
set end [string first "    pin(" $text [expr {$start + 10}]]
set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
# The model's own pin capacitance stands for the wire inside the block, and
# a top adds it to the port's load.
if {![regexp {capacitance : ([0-9.]+);} $body -> wire]} {
    puts "PROBE FAIL: no capacitance on pin $port_name in the model"
    exit 1
}
set arcs {}
foreach {all name values} [regexp -all -inline {cell_rise\((\w+)\) \{\s*values\("([^"]*)"} $body] {
    if {![dict exists $templates $name]} {
        puts "PROBE FAIL: template $name of $port_name not read"
        exit 1
    }
    lappend arcs [list [lindex [dict get $templates $name] 1] [split $values ,]]
}
if {![llength $arcs]} {
    puts "PROBE FAIL: no rise arc to $port_name in the model"
    exit 1
}

proc interpolate {points values x} {
    set last [expr {[llength $points] - 2}]
    for {set i 0} {$i < $last && $x > [lindex $points [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $points $i]
    set x1 [lindex $points [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# The netlist's arrival counts from the clock source, as the model's arc
# does; both are in ps.
set worst -1e9
foreach load [dict keys $netlist] {
    set total [expr {$load + $wire}]
    set model -1e9
    foreach arc $arcs {
        lassign $arc points values
        set model [expr {max($model, [interpolate $points $values $total])}]
    }
    set arrival [dict get $netlist $load]
    set excess [expr {$model - $arrival}]
    set worst [expr {max($worst, $excess)}]
    puts [format "PROBE %s load %.2f fF (total %.2f): netlist %.2f, model %.2f, excess %+.2f ps" \
        $port_name $load $total $arrival $model $excess]
}
puts [format "PROBE %s %d rise arcs, worst excess %+.2f ps" $port_name [llength $arcs] $worst]

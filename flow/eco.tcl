source flow/corners.tcl
# An ECO pass takes the routed database (ECO_FROM, route by default) and
# writes its own (ECO_TO, eco by default); the lane takes a second pass on
# the first one's result for the last few paths.
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "eco"}]
read_db $::env(RESULTS_DIR)/$eco_from.odb
source flow/design.tcl
set ::clock_tree_built 1
read_sdc $::func_sdc

# The settings may differ by stage: ::layout_stage names the one that
# sources them.
set ::layout_stage eco
if {[info exists ::env(LAYOUT_SETTINGS)]} {
    source $::env(LAYOUT_SETTINGS)
}

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ROUTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/${eco_to}_start.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/${eco_to}_start.spef
}
# Port budgets count from the registers' mean clock arrival, which the
# constraints take when they are read. Read before the routed parasitics,
# they took the estimate's arrivals, about 9 ps earlier at 1.6335 GHz, and
# timed the input ports that much better than sign-off does (run
# release-1.3), so they are read again on the wires that time the repair.
read_sdc $::func_sdc
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# THRESHOLD UPGRADE
# Sizing after routing stops at the worst endpoint, and at a faster grade
# many paths are still a few picoseconds short. Every RVT and LVT cell on a
# path with less than 8 ps of setup slack takes its SLVT twin of the same
# size, round after round, while the SLVT share stays under 27.5% of the
# core cells. The twins have the same footprint and pins, so the routes
# stay, and the hold repair below sees the faster cells. The 8 ps cover
# input ports whose hold buffers read up to 4 ps slower in sign-off's
# extraction than in ours, and the 2 to 3 ps that the incremental routing
# below costs the worst paths at 1.6335 GHz (run area-1).
proc core_counts {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        incr cells
        incr slvt [string match *_ASAP7_75t_SL [$master getName]]
    }
    return [list $cells $slvt]
}

# A path's pins include its launch clock path. The tree's buffers and gates
# keep their threshold, or the skew would move.
proc on_clock_tree {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

lassign [core_counts] core_cells slvt_count
set slvt_ceiling [expr {int(0.275 * $core_cells)}]
set upgraded 0
for {set round 1} {$round <= 8 && $slvt_count < $slvt_ceiling} {incr round} {
    set swapped 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 8.0] {
        foreach pin [[$path_end path] pins] {
            set inst [$pin instance]
            if {$inst eq "NULL" || $slvt_count >= $slvt_ceiling} continue
            set db_inst [$block findInst [get_full_name $inst]]
            if {$db_inst eq "NULL" || [on_clock_tree $db_inst]} continue
            set master [[$db_inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} continue
            set twin [[ord::get_db] findMaster ${stem}SL]
            if {$twin eq "NULL"} continue
            $db_inst swapMaster $twin
            incr swapped
            incr slvt_count
        }
    }
    incr upgraded $swapped
    puts [format "Threshold upgrade round %d: %d cells to SLVT, worst setup slack %.1f ps" \
        $round $swapped [sta::worst_slack -max]]
    if {$swapped == 0} break
}
puts [format "Threshold upgrade: %d cells to SLVT, SLVT %d of %d cells" $upgraded $slvt_count $core_cells]

# GATING CHECKS
# The upgrade leaves clock gates alone, as they sit on the tree. A gate
# whose enable still misses takes the SLVT twin of its size, whose setup
# is about 20 ps shorter at SS, and so do its copies, so that the branches
# of one register stay even. They then clock a few picoseconds earlier,
# which the repairs below time again.
set gate_families {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
    set inst [[lindex [[$path_end path] pins] 0] instance]
    if {$inst eq "NULL"} continue
    set db_inst [$block findInst [get_full_name $inst]]
    if {$db_inst eq "NULL" || ![string match ICG* [[$db_inst getMaster] getName]]} continue
    regsub {_copy_[0-9]+$} [$db_inst getName] {} family
    if {$family ni $gate_families} {
        lappend gate_families $family
    }
}
set gates 0
foreach db_inst [$block getInsts] {
    regsub {_copy_[0-9]+$} [$db_inst getName] {} family
    if {$family ni $gate_families} continue
    if {![regexp {^(ICG.*_ASAP7_75t_)(R|L)$} [[$db_inst getMaster] getName] -> stem]} continue
    set twin [[ord::get_db] findMaster ${stem}SL]
    if {$twin eq "NULL"} continue
    $db_inst swapMaster $twin
    incr gates
}
puts [format "Gating checks: %d clock gates of %d families to SLVT, worst setup slack %.1f ps" \
    $gates [llength $gate_families] [sta::worst_slack -max]]

# REPAIR
# Fillers leave the rows for the repair and come back after it. Only nets
# whose cells changed or moved lose their wires, and the router takes up
# from what is left.
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# PORT BUFFERS
# Sign-off asks for a buffer between every input port and its logic.
# Setup repair at placement takes out a port buffer that costs time
# (s_smp_tvalid at 1.485 GHz; release 1.2 had one there only because hold
# repair put it there), so each input that still reaches a cell other than
# a buffer gets one beside its pin, and the repair below times it.
set port_buffers 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} continue
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set direct 0
    foreach pin [$net getITerms] {
        if {![string match BUF* [[[$pin getInst] getMaster] getName]]} {
            set direct 1
        }
    }
    if {!$direct} continue
    lassign [$port getFirstPinLocation] found x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects [get_ports [$port getName]]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name port_input_$port_buffers -net_name port_input_net_$port_buffers
    puts "Port buffer: [$port getName]"
    incr port_buffers
}
puts "Port buffers added: $port_buffers"
with_scan_enable_free { repair_design }
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 6
detailed_placement

set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} continue
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr touched
        }
    }
}
puts "ECO: wires of $touched nets taken up"
global_route -end_incremental
detailed_route -output_drc $reports/${eco_to}_drc.rpt -verbose 1

# THRESHOLD RECOVERY
# Repair after the clock tree takes SLVT wherever it gains, and leaves the
# SLVT share near its 28% limit. The SLVT cells with the most slack go back
# to LVT in groups of 250 until the share is 26%, as long as the worst
# setup slack stays at 10 ps, or at its value before recovery where that is
# lower already. A group that breaks this is undone and tried again in
# groups of 25, and those that still break it keep SLVT, because an LVT
# cell's larger input pins can slow the critical path that drives it. Cells
# with less than 20 ps of slack are left alone. LVT and SLVT cells have the
# same footprint and pins, so the routes stay as they are.
proc slvt_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || ![string match *_ASAP7_75t_SL [$master getName]]} continue
        set low [[ord::get_db] findMaster [string map {_75t_SL _75t_L} [$master getName]]]
        if {$low eq "NULL"} continue
        set slack 1e9
        foreach pin [$inst getITerms] {
            if {![$pin isOutputSignal]} continue
            set pin_slack [get_property [get_pins [$inst getName]/[[$pin getMTerm] getName]] slack_max]
            if {$pin_slack ne "INF" && $pin_slack < $slack} {
                set slack $pin_slack
            }
        }
        lappend found [list $inst $master $low $slack]
    }
    return [lsort -real -decreasing -index 3 $found]
}

proc swap_group {group floor} {
    foreach entry $group {
        [lindex $entry 0] swapMaster [lindex $entry 2]
    }
    if {[sta::worst_slack -max] >= $floor} {
        return [llength $group]
    }
    foreach entry $group {
        [lindex $entry 0] swapMaster [lindex $entry 1]
    }
    return 0
}

lassign [core_counts] core_cells slvt_count
set slack_floor [expr {min(10.0, [sta::worst_slack -max])}]
set candidates {}
foreach entry [slvt_cells] {
    if {[lindex $entry 3] >= 20.0} {
        lappend candidates $entry
    }
}
set excess [expr {[llength [slvt_cells]] - int(0.26 * $core_cells)}]
set recovered 0
for {set first 0} {$first < [llength $candidates] && $recovered < $excess} {incr first 250} {
    set group [lrange $candidates $first [expr {$first + 249}]]
    set done [swap_group $group $slack_floor]
    if {$done == 0} {
        for {set part 0} {$part < [llength $group]} {incr part 25} {
            incr done [swap_group [lrange $group $part [expr {$part + 24}]] $slack_floor]
        }
    }
    incr recovered $done
}
puts [format "Threshold recovery: %d cells to LVT, SLVT %d of %d cells" \
    $recovered [llength [slvt_cells]] $core_cells]

# FILL
set fillers {}
foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/$eco_to.odb
write_def $::env(RESULTS_DIR)/$eco_to.def

# PARASITICS AND TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/$eco_to.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$eco_to.spef
}
read_sdc $::func_sdc
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/${eco_to}_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/${eco_to}_hold_paths.txt
with_scan_enable_free { report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${eco_to}_drv.txt }

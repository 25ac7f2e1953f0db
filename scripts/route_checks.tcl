source flow/corners.tcl

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# The router's DRC count and the slacks are only printed, because
# signoff/pending may list them and the make target judges them by it.
proc result {name value limit passed} {
    puts [format "CHECK %s %s %s %s" $name $value $limit [expr {$passed ? "PASS" : "FAIL"}]]
}

proc check {name value limit passed} {
    global failed
    if {!$passed} {
        set failed 1
    }
    result $name $value $limit $passed
}

proc notes {items} {
    foreach item [lrange $items 0 9] {
        puts "  $item"
    }
    if {[llength $items] > 10} {
        puts "  and [expr {[llength $items] - 10}] more"
    }
}
set failed 0

set db_file [setting CHECK_DB build/cooktown_lfs/final.odb]
if {![file exists $db_file]} {
    puts "CHECK route_input missing - FAIL"
    puts "  no database $db_file"
    exit 1
}
read_db $db_file
source flow/design.tcl
set block [ord::get_db_block]

# MACROS
# The placement grid is that of the rows' sites, from the core's corner.
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set macros {}
set macro_faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend macro_faults "$name is [$inst getPlacementStatus], not FIXED"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_faults "$name leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
        lappend macro_faults [format "%s at (%.3f, %.3f) is off the site grid" $name \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [lindex $macros $i]
    set box [$first getBBox]
    foreach second [lrange $macros [expr {$i + 1}] end] {
        set other [$second getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            lappend macro_faults "[$first getName] overlaps [$second getName]"
        }
    }
}
if {[llength $macros] == 0} {
    lappend macro_faults "no macro in the layout"
}
check macro_faults [llength $macro_faults] 0 [expr {[llength $macro_faults] == 0}]
puts "  [llength $macros] macros"
notes $macro_faults

# SUPPLY
# Every instance, fillers and taps among them, needs a power and a ground
# pin, on the special nets VDD and VSS.
set supply_faults {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![$net isSpecial]} {
        lappend supply_faults "no special net $net_name"
    }
}
set supply_pins 0
foreach inst [$block getInsts] {
    set kinds {}
    foreach pin [$inst getITerms] {
        set kind [[$pin getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        incr supply_pins
        lappend kinds $kind
        set expected [dict get {POWER VDD GROUND VSS} $kind]
        set net [$pin getNet]
        set pin_name "[$inst getName]/[[$pin getMTerm] getName]"
        if {$net eq "NULL"} {
            lappend supply_faults "$pin_name is unconnected"
        } elseif {[$net getName] ne $expected || ![$net isSpecial]} {
            lappend supply_faults "$pin_name is on [$net getName], not $expected"
        }
    }
    if {"POWER" ni $kinds || "GROUND" ni $kinds} {
        lappend supply_faults "[$inst getName] ([[$inst getMaster] getName]) lacks a power or ground pin"
    }
}
check supply_faults [llength $supply_faults] 0 [expr {[llength $supply_faults] == 0}]
puts "  $supply_pins supply pins on [llength [$block getInsts]] instances"
notes $supply_faults

# UNROUTED NETS
# A net needs wire where it has a driver and a load: an output pin or an
# input port on one side, an input pin or an output port on the other.
set routed_nets 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set drivers 0
    set loads 0
    foreach pin [$net getITerms] {
        switch [$pin getIoType] {
            OUTPUT { incr drivers }
            INPUT { incr loads }
            INOUT { incr drivers; incr loads }
        }
    }
    foreach port [$net getBTerms] {
        switch [$port getIoType] {
            INPUT { incr drivers }
            OUTPUT { incr loads }
            INOUT { incr drivers; incr loads }
        }
    }
    if {$drivers == 0 || $loads == 0} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    } else {
        incr routed_nets
    }
}
check unrouted_nets [llength $unrouted] 0 [expr {[llength $unrouted] == 0 && $routed_nets > 0}]
puts "  $routed_nets nets routed"
notes $unrouted

# ROUTER DRC
# The report of the ECO's detailed route stands for the layout where the
# ECO ran, else that of the first detailed route.
set reports [setting CHECK_REPORTS build/cooktown_lfs/reports]
set drc_file $reports/eco_drc.rpt
if {![file exists $drc_file]} {
    set drc_file $reports/route_drc.rpt
}
if {![file exists $drc_file]} {
    check route_drc_report missing - 0
    puts "  neither $reports/eco_drc.rpt nor $reports/route_drc.rpt"
} else {
    set markers 0
    set kinds [dict create]
    set unparsed {}
    set source [open $drc_file]
    foreach line [split [read $source] "\n"] {
        if {[regexp {^violation type: (.+)$} $line -> kind]} {
            incr markers
            dict incr kinds $kind
        } elseif {![regexp {^\s+(srcs:|bbox = )} $line] && [string trim $line] ne ""} {
            lappend unparsed $line
        }
    }
    close $source
    if {[llength $unparsed] > 0} {
        check route_drc_report unparsed - 0
        notes $unparsed
    }
    result route_drc $markers 0 [expr {$markers == 0}]
    puts "  from $drc_file"
    dict for {kind count} $kinds {
        puts "  $count $kind"
    }
}

# PARASITICS
# Without the ECO's SPEF the wires are extracted here, through a file that
# is deleted once read.
set spef_file [setting CHECK_SPEF build/cooktown_lfs/eco.spef]
set parasitics "parasitics from $spef_file"
set extracted [expr {![file exists $spef_file]}]
if {$extracted} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    close [file tempfile spef_file .spef]
    write_spef $spef_file
    set parasitics "parasitics extracted here, as $spef_file is missing"
}
foreach corner {slow fast} {
    read_spef -corner $corner $spef_file
}
if {$extracted} {
    file delete $spef_file
}

# MODES
# The first mode is timed as the session's default one. set_mode then
# clears its constraints for the next and keeps the corners, which a mode
# named from the start would have to define anew.
set ::clock_tree_built 1
set mode_files [list func [setting CHECK_SDC constraints/func.sdc] shift [setting CHECK_SHIFT_SDC constraints/shift.sdc]]
foreach {mode sdc_file} $mode_files {
    if {$mode ne "func"} {
        set_mode $mode
    }

    # Every object that the constraints name must exist, so any message
    # while they are read fails.
    redirect_string_begin
    set read_error [catch {read_sdc $sdc_file} message]
    set read_text [redirect_string_end]
    set sdc_messages [lsearch -all -inline -regexp [split $read_text "\n"] {^\[(WARNING|ERROR)|^(Warning|Error)}]
    if {$read_error} {
        lappend sdc_messages "read_sdc stopped: $message"
    }
    check sdc_warnings_$mode [llength $sdc_messages] 0 [expr {[llength $sdc_messages] == 0}]
    puts "  from $sdc_file"
    notes $sdc_messages

    # The timer lists an input port that drives nothing as its own
    # endpoint. Such ports are shown but not counted.
    redirect_string_begin
    check_setup -unconstrained_endpoints -verbose
    set setup_text [redirect_string_end]
    set reported 0
    set listed {}
    set unparsed {}
    foreach line [split $setup_text "\n"] {
        if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> reported]} continue
        if {[regexp {^\s+(\S+)$} $line -> name]} {
            lappend listed $name
        } elseif {[string trim $line] ne ""} {
            lappend unparsed $line
        }
    }
    set endpoints {}
    set idle_inputs {}
    foreach name $listed {
        set port [$block findBTerm $name]
        if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [$port getNet] ne "NULL" \
                && [llength [[$port getNet] getITerms]] == 0} {
            lappend idle_inputs $name
        } else {
            lappend endpoints $name
        }
    }
    set parsed [expr {[llength $unparsed] == 0 && [llength $listed] == $reported}]
    check unconstrained_endpoints_$mode [llength $endpoints] 0 [expr {$parsed && [llength $endpoints] == 0}]
    notes $endpoints
    if {!$parsed} {
        puts "  $reported reported, [llength $listed] listed"
        notes $unparsed
    }
    if {[llength $idle_inputs] > 0} {
        puts "  not counted, inputs that drive nothing: [join $idle_inputs]"
    }

    # SLACK
    foreach {kind corner side} {setup slow -max hold fast -min} {
        set slack [worst_slack $side -corner $corner]
        set name route_${kind}_slack_${mode}_ps
        if {$slack eq "" || abs($slack) > 1e6} {
            check $name none >=0 0
            puts "  no timed path at the $corner corner"
        } else {
            result $name [format %.1f $slack] >=0 [expr {$slack >= 0}]
            puts "  $corner corner, $parasitics"
        }
    }
}

exit $failed

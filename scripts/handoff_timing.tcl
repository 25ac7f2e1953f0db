set session $::env(HANDOFF_SESSION)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_VIEWS)
set out $::env(HANDOFF_OUT)
set platform $::env(PLATFORM_DIR)
set_thread_count 1

proc check {name value limit passed} {
    global failed
    if {!$passed} {
        set failed 1
    }
    puts [format "CHECK %s %s %s %s" $name $value $limit [expr {$passed ? "PASS" : "FAIL"}]]
}

proc notes {items} {
    foreach item [lrange $items 0 9] {
        puts "  $item"
    }
    if {[llength $items] > 10} {
        puts "  and [expr {[llength $items] - 10}] more"
    }
}

proc need {path} {
    if {![file exists $path]} {
        check handoff_input_$::session missing - 0
        puts "  no file $path"
        exit 1
    }
}
set failed 0
set tag ${mode}_$corner

# LIBRARIES
# The kit's cells are read in every session, as a top level would, because
# the constraints name a driving cell.
set corner_name [dict get {slow SS fast FF} $corner]
foreach vt {R L SL} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${corner_name}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner_name}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${corner_name}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${corner_name}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner_name}_nldm_220123.lib
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$memory.lib
}

# DESIGN
# The model session holds the block as one instance of its Liberty model
# and LEF abstract under a top that passes every port through. The other
# two time the block's own netlist with its SPEF.
if {$session eq "model"} {
    set lef $views/cooktown_lfs.lef
    set liberty $views/cooktown_lfs_$corner.lib
    set wrapper $::env(HANDOFF_WRAPPER)
    foreach path [list $lef $liberty $wrapper] {
        need $path
    }
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $lef
    read_liberty $liberty
    read_verilog $wrapper
    link_design cooktown_lfs_top
} else {
    set netlist $views/cooktown_lfs.v
    set spef $views/cooktown_lfs_$corner.spef
    foreach path [list $netlist $spef] {
        need $path
    }
    read_verilog $netlist
    link_design cooktown_lfs
    read_spef $spef
}

# CONSTRAINTS
# The project session reads our own constraints as the layout flow does.
# The others read the handed-off file, and any message while reading it
# fails, because at the top an unknown object is a lost constraint.
if {$session eq "project"} {
    set sdc_file constraints/$mode.sdc
    set ::clock_tree_built 1
} else {
    set sdc_file $views/cooktown_lfs_$tag.sdc
}
need $sdc_file
redirect_string_begin
set read_error [catch {read_sdc $sdc_file} message]
set read_text [redirect_string_end]
set sdc_messages [lsearch -all -inline -regexp [split $read_text "\n"] {^\[(WARNING|ERROR)|^(Warning|Error)}]

# The file names the block as its current design, which a top that reads
# it keeps as it is. That one warning is shown and not counted.
if {$session eq "model"} {
    set kept [lsearch -all -inline -regexp $sdc_messages {STA-0347}]
    set sdc_messages [lsearch -all -inline -not -regexp $sdc_messages {STA-0347}]
    notes $kept
}
if {$read_error} {
    lappend sdc_messages "read_sdc stopped: $message"
}
check sdc_messages_${session}_$tag [llength $sdc_messages] 0 [expr {[llength $sdc_messages] == 0}]
puts "  from $sdc_file"
notes $sdc_messages
if {$read_error} {
    exit 1
}

# TOP-LEVEL SESSION
if {$session eq "model"} {
    set block [ord::get_db_block]
    set instance [$block findInst u_block]
    set master [$instance getMaster]
    set open_pins {}
    foreach pin [$instance getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$pin getNet] eq "NULL"} {
            lappend open_pins [[$pin getMTerm] getName]
        }
    }
    set liberty_pins [lsort [lmap pin [get_pins u_block/*] { get_name $pin }]]
    set lef_pins {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            lappend lef_pins [$term getName]
        }
    }
    set lef_pins [lsort $lef_pins]
    check open_block_pins_$tag [llength $open_pins] 0 [expr {[llength $open_pins] == 0}]
    notes $open_pins
    set only_lef {}
    foreach name $lef_pins {
        if {$name ni $liberty_pins} {
            lappend only_lef $name
        }
    }
    set only_liberty {}
    foreach name $liberty_pins {
        if {$name ni $lef_pins} {
            lappend only_liberty $name
        }
    }
    check lef_liberty_pin_mismatch_$tag [expr {[llength $only_lef] + [llength $only_liberty]}] 0 \
        [expr {[llength $only_lef] + [llength $only_liberty] == 0}]
    puts "  [llength $lef_pins] LEF pins, [llength $liberty_pins] Liberty pins"
    notes [concat [lmap name $only_lef { string cat "LEF only: " $name }] [lmap name $only_liberty { string cat "Liberty only: " $name }]]

    # A port held constant by the mode has no timing and is not counted.
    # The rest are judged against the block's own session, where an output
    # tied to a constant is unconstrained as well.
    set constant {}
    foreach line [split [read [open $sdc_file]] "\n"] {
        if {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]} $line -> name]} {
            lappend constant $name
        }
    }
    redirect_string_begin
    check_setup -unconstrained_endpoints -verbose
    set setup_text [redirect_string_end]
    set listed {}
    foreach line [split $setup_text "\n"] {
        if {[regexp {^\s+(\S+)$} $line -> name] && $name ni $constant} {
            lappend listed $name
        }
    }
    set clock_ports {}
    foreach clock [all_clocks] {
        lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
    }
    set unconstrained $listed
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $constant || $name in $clock_ports || [get_property $port direction] ne "input"} continue
        if {[get_property $port slack_max] eq "INF" && $name ni $unconstrained} {
            lappend unconstrained $name
        }
    }
}

# CLOCK INSERTION
# Shown for the top level to balance to: the late arrival at every register
# clock pin of the block, SRAMs and clock gates left out.
if {$session eq "flat" && $mode eq "func"} {
    foreach clock [all_clocks] {
        set arrivals {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set cell [get_property [get_property $pin instance] ref_name]
            if {[string match fakeram* $cell] || [string match ICG* $cell]} continue
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne "INF" && $arrival ne "-INF" && $arrival ne ""} {
                lappend arrivals $arrival
            }
        }
        set name [get_name $clock]
        if {![llength $arrivals]} {
            check insertion_${name}_${corner}_ps none - 0
            continue
        }
        set arrivals [lsort -real $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        check insertion_${name}_${corner}_ps [format %.1f $mean] - 1
        puts [format "  %d register clock pins, %.1f to %.1f ps, skew %.1f ps" [llength $arrivals] \
            [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    }
}

# PORT TIMING
# One line a port: slacks, and the rise arrival at an input or the rise
# required time at an output.
set target [open $out w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set times [list [get_property $port arrival_max_rise] [get_property $port arrival_min_rise]]
    } else {
        set times [list [get_property $port required_max_rise] [get_property $port required_min_rise]]
    }
    if {$session eq "model" && $name in $unconstrained} {
        puts $target [join [list unconstrained $name] "\t"]
    }
    puts $target [join [list port $name $direction [get_property $port slack_max] [get_property $port slack_min] {*}$times] "\t"]
}

# PORT BUDGETS
# Our constraints are written out as this session evaluated them, and each
# delay that counts from a register's clock is given with that pin's clock
# arrival, so that the budgets can be set against the handed-off file.
if {$session eq "project"} {
    set evaluated [file rootname $out].sdc
    write_sdc -no_timestamp $evaluated
    set source [open $evaluated]
    foreach line [split [read $source] "\n"] {
        if {[regexp {^set_(?:input|output)_delay .* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
            set pin_object [get_pins $pin]
            puts $target [join [list reference $pin [get_property $pin_object arrival_max_rise] [get_property $pin_object arrival_min_rise]] "\t"]
        }
    }
    close $source
}
close $target
exit $failed

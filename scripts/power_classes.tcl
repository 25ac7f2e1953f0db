# Cell power of a layout by class, on a workload's switching activity.
#
# Reads a layout's DEF at the typical corner, with the routed
# parasitics when POWER_SPEF is given and placement estimates otherwise,
# and the activity of a sign-off power run (its activity/activity.tcl,
# one "density duty" pair for each pin, densities per second). Pins that
# the activity does not name, such as cells that a later layout added or
# renamed, take the activity that the timer propagates from the named
# ones. Each instance is written with its class, its power, and, for a
# register, the part of its power that its clock pin draws when its data
# stand still.
#
# The clock pin part is found in a second pass in which every pin of a
# register other than its clock pin has no activity: what a register then
# draws is its clock pin's internal power and its leakage.
#
# Inputs (environment): POWER_DEF, POWER_OUT, PLATFORM_DIR, CLK_PERIOD_PS,
# and either POWER_ACTIVITY or POWER_VCD with POWER_PROFILE; optional
# POWER_SPEF and POWER_SOURCES.
proc fail {message} {
    puts "POWER_CLASSES FAIL: $message"
    exit 1
}
set profile [expr {[info exists ::env(POWER_VCD)] && $::env(POWER_VCD) ne ""}]
set needed [list POWER_DEF POWER_OUT PLATFORM_DIR CLK_PERIOD_PS [expr {$profile ? "POWER_PROFILE" : "POWER_ACTIVITY"}]]
foreach name $needed {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
foreach name [list POWER_DEF [expr {$profile ? "POWER_VCD" : "POWER_ACTIVITY"}]] {
    if {![file exists $::env($name)]} {
        fail "no file $::env($name)"
    }
}

set platform $::env(PLATFORM_DIR)
foreach vt {R L SL} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_TT_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_TT_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_TT_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_TT_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$memory.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$memory.lef
}
read_def $::env(POWER_DEF)
set block [ord::get_db_block]
source $platform/setRC.tcl

set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    if {![file exists $::env(POWER_SPEF)]} {
        fail "no file $::env(POWER_SPEF)"
    }
    read_spef $::env(POWER_SPEF)
    set parasitics "routed ($::env(POWER_SPEF))"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ACTIVITY
# The sign-off file names a pin as INSTANCE.PIN, with the last dot before
# the pin's name, and gives densities per second, the timer's own unit.
#
# With POWER_SOURCES=1 only the ports, registers, clock gates and SRAMs take
# the file's activity, and all logic takes what the timer propagates from
# them. Layouts whose repairs named their logic differently are compared so
# on equal terms.
#
# With POWER_VCD, the layout tool's own simulation of the netlist replays a
# dump of the workload run's ports instead (the hook POWER_PROFILE), which
# serves a layout before sign-off has simulated it.
set sources_only [expr {[info exists ::env(POWER_SOURCES)] && $::env(POWER_SOURCES) eq "1"}]
if {$profile} {
    source $::env(POWER_PROFILE)
    set activity_source "workload ports $::env(POWER_VCD)"
} else {
set activity_source $::env(POWER_ACTIVITY)
set activity [open $::env(POWER_ACTIVITY)]
set named 0
set unknown 0
set unparsed 0
while {[gets $activity line] >= 0} {
    # Only the file's table of pins is read; the lines that apply it are
    # the sign-off tool's own.
    if {![string match {set "::so::activity(*} $line]} continue
    if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        incr unparsed
        continue
    }
    set dot [string last . $name]
    if {$dot < 0} {
        # A port: inputs take the activity, outputs follow their drivers,
        # and the clocks' come from their definitions.
        set ports [get_ports -quiet $name]
        if {[llength $ports] == 0} {
            incr unknown
        } elseif {[get_property $ports direction] eq "input" && ![sta::is_clock_src [sta::get_port_pin $ports]]} {
            sta::set_power_input_port_activity $ports $density $duty
            incr named
        }
        continue
    }
    set path "[string range $name 0 [expr {$dot - 1}]]/[string range $name [expr {$dot + 1}] end]"
    set pin [sta::find_pin $path]
    if {$pin eq "NULL"} {
        set pin [sta::find_pin [string map {\\ {}} $path]]
    }
    if {$pin eq "NULL"} {
        incr unknown
        continue
    }
    if {$sources_only && ![regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} [get_property [$pin instance] ref_name]]} {
        incr unknown
        continue
    }
    sta::set_power_pin_activity $pin $density $duty
    incr named
}
close $activity
if {$unparsed > 0} {
    fail "$unparsed lines of the activity file could not be read"
}
if {$named == 0} {
    fail "the activity file names no pin of this layout"
}
puts "Activity: $named pins set, $unknown names not in this layout[expr {$sources_only ? " or not of a source" : ""}]"
}

# CLASSES
proc class_of {inst} {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [$inst getName]
    if {[$master isBlock]} { return sram }
    if {[$master getType] ne "CORE"} { return physical }
    if {[string match ICG* $cell]} { return clock_gate }
    if {[regexp {^(SDF|DFF|DHL|DLL)} $cell]} { return register }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $cell]} { return physical }
    if {[string match hold* $name]} { return hold_buffer }
    if {[regexp {^(BUF|INV)} $cell]} {
        set output [$inst findITerm Y]
        if {[string match clk* $name]
            || ($output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK")} {
            return clock_buffer
        }
    }
    if {[regexp {^(input|output)\d|^port_input_} $name]} { return port_buffer }
    if {[regexp {^(rebuffer|split|load_slew|max_cap|wire|scan_enable)} $name]} { return repair_buffer }
    return logic
}

proc unit_of {name} {
    regsub -all {\\} $name {} name
    # The tree builder names a gated branch's root after its gate.
    if {[regexp {^clkbuf_0_g_lane_\d+__u_lane_(u_[a-z]+)_} $name -> unit]} {
        return lane.$unit
    }
    if {[regexp {^clkbuf_0_(u_[a-z]+)_} $name -> unit]} {
        return $unit
    }
    if {[regexp {^g_lane\[\d+\]\.u_lane\.(u_\w+)} $name -> unit]} {
        return lane.$unit
    }
    if {[regexp {^(u_\w+)\.} $name -> unit]} {
        return $unit
    }
    return unnamed
}

set scene [sta::cmd_scene]
set rows {}
set registers {}
foreach sta_inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $sta_inst]]
    set inst [sta::sta_to_db_inst $sta_inst]
    if {$inst eq "NULL" || $inst eq ""} {
        fail "the database has no instance $name"
    }
    set class [class_of $inst]
    if {$class eq "physical"} continue
    set power [sta::instance_power $sta_inst $scene]
    if {[llength $power] != 4} {
        fail "no power for $name"
    }
    dict set rows $name [list [[$inst getMaster] getName] $class [unit_of $name] {*}$power]
    if {$class eq "register"} {
        lappend registers [list $sta_inst $name]
    }
}

# CLOCK PIN PART OF THE REGISTERS
foreach pair $registers {
    lassign $pair sta_inst name
    foreach pin [get_pins -quiet -of_objects $sta_inst] {
        if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] eq "CLK"} continue
        set_power_activity -pins $pin -density 0 -duty 0
    }
}
set clock_part {}
foreach pair $registers {
    lassign $pair sta_inst name
    dict set clock_part $name [lindex [sta::instance_power $sta_inst $scene] 3]
}

set out [open $::env(POWER_OUT) w]
puts $out "# Written by scripts/power_classes.tcl from $::env(POWER_DEF), parasitics: $parasitics,"
puts $out "# activity: $activity_source[expr {$profile ? "" : " ($named pins named, $unknown names not in the layout[expr {$sources_only ? { or not of a source} : {}}])"}]."
puts $out "instance\tcell\tclass\tunit\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_pin_w"
dict for {name row} $rows {
    set part [expr {[dict exists $clock_part $name] ? [dict get $clock_part $name] : ""}]
    puts $out [join [list $name {*}$row $part] \t]
}
close $out
puts "POWER_CLASSES DONE [dict size $rows] instances"

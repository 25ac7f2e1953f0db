source scripts/timing_setup.tcl

# CLOCK ARRIVALS
# Skew is the spread of late arrivals over every register and SRAM clock
# pin of the domain, which bounds the skew of any pair that shares a path.
proc arrivals {clock} {
    set values {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            continue
        }
        lappend values [list $arrival [get_full_name $pin]]
    }
    lsort -real -index 0 $values
}

set core [arrivals clk]
set axil [arrivals axil_clk]
if {[llength $core] < 100 || [llength $axil] == 0} {
    check "clock_pins_$corner" "[llength $core]+[llength $axil]" "-" 0
    exit 1
}

set propagated 1
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        set propagated 0
    }
}
check "propagated_clocks_$corner" $propagated 1 $propagated

set core_min [lindex $core 0 0]
set core_max [lindex $core end 0]
set skew [expr {$core_max - $core_min}]
check "clk_skew_${corner}_ps" [format %.1f $skew] 60 [expr {$skew <= 60.0}]
puts [format "  earliest %.1f ps at %s" $core_min [lindex $core 0 1]]
puts [format "  latest %.1f ps at %s" $core_max [lindex $core end 1]]

# Both trees are balanced to one insertion delay, because the paths between
# the domains are timed in one clk period.
set axil_min [lindex $axil 0 0]
set axil_max [lindex $axil end 0]
set low [expr {min($core_min, $axil_min)}]
set high [expr {max($core_max, $axil_max)}]
set spread [expr {$high - $low}]
check "insertion_spread_${corner}_ps" [format %.1f $spread] 60 [expr {$spread <= 60.0}]
puts [format "  insertion clk %.1f to %.1f ps over %d pins, axil_clk %.1f to %.1f ps over %d pins" \
    $core_min $core_max [llength $core] $axil_min $axil_max [llength $axil]]

# CLOCK SLEW
# Judged only where the SDC sets a clock-path transition limit.
set slew_limit ""
foreach line [split [read [open $::env(CHECK_SDC)]] "\n"] {
    if {[regexp {^\s*set_max_transition\s+([\d.]+)\s+.*-clock_path} $line -> value]} {
        set slew_limit $value
    }
}
set worst_slew 0.0
set worst_pin ""
set tree_pins [all_registers -clock_pins]
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
    lappend tree_pins [get_pins [get_full_name $cell]/CLK]
}
foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
if {$slew_limit eq ""} {
    check "clock_slew_${corner}_ps" [format %.1f $worst_slew] none 1
    puts "  the SDC sets no clock-path transition limit; worst at $worst_pin"
} else {
    check "clock_slew_${corner}_ps" [format %.1f $worst_slew] $slew_limit [expr {$worst_slew <= $slew_limit}]
    puts "  worst at $worst_pin"
}

exit $failed

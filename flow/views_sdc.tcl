# HANDED-OFF CONSTRAINTS
# Our port delays count from the clock at one register inside the block
# (-reference_pin), the one whose clock arrives nearest the domain's mean,
# which a top level that holds the block as one instance cannot find. The
# written constraints fold that pin's clock arrival into each delay
# instead, so they stand alone but hold for this corner only. An input
# launches on the late arrival for -max and the early one for -min, and an
# output is captured on the early arrival for -max and the late one for
# -min, as the timer takes them.
#
# One session a mode and corner, on the handed-off netlist and extraction
# as a top level reads them, so that the reference register is chosen as
# it is there. Chosen in the layout database's session instead, two
# registers 0.0009 ps apart from the mean traded places at 1.6335 GHz, and
# the fast budgets differed by 0.27 ps from those that our constraints
# give on the netlist (run handoff-1).
#
# Inputs (environment): CORNER, MODE, RESULTS_DIR, PLATFORM_DIR.
set corner $::env(CORNER)
set mode $::env(MODE)
set platform $::env(PLATFORM_DIR)
source flow/level.tcl
set views $::env(RESULTS_DIR)/views
set_thread_count 1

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
if {$::lane_views ne ""} {
    read_liberty $::lane_views/lfs_lane_$corner.lib
}
read_verilog $views/${::design_top}.v
link_design $::design_top
read_spef $views/${::design_top}_$corner.spef

set ::clock_tree_built 1
read_sdc [dict get [list func $::func_sdc shift $::shift_sdc] $mode]
set pinned $::env(RESULTS_DIR)/${mode}_${corner}_pinned.sdc
write_sdc -no_timestamp $pinned
set source [open $pinned]
set target [open $views/${::design_top}_${mode}_$corner.sdc w]
set folded 0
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
        incr folded
    }
}
close $source
close $target
if {$folded == 0} {
    puts "no port delay with a reference pin in $pinned"
    exit 1
}
puts "$mode at $corner: $folded port delays folded into $views/${::design_top}_${mode}_$corner.sdc"

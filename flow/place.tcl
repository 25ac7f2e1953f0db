source flow/setup.tcl
read_db $::env(RESULTS_DIR)/floorplan.odb
source flow/design.tcl
read_sdc $::func_sdc

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# LANE CLOCK PLAN
# With ideal clocks the lanes' clock pins stand early by the lanes' own
# insertion, as the clock tree will drive them, so that their models'
# arcs line up with the top's registers.
if {$::design_level eq "top2l" && [file exists $::lane_views/lfs_lane_clock_slow.txt]} {
    set record [open $::lane_views/lfs_lane_clock_slow.txt]
    set lane_insertion [string trim [read $record]]
    close $record
    set_clock_latency [expr {-$lane_insertion}] \
        [get_pins -of_objects [get_cells -filter "ref_name == lfs_lane"] -filter "name == clk"]
    puts "Lane clock pins at -$lane_insertion ps"
}

# ROUTING LAYERS
# Signals stay at or below M7, and M8 and M9 carry only the supply. M1
# holds the cells' own pins, so routes start on M2. The placer judges
# congestion by these layers.
set_routing_layers -signal M2-M7 -clock M4-M7

# AXI4-LITE OUTPUT GATES
# The gate that drives each AXI4-Lite output keeps its synthesized form.
# Rebuilt by the repairs into an AND2 whose other input is also an input
# of the AND3 that feeds it, the path to s_axil_wready was written into
# the hand-off timing model 9.9 ps later than the netlist times it, at
# every load and clock slew, and the hand-off check failed at 1.6335 GHz
# (run handoff-1). These outputs leave the block on the half-rate clock
# with more than 200 ps to spare, so their gates need no repair.
proc axil_output_gates {} {
    set block [ord::get_db_block]
    set gates {}
    foreach port [get_ports -quiet {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp*
                                    s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}] {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
                lappend gates [$iterm getInst]
            }
        }
    }
    return $gates
}
set axil_gates [axil_output_gates]
foreach inst $axil_gates {
    $inst setDoNotTouch 1
}
puts "AXI4-Lite output gates kept: [llength $axil_gates]"

# GLOBAL PLACEMENT
# scan_en is held out of the placer's repairs, so that its buffer tree is
# built once, from the scan flops' places, after the chains.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density 0.70
unset_dont_touch [get_nets scan_en]

source [expr {$::design_level eq "top2l" ? "flow/scan_stitch_top.tcl" : "flow/scan_stitch.tcl"}]

# REPAIR
# The kept gates are freed while the ports get their buffers, which a
# gate that may not be touched would not get.
foreach inst $axil_gates {
    $inst setDoNotTouch 0
}
buffer_ports
foreach inst $axil_gates {
    $inst setDoNotTouch 1
}
estimate_parasitics -placement
repair_design
repair_timing -setup

# DETAILED PLACEMENT
# A second repair on legal places takes what the first one gave up on: the
# first judges the worst ends out of reach and stops early.
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_design_area > $reports/place_area.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/place_paths.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/place_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.txt
check_setup -verbose > $reports/place_check_setup.txt

# WORST PATHS
# Slack in ps, logic depth, buffers and inverters, start and end of the 30
# worst endpoints of each clock.
set worst [open $reports/place_worst.txt w]
foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
    set ends {}
    foreach pin [list [$path_end startpoint] [$path_end endpoint]] {
        if {![$pin is_top_level_port]} {
            lappend ends [$pin instance]
        }
    }
    set cells {}
    foreach pin [[$path_end path] pins] {
        if {![$pin is_top_level_port] && [$pin instance] ni $cells && [$pin instance] ni $ends} {
            lappend cells [$pin instance]
        }
    }
    set logic 0
    set buffers 0
    foreach cell $cells {
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            incr buffers
        } else {
            incr logic
        }
    }
    puts $worst [format "%8.1f %3d %3d  %s -> %s" [expr {[$path_end slack] * 1e12}] $logic $buffers \
        [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
}
close $worst

# THRESHOLD SHARE
set placed 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr placed
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "Placed cells %d, SLVT %d (%.1f%%)" $placed $slvt [expr {100.0 * $slvt / $placed}]]

# The derivative's soft placement blockage has served the placer, and a
# DEF reader takes a placement blockage with either a soft mark or a
# density, not both.
if {$::design_level eq "top2l"} {
    foreach blockage [$block getBlockages] {
        odb::dbBlockage_destroy $blockage
    }
}

global_connect
write_db $::env(RESULTS_DIR)/place.odb
write_def $::env(RESULTS_DIR)/place.def
write_verilog $::env(RESULTS_DIR)/place.v

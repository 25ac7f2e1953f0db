# With the word units, a second build keeps the units apart so that their
# cells can be counted; the layout takes the flat build.
set units_run [expr {[lindex $argv 0] eq "units"}]

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

set_thread_count $::env(THREADS)

# LIBRARIES
# Slow corner, all three thresholds. The macros come last because the first
# file sets the units (ps, fF) and theirs are in ns and pF.
foreach vt {R L SL} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$memory.lib
}
# A hardened level below this one: its slow model, and its RTL stays a
# black box.
set boxes {}
if {[info exists ::env(SYNTH_BOX)] && $::env(SYNTH_BOX) ne ""} {
    lassign $::env(SYNTH_BOX) box box_lib
    if {$box_lib ne ""} {
        read_liberty $box_lib
    }
    lappend boxes -blackbox $box
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$memory.lef
}

# CELL CHOICE
# Flip-flops map to DFFHQN only, which the layout swaps for its scan twin
# SDFH. DFFHQx4 and the negative-edge flops have no such twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHLx* DLLx* ICGx*DC*}

# SLVT is held near a quarter of the cells by its price in leakage.
set_layout_estimate -figures [list leak_price $::env(SLVT_PRICE)]

# REGISTERS
# The duplicated stall registers must stay apart, and every register keeps
# its source polarity so that equivalence and scan can name it.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$units_run} {
    # Patterns, since a level holds only some of the units.
    set_keep_hierarchy {lfs_ingest* lfs_band_store* lfs_scheduler* lfs_param_bcast* lfs_lane* lfs_packer* lfs_regs*
        lfs_reset_sync* lfs_lane_load* lfs_lane_ctrl* lfs_lane_luma* lfs_lane_chroma* lfs_lane_cdef* lfs_cdef_dir*
        lfs_cdef_pixel* lfs_dbf_filter* lfs_lane_taps*}
}

# DESIGN
# Sizes come from the configuration's package among the files.
read_rtl -top $::env(SYNTH_TOP) {*}$boxes {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Instantiated clock gates and synchroniser flops stay as written, also
# where an enable is constant.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICGx1_ASAP7_75t_R}]
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ DFFASRHQNx1_ASAP7_75t_R}]

# High effort took the placed worst slack from -40 to -23 ps for a minute
# of run time.
synthesize -effort high

# REPORTS
if {!$units_run} {
    report_results > $reports/synth_results.txt
    report_cell_usage > $reports/synth_cells.txt
    report_estimate > $reports/synth_estimate.txt
    report_checks -path_count 20 > $reports/synth_paths.txt
    write_netlist -flat $results/synth.v
    exit
}

write_netlist -flat -paths $results/synth_units.v

# CELLS PER UNIT
# The netlist's instance names begin with their unit's path: the lanes
# count apart, each lane's parts (load, control, luma, chroma, CDEF, and
# inside them each filter unit, the direction search, the tap selects and
# each pixel unit) count apart as well, and
# cells of the top level count as top. Kept apart, the units lose the
# optimisation across their edges, so their sum is a little above the flat
# build's count.
set netlist [open $results/synth_units.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(\w+_ASAP7_75t_\w+|fakeram\w+)\s+\\?(\S+)\s+\(} $line -> cell name]} continue
    if {[regexp {^(g_lane\[\d+\]\.u_lane\.u_\w+\.\S*?u_(unit|dir|taps|pixel))\.} $name -> unit]} {
    } elseif {[regexp {^(g_lane\[\d+\]\.u_lane\.u_(load|ctrl|luma|chroma|cdef))\.} $name -> unit]} {
    } elseif {[regexp {^(g_lane\[\d+\]\.u_lane|u_\w+)\.} $name -> unit]} {
    } else {
        set unit top
    }
    if {![info exists cells($unit)]} {
        set cells($unit) 0
        set flops($unit) 0
        set area($unit) 0.0
    }
    if {![info exists cell_area($cell)]} {
        set cell_area($cell) [get_property [lindex [get_lib_cells */$cell] 0] area]
    }
    incr cells($unit)
    incr flops($unit) [regexp {^(DFF|SDF)} $cell]
    set area($unit) [expr {$area($unit) + $cell_area($cell)}]
}
close $netlist

set table [open $reports/synth_units.txt w]
puts $table [format "%-20s %8s %8s %10s" unit cells flops area_um2]
foreach unit [lsort [array names cells]] {
    puts $table [format "%-20s %8d %8d %10.1f" $unit $cells($unit) $flops($unit) $area($unit)]
}
close $table

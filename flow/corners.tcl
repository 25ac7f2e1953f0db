set platform $::env(PLATFORM_DIR)
source flow/level.tcl
set_thread_count $::env(THREADS)

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$memory.lef
}
if {$::lane_views ne ""} {
    read_lef $::lane_views/lfs_lane.lef
}

# TIMING LIBRARIES
# Setup is repaired at the slow corner and hold at the fast one. The macros
# have a typical view only, which stands in at both corners under the
# derates of the SDC.
set corners [expr {[info exists ::env(CORNER)] ? [list $::env(CORNER)] : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
    set tag [dict get {slow SS fast FF typ TT} $corner]
    foreach vt {R L SL} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
        read_liberty -corner $corner $platform/lib/NLDM/$memory.lib
    }
    if {$::lane_views ne ""} {
        read_liberty -corner $corner $::lane_views/lfs_lane_$corner.lib
    }
}


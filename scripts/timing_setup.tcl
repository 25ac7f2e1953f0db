# One corner a session, so that no view of the other corner mixes in.
set platform $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)
set corner_name [dict get {slow SS fast FF} $corner]

foreach vt {R L SL} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${corner_name}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner_name}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${corner_name}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${corner_name}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner_name}_nldm_220123.lib
}

# The SRAMs have a typical view only, which serves both corners.
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$memory.lib
}

if {![file exists $::env(CHECK_DB)]} {
    puts "CHECK input_$corner missing - FAIL"
    puts "  no database $::env(CHECK_DB)"
    exit 1
}
read_db $::env(CHECK_DB)
source flow/design.tcl

set ::clock_tree_built $::env(CHECK_PROPAGATED)
read_sdc $::env(CHECK_SDC)
# A routed layout is timed with its extracted parasitics where CHECK_SPEF
# names them, since the placement estimate of a routed clock tree's wires
# is tens of picoseconds off. Other layouts take the estimate.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    if {![file exists $::env(CHECK_SPEF)]} {
        puts "CHECK input_spef_$corner missing - FAIL"
        puts "  no parasitics $::env(CHECK_SPEF)"
        exit 1
    }
    read_spef $::env(CHECK_SPEF)
    puts "parasitics: $::env(CHECK_SPEF)"
} else {
    estimate_parasitics -placement
    puts "parasitics: placement estimate"
}

proc check {name value limit passed} {
    global failed
    if {!$passed} {
        set failed 1
    }
    puts [format "CHECK %s %s %s %s" $name $value $limit [expr {$passed ? "PASS" : "FAIL"}]]
}
set failed 0

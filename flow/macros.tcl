set macro_width 16.72

# Macros stand on the sites of the core. In y they keep to 2.16 um, which
# is both a whole number of rows and of M4 tracks, so that the rows fit
# around them and their M4 pins sit on the tracks.
set macro_step_y 2.16

proc on_grid {value origin step} {
    expr {$origin + round(($value - $origin) / $step) * $step}
}

proc place_memory {inst x y orientation} {
    global core_x site_width macro_step_y
    place_macro -macro_name [$inst getName] \
        -location [list [on_grid $x $core_x $site_width] [on_grid $y 0 $macro_step_y]] \
        -orientation $orientation
    $inst setPlacementStatus FIRM
}

proc unescaped {inst} {
    string map {\\ {}} [$inst getName]
}

# BAND STORE
# Eight banks in one row along the north edge, as four facing pairs: in
# each pair the west bank is mirrored, so both pin edges face a common pin
# channel, and the pairs stand back to back. Two banks stacked would need
# 168 um, more than the core's height at 63% utilisation. The input pins
# and ingest keep a strip along the west edge, and the read bus leaves the
# channels southwards to the landing register and the lane.
set ingest_width 18.0
set channel_width 14.0
set pair_width [expr {2 * $macro_width + $channel_width + 1.08}]
set band_y [expr {floor(($core_y + $core_height - 84.0) / $macro_step_y) * $macro_step_y}]
set band_store_east [expr {$core_x + $ingest_width + 4 * $pair_width}]
if {$band_store_east > $core_x + $core_width - 20.0} {
    error [format "Core width %.2f um is short of the band-store row (%.2f um)" $core_width [expr {$band_store_east - $core_x}]]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    regexp {g_bank\[(\d+)\]} [unescaped $inst] -> bank
    set x [expr {$core_x + $ingest_width + ($bank / 2) * $pair_width}]
    if {$bank % 2 == 0} {
        place_memory $inst $x $band_y MY
    } else {
        place_memory $inst [expr {$x + $macro_width + $channel_width}] $band_y R0
    }
}

# PARAMETER STORE
# Both banks stand side by side under the middle of the band-store row,
# facing each other, between the scheduler and the lane.
set parameter_x [expr {$core_x + $ingest_width + 2 * $pair_width - $macro_width - $channel_width / 2}]
set parameter_y [expr {$band_y - 21.6 - 12.0}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
    regexp {u_par_(\d)} [unescaped $inst] -> bank
    if {$bank == 0} {
        place_memory $inst $parameter_x $parameter_y MY
    } else {
        place_memory $inst [expr {$parameter_x + $macro_width + $channel_width}] $parameter_y R0
    }
}

# DEBLOCK STORES
# The facing pairs stand side by side against the south edge, in the east
# half of the core under the band store: both pairs of a single lane, or
# the one pair of each lane with two lanes.
set packer_width 14.0
set store_channel 12.0
set lanes_west [expr {$core_x + 0.45 * $core_width}]
set lanes_east [expr {$core_x + $core_width - $packer_width}]
set store_x [expr {($lanes_west + $lanes_east - 2 * $macro_width - $store_channel) / 2}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    regexp {g_lane\[(\d+)\].*u_dbs_(\d)} [unescaped $inst] -> lane store
    set slot [expr {$lane + $store / 2}]
    set x [expr {$store_x + ($slot - 0.5) * (2 * $macro_width + $store_channel + 24.0)}]
    if {$store % 2 == 0} {
        place_memory $inst $x $core_y MY
    } else {
        place_memory $inst [expr {$x + $macro_width + $store_channel}] $core_y R0
    }
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts [format "Macro %-44s %-16s %3s at %8.3f %8.3f" [unescaped $inst] [[$inst getMaster] getName] \
        [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

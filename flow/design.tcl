# PARASITICS
source $platform/setRC.tcl

# The kit gives M8 and M9 no resistance, which the grid analysis needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CELL CHOICE
# Scan flops stay as the scan swap made them, and the fractional xp cells
# stay out to ease congestion.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHLx* DLLx*}

# DESIGN RULES ON THE SCAN ENABLE
# scan_en is held constant in both modes, so timing computes no slew on its
# tree and repair_design passes it by, yet sign-off judges the slew at every
# scan enable pin. Design rules are repaired and reported with the case
# analysis lifted for the moment.
proc with_scan_enable_free {script} {
    unset_case_analysis [get_ports scan_en]
    uplevel 1 $script
    set_case_analysis 0 [get_ports scan_en]
}

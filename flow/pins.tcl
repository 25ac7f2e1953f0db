proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

# PIN SIDES
# Data flows west to east: both input streams on the west edge, the output
# stream on the east edge. Registers, clocks, resets and scan sit in the
# middle of the south edge, with the clocks at its centre.
set south_middle [expr {$die_width / 2}]
set_io_pin_constraint -region left:* -pin_names [port_names {s_smp_* s_par_*}]
set_io_pin_constraint -region right:* -pin_names [port_names m_out_*]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$south_middle - 45}] [expr {$south_middle + 45}]] \
    -pin_names [port_names {s_axil_* rst_n axil_rst_n scan_*}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$south_middle - 4}] [expr {$south_middle + 4}]] \
    -pin_names [port_names {clk axil_clk}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 10 -min_distance 4 -min_distance_in_tracks

source flow/setup.tcl
read_db $::env(CHECK_DB)
source flow/design.tcl

# Six weak buffers in front of one register's clock pin.
set name u_sched.stall_q\$_DFF_P_
lassign [[[ord::get_db_block] findInst $name] getLocation] x y
set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
for {set i 0} {$i < 6} {incr i} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name/CLK] -location $location \
        -buffer_name skew_test_$i -net_name skew_test_net_$i
}
write_db $::env(BAD_DB)

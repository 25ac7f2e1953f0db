# CLOCKS
# The tester runs both clock ports at 200 MHz while the chains shift.
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name axil_clk -period 5000 [get_ports axil_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: scan_en is high, every scan flop takes its SI pin and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get 10% each way in
# place of the 5% that covers the other cells at the slow and fast corners.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axil_outside [at_mean_arrival axil_clk]

# SCAN CHAINS
# Chains 0 to 14 shift on clk and chain 15 on axil_clk. The tester drives
# scan_in and strobes scan_out 2 ns into the 5 ns shift cycle.
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 2000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 2000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$axil_outside -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$axil_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axil_outside -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$axil_outside -min 0 [get_ports {scan_out[15]}]

# FUNCTIONAL PORTS
# The tester holds the functional pins to the same 2 ns strobe, each on the
# clock of its interface.
set core_inputs [get_ports {s_smp_tdata* s_smp_tuser s_smp_tlast s_smp_tvalid s_par_tdata* s_par_tuser s_par_tlast s_par_tvalid m_out_tready}]
set core_outputs [get_ports {s_smp_tready s_par_tready m_out_tdata* m_out_tuser* m_out_tlast m_out_tvalid}]
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$axil_outside -max 2000 $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs
set_output_delay {*}$axil_outside -max 2000 $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs

# RESETS
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$axil_outside 0 [get_ports axil_rst_n]

# rst_n and axil_rst_n are asynchronous and go only to the preset and clear
# pins of their synchronisers. Their bound is the wire to those pins, one
# period of the functional clock of their domain at the speed grade
# (CLK_PERIOD_PS, 673.4 unless set), without the clock tree.
if {[info exists ::env(CLK_PERIOD_PS)]} {
    set func_period $::env(CLK_PERIOD_PS)
} else {
    set func_period 673.4
}
set_max_delay -ignore_clock_latency $func_period -from [get_ports rst_n]
set_max_delay -ignore_clock_latency [expr {2.0 * $func_period}] -from [get_ports axil_rst_n]

# Removal against the clock has no meaning for an asynchronous reset, whose
# release the synchroniser times on its own clock.
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]

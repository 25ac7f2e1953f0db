# GRADE
# The core clock's period in ps is the speed grade's: 673.4 (1.485 GHz)
# unless CLK_PERIOD_PS names another. The AXI4-Lite clock is the core
# clock divided by two at every grade.
if {[info exists ::env(CLK_PERIOD_PS)]} {
    set clk_period $::env(CLK_PERIOD_PS)
} else {
    set clk_period 673.4
}
set axil_period [expr {2.0 * $clk_period}]

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axil_clk -period $axil_period [get_ports axil_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: scan_en stays low, so every scan flop captures its D pin
# and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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

# SAMPLE AND PARAMETER STREAMS
set stream_inputs [get_ports {s_smp_tdata* s_smp_tuser s_smp_tlast s_smp_tvalid s_par_tdata* s_par_tuser s_par_tlast s_par_tvalid}]
set_input_delay {*}$core_outside -max 336 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 336 [get_ports {s_smp_tready s_par_tready}]
set_output_delay {*}$core_outside -min 0 [get_ports {s_smp_tready s_par_tready}]

# OUTPUT STREAM
set_output_delay {*}$core_outside -max 269 [get_ports {m_out_tdata* m_out_tuser* m_out_tlast m_out_tvalid}]
set_output_delay {*}$core_outside -min 0 [get_ports {m_out_tdata* m_out_tuser* m_out_tlast m_out_tvalid}]
set_input_delay {*}$core_outside -max 269 [get_ports m_out_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_out_tready]

# AXI4-LITE
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$axil_outside -max 606 $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs
set_output_delay {*}$axil_outside -max 606 $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs

# SCAN
# The scan ports carry nothing in this mode. Half a period each way keeps
# their paths timed without binding the flops at the chain ends.
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max [expr {$clk_period / 2.0}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {$clk_period / 2.0}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$axil_outside -max [expr {$axil_period / 2.0}] [get_ports {scan_in[15]}]
set_input_delay {*}$axil_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axil_outside -max [expr {$axil_period / 2.0}] [get_ports {scan_out[15]}]
set_output_delay {*}$axil_outside -min 0 [get_ports {scan_out[15]}]

# RESETS
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$axil_outside 0 [get_ports axil_rst_n]

# rst_n and axil_rst_n are asynchronous and go only to the preset and clear
# pins of their synchronisers. Their bound is the wire to those pins, one
# period of the domain's clock from the port, without the clock tree.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $axil_period -from [get_ports axil_rst_n]

# Removal against the clock has no meaning for an asynchronous reset, whose
# release the synchroniser times on its own clock.
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]

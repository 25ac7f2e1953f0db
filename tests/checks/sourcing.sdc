create_clock -name clk -period 673.4 [get_ports clk]
source /opt/signoff/sdc.tcl
set_input_delay 336 -clock clk -max [get_ports {s_smp_tvalid}]

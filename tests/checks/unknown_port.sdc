source constraints/func.sdc

# An output stream port that the design does not have.
set_output_delay -clock clk -max 269 [get_ports m_out_tkeep]

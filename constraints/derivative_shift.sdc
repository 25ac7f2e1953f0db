source constraints/shift.sdc

# LANE MODEL
# Pixel unit 3 of each lane always sets bit 3 of its sample number, so the
# lane drives out_index[24] high and its timing model has no arc to that
# pin. The packer's copies of the bit are then timed as the constant they
# are.
set_case_analysis 1 [get_pins {g_lane[0].u_lane/out_index[24] g_lane[1].u_lane/out_index[24]}]

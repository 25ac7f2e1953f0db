source constraints/func.sdc

# Half the period lost to uncertainty, so the stall paths miss setup.
set_clock_uncertainty -setup 400 [all_clocks]

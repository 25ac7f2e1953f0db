source constraints/func.sdc

# A multicycle on the stall fan-out, which the check must refuse.
set_multicycle_path 2 -setup -from [get_cells {u_sched.stall_q*}]
set_multicycle_path 1 -hold -from [get_cells {u_sched.stall_q*}]

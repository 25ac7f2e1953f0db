# Port budgets of the hardened lane, as shares of the core period.
# An input's share is the top's part of the crossing (its arrival at the
# lane pin after the mean register clock); an output's share is what the
# top needs after the lane pin. The lane keeps the rest. The figures and
# the registers at each end are those of the partition plan
# (specification, "Two-lane derivative").
set lane_input_budget {
    rst                        0.35
    {stall_req}                0.78
    {sharpness* damping_minus_3*} 0.50
    {issue_valid issue_slot* issue_present*} 0.56
    {bcast_valid bcast_lane* bcast_index* bcast_word*} 0.45
    {rd_gnt}                   0.63
    {rd_valid rd_data*}        0.49
    {lane_index*}              0.001
    {scan_en scan_in*}         0.50
}
# Every crossing into the lane but the tied index and the scan inputs is
# launched by a register of the top, never by a port, so it arrives at
# least this share of the period after the mean register clock.
set lane_input_min 0.03
set lane_input_no_min {lane_index* scan_en scan_in*}

set lane_output_budget {
    {rd_req rd_slot*}          0.67
    {ready}                    0.79
    {empty}                    0.55
    {out_valid}                0.77
    {out_index* out_data* out_last} 0.70
    {scan_out*}                0.50
}

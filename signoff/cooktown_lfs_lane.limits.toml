kind = "block"
kit = "asap7"
cells = 150304

# The specification splits the 2.5% on each rail into 1.0% inside the lane
# and 1.5% from the top's bumps to the lane's pins.
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M8"

[power]
macro_mw = { fakeram_256x64 = 2.0 }

# CLOCKS
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.6734
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# PORT DRIVERS AND LOADS
# As the top drives and loads every lane pin.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# CROSSINGS TO THE TOP
# Each budget is the crossing's share of the 0.6734 ns core period. An
# input's share is the top's part of the path, so it is the input delay,
# and an output's share is what the top needs after the pin.
[[timing.port]]
name = "rst"
modes = ["func"]
input_ns = [0.020202, 0.23569]

[[timing.port]]
name = "stall_req"
modes = ["func"]
input_ns = [0.020202, 0.525252]

[[timing.port]]
name = ["sharpness*", "damping_minus_3*"]
modes = ["func"]
input_ns = [0.020202, 0.3367]

[[timing.port]]
name = ["issue_valid", "issue_slot*", "issue_present*"]
modes = ["func"]
input_ns = [0.020202, 0.377104]

[[timing.port]]
name = ["bcast_valid", "bcast_lane*", "bcast_index*", "bcast_word*"]
modes = ["func"]
input_ns = [0.020202, 0.30303]

[[timing.port]]
name = "rd_gnt"
modes = ["func"]
input_ns = [0.020202, 0.424242]

[[timing.port]]
name = ["rd_valid", "rd_data*"]
modes = ["func"]
input_ns = [0.020202, 0.329966]

# The top ties the lane index, so it arrives at once; a thousandth of the
# period keeps the budget above zero.
[[timing.port]]
name = "lane_index*"
modes = ["func"]
input_ns = [0.0, 0.0006734]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.3367]

[[timing.port]]
name = ["rd_req", "rd_slot*"]
modes = ["func"]
output_ns = [0.0, 0.451178]

[[timing.port]]
name = "ready"
modes = ["func"]
output_ns = [0.0, 0.531986]

[[timing.port]]
name = "empty"
modes = ["func"]
output_ns = [0.0, 0.37037]

[[timing.port]]
name = "out_valid"
modes = ["func"]
output_ns = [0.0, 0.518518]

[[timing.port]]
name = ["out_index*", "out_data*", "out_last"]
modes = ["func"]
output_ns = [0.0, 0.47138]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.3367]

# SCAN SHIFT
[[timing.port]]
name = ["lane_index*", "scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["rst", "stall_req", "sharpness*", "damping_minus_3*", "issue_valid", "issue_slot*", "issue_present*",
        "bcast_valid", "bcast_lane*", "bcast_index*", "bcast_word*", "rd_gnt", "rd_valid", "rd_data*"]
modes = ["shift"]
input_ns = [0.020202, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
output_ns = [0.0, 2.0]

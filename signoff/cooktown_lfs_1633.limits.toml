# Speed grade at 1.6335 GHz, eleven times the 148.5 MHz video reference.
# These entries come before the block's limits, whose first matching entry
# binds, so they replace the two functional clocks and add the grade's
# capacity goal. Every other limit is the block's own.

kind = "block"
kit = "asap7"

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 1.22436
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.61218
uncertainty_ns = [0.008, 0.020]

[[goal]]
figure = "bench_block_cycles_per_job"
max = 14.18

kind = "block"
kit = "asap7"
cells = 43634

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 2.0, fakeram7_128x64 = 1.2 }

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 1.3468
uncertainty_ns = [0.008, 0.020]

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

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["s_smp_*", "s_par_*"]
modes = ["func"]
input_ns = [0.0, 0.336]

[[timing.port]]
name = "m_out_*"
modes = ["func"]
output_ns = [0.0, 0.269]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.606]
output_ns = [0.0, 0.606]

[[goal]]
figure = "bench_lane_cycles_per_block"
max = 32

[[goal]]
figure = "bench_block_latency_cycles"
max = 128

[[goal]]
figure = "bench_block_cycles_per_job"
max = 12.89

[[goal]]
figure = "die_area_um2"
max = 67556.0

include = "signoff/cooktown_lfs.limits.toml"
design = "design.json"
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/cooktown_lfs/synth.v"
def = "build/cooktown_lfs/final.def"
gds = "build/cooktown_lfs/final.gds"

# Feed points stand where the top level's bumps land on our M9 straps:
# every other strap of each net, 75 um apart across the block and 60 um
# along it.
[power]
sources.VDD = [["M9", 14.84, 25.0], ["M9", 14.84, 85.0], ["M9", 14.84, 145.0], ["M9", 90.134, 25.0], ["M9", 90.134, 85.0], ["M9", 90.134, 145.0], ["M9", 165.428, 25.0], ["M9", 165.428, 85.0], ["M9", 165.428, 145.0], ["M9", 240.722, 25.0], ["M9", 240.722, 85.0], ["M9", 240.722, 145.0]]
sources.VSS = [["M9", 49.287, 25.0], ["M9", 49.287, 85.0], ["M9", 49.287, 145.0], ["M9", 124.581, 25.0], ["M9", 124.581, 85.0], ["M9", 124.581, 145.0], ["M9", 199.875, 25.0], ["M9", 199.875, 85.0], ["M9", 199.875, 145.0]]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous and enter their own two-stage synchroniser"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after placement"

# The handshakes that run against each stream have the same fabric as the
# stream itself, so they take its budget.
[[timing.port]]
name = ["s_smp_tready", "s_par_tready"]
modes = ["func"]
output_ns = [0.0, 0.336]

[[timing.port]]
name = "m_out_tready"
modes = ["func"]
input_ns = [0.0, 0.269]

# Scan ports are idle in functional mode but timed, with half a period of
# their own clock outside the block.
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 0.6734]
output_ns = [0.0, 0.6734]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3367]
output_ns = [0.0, 0.3367]

# Scan shift runs at 200 MHz, and 40% of its period is left outside the
# block on every port.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

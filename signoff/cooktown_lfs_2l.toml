include = "signoff/cooktown_lfs_2l.limits.toml"
design = "designs/cooktown_lfs_2l.json"
related_clocks = [["clk", "axil_clk"]]

[vars]
build = "build/cooktown_lfs_2l"
lane = "build/cooktown_lfs_lane"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Feed points are still the one-lane block's, whose die is 253.962 x
# 169.29 um. The derivative's layout replaces them with its own bumps over
# its own straps.
[power]
sources.VDD = [
    # pad at (16.21, 25)
    ["M9", 10.81, 19.6], ["M9", 10.81, 25.0], ["M9", 10.81, 30.4],
    ["M9", 16.21, 19.6], ["M9", 16.21, 25.0], ["M9", 16.21, 30.4],
    ["M9", 21.61, 19.6], ["M9", 21.61, 25.0], ["M9", 21.61, 30.4],
    # pad at (91.81, 25)
    ["M9", 86.41, 19.6], ["M9", 86.41, 25.0], ["M9", 86.41, 30.4],
    ["M9", 91.81, 19.6], ["M9", 91.81, 25.0], ["M9", 91.81, 30.4],
    ["M9", 97.21, 19.6], ["M9", 97.21, 25.0], ["M9", 97.21, 30.4],
    # pad at (167.41, 25)
    ["M9", 162.01, 19.6], ["M9", 162.01, 25.0], ["M9", 162.01, 30.4],
    ["M9", 167.41, 19.6], ["M9", 167.41, 25.0], ["M9", 167.41, 30.4],
    ["M9", 172.81, 19.6], ["M9", 172.81, 25.0], ["M9", 172.81, 30.4],
    # pad at (243.01, 25)
    ["M9", 237.61, 19.6], ["M9", 237.61, 25.0], ["M9", 237.61, 30.4],
    ["M9", 243.01, 19.6], ["M9", 243.01, 25.0], ["M9", 243.01, 30.4],
    ["M9", 248.41, 19.6], ["M9", 248.41, 25.0], ["M9", 248.41, 30.4],
    # pad at (48.61, 85)
    ["M9", 43.21, 79.6], ["M9", 43.21, 85.0], ["M9", 43.21, 90.4],
    ["M9", 48.61, 79.6], ["M9", 48.61, 85.0], ["M9", 48.61, 90.4],
    ["M9", 54.01, 79.6], ["M9", 54.01, 85.0], ["M9", 54.01, 90.4],
    # pad at (124.21, 85)
    ["M9", 118.81, 79.6], ["M9", 118.81, 85.0], ["M9", 118.81, 90.4],
    ["M9", 124.21, 79.6], ["M9", 124.21, 85.0], ["M9", 124.21, 90.4],
    ["M9", 129.61, 79.6], ["M9", 129.61, 85.0], ["M9", 129.61, 90.4],
    # pad at (199.81, 85)
    ["M9", 194.41, 79.6], ["M9", 194.41, 85.0], ["M9", 194.41, 90.4],
    ["M9", 199.81, 79.6], ["M9", 199.81, 85.0], ["M9", 199.81, 90.4],
    ["M9", 205.21, 79.6], ["M9", 205.21, 85.0], ["M9", 205.21, 90.4],
    # pad at (16.21, 145)
    ["M9", 10.81, 139.6], ["M9", 10.81, 145.0], ["M9", 10.81, 150.4],
    ["M9", 16.21, 139.6], ["M9", 16.21, 145.0], ["M9", 16.21, 150.4],
    ["M9", 21.61, 139.6], ["M9", 21.61, 145.0], ["M9", 21.61, 150.4],
    # pad at (91.81, 145)
    ["M9", 86.41, 139.6], ["M9", 86.41, 145.0], ["M9", 86.41, 150.4],
    ["M9", 91.81, 139.6], ["M9", 91.81, 145.0], ["M9", 91.81, 150.4],
    ["M9", 97.21, 139.6], ["M9", 97.21, 145.0], ["M9", 97.21, 150.4],
    # pad at (167.41, 145)
    ["M9", 162.01, 139.6], ["M9", 162.01, 145.0], ["M9", 162.01, 150.4],
    ["M9", 167.41, 139.6], ["M9", 167.41, 145.0], ["M9", 167.41, 150.4],
    ["M9", 172.81, 139.6], ["M9", 172.81, 145.0], ["M9", 172.81, 150.4],
    # pad at (243.01, 145)
    ["M9", 237.61, 139.6], ["M9", 237.61, 145.0], ["M9", 237.61, 150.4],
    ["M9", 243.01, 139.6], ["M9", 243.01, 145.0], ["M9", 243.01, 150.4],
    ["M9", 248.41, 139.6], ["M9", 248.41, 145.0], ["M9", 248.41, 150.4]
]
sources.VSS = [
    # pad at (51.31, 25)
    ["M9", 45.91, 19.6], ["M9", 45.91, 25.0], ["M9", 45.91, 30.4],
    ["M9", 51.31, 19.6], ["M9", 51.31, 25.0], ["M9", 51.31, 30.4],
    ["M9", 56.71, 19.6], ["M9", 56.71, 25.0], ["M9", 56.71, 30.4],
    # pad at (126.91, 25)
    ["M9", 121.51, 19.6], ["M9", 121.51, 25.0], ["M9", 121.51, 30.4],
    ["M9", 126.91, 19.6], ["M9", 126.91, 25.0], ["M9", 126.91, 30.4],
    ["M9", 132.31, 19.6], ["M9", 132.31, 25.0], ["M9", 132.31, 30.4],
    # pad at (202.51, 25)
    ["M9", 197.11, 19.6], ["M9", 197.11, 25.0], ["M9", 197.11, 30.4],
    ["M9", 202.51, 19.6], ["M9", 202.51, 25.0], ["M9", 202.51, 30.4],
    ["M9", 207.91, 19.6], ["M9", 207.91, 25.0], ["M9", 207.91, 30.4],
    # pad at (13.51, 85)
    ["M9", 8.11, 79.6], ["M9", 8.11, 85.0], ["M9", 8.11, 90.4],
    ["M9", 13.51, 79.6], ["M9", 13.51, 85.0], ["M9", 13.51, 90.4],
    ["M9", 18.91, 79.6], ["M9", 18.91, 85.0], ["M9", 18.91, 90.4],
    # pad at (89.11, 85)
    ["M9", 83.71, 79.6], ["M9", 83.71, 85.0], ["M9", 83.71, 90.4],
    ["M9", 89.11, 79.6], ["M9", 89.11, 85.0], ["M9", 89.11, 90.4],
    ["M9", 94.51, 79.6], ["M9", 94.51, 85.0], ["M9", 94.51, 90.4],
    # pad at (164.71, 85)
    ["M9", 159.31, 79.6], ["M9", 159.31, 85.0], ["M9", 159.31, 90.4],
    ["M9", 164.71, 79.6], ["M9", 164.71, 85.0], ["M9", 164.71, 90.4],
    ["M9", 170.11, 79.6], ["M9", 170.11, 85.0], ["M9", 170.11, 90.4],
    # pad at (240.31, 85)
    ["M9", 234.91, 79.6], ["M9", 234.91, 85.0], ["M9", 234.91, 90.4],
    ["M9", 240.31, 79.6], ["M9", 240.31, 85.0], ["M9", 240.31, 90.4],
    ["M9", 245.71, 79.6], ["M9", 245.71, 85.0], ["M9", 245.71, 90.4],
    # pad at (51.31, 145)
    ["M9", 45.91, 139.6], ["M9", 45.91, 145.0], ["M9", 45.91, 150.4],
    ["M9", 51.31, 139.6], ["M9", 51.31, 145.0], ["M9", 51.31, 150.4],
    ["M9", 56.71, 139.6], ["M9", 56.71, 145.0], ["M9", 56.71, 150.4],
    # pad at (126.91, 145)
    ["M9", 121.51, 139.6], ["M9", 121.51, 145.0], ["M9", 121.51, 150.4],
    ["M9", 126.91, 139.6], ["M9", 126.91, 145.0], ["M9", 126.91, 150.4],
    ["M9", 132.31, 139.6], ["M9", 132.31, 145.0], ["M9", 132.31, 150.4],
    # pad at (202.51, 145)
    ["M9", 197.11, 139.6], ["M9", 197.11, 145.0], ["M9", 197.11, 150.4],
    ["M9", 202.51, 139.6], ["M9", 202.51, 145.0], ["M9", 202.51, 150.4],
    ["M9", 207.91, 139.6], ["M9", 207.91, 145.0], ["M9", 207.91, 150.4]
]

[[mode]]
name = "func"
sdc = ["constraints/derivative_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/derivative_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# HARDENED LANE
[[macro]]
name = "lfs_lane"
lef = "$lane/views/lfs_lane.lef"
gds = "$lane/final.gds"
lib = { slow = "$lane/views/lfs_lane_slow.lib", fast = "$lane/views/lfs_lane_fast.lib", typical = "$lane/views/lfs_lane_typ.lib" }

# PORTS TIED BY THE INTERFACE
[[allow]]
what = "constant_output"
names = ["m_out_tdata[24*]", "m_out_tdata[25*]"]
reason = "the top 16 bits of every output beat are zero by the interface"

[[allow]]
what = "constant_output"
names = ["m_out_tuser[12]", "m_out_tuser[13]", "m_out_tuser[14]", "m_out_tuser[15]", "m_out_tuser[28]", "m_out_tuser[29]", "m_out_tuser[30]", "m_out_tuser[31]"]
reason = "block column and row are 16-bit fields, but the frame size registers hold 12 bits, so their top four bits are always zero"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY; unmapped addresses read zero and ignore writes"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no writable register field lies in bits 15:12 or 31:28"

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

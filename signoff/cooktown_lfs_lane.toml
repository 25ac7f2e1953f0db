include = "signoff/cooktown_lfs_lane.limits.toml"
design = "designs/cooktown_lfs_lane.json"

[vars]
build = "build/cooktown_lfs_lane"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# FEED POINTS
# The lane's supply pins are its M8 straps, onto which the top's M9 straps
# drop wherever they cross. With no sources listed, each rail is fed over
# all its pin shapes, which gives the lane's own share of the drop.

[[mode]]
name = "func"
sdc = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# The bench runs the whole two-lane top, so the memories of the rest of the
# RTL need their models here too.
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after placement"

# PORTS TIED BY THE DESIGN
[[allow]]
what = "constant_output"
names = ["out_index[24]"]
reason = "pixel unit 3 ORs 12 or 24 into its sample number, and both set bit 3, so out_index[24] (unit 3, bit 3) is always one"

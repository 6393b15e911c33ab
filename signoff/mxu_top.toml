include = "signoff/mxu_top.limits.toml"
name = "mxu_top-$rev"
design = "designs/mxu_top.json"

[vars]
rev = "base"

[files]
synth = "build/mxu_top-$rev/results/1_2_yosys.v"
odb = "build/mxu_top-$rev/results/6_final.odb"
gds = "build/mxu_top-$rev/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/mxu_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/mxu_top/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "mxu_lane"
lef = "build/mxu_lane-$rev/results/mxu_lane.lef"
gds = "build/mxu_lane-$rev/results/6_final.gds"
lib = { slow = "build/mxu_lane-$rev/results/mxu_lane_slow.lib", fast = "build/mxu_lane-$rev/results/mxu_lane_fast.lib", typical = "build/mxu_lane-$rev/results/mxu_lane_typ.lib" }

# PORT DRIVERS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"

# Scan ports are static in functional mode.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

include = "signoff/mxu_lane.limits.toml"
name = "mxu_lane-$rev"
design = "designs/mxu_lane.json"

[vars]
rev = "base"

[files]
synth = "build/mxu_lane-$rev/results/1_2_yosys.v"
odb = "build/mxu_lane-$rev/results/6_final.odb"
gds = "build/mxu_lane-$rev/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/mxu_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/mxu_lane/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# The bench runs the whole top around the lane.
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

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

# SCAN
# Flops are swapped to their scan twins at floorplan and stitched by
# location after global placement. The RTL joins each scan output to its
# input, and the stitch rewires the outputs.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout flow"

# PORT BUDGETS
# Derived in the plan: 450 ps at the spine-side ports, 150 ps through a
# feedthrough, 10 ps a channel crossing.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["dn_in*", "rst_n", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["up_out*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["fwd_in*"]
modes = ["func"]
input_ns = [0.0, 0.290]

[[timing.port]]
name = ["fwd_out*"]
modes = ["func"]
output_ns = [0.0, 0.636]

[[timing.port]]
name = ["bwd_in*"]
modes = ["func"]
input_ns = [0.0, 0.636]

[[timing.port]]
name = ["bwd_out*"]
modes = ["func"]
output_ns = [0.0, 0.290]

# lane_id is tied to a constant at the top
[[timing.port]]
name = ["lane_id*"]
modes = ["func"]
input_ns = [0.0, 0.100]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# COVERAGE
# Both exclusions hold for the base revision only.
[[coverage.exclude]]
module = "mxu_lane_ldport"
text = ["= skid_valid[0] ?", "end else if (!skid_valid[1]) begin", "if (write_grant) begin"]
reason = "In the base revision the write arbiter grants every load line in the cycle it is offered (load_grant is load_request), so no line stays in the port register and skid entry 0 never fills. These arms serve the second revision, whose arbiter withholds up to two grants in a row, and the load port's own bench (make check-ldport) drives them with withheld grants. The exclusion belongs to the base revision only."

[[coverage.exclude]]
module = "mxu_lane_bank"
text = ["assign read_data = bypass_valid ?"]
reason = "No legal stimulus reads an element group on the edge it is written in the base revision. A load line is written on the edge after it reaches the lane port register, and the sequencer releases a read of that line only once the distribution register has presented it, so the read reaches the bank two edges after the write (load path table, edges 4 and 6). Every other read and write of one element group is kept apart by the ordering rules, since a load waits until older reads of its register are done and a read waits until an older result is written. The bypass serves the second revision, where a line held in the skid is written in the cycle that a waiting read is released."

# Galingale-MXU

Galingale-MXU is the matrix-multiply sequencer and vector register file of a
RISC-V core's vector unit, in ASAP7 at 900 MHz. It takes decoded vector load,
vector store and matrix multiply-accumulate micro-ops, keeps the 32 vector
registers of 4,096 bits in four lane partitions of four 1R1W banks each, and
does 64 INT8 multiply-accumulates a cycle at peak. The top level holds the
sequencer and element-group scoreboard, the 512-bit load and store paths with
a load return buffer in two SRAMs, the B-operand broadcast and a register ring
node in its own clock domain. The lane partition `mxu_lane` is hardened once
and placed four times around the top's spine.

![Placed top level, trial netlist](runs/pictures/mxu_top_place.png)

## Status

The design is at its trial netlist: both levels are synthesized at full size
and placed on the designed floorplan at the real clock. It is not routed and
not signed off. The figures below come from commit 632355c (runs lane-place-1
and top-place-2 in `runs/runs.rst`) and, for the bench, from `make ci` at
commit 50f1cca. The picture is from run top-place-1.

| target | limit | measured | source |
|---|---|---|---|
| sustained MAC throughput with concurrent loads | at least 85% of peak | 100% | bench `test=workload` |
| chained load to matrix read | 7 cycles | 6 cycles in a directed test; port-level bound of 20 met (15 to 16) | bench `test=reorder` |
| setup slack at SS, placed, lane | trial: -55 ps | +22.8 ps | run lane-place-1 |
| setup slack at SS, placed, top | trial: -55 ps | -29.7 ps | run top-place-2 |
| hold slack at FF, placed, lane / top | 0 ps after the tree | +4.1 / -11.7 ps | same runs |
| cells, lane / top / all | 22,000 / 16,000 / 104,000 planned | 25,204 / 43,055 / 143,871 synthesized | same runs |
| SLVT share, lane / top | at most 35% | 30.1% / 17.3% at placement | run lane-place-1, top-place-1 |
| mutants caught, top / lane | 85% of 30, 70% of 20 control | 26 of 30, 19 of 20 / passed | `make ci` |
| line and branch coverage | 90% | 97.9% lines, 96.7% branches (not yet in CI) | `signoff run --only coverage` |
| gated flip-flops at idle, lane / top | at least 90% | 97.3% / 94.5% by count | synthesis netlists |
| clock skew and insertion, through the hierarchy | 100 ps, 595 ps | no clock tree yet | |
| idle-to-full standard-cell power | at most 15% | not measured yet | |
| static IR drop | 1.0% lane, 2.0% top | not measured yet | |
| hold at FF after routing, DRC, LVS, antennas | clean | not routed yet | |

Closed: the specification and review table, the Murphi models of the load
return path and the sequencer (`make model`, MODEL PASS), the RTL of both
levels, the bench with its twelve runs, mutants in CI, placement of both
levels with `signoff --early` passing on both.

Open, each in `signoff/pending`: clock trees, scan stitching in the flow,
routing, GDS and every check that needs them, the project's own sign-off
scripts (scan shift, four-state reset, flat timing, skew, power ratio, IR),
and the second revision. The design is about 38% over its planned size (see
the plan's Sizes section). A stream whose A and B groups collide in one bank
runs at 73 to 82% of peak (design review R19).
## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD, Yosys (with `read_slang`),
Verilator, Icarus Verilog and Python 3. `make model` needs `rumur`
(Debian package), and installs nothing itself.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: function checks of both levels with mutants, the lane through global placement with its flow checks, and `signoff --early` on both levels |
| `make lane-place`, `make top-place` | a level through global placement, in `build/LEVEL-REV` |
| `make test-checks` | each flow check on its bad input, each expected to fail |
| `make model` | the Murphi models of the load return path and the sequencer |
| `make check-ldport check-skid check-bad` | the load port test with withheld grants, the netlist check of its skid, and both on bad inputs |
| `signoff run signoff/mxu_top.toml --only function` | the bench, coverage and mutants on the RTL |

`build/` may be a link to a folder outside the checkout. Every stage restarts
from the first one whose inputs changed in content.

## Layout

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog, one module per file: `lane/`, `top/`, shared wrappers in `common/` |
| `models/` | simulation models of the SRAM macros and the clock gate cell, with the kit's pin names |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the Murphi protocol models |
| `tests/` | test inputs and own checks; `tests/cases` holds generated cases with their generator |
| `flow/` | ORFS configurations, SDC by mode, Tcl hooks for floorplan, pins, power grid and scan |
| `scripts/` | floorplan generator, floorplan and scan target check, CI steps |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | the plan, the interface, the integration notes and the design review |
| `runs/` | the run table, run records, pictures and report excerpts |

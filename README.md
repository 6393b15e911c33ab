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

![Routed lane partition, run clean-4](runs/pictures/mxu_lane_clean4.png)

![Routed top with the four lanes and the lane clock gates, run lane-gate-3](runs/pictures/mxu_top_lane_gate3.png)

## Status

The design is not signed off, and no single `make signoff` from a clean
checkout has built it yet; that release run is still to come. The figures
of this section come from runs of commit 11e5aef's flow with the bench of
commit c744bd0 (run lane-gate-3) and of commit 8d94053 (run lane-gate-2),
each built in a scratch clone on clean-4's routed lane.

Since commit 8d94053 each lane's clock pin is driven by a clock gate at the
top, open while that lane has work in flight (plan, Lane clock gates), for
idle power. Run lane-gate-2 (`runs/lane-gate-2.rst`) routed that top and
found why it failed: the gate copies' scan enables (up to 573 ps of slew),
lane views whose clock pin counted the SDC's port loads, a single view arc
that is the latest path of its bit, and an ECO route that stopped on
scan-enable pins without an access point. Commits ccafd88 to 11e5aef fix
those in the flow.

Run lane-gate-3 (`runs/lane-gate-3.rst`) built the top again on that flow,
from lane-gate-2's placement. Its detailed route and its ECO route ended
clean (179 hold delay cells, no pin without access point). On the routed
top, idle power reads 11.1% of full load (limit 15%), clock insertion
493.1 ps and skew 97.6 ps through the hierarchy (limits 595 and 100 ps),
and scan shift, four-state reset, SLVT share and utilisation pass. Flat
timing fails: setup -40.2 ps at SS on the load path's buffer gate enable,
and hold -4.6 ps at FF from lane 2 into the store collect and broadcast
entries (lane-gate-2: -10.3 and -15.7 ps). Sign-off reads SIGNOFF FAIL, 25
passed: slack (that gate enable, and -2.2 ps of hold on a shift path),
clocks (one aligner register's clock pin at 125.4 ps of slew at TT),
electrical (17 aligner pins up to 4.3 ps over the 320 ps slew limit at
FF, one broadcast pin 0.8 ps over at SS), and
levels and record, since the clone's lane had no sign-off run of its own
with its new views. DRC, LVS, equivalence, gate-level runs, IR, power,
coverage and mutants pass.

The bench now catches 29 of 30 mutants and 19 of 20 in control logic at
the base top (28 of 30 where the command's analysis does not set one
aside, as in the CI run that failed at 25), and 29 of 30 and 17 of 20 in
the second revision.

Each figure below names its run; the bench's and mutants' come from the
latest commit.

| target | limit | measured | source |
|---|---|---|---|
| sustained MAC throughput with concurrent loads | at least 85% of peak | 100% | bench `test=workload` |
| chained load to matrix read | 7 cycles | 6 cycles in a directed test; port-level bound of 20 edges met (15, 16 and 20 in the bench's cases, 20 after a reset) | bench `test=reorder`, `test=resets` |
| lane setup / hold | 0 ps, SS / FF, both modes | setup +4.5 ps; hold +1.4 ps at FF | sign-off, clean-4 |
| lane DRC, LVS, equivalence, crossings, gate-level runs, IR | clean, 1.0% | clean (antennas: N/A, the kit has no antenna rules) | sign-off, clean-4 |
| lane slew | Liberty's 320 ps; 60 ps at clock pins, TT | met; worst clock pin 36.5 ps | sign-off, clean-4 |
| lane clock tree | 250 ps insertion, 40 ps skew (plan); port skew 55.6 ps | mean latency 249.9 ps, skew 34.7 ps; port skew 19.5 ps | sign-off, clean-4 |
| top setup / hold | 0 ps, SS / FF, both modes | with lane gates: setup -40.2 ps at SS (a gate enable, 3 endpoints), hold -2.2 ps at FF (a shift path); SIGNOFF FAIL, 25 passed. Without them: setup +5.1 ps, hold +6.2 ps, SIGNOFF PASS | sign-off, lane-gate-3 and clean-4 |
| top DRC, LVS, equivalence, crossings, gate-level runs | clean | clean | sign-off, lane-gate-3 and clean-4 |
| top slew and load | Liberty's limits, 320 ps; 60 ps at clock pins, TT | with lane gates: 17 aligner pins up to 324.3 ps at FF, one broadcast pin at 320.8 ps at SS; one clock pin at 125.4 ps. Without them: met | sign-off, lane-gate-3 and clean-4 |
| top port skew | 55.6 ps | met | sign-off, clean-4 |
| static IR drop, top | 2.0% (3% with the lane's 1.0%) | 1.73% VDD, 1.66% VSS at the planned bumps; conservative, since each bank counts 7.98 mW against the specification's 3 mW | sign-off, clean-4 |
| clock skew and insertion, through the hierarchy | 100 ps, 595 ps | 97.6 ps, 493.1 ps with lane gates; 84.6 ps, 460.9 ps without | `make check-clock-tree`, lane-gate-3 and clean-4 |
| flat timing through the hierarchy | 0 ps | with lane gates: setup -40.2 ps at SS (a gate enable), hold -4.6 ps at FF (lane 2 to the store collect and broadcast entries), functional mode; shift met. Lane-gate-2: -10.3 and -15.7 ps; clean-4, without the gates: -7.6 and -6.4 ps | `make check-flat-timing`, lane-gate-3 |
| idle-to-full standard-cell power | at most 15% | 11.1% (7.560 of 67.997 mW) on the routed top with lane clock gates (lane-gate-2: 11.2%); 17.6% without them | `make check-idle-power`, lane-gate-3 and clean-4 |
| scan shift, four-state reset | every chain, no unknown control output | pass (32 chains), pass (53 bits) | `make check-scan check-reset-x`, lane-gate-3 |
| SLVT share, lane / top / all | at most 35% | 31.1% / 25.1% / 29.1% | `make check-slvt`, lane-gate-3 |
| cells, lane / top / all | 22,000 / 16,000 / 104,000 planned | 25,359 / 43,049 / 144,485 synthesized | sign-off, clean-1 |
| mutants caught, lane | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 | sign-off `--only mutants` with the current bench |
| mutants caught, top with lane clock gates | 85% of 30, 70% of 20 control | 29 of 30 (28 where the align register's hold term is not set aside), 19 of 20; second revision 29 of 30, 17 of 20 | sign-off `--only design,bench,coverage,mutants` with the current bench |
| line and branch coverage | 90% | 100% and 100% with two reasoned exclusions | `make ci` |
| second revision: coverage and mutants, lane | 90%; 85% of 30, 70% of 20 control | 99.2% lines, 98.9% branches without exclusions; 27 of 30, 18 of 20 | `signoff/mxu_lane-eco.toml --only function` |
| second revision: load latency, port register to bank write | approval by the core's architects | 1.000 / 1 cycle (mean / worst) in the workload; up to 1.235 / 3 in directed contests; base 1.000 / 1 | `make check-lane-watch` |
| second revision: cells added and moved, lane | at most 300 | 20 added, 0 moved | sign-off, clean-4 |
| second revision: lane setup / hold | 0 ps, SS / FF, both modes | setup +2.9 ps; hold +1.4 ps at FF; SIGNOFF PASS, 29 passed | sign-off, clean-4 |
| second revision: top setup / hold | 0 ps, SS / FF, both modes; layout frozen | setup +5.1 ps; hold +6.2 ps at FF; frozen met; SIGNOFF PASS, 30 passed | sign-off, clean-4 |
| second revision: flat timing, idle power | 0 ps; at most 15% | setup -7.3 ps, hold -6.3 ps; 17.7% | `make check-flat-timing check-idle-power REV=eco`, clean-4 |
| power at the workload, top | none | 186.9 mW with four lanes of 39.6 mW | sign-off, clean-4 |

Closed: the specification and review table, the Murphi models
(`make model`), the RTL of both levels with the lane clock gates, the bench
with its twelve runs, coverage and mutants in CI for both revisions, the
clock watch of the lane gates (`make check-lane-clock`, in CI), scan
insertion and stitching in the flow, the ECO stage (threshold swaps, load
splits, hold delay cells and their route, clean in run lane-gate-3), the
gate-level runs of both levels, the project's own checks (scan shift,
four-state reset, flat timing, clock tree, SLVT share, utilisation, idle
power, lane clock watch), each seen to fail on a bad input, the idle power
breakdown (`make report-idle-power`), the second revision's sources and
bench, and the hand-off views target (`make views`). The sign-off of both
levels at both revisions on clean-4, before the lane gates, is recorded in
`runs/clean-4.rst` and `runs/signoff.csv`.

Open: the gate enables of the load path (the buffer gate at -40.2 ps, the
aligner's copies, which the ECO stage read at up to -74 ps), the aligner's
clock pin and slew, and a lane-to-top hold gap of about 11 ps that the
top's 6 ps ECO margin does not cover; then the sign-off of both revisions
and the release run, one `make signoff` from
a clean checkout, with `signoff run --release` on all four configurations.
Flat timing through the hierarchy and idle power stay in `signoff/pending`
until that run measures them. The ECO stage's retry after a pin without
an access point (commits 019ef74 and a9df31d) was not needed in run
lane-gate-3 and has not completed a run of its own: a trial on
lane-gate-2's route was stopped by the machine's memory limit. `make
check-lane-watch-bad` fails on its last bad input, `ready_never_falls`:
the watch still fails on it, but with another of its rules ("bank write of
a line that never arrived") than the one that the case expects ("4 lines in
the port register and skid"). It passed at commit 64dff7c, before the lane
clock gates. By reasoning, not traced: with `ld_ready` held high the lane's
enable no longer holds its clock for a line in the skid, the lane stops
with a grant pending, and the watch, which samples on the free-running
clock, counts that grant again. The case is listed, not changed.
The RTL is frozen at commit 632355c; the two changes since, to the lane's
assertions and the lane clock gates, are listed with their reasons in the
plan (RTL freeze). The design is about 38% over its planned size (see the
plan's Sizes section). A stream whose A and B groups collide in one bank
runs at 73 to 82% of peak (design review R19).

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD, Yosys (with `read_slang`),
Verilator, Icarus Verilog and Python 3. `make model` needs `rumur`
(Debian package), and installs nothing itself.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: function checks of both levels and both revisions with coverage and mutants, the lane through global placement with its flow checks, and `signoff --early` on both levels |
| `make lane-place`, `make top-place` | a level through global placement, in `build/LEVEL-REV` |
| `make lane-route`, `make top-route` | a level to GDS; the top reads the routed lane's views |
| `make eco-src` | the second revision's sources: `rtl/` and `tb/` with every patch in `eco/` applied, in `build/eco-src` |
| `make lane-eco`, `make top-eco` | the second revision on the routed base levels: the lane's ECO stage (`flow/wrarb_eco.tcl`) with its views, and the base top's GDS merged again around the new lane |
| `make check-lane-clock` | both revisions' benches with every gated lane compared, cycle by cycle, with a copy of itself on the free-running clock; `check-lane-clock-bad` runs it on eight broken enables |
| `make check-lane-watch` | both revisions' benches with a watcher on every lane's write arbiter and load port, and the load latency from port register to bank write; `check-lane-watch-bad` runs it on broken arbiters |
| `make views` | the hand-off views of revision `REV` (`base` by default) in `build/views-REV`: both GDS, the lane's LEF and Liberty at SS, TT and FF, both netlists, SPEF at each corner (one extraction, since the kit has one rules model) and the SDC of each mode; stops on a missing input |
| `make signoff` | both levels of both revisions from a clean build to GDS, the sign-off command on all four and the project's own checks on each revision (about 6.5 hours, outside CI); `SIGNOFF_FLAGS="--record --release"` makes it the release run, whose figures go to `runs/signoff.csv` |
| `make test-own-checks` | each of the project's own checks on its bad input, each expected to fail |
| `make test-checks` | each flow check on its bad input, each expected to fail |
| `make model` | the Murphi models of the load return path and the sequencer |
| `make report-idle-power` | the standard-cell power of both windows of `make check-idle-power` by clock gate, tree and register group (run record Idle power by clock group) |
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

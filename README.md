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

![Routed top with the four lanes, run clean-4 (before the lane clock gates)](runs/pictures/mxu_top_clean4.png)

## Status

Since commit 8d94053 each lane's clock pin is driven by a clock gate at the
top, open while that lane has work in flight (plan, Lane clock gates). The
reason is idle power: clean-4's routed top drew 17.6% of its full-load
standard-cell power while idle, against 15%, and 4.1 mW of that was the
lanes' clocks. The lane itself is unchanged. Run lane-gate-2
(`runs/lane-gate-2.rst`) built the top with the gates on clean-4's lane:
idle power on its global-route netlist reads 10.3%, against 17.1% for
clean-4 read the same way, and the lanes' trees draw nothing while idle.
The top's mutants catch 26 of 30 (second revision 27 of 30), coverage
passes, and the clock watch compares every gated lane with a free-running
copy on both revisions and fails on eight broken enables.

The design is not signed off. The figures in the table below come from run
clean-4, whose top had no lane clock gates, unless a row names lane-gate-2.
Clean-4 read SIGNOFF PASS on all four configurations (`runs/clean-4.rst`),
but that top is no longer the design's. Lane-gate-2's top was routed, and
its ECO stage stopped three times on scan-enable pins without an access
point (DRT-1231). Its last route, with the retry of commit 019ef74, ended
with 172 violations (107 shorts, most on the two split scan-enable
branches), so the top with lane gates has no clean database and no
sign-off result yet. No single
`make signoff` from a clean checkout has built the design; that release
run is still to come.

Two own checks missed on clean-4: flat timing (setup -7.6 ps at SS on
`st_data`, hold -6.4 ps at FF from a lane's up bundle into the broadcast
entries) and idle power (17.6%). The hold gap has a cause found in
lane-gate-2's record: at the top, a trunk buffer drove two lane pins with
104 ps of slew in the lane's view, where the lane's arcs are about 24 ps
slower than flat. The gates did not close it: on lane-gate-2's routed (not
yet clean) top, flat timing reads setup -11.5 ps on `st_data` and hold
-15.8 ps at FF on the same lane-to-broadcast paths.

Each figure below names its run; the bench's and mutants' come from the
latest commit.

| target | limit | measured | source |
|---|---|---|---|
| sustained MAC throughput with concurrent loads | at least 85% of peak | 100% | bench `test=workload` |
| chained load to matrix read | 7 cycles | 6 cycles in a directed test; port-level bound of 20 met (15 to 16) | bench `test=reorder` |
| lane setup / hold | 0 ps, SS / FF, both modes | setup +4.5 ps; hold +1.4 ps at FF | sign-off, clean-4 |
| lane DRC, LVS, equivalence, crossings, gate-level runs, IR | clean, 1.0% | clean (antennas: N/A, the kit has no antenna rules) | sign-off, clean-4 |
| lane slew | Liberty's 320 ps; 60 ps at clock pins, TT | met; worst clock pin 36.5 ps | sign-off, clean-4 |
| lane clock tree | 250 ps insertion, 40 ps skew (plan); port skew 55.6 ps | mean latency 249.9 ps, skew 34.7 ps; port skew 19.5 ps | sign-off, clean-4 |
| top setup / hold | 0 ps, SS / FF, both modes | setup +5.1 ps; hold +6.2 ps at FF; SIGNOFF PASS, 29 passed | sign-off, clean-4 |
| top DRC, LVS, equivalence, crossings, gate-level runs | clean | clean | sign-off, clean-4 |
| top slew and load | Liberty's limits, 320 ps | met | sign-off, clean-4 |
| top port skew | 55.6 ps | met | sign-off, clean-4 |
| static IR drop, top | 2.0% (3% with the lane's 1.0%) | 1.73% VDD, 1.66% VSS at the planned bumps; conservative, since each bank counts 7.98 mW against the specification's 3 mW | sign-off, clean-4 |
| clock skew and insertion, through the hierarchy | 100 ps, 595 ps | 84.6 ps, 460.9 ps | `make check-clock-tree`, clean-4 |
| flat timing through the hierarchy | 0 ps | setup -7.6 ps at SS (`st_data`), hold -6.4 ps at FF (lane 2 to the broadcast entries), functional mode; shift met | `make check-flat-timing`, clean-4 |
| idle-to-full standard-cell power | at most 15% | 17.6% (11.93 of 67.59 mW) without lane clock gates; 10.3% (6.59 of 63.90 mW) with them, on the global-route netlist without the top's wires (clean-4 read that way: 17.1%) | `make check-idle-power`, clean-4 and lane-gate-2 |
| scan shift, four-state reset | every chain, no unknown control output | pass (32 chains), pass (53 bits) | `make check-scan check-reset-x`, clean-4 |
| SLVT share, lane / top / all | at most 35% | 31.1% / 24.1% / 28.9% | `make check-slvt`, clean-4 |
| cells, lane / top / all | 22,000 / 16,000 / 104,000 planned | 25,359 / 43,049 / 144,485 synthesized | sign-off, clean-1 |
| mutants caught, lane | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 | sign-off `--only mutants` with the current bench |
| mutants caught, top with lane clock gates | 85% of 30, 70% of 20 control | 26 of 30, 18 of 20; second revision 27 of 30, 16 of 20 | sign-off `--only mutants`, lane-gate-2 |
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
splits, hold delay cells and the route of the nets that they touch), the
gate-level runs of both levels, the project's own checks (scan shift,
four-state reset, flat timing, clock tree, SLVT share, utilisation, idle
power, lane clock watch), each seen to fail on a bad input, the idle power
breakdown (`make report-idle-power`), the second revision's sources and
bench, and the hand-off views target (`make views`). The sign-off of both
levels at both revisions on clean-4, before the lane gates, is recorded in
`runs/clean-4.rst` and `runs/signoff.csv`.

Open: the sign-off of the top with lane clock gates at both revisions, and
then the release run, one `make signoff` from a clean checkout, with
`signoff run --release` on all four configurations. Flat timing through the
hierarchy and idle power stay in `signoff/pending` with their clean-4
figures until a routed top with the gates is measured. The RTL is frozen at
commit 632355c; the two changes since, to the lane's assertions and the
lane clock gates, are listed with their reasons in the plan (RTL freeze).
The design is about 38% over its planned size (see the plan's Sizes
section). A stream whose A and B groups collide in one bank runs at 73 to
82% of peak (design review R19).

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
| `make signoff` | both levels of both revisions from a clean build to GDS, the sign-off command on all four and the project's own checks on each revision (hours, outside CI) |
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

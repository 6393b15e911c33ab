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

![Routed top with the four lanes and the lane clock gates, run lane-gate-6](runs/pictures/mxu_top_lane_gate6.png)

## Status

The design is not signed off as a whole. Both levels of both revisions,
the base top with the lane clock gates among them, read SIGNOFF PASS on
the databases of run lane-gate-6, whose figures `runs/signoff.csv` holds,
but the own check of clock skew through the hierarchy fails there
(118.1 ps against 100 ps), and no `make signoff` from a clean checkout has
ended yet. The figures of the table below come from run lane-gate-6
unless a row names another: the ECO stage of commit 2770011 on run
lane-gate-3's detailed route (flow of commit 11e5aef up to that route,
placement of run lane-gate-2), with clean-4's routed lane and its views,
built in a scratch clone. The runs that led there, lane-gate-2 to
lane-gate-8, are recorded under `runs/`.

### Release run

Runs on this machine end with each working session, so the release run, `make signoff
SIGNOFF_FLAGS=--record SIGNOFF_RELEASE=1` from a clean checkout, has to
end inside one session. Run release-1 (`runs/release-1.rst`) was lost with
its machine in the top's detailed route. Run release-2
(`runs/release-2.rst`, a clean clone of commit bb0e540) built both lanes
again from synthesis, to the same layouts as clean-4:

- `mxu_lane-base`: SIGNOFF PASS, 28 passed (setup +4.5 ps, hold +1.4 ps),
  and its release bars (`signoff run --release`) SIGNOFF PASS, 29 passed;
- `mxu_lane-eco`: SIGNOFF PASS, 29 passed (20 cells added), and its
  release bars SIGNOFF PASS, 30 passed.

Its top repeated release-1 to the global route (no overflow, setup
-0.7 ps, hold +10.0 ps, 1,005 balance buffers) and was stopped there: at
its pace the top would have reached sign-off about two hours after the
work of this commit had to be committed. From its stage times a clean build takes over 6 h 30 min, the
top's detailed route 2 h 36 min of it at 12 threads. The detailed router
writes the same database whatever its thread count (run drt-threads-1:
the lane at 7 and at 8 threads, byte for byte), so `make signoff` now
routes each level alone at 15 threads and starts each configuration's
release bars as soon as it is recorded. From the stage times of release-2
and trial tree-across-3 (its top routed at 15 threads in 1 h 25 min), a
clean build should then take about 5 h 40 min to its last release run:
about 50 minutes for the lane, 1 h 5 min for the top to its detailed
route, 1 h 25 min for that route, about an hour for its ECO stage and
GDS, and 1 h 15 min of sign-off, own checks and release runs. That is
inside a session's six hours only if the run starts at the session's
start; no build has timed it yet.

### Clock skew through the hierarchy

On lane-gate-6 one register, `u_load_path/u_aligner/align_data[158]`, is
the latest sink (513.6 ps), behind the ECO's buffer that mends its clock
pin's slew; the earliest are bank 2's clock pins in each lane (395.5 ps).
Lane-gate-3, without that buffer, read 97.6 ps, and lane-gate-7, with it
half way from its leaf buffer (commit b4289df, in the flow), 100.5 ps, but
failed sign-off by 2.0 ps of setup on one aligner net with 100.7 ps of
wire (`runs/lane-gate-7.rst`); splitting such nets (run lane-gate-8)
stopped on a pin without an access point, so that rule is not in the
flow.

Two settings of the tree stage, off in the flow until commit c65370b, act on the
two ends of that spread. `MXU_CTS_ACROSS_MACROS` moves a tree buffer that
legalisation left across a buffer SRAM from its loads back to them (the
top's latest registers stood behind one whose net ran 222 um round the
SRAM), and `MXU_CTS_BLOCK_LATENCY = middle` balances each lane by the
middle of its earliest and latest internal paths rather than by its
latest. With both on, on release-2's placement (trial tree-across-3,
`runs/tree-across-3.rst`), the global route reads a spread through the
hierarchy of 65.4 ps against 89.5 ps for release-2 itself (global-route
parasitics, slow corner, no derate), with 636 balance buffers against
1,005, 857 fewer cells and setup met (+0.7 ps against -0.7 ps).
Routed at 15 threads with the machine to itself, the trial's top was clean
after eight passes in 1 h 25 min, and the project's clock check on that
route, before the ECO stage, reads 61.5 ps of skew and 477.0 ps of
insertion (limits 100 and 595 ps): the top's sinks span 415.5 to 474.1 ps
and the lanes' 417.5 to 477.0 ps. Both settings are on in the flow from
commit c65370b, so the next release run builds this tree.
On the trial's final database, after the ECO stage, the clock check
reads 60.2 ps of skew and 477.9 ps of insertion, and SLVT share and
utilisation pass. Sign-off of the trial's top (not recorded) passed 25
checks, the clock checks among them, and failed on one aligner endpoint,
`u_load_path/u_aligner/align_offset[3]` to `dist_data[177]`, -3.6 ps of
setup at SS (flat timing reads the same -3.6 ps; hold +5.6 ps), on
`record`, since a trial's figures differ from the record (3.2% less
wire), and on DRC and LVS, which had no GDS to read because the trial's
steps left out the GDS merge; after the merge, both pass in a run of
their own (`runs/tree-across-3.rst`). That setup path is the open item
between this tree and a signed-off top.

![Routed top of trial tree-across-3, the tree of the current flow](runs/pictures/mxu_top_tree_across_3.png)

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
| lane setup / hold | 0 ps, SS / FF, both modes | setup +4.5 ps; hold +1.4 ps at FF; SIGNOFF PASS, 28 passed | sign-off, clean-4's lane in the clone of lane-gate-6, and the same figures in the clean build of run release-2 |
| lane DRC, LVS, equivalence, crossings, gate-level runs, IR | clean, 1.0% | clean (antennas: N/A, the kit has no antenna rules) | sign-off, clean-4 |
| lane slew | Liberty's 320 ps; 60 ps at clock pins, TT | met; worst clock pin 36.5 ps | sign-off, clean-4 |
| lane clock tree | 250 ps insertion, 40 ps skew (plan); port skew 55.6 ps | mean latency 249.9 ps, skew 34.7 ps; port skew 19.5 ps | sign-off, clean-4 |
| top setup / hold | 0 ps, SS / FF, both modes | setup +4.3 ps at SS, hold +5.4 ps at FF; SIGNOFF PASS, 29 passed (lane-gate-3: -40.2 ps and -2.2 ps) | sign-off, lane-gate-6 |
| top DRC, LVS, equivalence, crossings, gate-level runs | clean | clean | sign-off, lane-gate-6 |
| top slew and load | Liberty's limits, 320 ps; 60 ps at clock pins, TT | met; worst register clock pin 44.8 ps at TT (lane-gate-3: 125.4 ps, and 18 pins over 320 ps) | sign-off, lane-gate-6 |
| top port skew | 55.6 ps | 30.9 ps at FF, 20.9 ps at SS | sign-off, lane-gate-6 |
| static IR drop, top | 2.0% (3% with the lane's 1.0%) | 1.43% VDD, 1.37% VSS at the planned bumps; conservative, since each bank counts its Liberty power plus 3 mW | sign-off, lane-gate-6 |
| clock skew and insertion, through the hierarchy | 100 ps, 595 ps | **118.1 ps**, 513.6 ps: one aligner register behind its clock pin buffer (lane-gate-3, without the buffer: 97.6 ps, 493.1 ps); with the tree of the current flow, 61.5 ps, 477.0 ps on a detailed route before the ECO stage | `make check-clock-tree`, lane-gate-6; trial tree-across-3 |
| release bars | nothing open | lanes: SIGNOFF PASS, 29 passed (base) and 30 passed (second revision); tops not run yet | `signoff run --release`, release-2 |
| flat timing through the hierarchy | 0 ps | setup +2.5 ps at SS, hold +2.3 ps at FF, functional mode; shift met (lane-gate-3: -40.2 and -4.6 ps) | `make check-flat-timing`, lane-gate-6 |
| idle-to-full standard-cell power | at most 15% | 11.1% (7.582 of 67.998 mW) on the routed top with lane clock gates; 17.6% without them (clean-4) | `make check-idle-power`, lane-gate-6 |
| scan shift, four-state reset | every chain, no unknown control output | pass (32 chains), pass (53 bits) | `make check-scan check-reset-x`, lane-gate-6 |
| SLVT share, lane / top / all | at most 35% | 31.1% / 24.8% / 29.0% | `make check-slvt`, lane-gate-6 |
| cells, lane / top / all | 22,000 / 16,000 / 104,000 planned | 25,359 / 43,049 / 144,485 synthesized | sign-off, clean-1 |
| mutants caught, lane | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 | sign-off `--only mutants` with the current bench |
| mutants caught, top with lane clock gates | 85% of 30, 70% of 20 control | 29 of 30 (28 where the align register's hold term is not set aside), 19 of 20; second revision 29 of 30, 17 of 20 | sign-off `--only design,bench,coverage,mutants` with the current bench |
| line and branch coverage | 90% | 100% and 100% with two reasoned exclusions | `make ci` |
| second revision: coverage and mutants, lane | 90%; 85% of 30, 70% of 20 control | 99.2% lines, 98.9% branches without exclusions; 27 of 30, 18 of 20 | `signoff/mxu_lane-eco.toml --only function` |
| second revision: load latency, port register to bank write | approval by the core's architects | 1.000 / 1 cycle (mean / worst) in the workload; up to 1.235 / 3 in directed contests; base 1.000 / 1 | `make check-lane-watch` |
| second revision: cells added and moved, lane | at most 300 | 20 added, 0 moved | sign-off, clean-4 and the clone of lane-gate-6 |
| second revision: lane setup / hold | 0 ps, SS / FF, both modes | setup +2.9 ps; hold +1.4 ps at FF; SIGNOFF PASS, 29 passed | sign-off, the clone of lane-gate-6, and the same figures in the clean build of run release-2 |
| second revision: top setup / hold | 0 ps, SS / FF, both modes; layout frozen | setup +4.3 ps; hold +5.4 ps at FF; frozen met; SIGNOFF PASS, 30 passed | sign-off, lane-gate-6 |
| second revision: flat timing, idle power | 0 ps; at most 15% | setup +2.5 ps at SS, hold +2.3 ps at FF; 11.2% (7.582 of 67.927 mW) | `make check-flat-timing check-idle-power REV=eco`, lane-gate-6 |
| second revision: clock skew through the hierarchy | 100 ps | **117.0 ps** | `make check-clock-tree REV=eco`, lane-gate-6 |
| power at the workload, top | none | 159.0 mW with four lanes of 32.66 mW | sign-off, lane-gate-6 |

Closed: the specification and review table, the Murphi models
(`make model`), the RTL of both levels with the lane clock gates, the bench
with its twelve runs, coverage and mutants in CI for both revisions, the
clock watch of the lane gates (`make check-lane-clock`, in CI), the lane
watch of the write arbiters (`make check-lane-watch`, whose bad cases all
fail with their own messages again since the watch follows the lane's gated
clock, commit 920e34e), scan insertion and stitching in the flow, the ECO
stage on the routed top in two rounds (clean routes in runs lane-gate-4 and
lane-gate-6), the gate-level runs of both levels, the project's own checks
(scan shift, four-state reset, flat timing, clock tree, SLVT share,
utilisation, idle power, lane clock watch), each seen to fail on a bad
input, the idle power breakdown (`make report-idle-power`), the second
revision's sources and bench, and the hand-off views target (`make
views`). Both levels of both revisions sign off on the databases of run
lane-gate-6, with their figures in `runs/signoff.csv`.

Open: the release run, one `make signoff SIGNOFF_FLAGS=--record
SIGNOFF_RELEASE=1` from a clean checkout that ends inside a session, with
`runs/signoff.csv` from it (run release-2 signed off and released the
lanes of both revisions from a clean build; its top was stopped at the
detailed route); the clock skew through the hierarchy on such a build
(118.1 ps on lane-gate-6; 61.5 ps on trial tree-across-3's detailed route,
whose tree the flow now builds, 60.2 ps after its ECO stage, where one
aligner path missed setup by 3.6 ps); flat timing through the hierarchy and
idle power on a clean build of both revisions, listed in `signoff/pending`
until the release run measures them; and the ECO stage's retry after a pin
without an access point (commits 019ef74 and a9df31d), which first ran in
lane-gate-8 and stalled at 774 violations.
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
| `make signoff` | both levels of both revisions from a clean build to GDS, the sign-off command on all four and the project's own checks on each revision (outside CI; see Status for its time); each level's detailed router runs alone at 15 threads; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, and `SIGNOFF_RELEASE=1` adds each configuration's release run (`signoff run --release`, in `build/release/NAME`) as soon as that configuration is recorded |
| `make release` | the same release runs on the four built configurations afterwards, for a build that `make signoff` recorded without `SIGNOFF_RELEASE=1` (the sign-off command records nothing in a release run) |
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

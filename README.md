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
the base top with the lane clock gates among them, now read SIGNOFF PASS
on the databases of run lane-gate-6, but the own check of clock skew
through the hierarchy fails
(118.1 ps against 100 ps), and no single `make signoff` from a clean
checkout has built the design yet. The figures of this section come from
run lane-gate-6: the ECO stage of commit 2770011 on run lane-gate-3's
detailed route (flow of commit 11e5aef up to that route, placement of run
lane-gate-2), with clean-4's routed lane and its views of lane-gate-3,
built in a scratch clone.

The ECO stage on the routed top (flow/eco.tcl) now works in two rounds,
the second on its own extracted route. It moves balance buffers from below
a clock gate whose enable is short to ahead of it, repairs slew at FF as at
SS and to 300 ps, buffers a register clock pin over 55 ps, takes longer
delay cells where one is not enough, and keeps 10 ps of hold on paths from
the lanes and 20 ps on paths from input ports, which flat timing reads
about 3 and 17 ps worse than the top's own timing. Runs lane-gate-4 to
lane-gate-6 (`runs/lane-gate-4.rst` to `runs/lane-gate-6.rst`) found these
steps and their faults one after the other.

On lane-gate-6, `signoff run signoff/mxu_top.toml --record` reads SIGNOFF
PASS, 29 passed: setup +4.3 ps at SS, hold +5.4 ps at FF, no pin over its
slew limit, no register clock pin over 60 ps at TT, and DRC, LVS,
equivalence, gate-level runs, IR and mutants pass. The lane's own run reads
SIGNOFF PASS, 28 passed. Flat timing through the hierarchy passes (setup
+2.5 ps, hold +2.3 ps), idle power reads 11.1% of full load (limit 15%),
and scan shift, four-state reset, SLVT share and utilisation pass. The clock
tree check fails on one register, `u_load_path/u_aligner/align_data[158]`,
38 um from its gate copy on a detoured leaf wire: the buffer that mends its
clock pin's slew (125.4 ps at TT without it) makes it the latest sink, at
513.6 ps against the earliest at 395.5 ps. Commit b4289df moves that
buffer half way from the leaf buffer. Run lane-gate-7
(`runs/lane-gate-7.rst`) tried it on the same route: that register is no
longer the latest and the skew reads 100.5 ps, the tree's own spread after
the ECO's routes, but its sign-off failed by 2.0 ps of setup on one
aligner path and on 15 aligner pins at FF up to 330.9 ps of slew. Both come
from one aligner net whose wire takes 100.7 ps at SS, which the ECO left
whole for its path's small slack; the flow's own timing on the final
database reads the same 330.9 ps, so the Liberty files are not the cause.
Run lane-gate-8 (`runs/lane-gate-8.rst`) split such nets, but its route
stopped on a pin without an access point and the ECO's retry then stalled
at 774 violations, so that rule is not in the flow. Lane-gate-6 stays the
signed-off database; commit b4289df's ECO stays in the flow.

What sets the skew was read on lane-gate-7 and the release build's lane.
The top's latest registers stand behind a tree buffer that legalisation
left on the far side of a buffer SRAM from its loads, whose net runs 222 um
round the SRAM (92.8 ps of wire). A step after the tree (commit 209d8a4,
`MXU_CTS_ACROSS_MACROS`, off by default) moves such buffers to their
loads: on lane-gate-2's placement (trial tree-across-1,
`runs/tree-across-1.rst`) the balance target fell from 475.7 to 464.1 ps,
with 743 balance buffers against 999, and the latest top register at
global route came 10.5 ps earlier. On the release build's placement
(trial tree-across-2, `runs/tree-across-2.rst`) it took 373 balance
buffers out and the top's registers 9 to 21 ps earlier, but the lane pins
came 21.6 ps earlier too: the balance delays a lane pin until the lane's
latest internal path meets the target, while the skew runs from the
lanes' earliest sinks. Neither trial has been routed, and the step stays
off until the lanes are balanced by the middle of their internal paths:
`MXU_CTS_BLOCK_LATENCY = middle` (off by default) does that. With both on
(trial tree-across-3, `runs/tree-across-3.rst`), the tree stage on
release-1's placement reads the top's registers 21 ps earlier with the
lanes where release-1 has them, about 21 ps off the gap that the skew
follows, and 636 balance buffers against 1,005; its global route was
running at this commit. The earliest
sinks are bank 2's clock pins in each lane, 11 ps before the lanes' first
registers, since the balance's one step overshoots there; a finer step
(trial bank-step-1, `runs/bank-step-1.rst`) worked but the lane's global
route then overflowed by 3 over another bank, so it is not in the flow.

`runs/signoff.csv` holds the figures that these runs recorded with
`--record`: the base top and lane of lane-gate-6 and the second revision's
lane of the same clone, which reads SIGNOFF PASS, 29 passed (20 cells
added, frozen met), and the second revision's top on lane-gate-6, which
reads SIGNOFF PASS, 30 passed. The second revision's own checks on
lane-gate-6 read as the base's: flat timing +2.5 / +2.3 ps, idle power
11.2%, scan shift, reset, SLVT share and utilisation pass, and the clock
tree fails at 117.0 ps.

The release run is not done. A `make signoff` from a clean clone of commit
533a1de was started with this work (run release-1, `runs/release-1.rst`)
and was in the top's detailed route at this commit. Since 533a1de, what the
build reads has changed only in comments and in the tree step, which is
off, so this commit should build release-1's layout; no build has checked
that. A clean build takes about 7 hours on this machine, the top's
detailed route about 3 of them. Its lane reproduces clean-4's: signed off from that build with `signoff run
--record`, `mxu_lane-base` reads SIGNOFF PASS, 28 passed (setup +4.5 ps,
hold +1.4 ps) and `mxu_lane-eco` SIGNOFF PASS, 29 passed (setup +2.9 ps,
20 cells added), the figures already in `runs/signoff.csv`. The run's own
sign-off steps failed at once: it was started with
`SIGNOFF_FLAGS="--record --release"`, which the sign-off command refuses
("CI and releases compare figures with the record; write it in a run of
your own"). The release procedure is now `make signoff
SIGNOFF_FLAGS=--record`, the commit of `runs/signoff.csv`, then `make
release`. At that build's global route its top's latest register reads
about as lane-gate-3's and its lane pins 21.6 ps later (trial
tree-across-2), so its skew through the hierarchy may read lower than
lane-gate-3's; it has not been measured yet.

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
| lane setup / hold | 0 ps, SS / FF, both modes | setup +4.5 ps; hold +1.4 ps at FF; SIGNOFF PASS, 28 passed | sign-off, clean-4's lane in the clone of lane-gate-6, and the same figures on the release build of 533a1de |
| lane DRC, LVS, equivalence, crossings, gate-level runs, IR | clean, 1.0% | clean (antennas: N/A, the kit has no antenna rules) | sign-off, clean-4 |
| lane slew | Liberty's 320 ps; 60 ps at clock pins, TT | met; worst clock pin 36.5 ps | sign-off, clean-4 |
| lane clock tree | 250 ps insertion, 40 ps skew (plan); port skew 55.6 ps | mean latency 249.9 ps, skew 34.7 ps; port skew 19.5 ps | sign-off, clean-4 |
| top setup / hold | 0 ps, SS / FF, both modes | setup +4.3 ps at SS, hold +5.4 ps at FF; SIGNOFF PASS, 29 passed (lane-gate-3: -40.2 ps and -2.2 ps) | sign-off, lane-gate-6 |
| top DRC, LVS, equivalence, crossings, gate-level runs | clean | clean | sign-off, lane-gate-6 |
| top slew and load | Liberty's limits, 320 ps; 60 ps at clock pins, TT | met; worst register clock pin 44.8 ps at TT (lane-gate-3: 125.4 ps, and 18 pins over 320 ps) | sign-off, lane-gate-6 |
| top port skew | 55.6 ps | 30.9 ps at FF, 20.9 ps at SS | sign-off, lane-gate-6 |
| static IR drop, top | 2.0% (3% with the lane's 1.0%) | 1.43% VDD, 1.37% VSS at the planned bumps; conservative, since each bank counts its Liberty power plus 3 mW | sign-off, lane-gate-6 |
| clock skew and insertion, through the hierarchy | 100 ps, 595 ps | **118.1 ps**, 513.6 ps: one aligner register behind its clock pin buffer (lane-gate-3, without the buffer: 97.6 ps, 493.1 ps) | `make check-clock-tree`, lane-gate-6 |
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
| second revision: lane setup / hold | 0 ps, SS / FF, both modes | setup +2.9 ps; hold +1.4 ps at FF; SIGNOFF PASS, 29 passed | sign-off, the clone of lane-gate-6, and the same figures on the release build of 533a1de |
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

Open: the clock skew through the hierarchy (118.1 ps against 100 ps on
lane-gate-6, one register behind its clock pin buffer; 100.5 ps on
lane-gate-7 with the buffer half way from its leaf buffer, whose sign-off
failed by 2.0 ps on the one net with a 100.7 ps wire); the balance of the
lane pins by their latest internal path, which leaves the lanes' earliest
sinks about 50 ps before it; the ECO stage's retry after a
pin without an access point (commits 019ef74 and a9df31d), which first ran
in lane-gate-8 and stalled at 774 violations; and the release: the clean
build of 533a1de, its four sign-off runs with `--record` (the lanes' are
done), the own checks on both revisions, and `make release`. Its clean
build starts from synthesis, so its layout differs from lane-gate-6's,
which reused lane-gate-2's placement. Flat timing through the hierarchy and idle power
stay in `signoff/pending` until a clean build measures them on both
revisions.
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

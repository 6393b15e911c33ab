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

![Routed top with its four lanes, run release-6](runs/pictures/mxu_top_release6.png)

The picture is written by `make top-picture REPORT_STAGE=6_final`
(`scripts/picture.py`) from release-6's routed top.

## Status

Not signed off. Run release-6 (`runs/release-6.rst`) built both levels
of both revisions from an empty build folder with `make signoff` and ran
the sign-off command at commit 7fa961c:

- The lanes of both revisions are signed off: SIGNOFF PASS for
  `mxu_lane-base` (28 passed) and `mxu_lane-eco` (29), and their release
  bars pass (29 and 30).
- `mxu_top-base` fails its slack check alone (28 passed): setup -6.7 ps
  at SS on 3 endpoints. Flat timing reads setup -12.1 ps. Both misses
  stand in `signoff/pending`. `mxu_top-eco` fails the same check alone
  (29 passed, frozen among them), since it keeps the base top's layout.

The misses come from the end of the top's flow. The ECO stage's two rounds
ended at -1.3 ps in its own view, on paths from `st_ready` to the register
block's counters. The final stage's fixed list of hold swaps, made from
release-5's flat timing, then took `dist_data[240]` to the slower flavor,
whose larger setup time leaves the path from `align_offset[4]` at -6.7 ps.

Release-5 signed off all four configurations on layouts that the previous
machine held, and they were lost with it. The same sources now give
different lanes (setup +5.2 against +4.5 ps, hold +0.7 against +1.4 ps),
and so a different top. The figures below are release-6's, from the
sign-off runs at 7fa961c, except where a row names another run.

| target | limit | base | second revision | source |
|---|---|---|---|---|
| lane sign-off | SIGNOFF PASS | PASS, 28 passed | PASS, 29 passed | `signoff run --record` |
| lane release bars | nothing open | PASS, 29 passed | PASS, 30 passed | `signoff run --release` |
| top sign-off | SIGNOFF PASS | FAIL, 28 passed, slack failed | FAIL, 29 passed, slack failed (frozen: no change to the base top) | `signoff run --record` |
| lane setup / hold | 0 ps, SS / FF, both modes | +5.2 ps / +0.7 ps | +5.2 ps / +0.6 ps | sign-off |
| top setup / hold | 0 ps, SS / FF, both modes | -6.7 ps (3 endpoints, 15.8 ps in all) / +3.4 ps | the base top's layout | sign-off |
| flat timing through the hierarchy | 0 ps | setup -12.1 ps at SS, hold +3.4 ps at FF | setup -11.7 ps, hold +3.4 ps | `make check-flat-timing` |
| clock insertion and skew through the hierarchy | 595 ps, 100 ps at SS | 472.1 ps, 73.2 ps | 472.0 ps, 72.8 ps | `make check-clock-tree` |
| port skew | 55.6 ps | lane 29.7 ps, top 26.8 ps | lane 29.7 ps, top 26.8 ps | sign-off |
| clock pin slew | 60 ps at TT | lane 47.4 ps, top 22.8 ps | lane 47.4 ps, top 22.8 ps | sign-off |
| DRC, LVS, equivalence, crossings, gate-level runs | clean | clean at both levels (antennas N/A: the kit has no antenna rules) | clean at both levels | sign-off |
| static IR drop | lane 1.0%, top 2.0% | lane 0.23% on VDD and VSS, top 1.43% on VDD (10.0 mV) and 1.37% on VSS; conservative, since each bank counts its Liberty power plus 3 mW | lane 0.23%; top 1.43% on VDD, 1.37% on VSS | sign-off |
| idle-to-full standard-cell power | at most 15% | 10.4% (6.983 of 66.979 mW) | 10.4% (6.984 of 66.907 mW) | `make check-idle-power` |
| scan shift, four-state reset | every chain, no unknown control output | pass (32 chains), pass (53 bits) | pass (32 chains, the new flip-flops in them), pass (53 bits) | `make check-scan check-reset-x` |
| SLVT share, all / lane / top | at most 35% | 29.0% / 31.1% / 24.5% | 29.0% / 31.1% / 24.5% | `make check-slvt` |
| lane placed share | planned start 52% | 58.1% placed, 51.5% of the core | | `make check-utilisation` |
| power at the workload | none | lane 32.69 mW, top 157.9 mW with four lanes | lane 32.70 mW, top 158.0 mW | sign-off |
| second revision: cells added and moved, lane | at most 300 | | 20 added, 0 moved | sign-off |
| sustained MAC throughput with concurrent loads | at least 85% of peak | 100% | 100% | bench `test=workload` in sign-off |
| chained load to matrix read | 7 cycles | 6 cycles in a directed test; port-level bound of 20 edges met | not measured apart; the chained read behind a withheld line (design review R15) gives the right data | bench `test=reorder`, `test=resets` in sign-off |
| load latency, port register to bank write | approval by the core's architects | 1.000 / 1 cycle (mean / worst) | 1.000 / 1 in the workload; up to 1.236 / 3 in directed contests | `make check-lane-watch` at commit 701ecb8 |
| line and branch coverage | 90% | lane and top 100% / 100%, with the base's two reasoned exclusions | lane 99.2% / 98.9%, top 99.7% / 99.7%, without exclusions | sign-off |
| mutants caught | 85% of 30, 70% of 20 in control logic | lane 28 of 30, 19 of 20; top 28 of 30, 19 of 20 | lane 27 of 30, 18 of 20; top 29 of 30, 16 of 20 | sign-off |
| cells | 22,000 / 16,000 / 104,000 planned | lane 25,359 and top 42,824 synthesized (144,260 in all); 27,647 and 51,499 placed | lane 25,192 synthesized | sign-off, `make check-slvt` |

Also open and noticed:

- The build takes most of a working session: release-6's first
  invocation reached the top's ECO stage after about 4 h (lane 58 min,
  top detailed route 1 h 48 min), and its ECO stage and final report took
  about an hour more. The stage stamps hold each input's path, so a clone
  placed elsewhere with `build` linked to the same folder builds every
  stage again. ORFS's own rules compare dates, so a lane whose views are
  written again with the same content still starts the top again from
  synthesis (run release-6).
- The ECO stage's own view after its splits, before their route, reads
  timing wrongly: -640.7 ps in release-3's second round, against +6.3 ps
  at sign-off after the route (the likely cause, not checked, is the split
  net's old extracted wire). The stage acts on that view only when it
  places hold buffers, so a path short of hold behind a split net could
  be left without one.
- The ECO stage's route stops on a pin without an access point
  (DRT-1231) and is run again. In release-5 it stopped on two scan-enable
  pins that it had not touched and routed clean at the third attempt,
  about 6 minutes lost each time. Why those pins lose their access points
  was read from the router's code and the cell's layout (an M2 pin about
  1 um wide across a boundary of the first pass's route boxes), not
  proven by a run.
- The ECO stage keeps 6 ps of hold at a lane's input pins in the top's
  own view, and in release-5 flat timing read 40 load data paths into
  lane 1 under that, the worst at -0.4 ps. The final stage takes their 40
  launching registers to a slower flavor from a fixed list
  (`flow/mxu_top/flat_hold.tcl`), made from release-5's flat timing. On
  release-6's new layout the same list cost `dist_data[240]` its setup
  (above). The swaps have to be chosen from each layout's own timing, and
  the ECO stage does not read flat timing.
- The ECO stage keeps 20 ps of hold on paths from input ports, which put
  268 of its 305 first-round hold buffers in release-5 on the load path's
  port register (`port_data`, 11.8 to 20 ps before). Whether flat timing
  needs that much there was not measured again.
- The skew through the hierarchy grew from 60.2 ps (release-3) to 68.5
  ps at SS in release-5 and 73.2 ps in release-6, with lanes 0 and 1
  about 16 ps later than lanes 2 and 3 in release-5. The cause was not
  looked into.
- The router's independence of its thread count was shown on the lane's
  route only (run drt-threads-1). Release-3's top route ran at the same
  count as trial tree-across-3 and repeated its violation counts.
- The design is about 39% over its planned size (144,260 cells
  synthesized against 104,000; the plan's Sizes section). A stream of
  operations with `vs1 - vs2` odd, whose A and B groups then collide in one
  bank, runs at 73 to 82% of peak (design review R19).
- The RTL is frozen at commit 632355c; the three changes since, to the
  lane's assertions, the lane clock gates and the load path, are listed
  with their reasons in the plan (RTL freeze).
- The Murphi model of the load return path follows the repaired RTL, and
  `make model` passes (20 runs, 14 min 46 s at two threads). It runs the
  repeated tags in a configuration of their own, sends stray lines only
  for the tag at the window's tail, and leaves out the line data, the
  `STATUS` register, resets and the other three lanes (protocol model
  note, Load return model). The bench was not run against the model's
  broken rules; the note names the bench case for each from reading the
  bench.
- A misaligned load whose lines come out of line order reaches a chained
  single-step operation's completion up to 29 edges after its last line
  (interface, Performance, where the bound's conditions are stated).
- The bench cannot tell a `clk` reset path one stage longer from a late
  synchronizer, since the interface's 6 cycles include that case and
  simulation is never late: it passes with one added stage and fails with
  two (run ring-reset-1). Its ring checker takes the node to be in reset
  from the 3rd `ring_clk` edge of a pulse, one edge before the interface's
  4th, and fails an access not answered within 12 `ring_clk` cycles even
  when no empty slot passes, which the bench's ring never does.
- The ring reset proofs (`make check-ring-reset`) cover `ring_rst_n`
  alone, with the `clk` domain out of reset. `rst_n`, both resets together
  and the error code 1 answers are checked by the bench only. The proofs
  take a synchronizer's first stage to catch a change on time or one edge
  late, and model no longer metastable state.
- Mutants: the lane's bench misses 2 of 30 (1 of 20 in control logic),
  the top's 2 of 30 (1 of 20); at the second revision the lane misses 3
  of 30 (2 of 20) and the top 1 of 30 (4 of 20).

### How it got here

The runs that led to this build are in `runs/runs.rst`, each with its
record. The last steps:

- The load path's repair (commit 2af5c19): a line is classified in its
  first cycle in the port register, a taken-tag bit per tag makes a
  repeated tag stray, a live line waits in the port register through a
  drained line's landing, and a new load may write from its first cycle.
  The bench's `loadpath` run fails on the RTL before it and passes after
  it (the matrix stream beside a line a cycle of loads goes from 0.667 to
  1.003 steps a cycle).
- The clock balance's inserts run on placement wires where a full route
  follows each round (commit 701ecb8); on the repaired load path's
  placement, an insert's own route of its new net stopped the top's tree
  stage (run release-4).
- The ECO stage's route builds the router's own copy of the level again
  before each route after its first (commit e8f27ab). In release-4 a
  route stopped by DRT-1231 had left its partial work in that copy, and
  the retry stalled at 3,209 violations; in release-5 the third attempt
  routed clean.
- Hold swaps in the top's final stage for 40 paths into lane 1 that flat
  timing read short (commit c96b47d): flat hold went from -0.4 ps to
  +5.6 ps at FF, with setup unchanged at +0.4 ps (run release-5).
- The tree through the hierarchy (trial tree-across-3): a step after the
  tree that moves a tree buffer left across a buffer SRAM back to its
  loads (`MXU_CTS_ACROSS_MACROS`), and each lane balanced by the middle of
  its earliest and latest internal paths (`MXU_CTS_BLOCK_LATENCY =
  middle`). The skew through the hierarchy fell from 118.1 ps (run
  lane-gate-6) to 60.2 ps, with 636 balance buffers against 1,005.
- The ECO stage's setup swaps now take a path's launching register as
  the last candidate (trial eco-launch-1). Before, the stage never saw the
  register, and one aligner path of tree-across-3 ended 3.6 ps short at
  sign-off with all its logic on SLVT.

A clean build takes longer than one working session leaves after it
starts: release-3 took 6 h 25 min 39 s, with each level's detailed
router alone at 15 threads (the router wrote the same lane database at 7
and at 8 threads, run drt-threads-1). Runs end with the session, so the
release run has to start at a session's start.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD, Yosys (with `read_slang`),
Verilator, Icarus Verilog, SymbiYosys and Python 3. `make model` needs `rumur`
(Debian package), and installs nothing itself.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: function checks of both levels and both revisions with coverage and mutants, the lane through global placement with its flow checks, `signoff --early` on both levels, and the ring reset proofs |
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
| `make check-ring-reset` | the ring node's proofs across ring resets at the minimum length, for any ratio of the two clocks (SymbiYosys, abc pdr); `check-ring-reset-bad` runs them on six bad inputs, each expected to fail |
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
| `signoff/` | sign-off configurations and the locked limits; a pending list (`signoff/pending`) holds each open miss with its figure |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | the plan, the interface, the integration notes and the design review |
| `runs/` | the run table, run records, pictures and report excerpts |

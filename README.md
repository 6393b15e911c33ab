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

![Routed lane partition, run lane-route-2](runs/pictures/mxu_lane_routed.png)

![Routed top with the four lanes, run top-route-3](runs/pictures/mxu_top_routed.png)

## Status

This is the first routed pass. Both levels have been routed to GDS with
scan, their clock trees and the clock balance, and each went through the
threshold ECO stage. The lane's sign-off run is OPEN with two items: clock
pin slew and the record. The top's sign-off runs did not finish before the
machine was replaced, which lost both levels' databases; a clean rebuild
with `make signoff` (record `runs/clean-1.rst`, commit 6709c2a) is to
repeat them. Nothing is signed off.

Lane figures come from run lane-eco-1 (commit e9031cb, `runs/lane-eco-1.rst`),
the top's from runs top-route-3 and top-route-3-eco (commit 49f6980, the ECO
with the flow of e9031cb and up to 3,000 swaps, `runs/top-route-3.rst`),
the bench, coverage and mutants from `make ci`.

| target | limit | measured | source |
|---|---|---|---|
| sustained MAC throughput with concurrent loads | at least 85% of peak | 100% | bench `test=workload` |
| chained load to matrix read | 7 cycles | 6 cycles in a directed test; port-level bound of 20 met (15 to 16) | bench `test=reorder` |
| lane setup / hold after routing | 0 ps, SS / FF, both modes | setup +2.0 ps; hold -3.6 ps at FF on 2 input paths | sign-off, clean-1 |
| lane DRC, LVS, grid, equivalence, crossings, parasitics, gate-level runs | clean | clean (antennas: N/A, the kit has no antenna rules) | sign-off, clean-1 |
| lane slew | Liberty's 320 ps; 60 ps at clock pins, TT | data met; 8 clock pins over, worst 91.9 ps | sign-off, clean-1 |
| lane clock tree | 250 ps insertion, 40 ps skew (plan) | mean latency 313.8 ps, skew 49.8 ps, port skew 29.8 ps | sign-off, clean-1 |
| clock skew and insertion, through the hierarchy | 100 ps, 595 ps | not measured on the routed top; its groups end 656 to 678 ps at placement | flow, top-route-2 |
| top setup at SS / hold at FF | 0 ps, every mode | setup met in every mode and corner; hold -1.1 ps on five scan paths | sign-off, top-route-3-eco |
| top detailed route | no violation | 0 after eight passes (2 h 36 min at 12 threads) | flow, top-route-3 |
| top slew | Liberty's 320 ps | 181 pins over at SS, worst 416.8 ps (scan enable of the store collector) | sign-off, top-route-3-eco |
| top gate-level runs | 24 of 24 | 12 of 24 (third random start; the lane's assertions have changed since) | sign-off, top-route-3 |
| top DRC, clocks, SDC | clean | not reached (runs cut off) | sign-off, top-route-3-eco |
| top LVS, equivalence, crossings, parasitics, grid, antennas | clean | clean | sign-off, top-route-3 and top-route-3-eco |
| cells, lane / top / all | 22,000 / 16,000 / 104,000 planned | 25,202 / 43,055 / 143,863 synthesized | sign-off, synthesis |
| SLVT share, lane / top / all | at most 35% | 33.2% / 21.9% / 29.5% | `make check-slvt`, top-route-3-eco |
| mutants caught, lane / top | 85% of 30, 70% of 20 control | 26 of 30, 18 of 20 / 26 of 30, 19 of 20 | `make ci` |
| line and branch coverage | 90% | 100% and 100% with two reasoned exclusions | `make ci` |
| idle-to-full standard-cell power | at most 15% | 13.8%, estimate: the top of top-route-1 at its tree stage without wires | `make check-idle-power` |
| static IR drop | 1.0% lane, 2.0% top | lane 0.30% (clean-1); top 4.56% VDD, 3.60% VSS at the planned bumps | sign-off, top-route-3 |

Closed: the specification and review table, the Murphi models (`make model`),
the RTL of both levels, the bench with its twelve runs, coverage and mutants in
CI, scan insertion and stitching in the flow, both levels routed to GDS, the
threshold ECO stage, and the project's own checks (scan shift, four-state
reset, flat timing, clock tree, SLVT share, utilisation, idle power), each
seen to fail on a bad input; the scan shift and four-state reset runs passed
on the routed top of top-route-3.

Open, each in `signoff/pending`: the top's hold (-1.1 ps), slew (the scan
enable of the store collector), static IR drop (4.56% against 2.0%) and the
checks its runs did not reach; the own checks on the routed top that the
restart cut off; the clock insertion through the hierarchy, which the
balance raises to about 680 ps against 595 ps; the lane's clock tree, at
305 to 355 ps against 250 ps, and its clock-pin slew; and the second
revision. The RTL is frozen at commit 632355c; the one change since, to the
lane's assertions, is listed with its reason in the plan. The design is
about 38% over its planned size (see the plan's Sizes section). A stream
whose A and B groups collide in one bank runs at 73 to 82% of peak (design
review R19).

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
| `make lane-route`, `make top-route` | a level to GDS; the top reads the routed lane's views |
| `make signoff` | both levels from a clean build to GDS, the sign-off command on each and the project's own checks (hours, outside CI) |
| `make test-own-checks` | each of the project's own checks on its bad input, each expected to fail |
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

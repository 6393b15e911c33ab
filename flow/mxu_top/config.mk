export DESIGN_NAME = mxu_top
export DESIGN_NICKNAME = mxu_top
MXU_KIT_MACROS = fakeram7_64x256

include $(dir $(DESIGN_CONFIG))../common.mk

# SOURCES
# The lanes enter as their placed views (MXU_LANE_RESULTS).
export VERILOG_FILES = $(MXU_RTL)/mxu_pkg.sv $(sort $(wildcard $(MXU_RTL)/common/*.sv)) $(sort $(wildcard $(MXU_RTL)/top/*.sv))
export SDC_FILE = $(MXU_FLOW)/mxu_top/func.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(MXU_LANE_RESULTS)/mxu_lane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(MXU_LANE_RESULTS)/mxu_lane_slow.lib
export MXU_FAST_LIBS = $(MXU_KIT_FAST_LIBS) $(MXU_LANE_RESULTS)/mxu_lane_fast.lib

# FLOORPLAN
# The outline comes from the lane's and the top's first synthesis
# (scripts/floorplan.py).
-include $(MXU_BUILD)/floorplan.mk
export MAX_ROUTING_LAYER = M7
export MACRO_PLACEMENT_TCL = $(MXU_FLOW)/mxu_top/macros.tcl
export IO_CONSTRAINTS = $(MXU_FLOW)/mxu_top/pins.tcl
export PDN_TCL = $(MXU_FLOW)/mxu_top/pdn.tcl

# SCAN
# Eleven chains on clk from scan_in[16] and one on ring_clk at scan_in[27].
# The lanes' chains pass through the top on scan_in[0] to scan_in[15].
export POST_FLOORPLAN_TCL = $(MXU_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(MXU_FLOW)/scan_stitch.tcl
export MXU_SCAN_CHAINS = {clk 16 11} {ring_clk 27 1}

# PLACEMENT
export PLACE_DENSITY = 0.55

# CLOCK TREE
# The lanes' internal clock paths come from their slow view, tree buffers
# that legalisation puts in a channel leave it, and clock gates move beside
# the root buffers of their own trees. A tree buffer that legalisation puts
# on the far side of a buffer SRAM from its loads goes to them
# (MXU_CTS_ACROSS_MACROS, flow/mxu_top/clock_spine.tcl), and each lane is
# balanced by the middle of its earliest and latest internal paths
# (MXU_CTS_BLOCK_LATENCY, flow/clock_balance.tcl). Alone, the first left
# the lanes earlier with the lower target (trial tree-across-2). Together,
# on release-2's placement (trial tree-across-3), the spread through the
# hierarchy at global route read 65.4 ps against release-2's 89.5 ps, with
# 636 balance buffers against 1,005, and the clock check on its detailed
# route 61.5 ps (limit 100 ps).
export MXU_CTS_ACROSS_MACROS = 1
export MXU_CTS_BLOCK_LATENCY = middle
export MXU_CTS_BLOCK_LIBS = $(MXU_LANE_RESULTS)/mxu_lane_slow.lib
export MXU_CTS_SPINE_BLOCK = mxu_lane
export MXU_CTS_TRUNK = $(MXU_FLOW)/mxu_top/clock_trunk.tcl
export MXU_CTS_TRUNK_CELL = BUFx12_ASAP7_75t_SL
export MXU_CTS_TRUNK_STEP = 60
export MXU_CTS_LANE_GATE_MASTER = ICGx8DC_ASAP7_75t_SL

# The copies of a clock gate take their scan enable through a buffer for
# each group of copies (flow/gate_clones.tcl).
export MXU_CTS_GATE_SE_CELL = BUFx4_ASAP7_75t_L
export MXU_CTS_GATE_SE_SINKS = 8
export MXU_CTS_STEPS = $(MXU_FLOW)/mxu_top/clock_spine.tcl $(MXU_FLOW)/mxu_top/clock_gates.tcl

# The top's balance routes the level again in full for each estimate: the
# incremental route ended congested and then stopped (trial top-5).
export MXU_CTS_BALANCE_ROUTED = full

# ROUTING
# Global routing is stock. Its only overflow on the 20 um strip came from two
# clock nets that crossed lane 1 from a buffer in a channel (clock_spine.tcl).

# GDS
# The lanes' own layout is merged in. The kit's SRAMs have no layout.
export ADDITIONAL_GDS = $(MXU_LANE_RESULTS)/6_final.gds

# FINAL REPORT
# M8 and M9 have no resistance in the platform, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = $(MXU_FLOW)/mxu_top/layer_rc.tcl

# DETAILED ROUTING
# The top's router converged in 2 h 36 min at 12 threads (run top-route-3),
# where 8 threads took 97 minutes for its first two passes against 69.
export MXU_DRT_THREADS = 12

# THRESHOLD ECO
# The top's routed wires left many more endpoints short than the lane's
# (run top-route-3), so the ECO may swap more cells.
export MXU_ECO_MAX_SWAPS = 3000

# In run clean-4 the swaps left one scan path of the scoreboard 2.2 ps short
# of hold at FF, with no slower flavor on its path. The top's ECO puts a
# delay cell in front of such an endpoint where its setup slack allows.
export MXU_ECO_HOLD_CELL = HB1xp67_ASAP7_75t_R
export MXU_ECO_HOLD_CELL_DELAY = 30

# The ECO runs a second round on its own routed result (flow/eco.tcl,
# ROUNDS), moves balance buffers ahead of a gate whose enable is short,
# repairs slew at FF as at SS and to 300 ps (Liberty's limit is 320 ps),
# splitting a net that only the 300 ps names where its driver has 40 ps of
# setup slack,
# buffers register clock pins over 55 ps at SS (sign-off's limit is 60 ps
# at TT), takes longer delay cells where one is not enough, and keeps 10 ps
# of hold on paths from the lanes and 20 ps on paths from input ports,
# which flat timing reads 3 and 17 ps worse than the top (runs lane-gate-3
# and lane-gate-4).
export MXU_ECO_ROUNDS = 2
export MXU_ECO_GATE_CHAINS = 1
export MXU_ECO_SLEW_SCENES = slow fast
export MXU_ECO_MAX_SLEW = 300
export MXU_ECO_LIBERTY_SLEW = 320
export MXU_ECO_SPLIT_SLACK = 40
export MXU_ECO_CLOCK_PIN_SLEW = 55
export MXU_ECO_CLOCK_PIN_CELL = BUFx12_ASAP7_75t_SL
export MXU_ECO_HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export MXU_ECO_HOLD_BLOCK_MARGIN = 10
export MXU_ECO_HOLD_PORT_MARGIN = 20

# In run release-4 the ECO's route stopped on DRT-1231 at two scan-enable
# pins in turn, each on a net that the ECO had not touched. Each attempt
# costs the router's pin access and the start of its first pass (about
# six minutes at the top), so the top allows eight.
export MXU_ECO_ROUTE_ATTEMPTS = 8

# FINAL
# Hold swaps for paths into the lanes that flat timing reads short
# (flow/mxu_top/flat_hold.tcl). The stage has no metal fill, so the script
# writes the stage's database itself.
export POST_DENSITY_FILL_TCL = $(MXU_FLOW)/mxu_top/flat_hold.tcl

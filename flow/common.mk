# PLATFORM AND SOURCES
# Every file is read from MXU_INPUTS, the run's own copy of the sources.
export PLATFORM = asap7
export MXU_FLOW = $(MXU_INPUTS)/flow
export MXU_RTL = $(MXU_INPUTS)/rtl

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_HDL_FRONTEND = slang

# CORNERS
# The kit's macros have a typical view only, which serves both corners. A
# library name loads once a session, so the fast corner reads a run-time
# copy of each under a name of its own.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MXU_FAST_LIBS)
MXU_KIT_FAST_LIBS = $(foreach name,$(MXU_KIT_MACROS),$(MXU_BUILD)/views/$(name)_fast.lib)

$(MXU_BUILD)/views/%_fast.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(dir $@)
	sed 's/^library *( *$* *)/library ($*_fast)/' $< > $@

$(RESULTS_DIR)/1_synth.odb $(RESULTS_DIR)/2_1_floorplan.odb: $(MXU_KIT_FAST_LIBS)

# FLOORPLAN
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# The macro placer runs after our own placement and only checks the fixed
# macros against the core. Its stock 10 um halo makes a lane too tall.
export MACRO_PLACE_HALO = 1.08 1.08
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export GDS_ALLOW_EMPTY = fake.*

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(MXU_FLOW)/supplies.tcl
export POST_RESIZE_TCL = $(MXU_FLOW)/supplies.tcl
export PRE_DETAIL_PLACE_TCL = $(MXU_FLOW)/pre_detail_place.tcl

# CLOCK TREE AND REPAIR
# Port budgets count from the built tree, so the SDC is read again after
# the tree and repair runs from the hook.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(MXU_FLOW)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL

# The tree builder leaves the registers behind clock gates up to 150 ps
# apart, so each gate, leaf net and block pin is delayed after the tree to
# the latest one (flow/clock_balance.tcl).
export MXU_CTS_BALANCE = $(MXU_FLOW)/clock_balance.tcl
export MXU_CTS_BELOW_SLACK = 60

# The balance reads the clock from a global route, which takes nets round
# the macros that the placement estimate crosses.
# The flow hides the routing layers from the tree stage, so they are passed
# under names of their own.
export MXU_CTS_BALANCE_ROUTED = 1
export MXU_SIGNAL_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export MXU_CLOCK_LAYERS = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)

# A clock gate is copied for each cluster of its registers, so that the tree
# below it stays short (flow/gate_clones.tcl). The gates take the SLVT
# flavor of the RTL's cell, which has the same layout.
export MXU_CTS_GATE_CLONES = $(MXU_FLOW)/gate_clones.tcl
export MXU_CTS_GATE_SINKS = 64
export MXU_CTS_GATE_SPAN = 40
export MXU_CTS_GATE_MASTER = ICGx1_ASAP7_75t_SL

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(MXU_FLOW)/pre_global_route.tcl
export MXU_GRT_ADJUSTMENT = 0.20
export POST_CTS_TCL = $(MXU_FLOW)/post_cts.tcl
export PRE_DETAIL_ROUTE_TCL = $(MXU_FLOW)/pre_detail_route.tcl
export MXU_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# Repair works on estimated wires. The first routed lane had 12 pins over
# Liberty's 320 ps slew at SS once extracted, so repair aims 20% lower.
export SLEW_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# ECO ON THE ROUTED LEVEL
# After detailed routing, endpoints short of setup and pins over their slew
# limit get SLVT cells of the same layout, so that no wire changes
# (flow/eco.tcl). The setup margin covers the gap between the flow's
# extraction and sign-off's. The hold margin is what flat timing loses inside
# a lane, 4 to 6 ps.
export PRE_FILLCELL_TCL = $(MXU_FLOW)/eco.tcl
export MXU_ECO_SETUP_MARGIN = 5
export MXU_ECO_HOLD_MARGIN = 6

# The hold buffer step (MXU_ECO_HOLD_CELL, MXU_ECO_HOLD_CELL_DELAY) is off
# at the lane, which meets hold without it (run clean-4), and on at the top.
# Its detailed routing left 419 violations after the first pass in trial
# eco-hold-1, on the tree's spacing rule that the router does not read back
# at the pins. The step now takes that rule off the routed nets for its
# route, as the second revision's stage does.
export MXU_ECO_MAX_SWAPS = 300

# A net that the swaps leave over its slew or capacitance limit has its
# loads split among buffers (flow/eco.tcl). BUFx6f drives 184 fF at SS.
export MXU_ECO_SPLIT_CELL = BUFx6f_ASAP7_75t_SL
export MXU_ECO_SPLIT_LOADS = 24
export MXU_ECO_EXTRACT = $(MXU_FLOW)/eco_extract.tcl

# STAGE STAMPS
# Each stage also depends on a digest of its settings and of the files that
# they name, so that a changed setting restarts the flow from its stage.
MXU_STAMPS = $(MXU_BUILD)/stamps

$(MXU_STAMPS)/%: mxu-force
	@$(PYTHON_EXE) $(MXU_INPUTS)/scripts/stage_stamps.py $* $@

.PHONY: mxu-force
mxu-force:

$(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil: $(MXU_STAMPS)/synth
$(RESULTS_DIR)/2_1_floorplan.odb: $(MXU_STAMPS)/floorplan
$(RESULTS_DIR)/3_1_place_gp_skip_io.odb: $(MXU_STAMPS)/place
$(RESULTS_DIR)/4_1_cts.odb: $(MXU_STAMPS)/cts
$(RESULTS_DIR)/5_1_grt.odb: $(MXU_STAMPS)/grt
$(RESULTS_DIR)/5_2_route.odb: $(MXU_STAMPS)/route
$(RESULTS_DIR)/5_3_fillcell.odb: $(MXU_STAMPS)/eco
$(RESULTS_DIR)/6_1_fill.odb: $(MXU_STAMPS)/final

# SETTINGS FOR THE FLOORPLAN CHECK
MXU_CHECKED = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y \
  DIE_AREA CORE_AREA PLACE_DENSITY SYNTH_KEEP_MODULES DONT_USE_CELLS ASAP7_USE_VT CORNERS

.PHONY: mxu-settings
mxu-settings:
	@$(PYTHON_EXE) -c 'import json, os, sys; print(json.dumps({name: os.environ.get(name, "") for name in sys.argv[1:]}, indent=2))' \
	  $(MXU_CHECKED) > $(MXU_BUILD)/settings.json

# TIMING VIEWS
# One corner a session, so that each view gets its own corner's delays. They
# are rebuilt only when the placed level or its SDC changes.
MXU_VIEWS = $(foreach corner,slow typ fast,$(RESULTS_DIR)/$(DESIGN_NAME)_$(corner).lib)
MXU_VIEW_LIBS_slow = $(SLOW_LIB_FILES)
MXU_VIEW_LIBS_typ = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
MXU_VIEW_LIBS_fast = $(FAST_LIB_FILES)

$(RESULTS_DIR)/$(DESIGN_NAME)_%.lib: $(RESULTS_DIR)/$(MXU_VIEW_SOURCE).odb $(SDC_FILE)
	MXU_VIEW_CORNER=$* MXU_VIEW_LIBS="$(MXU_VIEW_LIBS_$*)" \
	  $(OPENROAD_CMD) $(MXU_FLOW)/abstract.tcl > $(LOG_DIR)/views_$*.log 2>&1

.PHONY: mxu-views
mxu-views: $(MXU_VIEWS)

# SECOND REVISION
# The write arbiter's ECO on the routed base lane (flow/wrarb_eco.tcl). It
# writes 6_1_fill.odb with the base's SDC, from which the flow's own final
# report and GDS merge follow. The log is written last, so that a failed
# run starts again.
MXU_ECO_LOG = $(LOG_DIR)/6_0_eco.log

.PHONY: mxu-eco
mxu-eco: $(MXU_ECO_LOG)

$(MXU_ECO_LOG): $(MXU_ECO_START)/6_final.odb $(RESULTS_DIR)/1_synth.odb $(MXU_FLOW)/wrarb_eco.tcl
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	cp $(MXU_ECO_START)/6_final.sdc $(RESULTS_DIR)/6_1_fill.sdc
	cp $(MXU_ECO_START)/6_final.sdc $(RESULTS_DIR)/6_final.sdc
	MXU_ECO_NETLIST=$(RESULTS_DIR)/1_synth.odb $(OPENROAD_CMD) $(MXU_FLOW)/wrarb_eco.tcl > $@.partial 2>&1 \
	  || { tail -30 $@.partial; exit 1; }
	$(UNSET_AND_MAKE) do-6_report do-gds
	mv $@.partial $@

# CHECKS AFTER PLACEMENT
.PHONY: mxu-checks
mxu-checks:
	MXU_CHECK_LIBS="$(SLOW_LIB_FILES)" $(OPENROAD_CMD) $(MXU_FLOW)/checks.tcl

# REPORTS AND PICTURES
.PHONY: mxu-report mxu-picture
mxu-report:
	mkdir -p $(REPORTS_DIR)
	MXU_REPORT_CONGESTION=1 $(OPENROAD_CMD) $(MXU_FLOW)/report.tcl 2>&1 | tee $(REPORTS_DIR)/mxu_report_$(MXU_REPORT_SOURCE).txt

mxu-picture:
	$(OPENROAD_CMD) $(MXU_FLOW)/def.tcl
	$(PYTHON_EXE) $(MXU_INPUTS)/scripts/picture.py $(OBJECTS_DIR)/picture_$(MXU_REPORT_SOURCE).def $(REPORTS_DIR)/$(DESIGN_NAME)_$(MXU_REPORT_SOURCE).png \
	  $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

# HAND-OFF VIEWS
# From the routed levels in build/mxu_lane-REV and build/mxu_top-REV.
VIEWS = $(abspath $(BUILD))/views-$(REV)
level_results = $(abspath $(BUILD))/$(1)-$(REV)/results

VIEW_FILES = $(addprefix $(VIEWS)/, \
  mxu_top.gds mxu_lane.gds mxu_lane.lef mxu_lane_slow.lib mxu_lane_typ.lib mxu_lane_fast.lib \
  mxu_top.v mxu_lane.v mxu_top_func.sdc mxu_top_shift.sdc mxu_lane_func.sdc mxu_lane_shift.sdc \
  mxu_top_slow.spef mxu_top_typ.spef mxu_top_fast.spef mxu_lane_slow.spef mxu_lane_typ.spef mxu_lane_fast.spef)

VIEW_INPUTS = $(foreach level,mxu_top mxu_lane,$(call level_results,$(level))/6_final.gds $(call level_results,$(level))/6_final.odb) \
  $(addprefix $(call level_results,mxu_lane)/,mxu_lane.lef mxu_lane_slow.lib mxu_lane_typ.lib mxu_lane_fast.lib) \
  $(foreach level,mxu_top mxu_lane,flow/$(level)/func.sdc flow/$(level)/shift.sdc)

.PHONY: views views-inputs
views: views-inputs
	@$(MAKE) --no-print-directory $(VIEW_FILES)
	@echo "views: $(words $(VIEW_FILES)) files of revision $(REV) in $(VIEWS)"

# MISSING INPUTS
# Every input is checked before the first file is written. An input that
# is missing stops the target here, with its name. A rule for each input
# would also stand in for the second revision's real rule of its top GDS.
views-inputs:
	@for input in $(VIEW_INPUTS); do \
	  test -e $$input || { echo "FAIL views: $$input is missing; revision $(REV) needs both levels routed" >&2; exit 1; }; \
	done

$(VIEWS):
	mkdir -p $@

# LAYOUT AND ABSTRACT
# The top's GDS already holds the lanes' layout. The kit's SRAMs have none.
$(VIEWS)/%.gds: $(call level_results,%)/6_final.gds | $(VIEWS)
	cp $< $@

$(VIEWS)/mxu_lane.lef: $(call level_results,mxu_lane)/mxu_lane.lef | $(VIEWS)
	cp $< $@

$(VIEWS)/mxu_lane_%.lib: $(call level_results,mxu_lane)/mxu_lane_%.lib | $(VIEWS)
	cp $< $@

# NETLISTS
# The flow writes 6_final.v beside 6_final.odb. Where it is missing, it is
# written again from the database.
$(VIEWS)/%.v: $(call level_results,%)/6_final.odb | $(VIEWS)
	if [ -f $(<D)/6_final.v ]; then cp $(<D)/6_final.v $@; \
	else MXU_VIEW_ODB=$< MXU_VIEW_NETLIST=$@.part $(OPENROAD) -no_init -exit flow/netlist.tcl > $(VIEWS)/$*_netlist.log 2>&1 \
	  || { echo "FAIL views: no netlist of $*, see $(VIEWS)/$*_netlist.log" >&2; exit 1; }; \
	  mv $@.part $@; fi

# CONSTRAINTS BY MODE
# As committed. Read on a routed level after 'set clock_tree_built 1', so
# that the port budgets count from the built tree.
$(VIEWS)/%_func.sdc: flow/%/func.sdc | $(VIEWS)
	cp $< $@

$(VIEWS)/%_shift.sdc: flow/%/shift.sdc | $(VIEWS)
	cp $< $@

# PARASITICS
# OpenRCX with the kit's rules, as the flow's own extraction runs. The
# rules hold one model only, so the slow and fast files are copies of the
# typical extraction.
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/asap7

$(VIEWS)/%_typ.spef: $(call level_results,%)/6_final.odb | $(VIEWS)
	MXU_ECO_ODB=$< MXU_ECO_SPEF=$@.part RCX_RULES=$(VIEWS_PLATFORM)/rcx_patterns.rules SET_RC_TCL=$(VIEWS_PLATFORM)/setRC.tcl \
	  LIB_FILES=$(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
	  $(OPENROAD) -no_init -exit flow/eco_extract.tcl > $(VIEWS)/$*_extract.log 2>&1 \
	  || { echo "FAIL views: no extraction of $*, see $(VIEWS)/$*_extract.log" >&2; exit 1; }
	mv $@.part $@

$(VIEWS)/%_slow.spef: $(VIEWS)/%_typ.spef
	cp $< $@

$(VIEWS)/%_fast.spef: $(VIEWS)/%_typ.spef
	cp $< $@

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
OPENROAD ?= openroad
REV ?= base
RTL ?= rtl
BUILD ?= build
NUM_CORES ?= 8
# Threads of the detailed router and of the ECO stage's routes, where a level
# runs alone (make signoff); unset, each level keeps its own setting. The
# router's result does not depend on the count (run drt-threads-1).
DRT_THREADS ?=

# The platform's own list, and DFFHQx4, which has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

.PHONY: help
help:
	@echo "lane-synth lane-place lane-route lane-views top-synth top-place  flow, REV=$(REV)"
	@echo "ci-lane          lane through global placement, with its checks"
	@echo "top-checks       the same checks on the placed top"
	@echo "lane-report top-report  worst paths, cells by threshold, global-route congestion"
	@echo "test-checks      the checks on their bad inputs, each expected to fail"
	@echo "pictures         layout pictures of the placed levels"
	@echo "lane-eco top-eco the second revision on the routed base levels"
	@echo "eco-src          the second revision's sources, rtl/ and tb/ with eco/ applied"
	@echo "check-lane-watch check-lane-watch-bad  lane write arbiter rules and load latency, both revisions"
	@echo "check-lane-clock check-lane-clock-bad  lane clock gates against ungated lane copies, both revisions"
	@echo "signoff          both levels of both revisions built, signed off and checked (SIGNOFF_FLAGS=--record records,"
	@echo "                 SIGNOFF_RELEASE=1 adds each configuration's release bars once it is recorded)"
	@echo "release          the release bars on the four built configurations"

# RUN FOLDERS
# build/LEVEL-REV holds ORFS's results, logs, reports and objects, and a copy
# of the sources that is only rewritten where content changed, so that make
# restarts from the first stage whose inputs changed.
run = $(abspath $(BUILD))/$(1)-$(REV)

define orfs
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(call run,$(1))/inputs/flow/$(1)/config.mk \
  MXU_BUILD=$(call run,$(1)) MXU_INPUTS=$(call run,$(1))/inputs \
  WORK_HOME=$(call run,$(1)) FLOW_VARIANT=$(REV) \
  RESULTS_DIR=$(call run,$(1))/results LOG_DIR=$(call run,$(1))/logs \
  REPORTS_DIR=$(call run,$(1))/reports OBJECTS_DIR=$(call run,$(1))/objects \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' PYTHON_EXE=$(PYTHON_EXE) \
  $(if $(DRT_THREADS),MXU_DRT_THREADS=$(DRT_THREADS))
endef

define sync
mkdir -p $(call run,$(1))/inputs
rsync -rc --delete $(RTL)/ $(call run,$(1))/inputs/rtl/
rsync -rc --delete flow/ $(call run,$(1))/inputs/flow/
rsync -rc --delete scripts/ $(call run,$(1))/inputs/scripts/
endef

LANE = $(call run,mxu_lane)
TOP = $(call run,mxu_top)

# LANE
.PHONY: lane-sync lane-synth lane-floorplan lane-place lane-route lane-views
lane-sync:
	$(call sync,mxu_lane)

lane-synth: lane-sync
	$(call orfs,mxu_lane) synth

lane-floorplan: lane-synth
	$(OPENROAD) -python -exit scripts/floorplan.py mxu_lane $(LANE)/results/1_synth.odb $(LANE)/floorplan.mk
	$(call orfs,mxu_lane) floorplan

lane-place: lane-floorplan
	$(call orfs,mxu_lane) 3_3_place_gp

lane-route: lane-place
	$(call orfs,mxu_lane) finish

# The top reads the lane's views from LANE_STAGE: the routed lane, or the
# placed lane where only the top's synthesis and placement are wanted (CI).
LANE_STAGE ?= 6_final
lane-views: $(if $(filter 6_final,$(LANE_STAGE)),lane-route,lane-place)
	$(call orfs,mxu_lane) mxu-views MXU_VIEW_SOURCE=$(LANE_STAGE)

# TOP
# The lanes enter as the views of the placed lane.
.PHONY: top-sync top-synth top-floorplan top-place top-route
top-sync:
	$(call sync,mxu_top)

top-synth: lane-views top-sync
	$(call orfs,mxu_top) synth MXU_LANE_RESULTS=$(LANE)/results

top-floorplan: top-synth
	$(OPENROAD) -python -exit scripts/floorplan.py mxu_top $(TOP)/results/1_synth.odb $(TOP)/floorplan.mk --lane $(LANE)/floorplan.json
	$(call orfs,mxu_top) floorplan MXU_LANE_RESULTS=$(LANE)/results

top-place: top-floorplan
	$(call orfs,mxu_top) 3_3_place_gp MXU_LANE_RESULTS=$(LANE)/results

top-route: top-place
	$(call orfs,mxu_top) finish MXU_LANE_RESULTS=$(LANE)/results

# REPORTS
# Reports and pictures read the run's own copy of the sources, so that they
# can run beside the flow without changing what its next stage reads.
.PHONY: lane-report top-report pictures lane-picture top-picture
REPORT_STAGE ?= 3_3_place_gp
lane-report:
	$(call orfs,mxu_lane) mxu-report MXU_REPORT_SOURCE=$(REPORT_STAGE)

top-report:
	$(call orfs,mxu_top) mxu-report MXU_REPORT_SOURCE=$(REPORT_STAGE) MXU_LANE_RESULTS=$(LANE)/results

pictures: lane-picture top-picture

lane-picture:
	$(call orfs,mxu_lane) mxu-picture MXU_REPORT_SOURCE=$(REPORT_STAGE)

top-picture:
	$(call orfs,mxu_top) mxu-picture MXU_REPORT_SOURCE=$(REPORT_STAGE) MXU_LANE_RESULTS=$(LANE)/results

# CI
# The lane through global placement. It fails on an unconstrained endpoint,
# a constraint that matches nothing, an illegal macro or an unconnected
# supply, and where the placed lane misses its floorplan and scan targets.
.PHONY: ci-lane lane-checks
ci-lane: lane-place lane-checks

lane-checks: lane-sync
	$(call orfs,mxu_lane) mxu-checks MXU_CHECK_SOURCE=3_3_place_gp
	$(call orfs,mxu_lane) mxu-settings
	$(OPENROAD) -python -exit scripts/check_floorplan.py mxu_lane $(LANE)/results/3_3_place_gp.odb $(LANE)/settings.json \
	  --netlist $(LANE)/results/1_2_yosys.v

# The same checks on the placed top, outside CI.
.PHONY: top-checks
top-checks: top-sync
	$(call orfs,mxu_top) mxu-checks MXU_CHECK_SOURCE=3_3_place_gp MXU_LANE_RESULTS=$(LANE)/results
	$(call orfs,mxu_top) mxu-settings MXU_LANE_RESULTS=$(LANE)/results
	$(OPENROAD) -python -exit scripts/check_floorplan.py mxu_top $(TOP)/results/3_3_place_gp.odb $(TOP)/settings.json

# CHECKS ON BAD INPUTS
# Each case under tests/cases/flow must make its check fail with the
# message named here. They run on the placed lane (lane-place).
CASES = tests/cases/flow
CASE_LOGS = $(LANE)/cases
PLACED = $(LANE)/results/3_3_place_gp.odb

# Runs a command that must fail, and looks for the expected message in its log.
define expect_failure
if $(2) > $(CASE_LOGS)/$(1).log 2>&1; then echo "$(1): the check passed"; exit 1; fi
grep -q '$(3)' $(CASE_LOGS)/$(1).log || { echo "$(1): no '$(3)' in $(CASE_LOGS)/$(1).log"; exit 1; }
@echo "$(1): failed as expected"
endef

define mutate
MXU_CASE_IN=$(PLACED) MXU_CASE=$(CASES)/$(1).tcl MXU_CASE_OUT=$(LANE)/results/case_$(1).odb \
  $(OPENROAD) -exit $(CASES)/apply.tcl > $(CASE_LOGS)/$(1)_apply.log 2>&1
endef

.PHONY: test-checks
test-checks: lane-sync
	mkdir -p $(CASE_LOGS)
	$(call orfs,mxu_lane) mxu-settings
	$(call mutate,odb_bad_macro)
	$(call mutate,odb_open_supply)
	$(call mutate,odb_bad_floorplan)
	$(call expect_failure,sdc_unmatched,$(call orfs,mxu_lane) mxu-checks MXU_CHECK_SOURCE=3_3_place_gp MXU_CHECK_SDC=$(abspath $(CASES))/sdc_unmatched.sdc,FAIL sdc:.*not found)
	$(call expect_failure,sdc_clock_only,$(call orfs,mxu_lane) mxu-checks MXU_CHECK_SOURCE=3_3_place_gp MXU_CHECK_SDC=$(abspath $(CASES))/sdc_clock_only.sdc,FAIL timing:.*unconstrained endpoints)
	$(call expect_failure,odb_bad_macro,$(call orfs,mxu_lane) mxu-checks MXU_CHECK_SOURCE=case_odb_bad_macro,FAIL macros .* overlap)
	$(call expect_failure,odb_open_supply,$(call orfs,mxu_lane) mxu-checks MXU_CHECK_SOURCE=case_odb_open_supply,FAIL supply:.*is not on a POWER net)
	$(call expect_failure,odb_bad_floorplan,$(OPENROAD) -python -exit scripts/check_floorplan.py mxu_lane $(LANE)/results/case_odb_bad_floorplan.odb $(LANE)/settings.json,FAIL macros: a bank is not mirrored)
	$(call expect_failure,settings_bad,$(OPENROAD) -python -exit scripts/check_floorplan.py mxu_lane $(PLACED) $(CASES)/settings_bad.json,FAIL layers: MAX_ROUTING_LAYER M7)
	@echo "6 passed, 0 failed"

# TEST COMMAND
# Function checks of both levels with mutants, the lane through global
# placement with its flow checks, and early sign-off on both levels.
.PHONY: ci
ci:
	scripts/ci.sh

# SIGN-OFF
# Rebuilds both levels to GDS and runs the sign-off command on each, then
# the project's own checks. Outside CI: it takes hours.
OWN_CHECKS = check-scan check-reset-x check-flat-timing check-clock-tree check-clock-slew \
  check-slvt check-utilisation check-idle-power check-lane-clock

# Each own check on its bad input, expected to fail.
.PHONY: signoff release test-own-checks
signoff:
	OWN_CHECKS="$(OWN_CHECKS)" SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" SIGNOFF_RELEASE="$(SIGNOFF_RELEASE)" scripts/signoff.sh

# The release bars on the four built configurations, after `make signoff
# SIGNOFF_FLAGS=--record`; `make signoff SIGNOFF_FLAGS=--record
# SIGNOFF_RELEASE=1` runs each as soon as its configuration is recorded.
release:
	scripts/release.sh

test-own-checks: check-scan-bad check-reset-x-bad test-levels check-idle-power-bad check-lane-clock-bad

# PROTOCOL MODELS
# Outside CI: each Murphi model runs for up to five minutes.
.PHONY: model
model:
	model/run.sh $(abspath $(BUILD))/model

# SECOND REVISION
# The second revision's RTL is this one with eco/*.patch applied, in a copy
# under build/eco-src. Its lane is the base lane's routed database with the
# write arbiter replaced (flow/wrarb_eco.tcl), and its top is the base top's
# layout with the new lane's GDS merged in and its views read for timing.
ECO_RTL = $(ECO_SOURCE)/rtl
BASE_LANE = $(abspath $(BUILD))/mxu_lane-base
BASE_TOP = $(abspath $(BUILD))/mxu_top-base
ECO_LANE = $(abspath $(BUILD))/mxu_lane-eco
ECO_TOP = $(abspath $(BUILD))/mxu_top-eco

.PHONY: lane-eco-synth lane-eco top-eco lane-eco-layout top-eco-layout

# The same synthesis as the base, for equivalence and for the new arbiter.
lane-eco-synth: eco-src
	$(MAKE) --no-print-directory lane-synth REV=eco RTL=$(ECO_RTL)

lane-eco: lane-eco-synth
	$(MAKE) --no-print-directory lane-eco-layout REV=eco RTL=$(ECO_RTL)

top-eco: lane-eco
	$(MAKE) --no-print-directory top-eco-layout REV=eco RTL=$(ECO_RTL)

# Called by lane-eco and top-eco with REV=eco.
lane-eco-layout: lane-sync
	$(call orfs,mxu_lane) mxu-eco MXU_ECO_START=$(BASE_LANE)/results
	$(call orfs,mxu_lane) mxu-views MXU_VIEW_SOURCE=6_final

# The top's database, netlist and parasitics are the base's. Only its GDS
# is merged again, around the new lane's.
TOP_ECO_COPIES = 1_2_yosys.v 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef

top-eco-layout: $(ECO_TOP)/results/6_final.gds

$(ECO_TOP)/results/6_final.gds: $(ECO_LANE)/results/6_final.gds $(BASE_TOP)/results/6_final.odb
	$(call sync,mxu_top)
	mkdir -p $(ECO_TOP)/results $(ECO_TOP)/logs $(ECO_TOP)/reports $(ECO_TOP)/objects
	cp $(BASE_TOP)/floorplan.mk $(ECO_TOP)/floorplan.mk
	for name in $(TOP_ECO_COPIES); do cp $(BASE_TOP)/results/$$name $(ECO_TOP)/results/$$name || exit 1; done
	$(call orfs,mxu_top) do-gds MXU_LANE_RESULTS=$(ECO_LANE)/results


# OWN CHECKS
-include tests/checks.mk tests/scan.mk tests/levels.mk tests/power.mk tests/eco.mk tests/lane_clock.mk tests/ring_reset.mk
-include flow/handoff.mk

.PHONY: clean-lane clean-top
clean-lane:
	rm -rf $(LANE)
clean-top:
	rm -rf $(TOP)

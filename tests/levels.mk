# CHECKS ACROSS THE LEVELS
# Flat timing and the clock tree through the hierarchy, clock-path slew,
# SLVT share and utilisation, on the routed levels of revision REV.
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
OPENROAD ?= openroad
STA ?= sta
BUILD ?= build
REV ?= base

LEVELS_OUT ?= $(abspath $(BUILD))/levels-$(REV)
LEVELS_LANE ?= $(abspath $(BUILD))/mxu_lane-$(REV)/results
LEVELS_TOP ?= $(abspath $(BUILD))/mxu_top-$(REV)/results
LEVELS_LANE_NETLIST ?= $(LEVELS_LANE)/6_final.v
LEVELS_LANE_SPEF ?= $(LEVELS_LANE)/6_final.spef
LEVELS_LANE_ODB ?= $(LEVELS_LANE)/6_final.odb
LEVELS_TOP_NETLIST ?= $(LEVELS_TOP)/6_final.v
LEVELS_TOP_SPEF ?= $(LEVELS_TOP)/6_final.spef
LEVELS_TOP_ODB ?= $(LEVELS_TOP)/6_final.odb
LEVELS_LANES ?= u_lane0 u_lane1 u_lane2 u_lane3
LEVELS_SDCS ?= $(wildcard flow/*/*.sdc)

# LIMITS
CLOCK_INSERTION_LIMIT = 595
CLOCK_SKEW_LIMIT = 100
SLVT_LIMIT = 35
LANE_PLANNED_UTILISATION = 52

# LIBERTY BY CORNER
# The kit's cells in the three threshold voltages, as the flow reads them,
# and the SRAMs' typical views, which serve both corners.
LEVELS_LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
levels_kit_liberty = $(foreach vt,L R SL,$(addprefix $(LEVELS_LIBERTY_DIR)/asap7sc7p5t_, \
  AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)VT_$(1)_nldm_220123.lib SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz))
LEVELS_SRAM_LIBERTY = $(LEVELS_LIBERTY_DIR)/fakeram7_64x256.lib $(LEVELS_LIBERTY_DIR)/fakeregfile_128x64.lib

# The lane's netlist and SPEF are arguments, so that a case can replace them.
flat_environment = FLAT_TOP_NETLIST=$(LEVELS_TOP_NETLIST) FLAT_TOP_SPEF=$(LEVELS_TOP_SPEF) \
  FLAT_LANE_NETLIST=$(1) FLAT_LANE_SPEF=$(2) FLAT_LANES='$(LEVELS_LANES)' \
  FLAT_SLOW_LIBERTY='$(call levels_kit_liberty,SS) $(LEVELS_SRAM_LIBERTY)' FLAT_FAST_LIBERTY='$(call levels_kit_liberty,FF) $(LEVELS_SRAM_LIBERTY)'
flat_runs = $(call flat_environment,$(1),$(2)) $(PYTHON_EXE) tests/flat_runs.py --sta $(STA) --sdc-folder flow/mxu_top
level_cells = $(PYTHON_EXE) tests/level_cells.py --openroad $(OPENROAD)

# The sta sessions limit themselves to two at a time, so the checks run one
# after the other.
.PHONY: check-flat-timing check-clock-tree check-clock-slew check-slvt check-utilisation check-levels test-levels
.NOTPARALLEL: check-levels
check-levels: check-flat-timing check-clock-tree check-clock-slew check-slvt check-utilisation

# FLAT TIMING
# Both netlists, the lane's SPEF under each of its instances and the top's
# SDC by mode, at SS and FF, two sta sessions at a time.
check-flat-timing:
	@$(call flat_runs,$(LEVELS_LANE_NETLIST),$(LEVELS_LANE_SPEF)) timing --out $(LEVELS_OUT)/flat_timing

# CLOCK TREE
# From the clk and ring_clk ports to every register and SRAM clock pin,
# flat at SS in the functional mode.
check-clock-tree:
	@$(call flat_runs,$(LEVELS_LANE_NETLIST),$(LEVELS_LANE_SPEF)) clock --out $(LEVELS_OUT)/clock_tree \
	  --sessions slow:func --clocks clk ring_clk --insertion-limit $(CLOCK_INSERTION_LIMIT) --skew-limit $(CLOCK_SKEW_LIMIT)

# CLOCK-PATH SLEW
# Measured only where an SDC sets a limit on clock paths. None does yet, so
# a limit that appears fails here until this check measures it.
check-clock-slew:
	@if [ -z "$(LEVELS_SDCS)" ]; then echo "FAIL clock_slew: no SDC found"; exit 1; fi; \
	limits=$$(grep -l -E 'set_max_transition.*-clock_path' $(LEVELS_SDCS)); \
	if [ -n "$$limits" ]; then echo "FAIL clock_slew: $$limits limit clock-path slew, which this check does not measure"; exit 1; fi; \
	echo "PASS clock_slew: no clock-path slew limit is set, since no SDC ($(LEVELS_SDCS)) has set_max_transition -clock_path"

# CELLS
check-slvt:
	@$(level_cells) slvt --lane $(LEVELS_LANE_ODB) --top $(LEVELS_TOP_ODB) --limit $(SLVT_LIMIT)

check-utilisation:
	@$(level_cells) utilisation --lane $(LEVELS_LANE_ODB) --top $(LEVELS_TOP_ODB) --planned $(LANE_PLANNED_UTILISATION)

# CHECKS ON BAD INPUTS
# Each case is made from the routed levels when the test runs, and must make
# its check fail with the message named here.
LEVELS_CASES = $(LEVELS_OUT)/cases

# Runs a command that must fail, and looks for the expected message in its log.
define levels_expect_failure
if $(2) > $(LEVELS_CASES)/$(1).log 2>&1; then cat $(LEVELS_CASES)/$(1).log; echo "$(1): the check passed"; exit 1; fi
grep -q '$(3)' $(LEVELS_CASES)/$(1).log || { cat $(LEVELS_CASES)/$(1).log; echo "$(1): no '$(3)' in its log"; exit 1; }
@echo "$(1): failed as expected"
endef

test-levels:
	mkdir -p $(LEVELS_CASES)
	$(PYTHON_EXE) tests/cases/levels/late_clock.py $(LEVELS_LANE_NETLIST) $(LEVELS_LANE_SPEF) $(LEVELS_CASES)/late_clock.v $(LEVELS_CASES)/late_clock.spef
	$(call levels_expect_failure,late_clock_timing,$(call flat_runs,$(LEVELS_CASES)/late_clock.v,$(LEVELS_CASES)/late_clock.spef) timing \
	  --out $(LEVELS_CASES)/late_clock_timing --sessions fast:func fast:shift,FAIL flat_timing:.*hold -)
	$(call levels_expect_failure,late_clock_tree,$(call flat_runs,$(LEVELS_CASES)/late_clock.v,$(LEVELS_CASES)/late_clock.spef) clock \
	  --out $(LEVELS_CASES)/late_clock_tree --sessions slow:func --insertion-limit $(CLOCK_INSERTION_LIMIT) --skew-limit $(CLOCK_SKEW_LIMIT),FAIL clock_tree:.*clk skew)
	$(OPENROAD) -python -exit tests/cases/levels/all_slvt.py $(LEVELS_LANE_ODB) $(LEVELS_CASES)/all_slvt.odb > $(LEVELS_CASES)/all_slvt_swap.log 2>&1
	$(call levels_expect_failure,all_slvt,$(level_cells) slvt --lane $(LEVELS_CASES)/all_slvt.odb --top $(LEVELS_TOP_ODB) --limit $(SLVT_LIMIT),FAIL slvt: .*mxu_lane)
	head --bytes 65536 $(LEVELS_LANE_ODB) > $(LEVELS_CASES)/truncated.odb
	$(call levels_expect_failure,truncated,$(level_cells) utilisation --lane $(LEVELS_CASES)/truncated.odb --top $(LEVELS_TOP_ODB),FAIL utilisation: openroad could not read)
	@echo "4 passed, 0 failed"

# LOAD PORT CHECKS
# The load port bench and the netlist check of its skid, with their bad
# inputs in tests/cases/ldport.
LDPORT_BUILD = $(abspath $(BUILD))/tests
LDPORT_CASES = tests/cases/ldport
LDPORT_NETLIST = $(BUILD)/mxu_lane-base/results/1_2_yosys.v
LDPORT_SOURCES = rtl/mxu_pkg.sv rtl/common/mxu_icg.sv models/ICGx1_ASAP7_75t_R.v

# Builds the bench against one copy of the load port into a folder.
define ldport_bench
verilator --binary --timing -Wno-fatal -j 2 --timescale 1ns/1ps --top-module ldport_tb \
  --Mdir $(1) $(LDPORT_SOURCES) $(2) tests/ldport_tb.sv > $(1).build.log 2>&1 \
  || { tail -20 $(1).build.log; exit 1; }
endef

# Runs a command that must fail, and looks for the expected message in its log.
# The broken load port runs past its own assertion, so that the bench's
# checks are seen to fail.
define ldport_expect_failure
if $(2) > $(LDPORT_BUILD)/$(1).log 2>&1; then cat $(LDPORT_BUILD)/$(1).log; echo "$(1): the check passed"; exit 1; fi
grep -q '$(3)' $(LDPORT_BUILD)/$(1).log || { cat $(LDPORT_BUILD)/$(1).log; echo "$(1): no '$(3)' in its log"; exit 1; }
@echo "$(1): failed as expected"
endef

.PHONY: check-ldport check-skid check-bad
check-ldport:
	mkdir -p $(LDPORT_BUILD)
	$(call ldport_bench,$(LDPORT_BUILD)/ldport,rtl/lane/mxu_lane_ldport.sv)
	$(LDPORT_BUILD)/ldport/Vldport_tb

check-skid:
	$(PYTHON_EXE) tests/check_skid.py $(LDPORT_NETLIST)

check-bad:
	mkdir -p $(LDPORT_BUILD)/ldport_bad
	patch -s -p1 -o $(LDPORT_BUILD)/ldport_bad/mxu_lane_ldport.sv < $(LDPORT_CASES)/ready_late.patch
	$(call ldport_bench,$(LDPORT_BUILD)/ldport_bad,$(LDPORT_BUILD)/ldport_bad/mxu_lane_ldport.sv)
	$(call ldport_expect_failure,ready_late,$(LDPORT_BUILD)/ldport_bad/Vldport_tb +verilator+error+limit+100000, [1-9][0-9]* failed)
	$(call ldport_expect_failure,flattened_skid,$(PYTHON_EXE) tests/check_skid.py $(LDPORT_CASES)/flattened_skid.v,FAIL skid: no clock gate u_skid1_gate)
	$(call ldport_expect_failure,flattened_lane,$(PYTHON_EXE) tests/check_skid.py $(LDPORT_CASES)/flattened_lane.v,FAIL hierarchy)
	@echo "3 passed, 0 failed"

# SCAN SHIFT AND FOUR-STATE RESET
# Both read the routed netlists by default, the top with each lane instance
# bound to the lane's netlist. The kit's cells are modelled from its slow
# Liberty at run time, into SCAN_BUILD.
SCAN_BUILD ?= $(abspath $(BUILD))/tests/scan
SCAN_LANE_NETLIST ?= $(BUILD)/mxu_lane-$(REV)/results/6_final.v
SCAN_TOP_NETLIST ?= $(BUILD)/mxu_top-$(REV)/results/6_final.v
RESET_X_LANE_NETLIST ?= $(SCAN_LANE_NETLIST)
RESET_X_TOP_NETLIST ?= $(SCAN_TOP_NETLIST)
MACRO_MODELS = models/fakeregfile_128x64.v models/fakeram7_64x256.v
SCAN_MODELS = $(KIT_GATE_MODELS) $(MACRO_MODELS)
# Every clock gate flavor of the kit, as for the scan shift: the flow swaps
# the RTL's RVT gates to SLVT, and a model of the RVT gate alone stopped this
# check on the routed top of clean-4.
RESET_X_MODELS = $(KIT_GATE_MODELS) $(MACRO_MODELS)
SCAN_CASES = tests/cases/scan
RESET_X_CASES = tests/cases/reset_x

SCAN_KIT_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_CELL_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT RVT SLVT,$(wildcard $(SCAN_KIT_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
KIT_CELL_MODELS = $(SCAN_BUILD)/cells.v
KIT_GATE_MODELS = $(SCAN_BUILD)/clock_gates.v

# Yosys writes a model of every kit cell that has a function. The clock
# gates have none there, so each gate in the same Liberty files is modelled
# from its statetable.
define kit_cell_models
mkdir -p $(SCAN_BUILD)
test -n "$(KIT_CELL_LIBERTY)" || { echo "FAIL $(1): no kit Liberty under $(SCAN_KIT_NLDM)"; exit 1; }
yosys -q -l $(SCAN_BUILD)/cells.log -p "$(foreach lib,$(KIT_CELL_LIBERTY),read_liberty -ignore_miss_func $(lib);) opt_clean; write_verilog -noattr $(KIT_CELL_MODELS)" \
  || { echo "FAIL $(1): cell models not written"; exit 1; }
$(PYTHON_EXE) scripts/clock_gates.py --out $(KIT_GATE_MODELS) $(KIT_CELL_LIBERTY) || { echo "FAIL $(1): clock gate models not written"; exit 1; }
endef

SCAN_SHIFT = $(PYTHON_EXE) scripts/scan_shift.py --cells $(KIT_CELL_MODELS) --models $(SCAN_MODELS) \
  --bench tests/scan_shift_tb.sv
RESET_X = $(PYTHON_EXE) scripts/reset_x.py --models $(RESET_X_MODELS) --bench tests/reset_x_tb.sv

# Runs a command that must fail, and looks for the expected message in its log.
define scan_expect_failure
if $(2) > $(SCAN_BUILD)/$(1).log 2>&1; then cat $(SCAN_BUILD)/$(1).log; echo "FAIL $(1): the check passed"; exit 1; fi
grep -q "$(3)" $(SCAN_BUILD)/$(1).log || { cat $(SCAN_BUILD)/$(1).log; echo "FAIL $(1): no '$(3)' in its log"; exit 1; }
@echo "PASS $(1): failed as expected"
endef

.PHONY: check-scan check-scan-bad check-scan-gates check-reset-x check-reset-x-bad
check-scan:
	$(call kit_cell_models,scan_shift_simulation)
	$(SCAN_SHIFT) --work $(SCAN_BUILD)/shift \
	  --level mxu_lane $(SCAN_LANE_NETLIST) --level mxu_top $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST)

# The middle flop of lane chain 1 takes its scan input from the middle of
# chain 2. Both the netlist trace and the shift run must see it.
BROKEN_CHAIN_RUN = $(SCAN_SHIFT) --work $(SCAN_BUILD)/broken --level mxu_lane $(SCAN_BUILD)/broken_chain.v
BROKEN_CHAIN_MESSAGE = chain 1 starts at scan_in.2.. shows chain 2.s pattern

# A lane clock gate of the kit's SRAM flavor, which the flow does not load,
# has no model and must stop the check before it reads the netlist.
UNKNOWN_GATE_RUN = $(SCAN_SHIFT) --work $(SCAN_BUILD)/unknown_gate --level mxu_lane $(SCAN_BUILD)/unknown_gate.v
UNKNOWN_GATE_MESSAGE = FAIL scan_shift_simulation: mxu_lane: unknown clock gate master ICGx1_ASAP7_75t_SRAM

check-scan-bad:
	$(call kit_cell_models,broken_chain)
	$(PYTHON_EXE) $(SCAN_CASES)/break_chain.py $(SCAN_LANE_NETLIST) $(SCAN_BUILD)/broken_chain.v --chain 1 --into 2
	$(call scan_expect_failure,broken_chain,$(BROKEN_CHAIN_RUN),$(BROKEN_CHAIN_MESSAGE))
	$(PYTHON_EXE) tests/cases/swap_gates.py $(SCAN_LANE_NETLIST) $(SCAN_BUILD)/unknown_gate.v --master ICGx1_ASAP7_75t_SRAM --count 1
	$(call scan_expect_failure,unknown_gate,$(UNKNOWN_GATE_RUN),$(UNKNOWN_GATE_MESSAGE))

# Every lane clock gate swapped to another flavor and size in turn, as a
# change of flavor or drive would leave them: the chains must still shift.
check-scan-gates:
	$(call kit_cell_models,scan_shift_simulation)
	$(PYTHON_EXE) tests/cases/swap_gates.py $(SCAN_LANE_NETLIST) $(SCAN_BUILD)/other_gates.v \
	  --master ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_L ICGx4DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_SL
	$(SCAN_SHIFT) --work $(SCAN_BUILD)/other_gates --level mxu_lane $(SCAN_BUILD)/other_gates.v

check-reset-x:
	$(call kit_cell_models,four_state_reset)
	$(RESET_X) --work $(SCAN_BUILD)/reset_x --cells $(KIT_CELL_MODELS) \
	  --netlist $(RESET_X_TOP_NETLIST) $(RESET_X_LANE_NETLIST)

# Icarus reads the RTL only through Yosys. The RTL passes first, then a copy
# whose store quarter count has lost its reset must fail on st_valid.
NO_RESET_ROOT = $(SCAN_BUILD)/quarter_count_no_reset
NO_RESET_RUN = $(RESET_X) --work $(SCAN_BUILD)/reset_x_bad --design designs/mxu_top.json --root $(NO_RESET_ROOT)

check-reset-x-bad:
	$(call kit_cell_models,four_state_reset)
	rm -rf $(NO_RESET_ROOT)
	mkdir -p $(NO_RESET_ROOT)
	cp -r rtl designs $(NO_RESET_ROOT)/
	patch -s -p1 -d $(NO_RESET_ROOT) < $(RESET_X_CASES)/quarter_count_no_reset.patch
	$(RESET_X) --work $(SCAN_BUILD)/reset_x_rtl --design designs/mxu_top.json
	$(call scan_expect_failure,quarter_count_no_reset,$(NO_RESET_RUN),FAIL four_state_reset: .*(st_valid))

# LANE CLOCK WATCH
# The whole bench of each revision with a watcher on every lane's gated
# clock, which the sign-off bench may not reach. Each lane must equal, in
# every cycle, a copy of itself on the free-running clock. No valid on the
# lane's bundles and no low ld_ready may meet a stopped edge, and every
# lane's clock must stop within 8 cycles of the block going idle. The work
# after idle in test=hazards and the workload's idle tail must stop every
# lane's clock for a stretch.
CLOCK_WATCH = $(PYTHON_EXE) tests/lane_watch.py --probe clock --threads 2
CLOCK_BUILD = $(abspath $(BUILD))/tests/lane-clock
CLOCK_STOPS = --stopped test=hazards=32 --stopped test=workload=400
CLOCK_CASES = tests/cases/lane_clock

.PHONY: check-lane-clock check-lane-clock-bad
check-lane-clock: eco-src
	$(CLOCK_WATCH) --design designs/mxu_top.json --rules base --folder $(CLOCK_BUILD)/base $(CLOCK_STOPS)
	$(CLOCK_WATCH) --design designs/mxu_top-eco.json --rules eco --folder $(CLOCK_BUILD)/eco $(CLOCK_STOPS)

# CHECKS ON BAD INPUTS
# Broken copies of the enable, each run on one test, must fail with the
# messages named here. The base copies run on test=hazards, and the copy of
# the second revision on its write contest, test=conflict, where lines wait
# in the skid. Only the watcher sees a gate without a hold, which leaves a
# load line in the port register until the next wake, a gate that never
# closes, and a gate that ignores a low ld_ready, which stops each lane with
# ld_ready low from the end of its reset until its first command or line.
define clock_fails
rm -rf $(CLOCK_BUILD)/$(1)/source
mkdir -p $(CLOCK_BUILD)/$(1)/source
cp -r $(2) $(CLOCK_BUILD)/$(1)/source/
patch -s -p1 -d $(CLOCK_BUILD)/$(1)/source < $(CLOCK_CASES)/$(1).patch
if $(CLOCK_WATCH) $(3) --folder $(CLOCK_BUILD)/$(1) --swap $(2)=$(CLOCK_BUILD)/$(1)/source/rtl $(CLOCK_STOPS) \
  > $(CLOCK_BUILD)/$(1).log 2>&1; then \
  cat $(CLOCK_BUILD)/$(1).log; echo "$(1): the check passed"; exit 1; fi
endef

clock_base = $(call clock_fails,$(1),rtl,--design designs/mxu_top.json --rules base --runs test=hazards)
clock_second = $(call clock_fails,$(1),$(ECO_SOURCE)/rtl,--design designs/mxu_top-eco.json --rules eco --runs $(2))

define clock_says
grep -q '$(3)' $(CLOCK_BUILD)/$(1)/$(2).log || { cat $(CLOCK_BUILD)/$(1).log; echo "$(1): no '$(3)' in its log"; exit 1; }
endef

define clock_passes
grep -q '^$(3)$$' $(CLOCK_BUILD)/$(1)/$(2).log || { cat $(CLOCK_BUILD)/$(1).log; echo "$(1): no '$(3)' in its log"; exit 1; }
endef

check-lane-clock-bad: eco-src
	mkdir -p $(CLOCK_BUILD)
	$(call clock_base,no_cursor)
	$(call clock_says,no_cursor,test=hazards,ERROR clock watch.*stopped at an edge that a bundle valid)
	$(call clock_says,no_cursor,test=hazards,BENCH FAIL)
	@echo "no_cursor: failed as expected"
	$(call clock_base,no_credit)
	$(call clock_says,no_credit,test=hazards,ERROR clock watch.*stopped at an edge that a bundle valid)
	$(call clock_says,no_credit,test=hazards,ERROR clock watch.*up bundle .* the copy on the free-running clock)
	@echo "no_credit: failed as expected"
	$(call clock_base,no_writeback)
	$(call clock_says,no_writeback,test=hazards,ERROR clock watch.*the copy on the free-running clock)
	$(call clock_says,no_writeback,test=hazards,BENCH FAIL.*not idle after)
	@echo "no_writeback: failed as expected"
	$(call clock_base,no_align)
	$(call clock_says,no_align,test=hazards,ERROR clock watch.*stopped at an edge that a bundle valid needs)
	$(call clock_says,no_align,test=hazards,ERROR clock watch.*lane state differs from the copy on the free-running clock)
	$(call clock_says,no_align,test=hazards,BENCH FAIL.*store beat byte)
	@echo "no_align: failed as expected"
	$(call clock_base,no_ready)
	$(call clock_says,no_ready,test=hazards,ERROR clock watch.*stopped at an edge that a low ld_ready needs. skid valids 00)
	$(call clock_says,no_ready,test=hazards,ERROR clock watch.*up bundle .* the copy on the free-running clock)
	$(call clock_passes,no_ready,test=hazards,BENCH PASS)
	@echo "no_ready: failed as expected"
	$(call clock_base,no_hold)
	$(call clock_says,no_hold,test=hazards,ERROR clock watch.*lane state differs from the copy on the free-running clock)
	$(call clock_passes,no_hold,test=hazards,BENCH PASS)
	@echo "no_hold: failed as expected"
	$(call clock_base,always_on)
	$(call clock_says,always_on,test=hazards,ERROR clock watch.*lane clock running after 8 idle cycles)
	$(call clock_says,always_on,test=hazards,ERROR clock watch: the longest stop of a lane clock is 0 edges)
	$(call clock_passes,always_on,test=hazards,BENCH PASS)
	@echo "always_on: failed as expected"
	$(call clock_second,second_no_writeback_no_ready,test=conflict)
	$(call clock_says,second_no_writeback_no_ready,test=conflict,ERROR clock watch.*lane state differs from the copy on the free-running clock)
	$(call clock_says,second_no_writeback_no_ready,test=conflict,ERROR clock watch.*stopped at an edge that a low ld_ready needs. skid valids 00)
	$(call clock_says,second_no_writeback_no_ready,test=conflict,BENCH FAIL.*not idle after)
	@echo "second_no_writeback_no_ready: failed as expected"
	@echo "8 passed, 0 failed"

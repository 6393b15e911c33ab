# RING RESET PROOFS
# Each task runs in its own folder under build/ring-reset, at most three at
# a time. A task of the bad set passes only when its proof fails, and then
# only on the assertion named here.
RING_RESET_BUILD = $(abspath $(BUILD))/ring-reset
RING_RESET_SBY = sby -j 3 -f --prefix $(RING_RESET_BUILD)/proof tests/ring_reset/ring_reset.sby

define ring_reset_fails
grep -q 'failed assertion ring_reset_harness\.$(2) ' $(RING_RESET_BUILD)/proof_$(1)/logfile.txt \
  || { echo "$(1): no failure of $(2)"; exit 1; }
@echo "$(1): failed as expected"
endef

RING_RESET_ANSWERS = \(answer_[a-z]*\|one_access\)

.PHONY: check-ring-reset check-ring-reset-bad
check-ring-reset:
	mkdir -p $(RING_RESET_BUILD)
	$(RING_RESET_SBY) minimum minimum_times fast_clk reached

check-ring-reset-bad:
	mkdir -p $(RING_RESET_BUILD)
	$(RING_RESET_SBY) unordered unordered_fixed short_clk short_ring answer_late busy_late
	$(call ring_reset_fails,unordered,$(RING_RESET_ANSWERS))
	$(call ring_reset_fails,unordered_fixed,$(RING_RESET_ANSWERS))
	$(call ring_reset_fails,short_clk,$(RING_RESET_ANSWERS))
	$(call ring_reset_fails,short_ring,$(RING_RESET_ANSWERS))
	$(call ring_reset_fails,answer_late,answer_time)
	$(call ring_reset_fails,busy_late,busy_time)
	@echo "6 failed as expected"

# PORT BUDGETS ON THE BUILT TREE
# at_mean_arrival gives a reference pin only once the tree exists, so the
# committed SDC is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(MXU_SDC)
estimate_parasitics -placement

# CLOCK BALANCE
mxu_attach_macros
if {[info exists ::env(MXU_CTS_STEPS)]} {
  foreach script $::env(MXU_CTS_STEPS) {
    source $script
  }
}
mxu_balance_clock clk 12 16

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

# VIEWS OF A PLACED LEVEL
foreach lib $::env(MXU_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(MXU_VIEW_SOURCE).odb

# A routed level reads its extracted parasitics and its built tree, ahead
# of the SDC, whose port budgets then count from the tree. A placed one is
# estimated with ideal clocks.
set timing_view 1
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(RESULTS_DIR)/$::env(MXU_VIEW_SOURCE).spef
if {[file exists $spef]} {
  set ::clock_tree_built 1
  read_spef $spef
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
}

# write_timing_model counts the clock's source latency into the arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(MXU_VIEW_CORNER) -cell_name $::env(DESIGN_NAME) $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(MXU_VIEW_CORNER).lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

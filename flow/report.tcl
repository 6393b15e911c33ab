source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MXU_REPORT_SOURCE).odb 2_floorplan.sdc

# PARASITICS AND CLOCKS
# After the tree the committed SDC is read again, so that port budgets
# count from it. A routed level reads its extracted parasitics.
set stage [string index $::env(MXU_REPORT_SOURCE) 0]
if {$stage >= 4} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
if {$stage == 6} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {$stage == 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# CLOCK TREE
if {$stage >= 4} {
  report_clock_skew -setup
  report_clock_latency -include_internal_latency
}

# TIMING
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -format full_clock_expanded
report_checks -path_delay min -scenes fast -group_path_count 3 -endpoint_path_count 1

# CELLS
report_design_area
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
dict for {vt count} $counts {
  puts "VT $vt $count"
}

# CONGESTION
# A throw-away global route of the placed cells, for its overflow only.
if {$stage < 5 && [info exists ::env(MXU_REPORT_CONGESTION)] && $::env(MXU_REPORT_CONGESTION)} {
  source $::env(FASTROUTE_TCL)
  catch {global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(MXU_REPORT_SOURCE).rpt -verbose} message
  puts $message
}

source [file join [file dirname [info script]] flat_load.tcl]

# PATHS
set report $::env(FLAT_REPORT)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $report
report_tns -max >> $report
report_tns -min >> $report

# SLACK
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "SLACK setup %.1f hold %.1f" $setup $hold]

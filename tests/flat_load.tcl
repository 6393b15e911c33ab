# LIBRARIES AND NETLISTS
foreach file $::env(FLAT_LIBERTY) {
  read_liberty $file
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  error "the first Liberty file sets a time unit other than 1 ps"
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mxu_top

# PARASITICS
# Each lane copy reads the lane's own SPEF under its instance. The nets that
# cross a lane pin are then read again whole, from the stitched file.
foreach instance $::env(FLAT_LANES) {
  read_spef -path $instance $::env(FLAT_LANE_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)
read_spef $::env(FLAT_STITCHED_SPEF)

# A driver without parasitics passes only where its net has no load, as on
# an unused input port.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)} $annotation -> count drivers partial loads]} {
  error "unreadable parasitic annotation report"
}
if {$partial > 0} {
  error "$partial drivers reach some loads without parasitics, such as [lindex $loads 0] to [lindex $loads 1]"
}
foreach driver $drivers {
  set pin [get_pins -quiet $driver]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $driver]}]
  foreach load [get_pins -quiet -of_objects $net] {
    if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
      error "$driver drives [get_full_name $load] without parasitics"
    }
  }
}
puts "parasitics: $count drivers without parasitics, none with a load"

# CONSTRAINTS
# As sign-off reads them: the mode named, the built tree, propagated clocks.
set ::SIGNOFF_MODE $::env(FLAT_MODE)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The top's SDC derates only its own SRAMs. The lane's banks have a typical
# view only too, so they take the same 10% as in the lane's SDC.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

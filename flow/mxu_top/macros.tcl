# LANES
# West to east: u_lane0 (R0), channel, u_lane1 (R0), spine, u_lane2 (MY),
# channel, u_lane3 (MY). Every lane's bank column faces the spine.
set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mxu_lane"} {
    lappend lanes [$inst getName]
  }
}
set lanes [lsort -dictionary $lanes]
if {[llength $lanes] != 4} {
  error "expected 4 lanes, found [llength $lanes]"
}

set lane_y $::env(MXU_FP_LANE_Y)
foreach name $lanes x $::env(MXU_FP_LANE_X) orient {R0 R0 MY MY} {
  place_macro -macro_name $name -location [list $x $lane_y] -orientation $orient
}

# RETURN BUFFERS
# Stacked in the middle of the spine. The west buffer holds line bits 255:0
# and faces its pins toward u_lane1 below the east one, which holds bits
# 511:256 and faces u_lane2.
set rams {}
foreach side {west east} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [string match "*_$side/*" [$inst getName]]} {
      lappend rams [$inst getName]
    }
  }
}
if {[llength $rams] != 2} {
  error "expected a west and an east return buffer, found $rams"
}

lassign $::env(MXU_FP_SPINE) spine_lx spine_ux
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set middle [expr {[$die yMax] / 2.0 / $dbu}]
set ram_width 33.25
set ram_height 46.8
set ram_gap 4.32
set row_height 0.27
set ram_x [expr {0.054 * round((($spine_lx + $spine_ux - $ram_width) / 2) / 0.054)}]
set ram_y [expr {$row_height * round(($middle - $ram_height - $ram_gap / 2) / $row_height)}]
place_macro -macro_name [lindex $rams 0] -location [list $ram_x $ram_y] -orientation R0
place_macro -macro_name [lindex $rams 1] -location [list $ram_x [expr {$ram_y + $ram_height + $ram_gap}]] -orientation MY

# CHANNELS
# Nothing is placed in the channels between lanes: their wires cross
# straight from pin to pin.
set lane_width [expr {[[[$block findInst [lindex $lanes 0]] getMaster] getWidth] / double($dbu)}]
set lane_height [expr {[[[$block findInst [lindex $lanes 0]] getMaster] getHeight] / double($dbu)}]
foreach {west east} {0 1 2 3} {
  set channel_lx [expr {[lindex $::env(MXU_FP_LANE_X) $west] + $lane_width}]
  set channel_ux [lindex $::env(MXU_FP_LANE_X) $east]
  create_blockage -region [list $channel_lx $lane_y $channel_ux [expr {$lane_y + $lane_height}]]
}

# MARGINS
# Global placement also spreads cells into the strips between the lanes and
# the die's west, east and south edges, far from the spine (load port
# registers beside lane 3, whose wires then took buffers over it). Only the
# spine and the north strip hold the top's cells.
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set lane_x $::env(MXU_FP_LANE_X)
set west_ux [expr {[lindex $lane_x 1] + $lane_width}]
create_blockage -region [list $core_lx $core_ly [lindex $lane_x 0] [expr {$lane_y + $lane_height}]]
create_blockage -region [list [expr {[lindex $lane_x 3] + $lane_width}] $core_ly $core_ux [expr {$lane_y + $lane_height}]]
create_blockage -region [list $core_lx $core_ly $west_ux $lane_y]
create_blockage -region [list [lindex $lane_x 2] $core_ly $core_ux $lane_y]

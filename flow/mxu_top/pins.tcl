set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
lassign $::env(MXU_FP_SPINE) spine_lx spine_ux
set strip_ly $::env(MXU_FP_NORTH_STRIP)

# Track offset, pitch and pin width of each pin layer. ORFS sources this
# file inside a procedure, so what the procedures below share is global.
set ::pin_tracks {M4 {0.012 0.048 0.024} M5 {0.012 0.048 0.024} M6 {0.016 0.064 0.032} M7 {0.016 0.064 0.032}}
set ::pin_north [expr {$die_uy - 0.12}]

proc on_track {layer value} {
  lassign [dict get $::pin_tracks $layer] offset pitch
  return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}

# Spreads the pins evenly from low to high along one edge, on the layers in turn.
proc spread {names edge low high layers} {
  set step [expr {($high - $low) / [llength $names]}]
  set k 0
  foreach name $names {
    set layer [lindex $layers [expr {$k % [llength $layers]}]]
    set along [on_track $layer [expr {$low + ($k + 0.5) * $step}]]
    set width [lindex [dict get $::pin_tracks $layer] 2]
    switch $edge {
      west {set location [list 0.12 $along]; set size [list 0.24 $width]}
      south {set location [list $along 0.12]; set size [list $width 0.24]}
      north {set location [list $along $::pin_north]; set size [list $width 0.24]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr k
  }
}

proc names {pattern} {
  set found {}
  foreach port [get_ports $pattern] {
    lappend found [get_name $port]
  }
  return [lsort -dictionary $found]
}

# WEST EDGE
# Dispatch and completion enter the north strip, which carries them over the
# lanes to the sequencer.
spread [concat [names disp_valid] [names disp_uop*] [names disp_ready] [names cmpl_*]] \
  west [expr {$strip_ly + 0.5}] [expr {$die_uy - 0.5}] {M4 M6}

# SOUTH EDGE
# Over the spine, the low half of the line to the west. Load and store bits
# of one index sit side by side.
set south {}
for {set bit 0} {$bit < 512} {incr bit} {
  if {$bit == 256} {
    set south [concat $south [names ld_valid] [names ld_tag*] [names ld_ready] [names st_valid] [names st_ready]]
  }
  lappend south "ld_data\[$bit\]" "st_data\[$bit\]"
}
spread $south south [expr {$spine_lx + 1.0}] [expr {$spine_ux - 1.0}] {M5 M7}

# NORTH EDGE
# Clock and resets in the middle of the spine, where the tree starts, with
# the ring and the top's scan chains beside them. Each lane's chains sit
# above that lane.
set spine_middle [expr {($spine_lx + $spine_ux) / 2}]
spread {rst_n ring_rst_n clk ring_clk} north [expr {$spine_middle - 2.0}] [expr {$spine_middle + 2.0}] {M5}
spread [concat [names ring_in_*] [names ring_out_*]] north [expr {$spine_middle + 3.0}] [expr {$spine_ux - 1.0}] {M5}
set top_scan {scan_en}
for {set bit 16} {$bit < 28} {incr bit} {
  lappend top_scan "scan_in\[$bit\]" "scan_out\[$bit\]"
}
spread $top_scan north [expr {$spine_lx + 1.0}] [expr {$spine_middle - 3.0}] {M5}

set lane_width [expr {[[[ord::get_db] findMaster mxu_lane] getWidth] / double($dbu)}]
set lane 0
foreach x $::env(MXU_FP_LANE_X) {
  set chains {}
  for {set bit [expr {4 * $lane}]} {$bit < 4 * $lane + 4} {incr bit} {
    lappend chains "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  spread $chains north [expr {$x + $lane_width / 2 - 4.0}] [expr {$x + $lane_width / 2 + 4.0}] {M5}
  incr lane
}

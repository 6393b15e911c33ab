# EDGE PINS
# Spine-side (east) edge, south to north: the down and up bundle bits are
# interleaved in proportion, each followed by its feedthrough partner
# (fwd_in after dn_in, bwd_out after up_out). The far (west) edge repeats
# the heights of dn_in and up_out for fwd_out and bwd_in, so that a signal
# crosses the channel to the next lane in a straight line.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set east [expr {$die_ux - 0.12}]
set north [expr {$die_uy - 0.12}]

set down_bits [llength [get_ports {dn_in[*]}]]
set up_bits [llength [get_ports {up_out[*]}]]

set slots {}
for {set i 0} {$i < $down_bits} {incr i} {
  lappend slots [list [expr {($i + 0.5) / $down_bits}] dn_in fwd_in fwd_out $i]
}
for {set i 0} {$i < $up_bits} {incr i} {
  lappend slots [list [expr {($i + 0.5) / $up_bits}] up_out bwd_out bwd_in $i]
}
set slots [lsort -real -index 0 $slots]

set track_offset 0.012
set track_pitch 0.048
set edge_margin 2.0
set first_track [expr {int(ceil(($edge_margin - $track_offset) / $track_pitch))}]
set tracks [expr {int(($die_uy - 2 * $edge_margin) / $track_pitch)}]
set pair_tracks [expr {double($tracks) / [llength $slots]}]
set partner_tracks [expr {int($pair_tracks / 2)}]

set k 0
foreach slot $slots {
  lassign $slot key own partner far bit
  set track [expr {$first_track + int($k * $pair_tracks)}]
  set y [expr {$track_offset + $track * $track_pitch}]
  set y_partner [expr {$y + $partner_tracks * $track_pitch}]
  place_pin -pin_name "$own\[$bit\]" -layer M4 -location [list $east $y] -pin_size {0.24 0.024} -force_to_die_boundary
  place_pin -pin_name "$partner\[$bit\]" -layer M4 -location [list $east $y_partner] -pin_size {0.24 0.024} -force_to_die_boundary
  place_pin -pin_name "$far\[$bit\]" -layer M4 -location [list 0.12 $y] -pin_size {0.24 0.024} -force_to_die_boundary
  incr k
}

# NORTH EDGE
# The clock pin sits in the middle, where the top's branch arrives. Reset,
# strap and scan pins follow on either side of it.
set north_pins {}
foreach port [get_ports {rst_n lane_id[*] scan_en scan_in[*] scan_out[*]}] {
  lappend north_pins [get_name $port]
}
set north_pins [lsort -dictionary $north_pins]

set middle [expr {0.012 + 0.048 * round(($die_ux / 2 - 0.012) / 0.048)}]
place_pin -pin_name clk -layer M5 -location [list $middle $north] -pin_size {0.024 0.24} -force_to_die_boundary

set step 0.96
set k 1
foreach name $north_pins {
  set side [expr {$k % 2 ? -1 : 1}]
  set x [expr {$middle + $side * $step * (($k + 1) / 2)}]
  place_pin -pin_name $name -layer M5 -location [list $x $north] -pin_size {0.024 0.24} -force_to_die_boundary
  incr k
}

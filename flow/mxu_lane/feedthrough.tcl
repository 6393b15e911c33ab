# FEEDTHROUGH BUFFERS
# A feedthrough net joins two ports and nothing else, so port buffering
# passes it by. Each of fwd_out and bwd_out gets a buffer beside its input
# pin and one beside its output pin, and no other logic. The scan ports,
# joined until the chains are stitched, are left alone.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set west [expr {[$die xMin] + round(1.0 * $dbu)}]
set east [expr {[$die xMax] - round(1.0 * $dbu)}]

proc pin_centre {term} {
  set box [[lindex [$term getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inside {xy west east} {
  lassign $xy x y
  return [list [expr {max($west, min($x, $east))}] $y]
}

set count 0
foreach net [$block getNets] {
  set terms [$net getBTerms]
  if {[llength $terms] != 2 || [llength [$net getITerms]] != 0} {
    continue
  }
  set input ""
  set output ""
  foreach term $terms {
    if {[$term getIoType] eq "INPUT"} {
      set input $term
    } elseif {[$term getIoType] eq "OUTPUT"} {
      set output $term
    }
  }
  if {$input eq "" || $output eq "" || ![string match {[fb]wd_out*} [$output getName]]} {
    continue
  }

  # Names without brackets: the sign-off's power run finds no instance
  # whose escaped name holds them in the extracted parasitics.
  set name [string map {[ _ ] {}} [$output getName]]
  set middle [odb::dbNet_create $block "${name}_feedthrough"]
  set far [odb::dbNet_create $block "${name}_driven"]
  set first [odb::dbInst_create $block $master "${name}_in_buffer"]
  set second [odb::dbInst_create $block $master "${name}_out_buffer"]

  $output disconnect
  $output connect $far
  [$first findITerm A] connect $net
  [$first findITerm Y] connect $middle
  [$second findITerm A] connect $middle
  [$second findITerm Y] connect $far

  $first setLocation {*}[inside [pin_centre $input] $west $east]
  $first setPlacementStatus PLACED
  $second setLocation {*}[inside [pin_centre $output] $west $east]
  $second setPlacementStatus PLACED
  incr count
}
puts "feedthrough: $count nets buffered"

global_connect

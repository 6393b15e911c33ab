# Bank 1 moved onto bank 0, off the manufacturing grid
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend banks $inst
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
lassign [[lindex $banks 0] getLocation] x y
set moved [lindex $banks 1]
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 3}] [expr {$y + 1001}]
$moved setPlacementStatus LOCKED

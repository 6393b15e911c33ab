# A bank turned back to R0, so that its pins face away from the spine, and
# one down-bundle pin moved to the far edge
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus LOCKED
    break
  }
}
place_pin -pin_name {dn_in[7]} -layer M4 -location {0.12 40.0} -pin_size {0.24 0.024} -force_to_die_boundary

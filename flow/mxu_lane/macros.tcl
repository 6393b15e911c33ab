# BANK COLUMN
# Four banks in one column along the east (spine-side) edge, mirrored so that
# their pins face the spine, with the pin channel between column and edge.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set row_height 0.27

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
  error "expected 4 banks, found [llength $banks]"
}

set bank_width 8.36
set bank_height 33.6
set channel $::env(MXU_FP_PIN_CHANNEL)
set gap $::env(MXU_FP_BANK_GAP)
set column_height [expr {4 * $bank_height + 3 * $gap}]
set x [expr {$core_ux - $channel - $bank_width}]
set y [expr {$core_ly + $row_height * round(($core_uy - $core_ly - $column_height) / 2 / $row_height)}]

foreach name $banks {
  place_macro -macro_name $name -location [list $x $y] -orientation MY
  set y [expr {$y + $bank_height + $gap}]
}

# PIN CHANNEL
# The channel is held below full density, so that the write arbiters keep
# free sites beside them for the ECO and the bank inputs room for hold buffers.
set channel_lx [expr {$core_ux - $channel + $::env(MACRO_ROWS_HALO_X)}]
create_blockage -region [list $channel_lx $core_ly $core_ux $core_uy] -max_density $::env(MXU_FP_CHANNEL_DENSITY)

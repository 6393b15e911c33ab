# CHANNELS
# Legalisation can move a tree buffer into a channel between two lanes or
# beside them, and its net must then cross a lane, where the top has no
# horizontal track. A buffer there that drives no block pin goes back to
# the spine's nearest edge at the same height.
proc mxu_clock_to_spine {} {
  if {![info exists ::env(MXU_CTS_SPINE_BLOCK)]} {
    return
  }
  set block [ord::get_db_block]
  set west 0
  set east 1e12
  set top 0
  set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(MXU_CTS_SPINE_BLOCK)} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $middle} {
      set west [expr {max($west, [$box xMax])}]
    } else {
      set east [expr {min($east, [$box xMin])}]
    }
    set top [expr {max($top, [$box yMax])}]
  }
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$y >= $top || ($x > $west && $x < $east)} {
      continue
    }
    set drives_block 0
    foreach load [[$output getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        set drives_block 1
      }
    }
    if {$drives_block} {
      continue
    }
    set x [expr {$x <= $west ? $west + $margin : $east - $margin - [[$inst getMaster] getWidth]}]
    $inst setLocation $x $y
    incr moved
  }
  puts "Moved $moved clock buffers from the channels to the spine"
}

mxu_clock_to_spine

# CHANNELS
# Legalisation can move a tree buffer into a channel between two lanes or
# beside them, and its net must then cross a lane, where the top has no
# horizontal track. A buffer there that drives no block pin goes back to
# the spine's nearest edge at the same height, and one that drives a lane's
# clock pin goes up into the north strip, where the pins are. Dummy loads
# move with the rest.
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
    set clock 0
    set drives_block 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set clock 1
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach load [$net getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
          set drives_block 1
        }
      }
    }
    lassign [$inst getLocation] x y
    if {!$clock || $y >= $top || ($x > $west && $x < $east)} {
      continue
    }
    if {$drives_block} {
      set y [expr {$top + $margin}]
    } else {
      set x [expr {$x <= $west ? $west + $margin : $east - $margin - [[$inst getMaster] getWidth]}]
    }
    $inst setLocation $x $y
    incr moved
  }
  puts "Moved $moved clock buffers from the channels"
}

mxu_clock_to_spine

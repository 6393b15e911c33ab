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

# ACROSS THE BUFFER SRAMS
# The tree builder places its branch points on a grid, and legalisation
# moves one that falls on a buffer SRAM to the SRAM's nearest edge, which
# can be the side away from its loads. Its net must then go round the SRAM:
# in run lane-gate-7, clkbuf_3_6_0_clk stood on the east SRAM's west edge
# with its seven leaf buffers 37 to 63 um east, and its net ran 222 um by
# the north strip, 92.8 ps of wire at SS, on the path of the level's latest
# registers. A tree buffer whose line to its loads' centre crosses a macro
# that is not a lane goes to that centre, or, where the centre lies on a
# macro, to the nearest point outside it. Its input net, with one load,
# crosses the SRAM in its place. Dummy loads move with it.
proc mxu_segment_crosses {x0 y0 x1 y1 box} {
  # Liang-Barsky clipping of the segment against the box's interior.
  set t0 0.0
  set t1 1.0
  set dx [expr {double($x1 - $x0)}]
  set dy [expr {double($y1 - $y0)}]
  foreach {p q} [list [expr {-$dx}] [expr {$x0 - [$box xMin]}] $dx [expr {[$box xMax] - $x0}] \
                      [expr {-$dy}] [expr {$y0 - [$box yMin]}] $dy [expr {[$box yMax] - $y0}]] {
    if {$p == 0} {
      if {$q <= 0} {
        return 0
      }
      continue
    }
    set r [expr {double($q) / $p}]
    if {$p < 0} {
      set t0 [expr {max($t0, $r)}]
    } else {
      set t1 [expr {min($t1, $r)}]
    }
  }
  return [expr {$t1 - $t0 > 1e-6}]
}

proc mxu_clock_across_macros {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && (![info exists ::env(MXU_CTS_SPINE_BLOCK)] || [$master getName] ne $::env(MXU_CTS_SPINE_BLOCK))} {
      lappend boxes [$inst getBBox]
    }
  }
  set units [$block getDbUnitsPerMicron]
  set margin [expr {$units / 2}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set dummies {}
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach load [[$output getNet] getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      if {[string match clkload* [[$load getInst] getName]]} {
        lappend dummies [$load getInst]
        continue
      }
      lassign [$load getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count == 0} {
      continue
    }
    set cx [expr {round($sum_x / $count)}]
    set cy [expr {round($sum_y / $count)}]
    lassign [$inst getLocation] bx by
    set crossed ""
    foreach box $boxes {
      if {[mxu_segment_crosses $bx $by $cx $cy $box]} {
        set crossed $box
        break
      }
    }
    if {$crossed eq ""} {
      continue
    }
    # Out of any macro that holds the centre, by the nearest edge.
    foreach box $boxes {
      if {$cx > [$box xMin] && $cx < [$box xMax] && $cy > [$box yMin] && $cy < [$box yMax]} {
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set options [list \
          [list [expr {$cx - [$box xMin]}] [expr {[$box xMin] - $width - $margin}] $cy] \
          [list [expr {[$box xMax] - $cx}] [expr {[$box xMax] + $margin}] $cy] \
          [list [expr {$cy - [$box yMin]}] $cx [expr {[$box yMin] - $height - $margin}]] \
          [list [expr {[$box yMax] - $cy}] $cx [expr {[$box yMax] + $margin}]]]
        lassign [lindex [lsort -real -index 0 $options] 0] gap cx cy
      }
    }
    set distance [expr {double(abs($cx - $bx) + abs($cy - $by)) / $units}]
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    foreach dummy $dummies {
      $dummy setLocation $cx $cy
      $dummy setPlacementStatus PLACED
    }
    incr moved
    puts [format "Tree buffer %s moved %.1f um across a macro to its %d loads" [$inst getName] $distance $count]
  }
  puts "Moved $moved tree buffers across macros"
}

mxu_clock_to_spine
# Only where MXU_CTS_ACROSS_MACROS is 1, which the top sets together with
# MXU_CTS_BLOCK_LATENCY = middle: alone, on the release build's placement
# (trial tree-across-2), the lower balance target also left the lane pins
# 21.6 ps earlier, and the skew through the hierarchy runs from the lanes'
# earliest sinks.
if {[info exists ::env(MXU_CTS_ACROSS_MACROS)] && $::env(MXU_CTS_ACROSS_MACROS)} {
  mxu_clock_across_macros
}

# LANE CLOCK TRUNK
# The tree builder counts each lane's internal latency into its clock pin
# and delays the rest of the top to match it: in trial cts-top-4 one branch
# took fifteen delay buffers (310 ps) at its root, and the lane pins sat at
# the end of five tree levels and five balance buffers (395 ps). So the lane
# pins leave the clock before the tree, and after it they hang on a trunk of
# their own. The trunk runs from the clk pin through the north strip, one
# branch a side, with a buffer at least every MXU_CTS_TRUNK_STEP um. The
# balance then delays the top's own groups to the lanes' latency.
#
# A lane whose clock pin is driven by a clock gate of its own keeps the gate:
# the gate moves into the north strip beside the pin, and its clock input
# joins the trunk in the pin's place.
proc mxu_trunk_lane_gate {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [llength [$net getITerms]] != 2 || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [$driver getInst]
}

proc mxu_trunk_detach {} {
  set ::mxu_trunk_pins {}
  set block [ord::get_db_block]
  set gates 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(MXU_CTS_SPINE_BLOCK)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set gate [mxu_trunk_lane_gate $net]
      if {$gate ne "NULL"} {
        # The gate drives the lane's whole tree from its pin: the kit's
        # gate of eight drives that pin in 26 ps at SS, against 110 ps for
        # the gate of one that the RTL names.
        if {[info exists ::env(MXU_CTS_LANE_GATE_MASTER)]} {
          $gate swapMaster [[ord::get_db] findMaster $::env(MXU_CTS_LANE_GATE_MASTER)]
        }
        lassign [$iterm getAvgXY] found x y
        set y [expr {max($y, [[$inst getBBox] yMax]) + [$block getDbUnitsPerMicron]}]
        $gate setLocation [expr {round($x - [[$gate getMaster] getWidth] / 2)}] [expr {round($y)}]
        $gate setPlacementStatus PLACED
        set iterm [$gate findITerm CLK]
        set net [$iterm getNet]
        incr gates
      }
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      lappend ::mxu_trunk_pins [list $iterm $net]
      $iterm disconnect
    }
  }
  puts "Trunk: [llength $::mxu_trunk_pins] lane clock pins detached, $gates of them behind a lane gate"
}

proc mxu_trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(MXU_CTS_TRUNK_CELL)]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  # A net may not share its name with a cell in a Verilog netlist: the gate
  # level runs of the top stopped on the trunk in clean-4 for that.
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $output
}

# A straight run of buffers from one point to another, the last one at the
# far end. Returns the net of the last buffer.
proc mxu_trunk_run {name from_x from_y to_x to_y input step} {
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {max(1, int(ceil(double($length) / $step)))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$from_x + ($to_x - $from_x) * $index / $count}]
    set y [expr {$from_y + ($to_y - $from_y) * $index / $count}]
    set net [mxu_trunk_buffer ${name}_$index $x $y $net]
  }
  return $net
}

proc mxu_trunk_build {} {
  if {![llength $::mxu_trunk_pins]} {
    return
  }
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set step [expr {$::env(MXU_CTS_TRUNK_STEP) * $units}]
  set clock [lindex $::mxu_trunk_pins 0 1]
  set port [lindex [$clock getBTerms] 0]
  set box [[lindex [$port getBPins] 0] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]

  # Sides
  set sides [dict create]
  set pins_y 0
  foreach entry $::mxu_trunk_pins {
    set iterm [lindex $entry 0]
    lassign [$iterm getAvgXY] found x y
    dict lappend sides [expr {$x < $port_x ? "west" : "east"}] [list $iterm $x]
    set pins_y [expr {max($pins_y, $y)}]
  }

  # The trunk runs half way between the lane pins and the die's north edge.
  set trunk_y [expr {($pins_y + [[$block getDieArea] yMax]) / 2}]
  set root [mxu_trunk_buffer clktrunk_root $port_x $trunk_y $clock]
  dict for {side pins} $sides {
    set xs [lmap pin $pins {lindex $pin 1}]
    set branch_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set net [mxu_trunk_run clktrunk_$side $port_x $trunk_y $branch_x $trunk_y $root $step]
    foreach pin $pins {
      [lindex $pin 0] connect $net
    }
    puts [format "Trunk: %s branch at %.1f um drives %d lane pins" $side [expr {$branch_x / $units}] [llength $pins]]
  }
}

# TREE ROOT DELAY
# The lanes' groups end later than the top's own, so the top's tree is
# delayed at its root, one buffer at a time, until its latest group is
# within the tolerance of the lanes' latest. A chain at the root costs a few
# buffers where the balance would put one in front of each of 350 groups.
proc mxu_trunk_delay_tree {clock tolerance} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock] getNet]
  set count 0
  while {1} {
    estimate_parasitics -placement
    set lanes 0.0
    set tree 0.0
    dict for {key group} [mxu_clock_groups $clock] {
      if {[lindex $key 0] eq "pin"} {
        set lanes [expr {max($lanes, [lindex $group 0])}]
      } else {
        set tree [expr {max($tree, [lindex $group 0])}]
      }
    }
    if {$count > 0 && $tree > $lanes} {
      mxu_remove_clock_buffer $buffer
      incr count -1
      break
    }
    if {$tree >= $lanes - $tolerance} {
      break
    }
    set pins {}
    foreach iterm [$port_net getITerms] {
      if {![string match clktrunk_* [[$iterm getInst] getName]]} {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    incr count
    insert_buffer -buffer_cell $::env(MXU_CTS_TRUNK_CELL) -load_pins $pins -buffer_name clkroot_$count -net_name clkroot_$count
    foreach iterm [$port_net getITerms] {
      if {[string match clkroot_* [[$iterm getInst] getName]]} {
        set buffer [$iterm getInst]
      }
    }
  }
  estimate_parasitics -placement
  puts [format "Trunk: tree root delayed by %d buffers, latest tree group %.1f ps, lanes %.1f ps" $count $tree $lanes]
}

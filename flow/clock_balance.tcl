# CLOCK GROUPS
# A group is the set of sinks behind one clock gate, the registers on one
# leaf net of the ungated tree, or the clock pins of one hardened block on
# one net. A group is delayed as a whole, at its gate, its registers or its
# block pins.
proc mxu_clock_driver {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list port $net]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return [list gate $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# The latest clock path inside a hardened block, from its slow view. With
# MXU_CTS_BLOCK_LATENCY = middle, the middle of its earliest and latest
# paths: the balance then places the block's sinks round the target rather
# than below it (trial tree-across-3).
proc mxu_block_latency {master} {
  set latency 0.0
  if {![info exists ::env(MXU_CTS_BLOCK_LIBS)]} {
    return $latency
  }
  set earliest ""
  foreach file $::env(MXU_CTS_BLOCK_LIBS) {
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![regexp "cell *\\( *\"?$master\"? *\\)" $text]} {
      continue
    }
    foreach {match value} [regexp -all -inline {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text] {
      set latency [expr {max($latency, $value)}]
    }
    foreach {match value} [regexp -all -inline {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text] {
      set earliest [expr {$earliest eq "" ? $value : min($earliest, $value)}]
    }
  }
  # A macro without a view here (an SRAM) has no internal clock path.
  if {[info exists ::env(MXU_CTS_BLOCK_LATENCY)] && $::env(MXU_CTS_BLOCK_LATENCY) eq "middle" && $latency > 0} {
    if {$earliest eq ""} {
      error "mxu_block_latency: no min_clock_tree_path for $master"
    }
    return [expr {($latency + $earliest) / 2.0}]
  }
  return $latency
}

# DETACHED MACROS
# The tree builder delays a macro's clock pins to the registers' latency
# with a chain of buffers, and overshoots. The pins of the masters in
# MXU_CTS_DETACH are taken off the clock before the tree and joined to the
# ungated register tree after it. Pins behind a clock gate stay where they
# are.
proc mxu_detach_macros {} {
  set ::mxu_detached {}
  if {![info exists ::env(MXU_CTS_DETACH)]} {
    return
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::env(MXU_CTS_DETACH) [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [lindex [mxu_clock_driver $iterm] 0] ne "port"} {
        continue
      }
      lappend ::mxu_detached [list $iterm $net]
      $iterm disconnect
    }
  }
  puts "Detached [llength $::mxu_detached] macro clock pins"
}

# insert_buffer adds the hierarchy and a number to the name that it is
# given, so a new buffer is found as the driver of its loads.
proc mxu_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The register clock pins on a net. A clock gate is sequential in the
# library but starts a group of its own, so it does not count.
proc mxu_register_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] && [$master isSequential] && ![$master isBlock] && ![regexp {^ICG} [$master getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A detached block gets a leaf buffer of its own at the level of the
# register leaves: the buffer is driven from the nearest net of the ungated
# tree that drives register leaf buffers, so the block's pins end with those
# leaves. The first version hung the pins on the nearest leaf net that drove
# any sequential cell, which was a leaf of clock gates about 120 ps earlier,
# and the balance then put up to seven buffers in front of each pin.
proc mxu_register_parents {} {
  set parents {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set feeds_leaf 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[string match BUF* [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL" && [llength [mxu_register_loads $output]]} {
          set feeds_leaf 1
        }
      }
    }
    if {$feeds_leaf && $driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]] \
      && [lindex [mxu_clock_driver [[$driver getInst] findITerm A]] 0] eq "port"} {
      lappend parents $net
    }
  }
  return $parents
}

proc mxu_attach_macros {cell} {
  if {![llength $::mxu_detached]} {
    return
  }
  set parents [mxu_register_parents]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set blocks [dict create]
  foreach entry $::mxu_detached {
    lassign $entry iterm clock
    dict lappend blocks [[$iterm getInst] getName] $iterm
  }
  dict for {name iterms} $blocks {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set best ""
    set distance 1e12
    foreach net $parents {
      foreach load [$net getITerms] {
        lassign [$load getAvgXY] found load_x load_y
        set d [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$d < $distance} {
          set distance $d
          set best $net
        }
      }
    }
    set pins {}
    foreach iterm $iterms {
      $iterm connect $best
      lappend pins [get_pins $name/[[$iterm getMTerm] getName]]
    }
    # insert_buffer stops on stale parasitics (EST-0104) once pins have
    # been connected by odb.
    estimate_parasitics -placement
    set leaf clkleaf_[regsub -all {[^A-Za-z0-9]+} $name _]
    insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $leaf -net_name $leaf

    # The buffer goes beside the pins, outside the block's edge that holds
    # them, so that it drives the long wire rather than the pins' 50 fF.
    set buffer [mxu_net_driver [[lindex $iterms 0] getNet]]
    set box [[[lindex $iterms 0] getInst] getBBox]
    set width [[$buffer getMaster] getWidth]
    if {$x - [$box xMin] < [$box xMax] - $x} {
      set buffer_x [expr {[$box xMin] - $width}]
    } else {
      set buffer_x [$box xMax]
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    puts [format "Attached %s to %s through %s, %.1f um away" $name [$best getName] $leaf [expr {double($distance) / $units}]]
  }
}

proc mxu_clock_groups {clock} {
  set groups [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[$mterm getName]]
      if {$pin eq "" || ![get_property $pin is_clock] || $clock ni [get_property [get_property $pin clocks] name]} {
        continue
      }
      if {[regexp {^ICG} [$master getName]]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      lassign [mxu_clock_driver $iterm] kind source
      if {[$master isBlock]} {
        set arrival [expr {$arrival + [mxu_block_latency [$master getName]]}]
        set point {}
        foreach load [[$iterm getNet] getITerms] {
          if {[$load getInst] eq $inst} {
            lappend point $load
          }
        }
        set key [list pin [tcl::mathfunc::min {*}[lmap load $point {$load getId}]]]
      } elseif {$kind eq "gate"} {
        set key [list gate [$source getId]]
        set point [list [$source findITerm CLK]]
      } else {
        set point [mxu_register_loads [$iterm getNet]]
        set key [list net [tcl::mathfunc::min {*}[lmap load $point {$load getId}]]]
      }
      if {![dict exists $groups $key] || [lindex [dict get $groups $key] 0] < $arrival} {
        dict set groups $key [list $arrival $point]
      }
    }
  }
  return $groups
}

# BALANCE
# Every group that ends more than the tolerance ahead of the latest one
# before balancing is delayed by one buffer a round. The target stays fixed,
# since each buffer also changes the load upstream. A buffer that takes its
# group past the target is taken out again, and the group is left as it
# was, so that the balance never raises the insertion delay. The first
# version kept those buffers, and the lane's registers then ended about
# 40 ps later than before the balance. The tree
# builder balances clock gates and block pins as plain sinks, so the
# registers behind them can end 100 ps apart.
proc mxu_remove_clock_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# ROUTED ESTIMATES
# The placement estimate draws each clock net as a straight tree. Where a
# net's loads lie beyond a macro, the global router takes it round the
# macro's end: in clean-3 a net of the lane's tree ran 52 ps across the bank
# column against 5 ps estimated, and in trial top-4 a net of the top's tree
# ran 212 ps round a buffer SRAM against 81 ps. MXU_CTS_BALANCE_ROUTED makes
# the balance read the clock from a global route: "1" keeps one route up to
# date incrementally, "full" routes the level again for every estimate. At
# the top, whose tree buffers are not yet legalised at this point, the
# incremental route ended congested (EST-0005) and then stopped in its maze
# router (GRT-0183) in trial top-5.
proc mxu_clock_routed {} {
  if {![info exists ::env(MXU_CTS_BALANCE_ROUTED)]} {
    return 0
  }
  return $::env(MXU_CTS_BALANCE_ROUTED)
}

proc mxu_clock_parasitics {} {
  set mode [mxu_clock_routed]
  if {$mode eq "0"} {
    estimate_parasitics -placement
    return
  }
  if {![info exists ::mxu_clock_routed]} {
    set_global_routing_layer_adjustment $::env(MXU_SIGNAL_LAYERS) $::env(MXU_GRT_ADJUSTMENT)
    set_routing_layers -signal $::env(MXU_SIGNAL_LAYERS) -clock $::env(MXU_CLOCK_LAYERS)
    global_route -congestion_iterations 30 -allow_congestion
    set ::mxu_clock_routed 1
  } elseif {$mode eq "full"} {
    global_route -congestion_iterations 30 -allow_congestion
  } else {
    global_route -end_incremental -allow_congestion
  }
  estimate_parasitics -global_routing
  if {$mode ne "full"} {
    global_route -start_incremental
  }
}

proc mxu_clock_parasitics_end {} {
  if {[info exists ::mxu_clock_routed]} {
    if {[mxu_clock_routed] ne "full"} {
      global_route -end_incremental -allow_congestion
    }
    unset ::mxu_clock_routed
  }
  estimate_parasitics -placement
}

proc mxu_balance_clock {clock tolerance rounds} {
  set block [ord::get_db_block]
  set settled {}
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    mxu_clock_parasitics
    set groups [mxu_clock_groups $clock]
    set latest 0.0
    set earliest 1e9
    dict for {key group} $groups {
      set latest [expr {max($latest, [lindex $group 0])}]
      set earliest [expr {min($earliest, [lindex $group 0])}]
    }
    if {$round == 1} {
      set target $latest
    }
    set inserted {}
    set inserts {}
    dict for {key group} $groups {
      lassign $group arrival loads
      if {$arrival >= $target - $tolerance || $key in $settled} {
        continue
      }

      # A gate whose enable has the slack is delayed below it, where the
      # buffer stops with the clock. Ahead of the gate it would run in idle.
      if {[lindex $key 0] eq "gate"} {
        set gate [[lindex $loads 0] getInst]
        set enable [get_pins -quiet [$gate getName]/ENA]
        if {$enable ne "" && [get_property $enable slack_max] > $::env(MXU_CTS_BELOW_SLACK)} {
          set loads {}
          foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm getInst] ne $gate} {
              lappend loads $iterm
            }
          }
        }
      }
      # A block pin that a clock gate drives alone is delayed ahead of the
      # gate, which is sized to drive that pin. The block's view reads its
      # arcs at the slew at its pin, and in run lane-gate-2 the balance had
      # put a BUFx4 between each lane gate and its lane pin.
      if {[lindex $key 0] eq "pin" && [info exists ::env(MXU_CTS_SPINE_BLOCK)]
        && [[[[lindex $loads 0] getInst] getMaster] getName] eq $::env(MXU_CTS_SPINE_BLOCK)} {
        set net [[lindex $loads 0] getNet]
        set driver [mxu_net_driver $net]
        if {$driver ne "NULL" && [regexp {^ICG} [[$driver getMaster] getName]] && [llength [$net getITerms]] == [llength $loads] + 1} {
          set loads [list [$driver findITerm CLK]]
        }
      }
      set cell [expr {[llength $loads] > 1 ? "BUFx12_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_SL"}]
      set pins {}
      foreach load $loads {
        lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
      lappend inserts $key $cell $pins [lindex $loads 0]
    }

    # A full route follows every insert, so the inserts run on placement
    # wires. On routed wires each insert_buffer routed its new net on its
    # own, and the maze router stopped on one of them (GRT-0183) in run
    # release-4.
    if {[mxu_clock_routed] eq "full"} {
      estimate_parasitics -placement
    }
    foreach {key cell pins load} $inserts {
      set name clkbal_${round}_[expr {[llength $inserted] + 1}]
      insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name $name
      lappend inserted $key [mxu_net_driver [$load getNet]]
    }

    # Overshoot
    mxu_clock_parasitics
    set after [mxu_clock_groups $clock]
    set removed 0
    foreach {key buffer} $inserted {
      if {[dict exists $after $key] && [lindex [dict get $after $key] 0] <= $target} {
        continue
      }
      mxu_remove_clock_buffer $buffer
      lappend settled $key
      incr removed
    }

    # The buffers came out through odb, behind the estimator's back, and the
    # next insert_buffer stops on that (EST-0104) until the wires are
    # estimated again.
    if {$removed} {
      estimate_parasitics -placement
    }
    set kept [expr {[llength $inserted] / 2 - $removed}]
    incr total $kept
    puts [format "Clock %s round %d: %d groups from %.1f to %.1f ps, target %.1f, %d delayed, %d buffers taken out" \
      $clock $round [dict size $groups] $earliest $latest $target $kept $removed]
    if {!$kept} {
      break
    }
  }
  mxu_clock_parasitics_end
  puts "Clock $clock: $total balance buffers"
}

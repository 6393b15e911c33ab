# CLOCK GROUPS
# A group is the set of sinks behind one clock gate, one leaf net of the
# ungated tree, or one clock pin of a hardened block. A group is delayed as
# a whole, ahead of its gate, its leaf net or its block pin.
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

# The latest clock path inside a hardened block, from its slow view.
proc mxu_block_latency {master} {
  set latency 0.0
  if {![info exists ::env(MXU_CTS_BLOCK_LIBS)]} {
    return $latency
  }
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
  }
  return $latency
}

# DETACHED MACROS
# The tree builder delays a macro's clock pins to the registers' latency
# with a chain of buffers, and overshoots. The pins of the masters in
# MXU_CTS_DETACH are taken off the clock before the tree and joined to the
# nearest leaf net of the ungated register tree after it. Pins behind a
# clock gate stay where they are.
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

proc mxu_attach_macros {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} {
      continue
    }
    set registers 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[[$iterm getInst] getMaster] isSequential]} {
        incr registers
      }
    }
    if {!$registers || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[lindex [mxu_clock_driver [[$driver getInst] findITerm A]] 0] eq "port"} {
      lappend leaves [list $net {*}[$driver getAvgXY]]
    }
  }
  foreach entry $::mxu_detached {
    lassign $entry iterm clock
    lassign [$iterm getAvgXY] found x y
    set best ""
    set distance 1e12
    foreach leaf $leaves {
      lassign $leaf net found leaf_x leaf_y
      set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$d < $distance} {
        set distance $d
        set best $net
      }
    }
    $iterm connect $best
    puts [format "Attached %s/%s to %s at %.1f um" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] [expr {$distance / 1000.0}]]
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
        set key [list pin [$iterm getId]]
        set point [list $iterm]
      } elseif {$kind eq "gate"} {
        set key [list gate [$source getId]]
        set point [list [$source findITerm CLK]]
      } else {
        set key [list net [[$iterm getNet] getId]]
        set point {}
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isOutputSignal] && [[[$load getInst] getMaster] isSequential]} {
            lappend point $load
          }
        }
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
# before balancing is delayed by one buffer a round, until none does. The
# target stays fixed, since each buffer also changes the load upstream. The tree builder balances
# clock gates and block pins as plain sinks, so the registers behind them
# can end 100 ps apart.
proc mxu_balance_clock {clock tolerance rounds} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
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
    set count 0
    dict for {key group} $groups {
      lassign $group arrival loads
      if {$arrival >= $target - $tolerance} {
        continue
      }
      set cell [expr {[llength $loads] > 1 ? "BUFx12_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_SL"}]
      set pins {}
      foreach load $loads {
        lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
      incr count
      insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name clkbal_${round}_${count} -net_name clkbal_${round}_${count}
    }
    puts [format "Clock %s round %d: %d groups from %.1f to %.1f ps, %d delayed" $clock $round [dict size $groups] $earliest $latest $count]
    if {!$count} {
      break
    }
  }
  estimate_parasitics -placement
}


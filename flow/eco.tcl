set eco_setup_margin $::env(MXU_ECO_SETUP_MARGIN)
set eco_hold_margin $::env(MXU_ECO_HOLD_MARGIN)
set eco_max_swaps $::env(MXU_ECO_MAX_SWAPS)
set eco_block [ord::get_db_block]

# A setting that a level leaves unset takes its default.
proc eco_setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# PARASITICS
# The flow's own extraction, as its final report makes it, in a session of
# its own (MXU_ECO_EXTRACT), and read here for each corner. Port
# budgets ask for clock arrivals while the SDC is read, so the SDC is read
# again once the parasitics are in. A later round extracts the database
# that the round before it routed.
proc eco_parasitics {odb} {
  set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
  set ::env(MXU_ECO_ODB) $odb
  set ::env(MXU_ECO_SPEF) $spef
  file delete $spef
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::env(MXU_ECO_EXTRACT) \
    > $::env(LOG_DIR)/5_3_eco_extract.log 2>@1
  if {![file exists $spef]} {
    error "eco: no extraction, see $::env(LOG_DIR)/5_3_eco_extract.log"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(MXU_SDC)
  set_propagated_clock [all_clocks]

  # The flow's SDC leaves scan_en free, so that shift paths get their hold
  # repair, and so times it at the functional clock. Sign-off holds it at 0
  # in the functional mode and times it at 10 ns in shift. Its setup paths
  # are therefore left out here: in run lane-gate-2 they took the stage's
  # first swaps (-94.4 ps on the load port's scan enables) while a
  # functional path to a gate's enable stayed 9.4 ps short at sign-off.
  set_false_path -setup -from [get_ports scan_en]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set_cmd_units -time ps -capacitance fF

  # The flow's extraction reads slews up to about 1% under sign-off's
  # (run lane-gate-4: 3 pins at 320.2 to 322.7 ps at SS in sign-off), so the
  # stage can hold every pin to MXU_ECO_MAX_SLEW, under Liberty's limit.
  if {[info exists ::env(MXU_ECO_MAX_SLEW)]} {
    set_max_transition $::env(MXU_ECO_MAX_SLEW) [current_design]
  }
}
eco_parasitics $::env(RESULTS_DIR)/5_2_route.odb

proc eco_faster {master} {
  if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} {
    return ""
  }
  if {[[ord::get_db] findMaster $faster] eq "NULL"} {
    return ""
  }
  return $faster
}

# A cell that drives a clock net belongs to the tree and is left alone.
proc eco_on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc eco_slower {master} {
  if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} slower] == 0 &&
      [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} slower] == 0} {
    return ""
  }
  if {[[ord::get_db] findMaster $slower] eq "NULL"} {
    return ""
  }
  return $slower
}

# The net of a top-level port, by its name in the sta's reports.
proc eco_port_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set bterm [$block findBTerm $candidate]
    if {$bterm ne "NULL"} {
      return [$bterm getNet]
    }
  }
  error "eco: no port $name in the database"
}

proc eco_db_inst {pin} {
  return [sta::sta_to_db_inst [$pin instance]]
}

# The cells of the worst path of a kind (max at the slow corner, min at the
# fast one) to a pin, in path order, each with its delay in the path. The
# path's points begin at the launching register's output, so the register
# itself is not among them (eco_launch_register gives it).
proc eco_cells_on_path {endpoint path_delay scene} {
  set ends [find_timing_paths -to $endpoint -path_delay $path_delay -scenes $scene -group_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  set cells {}
  set last_inst ""
  set last_arrival 0.0
  foreach point [get_property [lindex $ends 0] points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![$pin is_top_level_port]} {
      set inst [eco_db_inst $pin]
      if {$inst eq $last_inst && [get_property $pin direction] eq "output"} {
        lappend cells [list [expr {$arrival - $last_arrival}] $inst]
      }
      set last_inst $inst
    } else {
      set last_inst ""
    }
    set last_arrival $arrival
  }
  return $cells
}

# The register that launches the worst setup path to a pin, with its
# clock-to-output delay, or nothing for a path from a port or a macro.
proc eco_launch_register {endpoint} {
  set ends [find_timing_paths -to $endpoint -path_delay max -scenes slow -group_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  set start [get_property [lindex $ends 0] startpoint]
  if {[$start is_top_level_port]} {
    return {}
  }
  # The path's startpoint is the register's output pin.
  set inst [eco_db_inst $start]
  set clock [get_pins -quiet [$inst getName]/CLK]
  if {[[$inst getMaster] isBlock] || $clock eq ""} {
    return {}
  }
  set output [get_property [lindex [get_property [lindex $ends 0] points] 0] arrival]
  return [list [expr {$output - [get_property $clock arrival_max_rise]}] $inst]
}

# The cells of the worst setup path to a pin, slowest first, and then the
# register that launches it. The register comes last, so that it goes to
# SLVT only where its path has no slower logic cell left to swap, since it
# speeds every path that it launches, hold paths too. In trial
# tree-across-3 the aligner path from align_offset[3] to dist_data[177]
# ended the stage 1.6 ps short with every logic cell on SLVT and its
# register on LVT, since the stage did not yet see the register.
proc eco_path_cells {endpoint} {
  set cells [lsort -real -decreasing -index 0 [eco_cells_on_path $endpoint max slow]]
  set launch [eco_launch_register $endpoint]
  if {[llength $launch]} {
    lappend cells $launch
  }
  return $cells
}

# The cells of the worst hold path to a pin, in path order. The launching
# register is not among them, so the hold swaps slow only the logic.
proc eco_hold_path_cells {endpoint} {
  set cells {}
  foreach cell [eco_cells_on_path $endpoint min fast] {
    lappend cells [lindex $cell 1]
  }
  return $cells
}

# A pin's setup (max) or hold (min) slack; none counts as 1e9.
proc eco_pin_slack {pin kind} {
  set slack [get_property $pin slack_$kind]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e9
  }
  return $slack
}

proc eco_slack {pin} {
  return [eco_pin_slack $pin max]
}

proc eco_hold_slack {pin} {
  return [eco_pin_slack $pin min]
}

# The worst setup or hold slack at a cell's outputs.
proc eco_output_slack {inst kind} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne ""} {
      set worst [expr {min($worst, [eco_pin_slack $pin $kind])}]
    }
  }
  return $worst
}

proc eco_setup {inst} {
  return [eco_output_slack $inst max]
}

proc eco_hold {inst} {
  return [eco_output_slack $inst min]
}

proc eco_swap {inst master} {
  replace_cell [get_cells [$inst getName]] $master
}

# The sta's own figures are in seconds.
proc eco_worst {min_max} {
  return [expr {1e12 * [sta::worst_slack_cmd $min_max]}]
}

# The buffers below a clock gate, from its output down, while each takes
# the whole of the net before it: the balance's delay chain.
proc eco_gate_chain {gate} {
  set chain {}
  set net [[$gate findITerm GCLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    set output [$inst findITerm Y]
    if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL"} {
      break
    }
    lappend chain $inst
    set net [$output getNet]
  }
  return $chain
}

# A buffer's delay at the slow corner, from its input's arrival to its
# output's.
proc eco_buffer_delay {inst} {
  set name [$inst getName]
  return [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
}

# The head of a gate's chain moves ahead of the gate's clock pin: the
# gate's clock net now drives the buffer, the buffer drives the gate, and
# the gate drives what the buffer drove. No cell moves.
proc eco_move_ahead {gate buffer} {
  set clock_pin [$gate findITerm CLK]
  set clock_net [$clock_pin getNet]
  set gated_net [[$gate findITerm GCLK] getNet]
  set input [$buffer findITerm A]
  set output_net [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $gated_net
  }
  $input disconnect
  $input connect $clock_net
  $clock_pin disconnect
  $clock_pin connect $output_net
  lappend ::eco_touched $clock_net $gated_net $output_net
}

# The registers that a gate clocks, through the buffers below it.
proc eco_gate_registers {gate} {
  set registers {}
  set todo [list [[$gate findITerm GCLK] getNet]]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        # The tree's dummy loads drive no net.
        if {[$output getNet] ne "NULL"} {
          lappend todo [$output getNet]
        }
      } else {
        lappend registers $inst
      }
    }
  }
  return $registers
}

# Whether registers keep the hold margin at their inputs and the setup
# margin at their outputs.
proc eco_registers_keep {registers} {
  foreach inst $registers {
    if {[eco_setup $inst] < $::env(MXU_ECO_SETUP_MARGIN)} {
      return 0
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin ne "" && [eco_hold_slack $pin] < $::env(MXU_ECO_HOLD_MARGIN)} {
        return 0
      }
    }
  }
  return 1
}

# The hold margin of an endpoint. A path that starts in a hardened block
# reads worse in flat timing than at the top, which times it by the
# block's view: in run lane-gate-3, lane 2 to the store collect read
# -1.3 ps at the top and -4.6 ps flat. Its endpoint keeps
# MXU_ECO_HOLD_BLOCK_MARGIN where that is set. The test is the macro's
# class, so paths from the SRAMs keep that margin too. Flat timing also
# counts the port budgets from the mean arrival of all the block's
# registers, lanes included, which at FF lies about 17 ps ahead of the
# top's own: in run lane-gate-4, disp_uop[34] to the sequencer's hold
# register read +14.3 ps at the top and -2.9 ps flat. A path from an
# input port keeps MXU_ECO_HOLD_PORT_MARGIN where that is set.
proc eco_endpoint_hold_margin {endpoint} {
  set margin $::env(MXU_ECO_HOLD_MARGIN)
  set block [eco_setting MXU_ECO_HOLD_BLOCK_MARGIN $margin]
  set port [eco_setting MXU_ECO_HOLD_PORT_MARGIN $margin]
  if {$block == $margin && $port == $margin} {
    return $margin
  }
  set ends [find_timing_paths -to $endpoint -path_delay min -scenes fast -group_path_count 1]
  if {[llength $ends]} {
    set start [get_property [lindex $ends 0] startpoint]
    if {[$start is_top_level_port]} {
      return [expr {max($margin, $port)}]
    }
    if {[[[eco_db_inst $start] getMaster] isBlock]} {
      return [expr {max($margin, $block)}]
    }
  }
  return $margin
}

# NEW CELLS
# Buffers that split an overloaded net, clock pin buffers and hold delay
# cells join the placed level at the end of each round, among locked cells,
# and only the nets that they touch are routed again. The global route
# follows each edit.
proc eco_start_edits {} {
  if {![info exists ::eco_editing]} {
    global_route -start_incremental
    set ::eco_editing 1
  }
}

# A new cell's name: its kind, the round and a count.
proc eco_new_name {kind} {
  return eco_${kind}_r${::eco_round}_[expr {[llength $::eco_new_cells] + 1}]
}

# SPLIT LOADS
# A swap cannot help a driver that is SLVT already. In run clean-4 one BUFx5
# drove the scan enable of 86 registers of the load port over 33 um, at
# 572 ps of slew against the 320 ps limit. A net still over its slew or
# capacitance limit at the slow corner gets its loads split among buffers:
# the loads are taken in order along the longer side of their box, in
# groups of at most MXU_ECO_SPLIT_LOADS, each group behind one buffer at
# its centre. A macro's output drives its whole wire in the macro's view,
# so a net that a lane drives takes one buffer beside the lane's pin, which
# then drives the wire: in run lane-gate-4, lane 1's B bundle reached the
# broadcast entries 80 um away at 322.7 ps of slew at SS in sign-off.
proc eco_split_net {net} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set loads {}
  set xs {}
  set ys {}
  set at_driver ""
  set from ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set from [lrange [$iterm getAvgXY] 1 2]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set at_driver $from
      }
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  if {$at_driver ne ""} {
    set pins {}
    foreach load $loads {
      set iterm [lindex $load 0]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    lassign $at_driver x y
    set name [eco_new_name split]
    insert_buffer -buffer_cell $::env(MXU_ECO_SPLIT_CELL) -load_pins $pins -buffer_name $name -net_name $name \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    set iterm [lindex $loads 0 0]
    lappend ::eco_new_cells [eco_driver [$iterm getNet]]
    lappend ::eco_touched $net [$iterm getNet]
    return 1
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
  set size $::env(MXU_ECO_SPLIT_LOADS)
  set groups [expr {int(ceil(double([llength $loads]) / $size))}]
  set size [expr {int(ceil(double([llength $loads]) / $groups))}]
  lappend ::eco_touched $net
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      incr sum_x $x
      incr sum_y $y
    }
    set name [eco_new_name split]
    set x [expr {double($sum_x) / [llength $group]}]
    set y [expr {double($sum_y) / [llength $group]}]
    if {$groups == 1 && $from ne ""} {
      # One buffer takes half the wire from the driver: at the loads' centre
      # it left a far driver the whole wire (run lane-gate-5: an INVx2 of the
      # aligner then reached its new buffer at 420 ps).
      set x [expr {($x + [lindex $from 0]) / 2.0}]
      set y [expr {($y + [lindex $from 1]) / 2.0}]
    }
    insert_buffer -buffer_cell $::env(MXU_ECO_SPLIT_CELL) -load_pins $pins -buffer_name $name -net_name $name \
      -location [list [expr {$x / $units}] [expr {$y / $units}]]
    set iterm [lindex $group 0 0]
    set buffer [eco_driver [$iterm getNet]]
    lappend ::eco_new_cells $buffer
    lappend ::eco_touched [$iterm getNet]
  }
  return $groups
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# THE ROUTER'S OWN COPY
# The detailed router keeps its own copy of the level between its commands in
# one session, and reads only the changes from the database the next time.
# A route that stopped on an error leaves its partial work and its markers in
# that copy: in run release-4 the second attempt after DRT-1231 began at the
# first one's 1,279 violations, and the third stayed at 3,209 through 61
# passes. pin_access builds the copy again from the database, so each route
# after the first in a session starts as in a session of its own.
set ::eco_router_used 0
proc eco_router_fresh {} {
  if {$::eco_router_used} {
    pin_access
  }
  set ::eco_router_used 1
}

# ROUNDS
# The route of the new cells runs the router over the whole level, and the
# wires that it moves move the timing of nets that it did not touch: in run
# lane-gate-3, three lane-to-top endpoints that met the hold margin before
# the route came out 1.3 ps short, and one lane output 0.8 ps over its slew
# limit. With MXU_ECO_ROUNDS above 1, a round that routed is followed by
# another on the extracted result, whose steps find only what is still
# short.
set eco_rounds [eco_setting MXU_ECO_ROUNDS 1]
for {set ::eco_round 1} {$::eco_round <= $eco_rounds} {incr ::eco_round} {
  set ::eco_new_cells {}
  set ::eco_touched {}
  unset -nocomplain ::eco_editing
  if {$::eco_round > 1} {
    set odb $::env(RESULTS_DIR)/5_3_eco_round.odb
    write_db $odb
    eco_parasitics $odb
    file delete $odb
  }
  puts "eco: round $::eco_round"
  puts [format "eco: before, worst setup %.1f ps, worst hold %.1f ps" [eco_worst max] [eco_worst min]]

  # CLOCK GATE ENABLES
  # The balance after the tree puts its delay below a clock gate where the
  # gate's enable had slack to spare at the tree stage (MXU_CTS_BELOW_SLACK).
  # Routed, some of those enables come out short: in run lane-gate-3 the load
  # path's buffer gate saw its clock 273 ps before the register that launches
  # its enable, with nine balance buffers (about 250 ps) between the gate and
  # its SRAM, and missed setup by 40 ps. Where MXU_ECO_GATE_CHAINS is set, a
  # gate whose enable is short of the setup margin takes buffers from the head
  # of that chain ahead of its clock pin until their delay covers the
  # shortfall, while the enable keeps its hold margin, and keeps at least one
  # buffer between it and its load. No cell moves, the clock reaches the
  # gate's registers as before, and the nets around each moved buffer are
  # routed again.
  if {[eco_setting MXU_ECO_GATE_CHAINS 0]} {
    set units [$eco_block getDbUnitsPerMicron]
    set gates {}
    foreach inst [$eco_block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set ena [get_pins -quiet [$inst getName]/ENA]
        if {$ena ne "" && [eco_slack $ena] < $eco_setup_margin} {
          lappend gates $inst
        }
      }
    }
    foreach gate $gates {
      set ena [get_pins [$gate getName]/ENA]
      set before [eco_slack $ena]
      set hold [eco_hold_slack $ena]
      set chain [eco_gate_chain $gate]
      set need [expr {$eco_setup_margin - $before}]
      set delay 0.0
      set moved 0
      foreach buffer [lrange $chain 0 end-1] {
        if {$delay >= $need} {
          break
        }
        set step [eco_buffer_delay $buffer]
        if {$hold - $delay - $step < $eco_hold_margin} {
          break
        }
        eco_start_edits
        eco_move_ahead $gate $buffer
        set delay [expr {$delay + $step}]
        incr moved
      }
      # A gate without a chain to take from gets a buffer of its own ahead of
      # its clock pin (MXU_ECO_CLOCK_PIN_CELL), in a round after the first,
      # whose timing comes from the routed wires, and only where every
      # register below the gate keeps its margins. The aligner's gate copies
      # have at most one balance buffer below them, and in run lane-gate-5 three
      # came out of the first round's route up to 15 ps short.
      if {$moved == 0 && $::eco_round > 1 && [info exists ::env(MXU_ECO_CLOCK_PIN_CELL)]} {
        set registers [eco_gate_registers $gate]
        set iterm [$gate findITerm CLK]
        set net [$iterm getNet]
        eco_start_edits
        lassign [$iterm getAvgXY] found x y
        set name [eco_new_name gate]
        insert_buffer -buffer_cell $::env(MXU_ECO_CLOCK_PIN_CELL) -load_pins [get_pins [$gate getName]/CLK] \
          -buffer_name $name -net_name $name -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
        set inserted [$iterm getNet]
        $inserted setSigType CLOCK
        set buffer [eco_driver $inserted]
        set after [eco_slack $ena]
        set hold_after [eco_hold_slack $ena]
        if {$after <= $before || $hold_after < $eco_hold_margin || ![eco_registers_keep $registers]} {
          puts [format "eco: gate %s: a buffer ahead would give %.1f ps of setup, or cost a register below its margins, taken out" \
            [$gate getName] $after]
          $iterm disconnect
          $iterm connect $net
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $inserted
        } else {
          lappend ::eco_new_cells $buffer
          lappend ::eco_touched $net $inserted
          puts [format "eco: gate %s: %s ahead, enable %.1f to %.1f ps, %d registers below keep their margins" \
            [$gate getName] [$buffer getName] $before $after [llength $registers]]
        }
      }
      puts [format "eco: gate %s: enable at %.1f ps of setup, %.1f of hold; %d of %d chain buffers moved ahead, %.1f ps" \
        [$gate getName] $before $hold $moved [llength $chain] $delay]
    }
  }

  # SETUP
  # Sourced before filler placement on the detail-routed level. Swaps between
  # threshold flavors of one layout move no cell and change no wire. For each
  # endpoint under the setup margin at the slow corner, the slowest LVT or RVT
  # cell of its worst path goes to SLVT, one at a time, until the endpoint
  # meets the margin. Every change is logged as "eco: ...".
  set swaps {}
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $eco_setup_margin -sort_by_slack]
  set endpoints {}
  foreach end $ends {
    lappend endpoints [get_property $end endpoint]
  }
  puts "eco: [llength $endpoints] endpoints under $eco_setup_margin ps of setup slack"
  foreach endpoint $endpoints {
    set before [eco_slack $endpoint]
    set slack $before
    while {$slack < $eco_setup_margin && [llength $swaps] < $eco_max_swaps} {
      set done 0
      foreach cell [eco_path_cells $endpoint] {
        lassign $cell delay inst
        if {[eco_on_clock $inst]} {
          continue
        }
        set master [[$inst getMaster] getName]
        set faster [eco_faster $master]
        if {$faster eq ""} {
          continue
        }
        set hold [eco_hold $inst]
        eco_swap $inst $faster
        lappend swaps [list $inst $master $hold]
        puts [format "eco: setup %s: %s from %s to %s (%.1f ps in the path)" \
          [get_full_name $endpoint] [$inst getName] $master $faster $delay]
        set done 1
        break
      }
      if {!$done} {
        break
      }
      set slack [eco_slack $endpoint]
    }
    puts [format "eco: setup %s: %.1f to %.1f ps" [get_full_name $endpoint] $before $slack]
  }

  # HOLD
  # A swapped cell whose output had the hold margin and lost it goes back.
  set kept {}
  foreach swap $swaps {
    lassign $swap inst master hold_before
    set hold [eco_hold $inst]
    if {$hold < $eco_hold_margin && $hold < $hold_before} {
      puts [format "eco: hold %s: %.1f ps against %.1f before, back to %s" \
        [$inst getName] $hold $hold_before $master]
      eco_swap $inst $master
    } else {
      lappend kept $swap
    }
  }
  puts "eco: [llength $kept] setup swaps kept of [llength $swaps]"

  # SLEW
  # The driver of each pin over its slew limit at the slow corner, and at the
  # other corners of MXU_ECO_SLEW_SCENES, goes to SLVT. In run lane-gate-3 a
  # BUFx10 over 65 aligner loads met the limit at SS and missed it at FF.
  set slew_swaps 0
  foreach scene [eco_setting MXU_ECO_SLEW_SCENES slow] {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes $scene
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name limit slew]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        # A port: the sta gives its net only through the database.
        set net [eco_port_net $name]
      } else {
        set iterm [[eco_db_inst $pin] findITerm [get_property $pin lib_pin_name]]
        set net [$iterm getNet]
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [eco_on_clock $driver]} {
        puts "eco: slew $name: $slew ps, no data driver to swap"
        continue
      }
      set master [[$driver getMaster] getName]
      set faster [eco_faster $master]
      if {$faster eq ""} {
        puts "eco: slew $name: $slew ps, driver [$driver getName] ($master) has no faster flavor"
        continue
      }
      eco_swap $driver $faster
      incr slew_swaps
      # The sta gives no port a slew property, so a port's new slew is left
      # to the next round.
      set after "not read"
      if {[llength [get_pins -quiet $name]]} {
        set after [format "%.1f ps" [get_property $pin slew_max]]
      }
      puts [format "eco: slew %s: %.1f ps, driver %s from %s to %s, %s" $name $slew \
        [$driver getName] $master $faster $after]
    }
    }
    puts "eco: $slew_swaps slew swaps"

  if {[info exists ::env(MXU_ECO_SPLIT_CELL)]} {
    set split {}
    set text ""
    foreach scene [eco_setting MXU_ECO_SLEW_SCENES slow] {
      sta::redirect_string_begin
      report_check_types -max_slew -max_capacitance -violators -scenes $scene
      append text [sta::redirect_string_end] \n
    }
    # A buffer adds its delay to every path through the net. A net that
    # only the stage's own slew limit names, within Liberty's
    # (MXU_ECO_LIBERTY_SLEW), is split only where its driver has
    # MXU_ECO_SPLIT_SLACK of setup slack: in run lane-gate-5 the 300 ps limit
    # split a net of the aligner's gate enables, and three of the gate copies
    # came out of the route up to 15 ps short.
    set section ""
    foreach line [split $text \n] {
      if {[regexp {^max (slew|capacitance)} $line -> kind]} {
        set section $kind
        continue
      }
      if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name limit value]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        puts "eco: split $name: a port, left"
        continue
      }
      set net [[[eco_db_inst $pin] findITerm [get_property $pin lib_pin_name]] getNet]
      set driver [eco_driver $net]
      if {$driver eq "NULL" || [eco_on_clock $driver] || [$net getSigType] eq "CLOCK"} {
        puts "eco: split $name: $value, not a data net, left"
        continue
      }
      if {$section eq "slew" && [info exists ::env(MXU_ECO_LIBERTY_SLEW)] && $value <= $::env(MXU_ECO_LIBERTY_SLEW)} {
        set slack 1e9
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set slack [eco_slack [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
          }
        }
        if {$slack < [eco_setting MXU_ECO_SPLIT_SLACK 0]} {
          puts [format "eco: split %s: %s ps, within Liberty's limit on a path with %.1f ps of setup, left" $name $value $slack]
          continue
        }
      }
      if {$net ni $split} {
        lappend split $net
      }
    }
    foreach net $split {
      eco_start_edits
      set count [llength [$net getITerms]]
      set groups [eco_split_net $net]
      puts "eco: split [$net getName]: [expr {$count - 1}] loads behind $groups buffers"
    }
    puts "eco: [llength $split] nets split"
  }

  # CLOCK PINS
  # Where MXU_ECO_CLOCK_PIN_SLEW is set, a register clock pin over that slew
  # at the slow corner gets a buffer of its own (MXU_ECO_CLOCK_PIN_CELL)
  # beside it. The buffer takes its clock from the net ahead of the leaf
  # buffer, so that it stands in that buffer's place in the register's
  # path and the register's arrival stays near its neighbours'. It stays
  # where the register keeps the setup and hold margins at its inputs and
  # outputs. In run lane-gate-3 an aligner register 38 um from its leaf
  # buffer, whose wire detoured about 30 um round the aligner, read
  # 125.4 ps at TT against sign-off's 60 ps; in run lane-gate-4 a buffer on
  # the leaf net itself mended the slew but made that register the latest
  # of the level, 18 ps later, and the skew through the hierarchy rose from
  # 97.6 to 116.1 ps.
  if {[info exists ::env(MXU_ECO_CLOCK_PIN_SLEW)]} {
    set units [$eco_block getDbUnitsPerMicron]
    set over {}
    foreach pin [all_registers -clock_pins] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $::env(MXU_ECO_CLOCK_PIN_SLEW) && ![[[eco_db_inst $pin] getMaster] isBlock]} {
        lappend over $pin
      }
    }
    set clock_buffers 0
    foreach pin $over {
      set before [get_property $pin slew_max]
      set arrival_before [get_property $pin arrival_max_rise]
      set inst [eco_db_inst $pin]
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      set net [$iterm getNet]
      set leaf [eco_driver $net]
      set feed $net
      if {$leaf ne "NULL" && [string match BUF* [[$leaf getMaster] getName]]} {
        set feed [[$leaf findITerm A] getNet]
      }
      eco_start_edits
      lassign [$iterm getAvgXY] found x y
      if {$feed ne $net} {
        # Half way from the leaf buffer, whose place it takes, so that each
        # half of the wire is driven by a buffer of the tree: at the
        # register, it left the whole detoured wire ahead of it, and in run
        # lane-gate-6 the register's scan input then missed hold by 27.4 ps
        # in the second round.
        lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
        set x [expr {($x + $leaf_x) / 2}]
        set y [expr {($y + $leaf_y) / 2}]
      }
      set name [eco_new_name clock]
      insert_buffer -buffer_cell $::env(MXU_ECO_CLOCK_PIN_CELL) -load_pins $pin -buffer_name $name -net_name $name \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
      set inserted [$iterm getNet]
      $inserted setSigType CLOCK
      set buffer [eco_driver $inserted]
      if {$feed ne $net} {
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $feed
      }
      set setup [eco_setup $inst]
      set hold [eco_hold $inst]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && $input ne $iterm} {
          set data [get_pins -quiet [$inst getName]/[[$input getMTerm] getName]]
          if {$data ne ""} {
            set setup [expr {min($setup, [eco_slack $data])}]
            set hold [expr {min($hold, [eco_hold_slack $data])}]
          }
        }
      }
      if {$hold < $eco_hold_margin || $setup < $eco_setup_margin} {
        puts [format "eco: clock pin %s: %.1f ps; a buffer would leave %.1f ps of hold and %.1f ps of setup, taken out" \
          [get_full_name $pin] $before $hold $setup]
        set input [$buffer findITerm A]
        $input disconnect
        $iterm disconnect
        $iterm connect $net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $inserted
        continue
      }
      incr clock_buffers
      lappend ::eco_new_cells $buffer
      lappend ::eco_touched $net $inserted $feed
      puts [format "eco: clock pin %s: %.1f to %.1f ps behind %s on %s, arrival %.1f to %.1f ps; hold %.1f ps, setup %.1f ps" \
        [get_full_name $pin] $before [get_property $pin slew_max] [$buffer getName] [$feed getName] \
        $arrival_before [get_property $pin arrival_max_rise] $hold $setup]
    }
    puts "eco: $clock_buffers clock pin buffers"
  }

  # HOLD MISSES
  # The cells of the worst hold path of each endpoint short of the hold
  # margin at the fast corner, launching register included, go one flavor
  # slower (SLVT to LVT, LVT to RVT), one at a time, where the cell's outputs
  # keep the setup margin.
  set eco_hold_search [expr {max($eco_hold_margin, [eco_setting MXU_ECO_HOLD_BLOCK_MARGIN 0], [eco_setting MXU_ECO_HOLD_PORT_MARGIN 0])}]
  set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $eco_hold_search -sort_by_slack]
  set endpoints {}
  foreach end $ends {
    lappend endpoints [get_property $end endpoint]
  }
  puts "eco: [llength $endpoints] endpoints under $eco_hold_search ps of hold slack"
  set hold_swaps 0
  foreach endpoint $endpoints {
    set before [eco_hold_slack $endpoint]
    set margin [eco_endpoint_hold_margin $endpoint]
    if {$before >= $margin} {
      continue
    }
    set slack $before
    set tried {}
    while {$slack < $margin && $hold_swaps < $eco_max_swaps} {
      set done 0
      foreach inst [eco_hold_path_cells $endpoint] {
        if {[eco_on_clock $inst] || [$inst getName] in $tried} {
          continue
        }
        lappend tried [$inst getName]
        set master [[$inst getMaster] getName]
        set slower [eco_slower $master]
        if {$slower eq ""} {
          continue
        }
        eco_swap $inst $slower
        set setup [eco_setup $inst]
        if {$setup < $eco_setup_margin} {
          puts [format "eco: hold %s: %s to %s would leave %.1f ps of setup, kept %s" \
            [get_full_name $endpoint] [$inst getName] $slower $setup $master]
          eco_swap $inst $master
          continue
        }
        incr hold_swaps
        puts [format "eco: hold %s: %s from %s to %s" [get_full_name $endpoint] [$inst getName] $master $slower]
        set done 1
        break
      }
      if {!$done} {
        break
      }
      set slack [eco_hold_slack $endpoint]
    }
    puts [format "eco: hold %s: %.1f to %.1f ps" [get_full_name $endpoint] $before $slack]
  }
  puts "eco: $hold_swaps hold swaps"

  puts [format "eco: after, worst setup %.1f ps, worst hold %.1f ps" [eco_worst max] [eco_worst min]]

  # HOLD BUFFERS
  # An endpoint that the swaps leave short of its hold margin gets a delay
  # cell in front of it, where its setup slack covers the cell. Where one
  # cell is not enough, it takes the next of MXU_ECO_HOLD_CELLS (the longer
  # delay cells of the same kind) while its setup keeps the margin: in run
  # lane-gate-3 one HB1xp67 gave about 11 ps at FF and left three endpoints
  # short. The new cells are legalised with every other cell locked, and
  # only the nets that they touch are routed again.
  if {[info exists ::env(MXU_ECO_HOLD_CELL)]} {
    set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $eco_hold_search -sort_by_slack]
    set hold_buffers {}
    set units [$eco_block getDbUnitsPerMicron]
    set longer [eco_setting MXU_ECO_HOLD_CELLS $::env(MXU_ECO_HOLD_CELL)]
    # Path ends are stale once the netlist changes, so the pins come first.
    set endpoints {}
    foreach end $ends {
      lappend endpoints [get_property $end endpoint]
    }
    foreach endpoint $endpoints {
      set before [eco_hold_slack $endpoint]
      set margin [eco_endpoint_hold_margin $endpoint]
      if {$before >= $margin} {
        continue
      }
      set setup [eco_slack $endpoint]
      if {$setup < $eco_setup_margin + $::env(MXU_ECO_HOLD_CELL_DELAY) || [$endpoint is_top_level_port]} {
        puts [format "eco: hold buffer %s: %.1f ps of hold, %.1f ps of setup, left" [get_full_name $endpoint] $before $setup]
        continue
      }
      eco_start_edits
      set inst [eco_db_inst $endpoint]
      set iterm [$inst findITerm [get_property $endpoint lib_pin_name]]
      set net [$iterm getNet]
      lassign [$iterm getAvgXY] found x y
      set name [eco_new_name hold]
      insert_buffer -buffer_cell $::env(MXU_ECO_HOLD_CELL) -load_pins $endpoint -buffer_name $name -net_name $name \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
      set buffer [eco_db_inst [get_pins -of_objects [get_nets -of_objects $endpoint] -filter "direction == output"]]
      if {[eco_slack $endpoint] < $eco_setup_margin} {
        puts [format "eco: hold buffer %s: setup would fall to %.1f ps, taken out" [get_full_name $endpoint] [eco_slack $endpoint]]
        set inserted [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $inserted
        continue
      }
      set cell [lsearch -exact $longer $::env(MXU_ECO_HOLD_CELL)]
      while {[eco_hold_slack $endpoint] < $margin && $cell >= 0 && $cell + 1 < [llength $longer]} {
        set master [[$buffer getMaster] getName]
        incr cell
        eco_swap $buffer [lindex $longer $cell]
        if {[eco_slack $endpoint] < $eco_setup_margin} {
          eco_swap $buffer $master
          break
        }
      }
      lappend hold_buffers $buffer
      lappend ::eco_new_cells $buffer
      lappend ::eco_touched $net [$iterm getNet]
      puts [format "eco: hold buffer %s: %s (%s), hold %.1f to %.1f ps against %.1f, setup %.1f to %.1f ps" [get_full_name $endpoint] \
        [$buffer getName] [[$buffer getMaster] getName] $before [eco_hold_slack $endpoint] $margin $setup [eco_slack $endpoint]]
    }
    puts "eco: [llength $hold_buffers] hold buffers"
  }

  # PLACEMENT AND ROUTING OF THE NEW CELLS
  if {[info exists ::eco_editing]} {
    set locked {}
    foreach inst [$eco_block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $::eco_new_cells} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    # A new cell keeps one free site on each side, so that the pins of the
    # locked cells beside it keep the access that the router found for them.
    # Without it, a broadcast entry's scan enable had no access point left in
    # run lane-gate-2 (DRT-1231).
    set new_cells {}
    if {[llength $::eco_new_cells]} {
      set new_cells [get_cells [lmap inst $::eco_new_cells {$inst getName}]]
    }
    if {[llength $new_cells]} {
      set_placement_padding -instances $new_cells -left 1 -right 1
    }
    detailed_placement
    if {[llength $new_cells]} {
      set_placement_padding -instances $new_cells -left 0 -right 0
    }
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    foreach net [lsort -unique $::eco_touched] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental

    # CLOCK RULES
    # The router reads back no taper of a routed clock net at its pins, and
    # then holds every pin via of the tree to the rule's double spacing
    # (several hundred violations that it does not repair). As in the second
    # revision's stage, a routed net leaves its rule for the route.
    set lifted {}
    foreach net [$eco_block getNets] {
      set rule [$net getNonDefaultRule]
      if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
        lappend lifted $net $rule
        $net setNonDefaultRule NULL
      }
    }
    # The ECO's routes take the router's thread count where the level sets
    # one (MXU_DRT_THREADS); the result does not depend on it.
    if {[info exists ::env(MXU_DRT_THREADS)] && $::env(MXU_DRT_THREADS) ne ""} {
      set_thread_count $::env(MXU_DRT_THREADS)
    }
    # PIN ACCESS
    # The router can stop before its first pass on a pin of an untouched net
    # that it finds without an access point (DRT-1231). That net's wires, and
    # those of the other nets on the pin's cell, are taken out and the route
    # is run again on the same guides, at most MXU_ECO_ROUTE_ATTEMPTS times
    # (3 where unset). Routing the level globally again before the retry made
    # the router start over on most nets (run lane-gate-2: 23,141 violations
    # after its first pass).
    # The error carries only its number, so the pin is read from the
    # router's own output, which still goes to the log.
    set attempts [eco_setting MXU_ECO_ROUTE_ATTEMPTS 3]
    for {set attempt 1} {1} {incr attempt} {
      file delete $::env(REPORTS_DIR)/5_3_eco_drc.rpt
      eco_router_fresh
      utl::teeStringBegin
      set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
      set output [utl::teeStringEnd]
      if {!$failed} {
        break
      }
      if {$attempt >= $attempts || ![regexp {Pin (\S+)/([^/\s]+) does not have access point} $output -> inst_name pin_name]} {
        error $message
      }
      set inst [$eco_block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "eco: no cell $inst_name after: $message"
      }
      set nets {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          lappend nets [$net getName]
        }
      }
      puts "eco: $inst_name/$pin_name has no access point, routes of [join $nets {, }] taken out (attempt $attempt)"
    }

    # LEFT VIOLATIONS
    # A net whose route was taken out runs again among routed neighbours that
    # the router keeps, and it can end in shorts with them: run lane-gate-2
    # kept 16 violations through all passes. Every signal net that the
    # route's report names is then taken out too and routed again on the same
    # guides, at most twice, with fewer passes than the first route.
    for {set round 1} {$round <= 2} {incr round} {
      set report ""
      if {[file exists $::env(REPORTS_DIR)/5_3_eco_drc.rpt]} {
        set stream [open $::env(REPORTS_DIR)/5_3_eco_drc.rpt]
        set report [read $stream]
        close $stream
      }
      set names [lsort -unique [regexp -all -inline {net:\S+} $report]]
      set taken {}
      foreach name $names {
        # The report escapes a slash inside a name, the database does not.
        set name [string range $name 4 end]
        set net [$eco_block findNet $name]
        if {$net eq "NULL"} {
          set net [$eco_block findNet [string map {\\/ /} $name]]
        }
        if {$net eq "NULL"} {
          set net [$eco_block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
          error "eco: no net $name of the route's report"
        }
        if {[$net getSigType] in {POWER GROUND}} {
          continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          lappend taken [$net getName]
        }
      }
      if {![llength $taken]} {
        break
      }
      puts "eco: route left violations, [llength $taken] nets taken out and routed again (round $round)"
      file delete $::env(REPORTS_DIR)/5_3_eco_drc.rpt
      eco_router_fresh
      detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -droute_end_iter 24 -verbose 1
    }
    set left 0
    if {[file exists $::env(REPORTS_DIR)/5_3_eco_drc.rpt]} {
      set stream [open $::env(REPORTS_DIR)/5_3_eco_drc.rpt]
      set left [regexp -all {violation type:} [read $stream]]
      close $stream
    }
    puts "eco: route ends with $left violations"
    foreach {net rule} $lifted {
      $net setNonDefaultRule $rule
    }
    puts "eco: [llength $::eco_new_cells] new cells placed and [llength [lsort -unique $::eco_touched]] nets routed again"
  }
  if {![info exists ::eco_editing]} {
    break
  }
}

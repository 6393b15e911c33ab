# CLOCK GATE CLONES
# A clock gate drives every register of its enable, and placement spreads
# those registers over the data they serve: the lane's skid gates reach over
# 130 um, the top's aligner gates over 100 by 110 um. The tree builder then
# hangs a deep tree below the gate, whose sinks spread by up to 100 ps, and
# leaves spanning 60 um or more. So before the tree, the registers of a gate
# are halved along the longer side of their box until each part has at most
# MXU_CTS_GATE_SINKS of them within MXU_CTS_GATE_SPAN um (half perimeter),
# and each part gets its own copy of the gate at its centre.
proc mxu_gate_parts {loads max_sinks max_span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $max_sinks && $width + $height <= $max_span} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [mxu_gate_parts [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
    [mxu_gate_parts [lrange $sorted $half end] $max_sinks $max_span]]
}

proc mxu_clone_gates {max_sinks max_span} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set gates 0
  set clones 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm [expr {double($x) / $units}] [expr {double($y) / $units}]]
      }
    }
    if {![llength $loads]} {
      continue
    }
    set parts [mxu_gate_parts $loads $max_sinks [expr {double($max_span)}]]
    if {[llength $parts] > 1} {
      incr gates
    }
    set number 0
    foreach part $parts {
      if {$number == 0} {
        set gate $inst
      } else {
        set name "[$inst getName]_$number"
        set gate [odb::dbInst_create $block $master $name]
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$iterm isInputSignal]} {
            [$gate findITerm [[$iterm getMTerm] getName]] connect $net
          }
        }
        set net [odb::dbNet_create $block "[$output getName]_$number"]
        $net setSigType CLOCK
        [$gate findITerm GCLK] connect $net
        foreach load $part {
          set iterm [lindex $load 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      set sum_x [::tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]]
      set sum_y [::tcl::mathop::+ {*}[lmap load $part {lindex $load 2}]]
      set x [expr {round($sum_x / [llength $part] * $units)}]
      set y [expr {round($sum_y / [llength $part] * $units)}]
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      incr number
    }
  }
  global_connect
  puts "Clock gates cloned: $gates gates, $clones copies"
}

# SCAN ENABLE OF THE CLONES
# Each copy takes its scan enable from the net of the gate it copies, so one
# net reaches every copy of a gate, and the tree's scan enable nets span the
# whole load path. In run lane-gate-2 one BUFx16f drove the scan enables of
# 37 copies over a 100 um box, at 470 ps of slew at global route against the
# 320 ps limit, which the flow's repair left. The ECO stage then had to split
# that net on the routed level, and its route did not end clean. So the
# copies' scan enable pins on each net are grouped by place like the
# registers above, and each group gets a buffer at its centre.
proc mxu_split_gate_scan {max_sinks max_span cell} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm SE]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend nets [$net getName] [list $iterm [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }
  set buffers 0
  set split 0
  dict for {name loads} $nets {
    set parts [mxu_gate_parts $loads $max_sinks [expr {double($max_span)}]]
    if {[llength $parts] < 2} {
      continue
    }
    incr split
    foreach part $parts {
      set pins [lmap load $part {get_pins [[[lindex $load 0] getInst] getName]/SE}]
      set x [expr {[::tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / [llength $part]}]
      set y [expr {[::tcl::mathop::+ {*}[lmap load $part {lindex $load 2}]] / [llength $part]}]
      incr buffers
      insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name clkse_$buffers -net_name clkse_$buffers -location [list $x $y]
    }
  }
  puts "Clock gate scan enables: $split nets split behind $buffers buffers"
}

# SCAN CHAINS
# The scan flops of each clock domain are ordered by location, in rows
# that run east and west in turn, and cut into that domain's chains of
# equal length. Chains follow MXU_SCAN_CHAINS, a list of
# {domain clock port, first scan_in bit, chain count}. A lane has
# {clk 0 4}, the top {clk 16 11} {ring_clk 27 1}. No chain leaves its
# domain, and none ends on the first stage of a synchronizer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(5.4 * $dbu)}]

# The clock port behind a clock pin, through buffers, inverters and gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    dict lappend domains [clock_root [$inst findITerm CLK]] [list $row $along $inst]
  }
}

foreach plan $::env(MXU_SCAN_CHAINS) {
  lassign $plan clock first count
  if {![dict exists $domains $clock]} {
    error "scan: no scan flops on $clock"
  }
  set flops {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $clock]]] {
    lappend flops [lindex $entry 2]
  }
  set length [expr {([llength $flops] + $count - 1) / $count}]

  for {set chain 0} {$chain < $count} {incr chain} {
    set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

    # A chain must not end on a synchronizer's first stage.
    set last [expr {[llength $members] - 1}]
    if {[string match *first_stage* [[lindex $members $last] getName]]} {
      set members [linsert [lrange $members 0 end-1] end-1 [lindex $members $last]]
    }

    set bit [expr {$first + $chain}]
    set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # The RTL ties the scan output or joins it to its input. A tie cell
    # left without a load is removed.
    set out [$block findBTerm "scan_out\[$bit\]"]
    set old [$out getNet]
    $out disconnect
    $out connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      set tie [[lindex [$old getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
    }
    puts "scan: chain $bit on $clock holds [llength $members] flops"
  }
}

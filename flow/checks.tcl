foreach lib $::env(MXU_CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(MXU_CHECK_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {what} {
  global failures
  lappend failures $what
  puts "FAIL $what"
}

# CONSTRAINTS
# The committed SDC is read on its own, with the tool's messages captured, so
# that a command whose object list matches nothing shows as a warning.
set sdc_file [expr {[info exists ::env(MXU_CHECK_SDC)] ? $::env(MXU_CHECK_SDC) : $::env(SDC_FILE)}]
utl::redirectStringBegin
if {[catch {read_sdc $sdc_file} message]} {
  set stopped $message
}
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops -generated_clocks
set messages [utl::redirectStringEnd]
puts $messages
if {[info exists stopped]} {
  fail "sdc: reading stopped at: $stopped"
}

foreach line [split $messages "\n"] {
  if {[regexp {not found|matched no|no match} $line]} {
    fail "sdc: $line"
  }
}
foreach line [split $messages "\n"] {
  if {[regexp {^Warning: There (is|are) } $line]} {
    fail "timing: $line"
  }
}

# MACROS
# Each macro is placed and fixed, inside the core, on the manufacturing grid
# and clear of the others.
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# SUPPLIES
# Every supply pin of every instance is on a net of its own kind, and each
# supply net is one connected grid.
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open
      if {$open <= 10} {
        fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$open > 10} {
  fail "supply: [expr {$open - 10}] more unconnected supply pins"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -floorplanning -net [$net getName]} message]} {
      fail "supply: [$net getName]: $message"
    }
  }
}

if {[llength $failures]} {
  puts "CHECKS FAILED: [llength $failures]"
  exit 1
}
puts "CHECKS PASSED"

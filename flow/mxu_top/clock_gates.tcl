# CLOCK GATES BESIDE THEIR TREES
# Placement puts a clock gate between its enable logic and its registers.
# Once the gate drives only the root buffer of its own tree, it moves next
# to that buffer: the port gate of the load path sat 32 um away, and its
# single-strength output lost 118 ps on the wire.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [[[lindex $loads 0] getInst] getLocation] root_x root_y
  if {abs($root_x - $x) + abs($root_y - $y) < 5 * [$block getDbUnitsPerMicron]} {
    continue
  }
  $inst setLocation [expr {$root_x - [[$inst getMaster] getWidth]}] $root_y
  incr moved
}
puts "Moved $moved clock gates beside their root buffers"

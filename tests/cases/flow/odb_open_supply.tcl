# One flop's supply pin taken off VDD
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

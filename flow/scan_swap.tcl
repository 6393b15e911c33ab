# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same drive and threshold, with its
# enable on scan_en and its scan input on its own output until the chains
# are stitched. Synthesis never uses DFFHQx4, which has no scan twin.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$old_master getName] -> drive vt]} {
    continue
  }
  set new_master [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $new_master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  $scan setOrient $orient
  $scan setLocation $x $y
  $scan setPlacementStatus $status
  incr swapped
}

global_connect
puts "scan: $swapped flops swapped"

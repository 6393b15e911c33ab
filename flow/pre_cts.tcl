# CLOCK WIRES
# The platform estimates clock wires at the signal layers' mean resistance
# (51 ohm/um). The tree is routed on M4 and above, so it is built and
# repaired against M5's figures.
set_wire_rc -clock -layer M5

# CLOCK GATES
# The RTL instantiates the kit's RVT gate. Where MXU_CTS_GATE_MASTER names
# another flavor of the same layout, the gates take it before the tree is
# built, so that the tree is balanced with the faster gate.
if {[info exists ::env(MXU_CTS_GATE_MASTER)]} {
  set gate_master [[ord::get_db] findMaster $::env(MXU_CTS_GATE_MASTER)]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
      $inst swapMaster $gate_master
      incr swapped
    }
  }
  puts "Clock gates to $::env(MXU_CTS_GATE_MASTER): $swapped"
}

# GATE CLONES
if {[info exists ::env(MXU_CTS_GATE_SINKS)]} {
  source $::env(MXU_CTS_GATE_CLONES)
  mxu_clone_gates $::env(MXU_CTS_GATE_SINKS) $::env(MXU_CTS_GATE_SPAN)
  if {[info exists ::env(MXU_CTS_GATE_SE_CELL)]} {
    mxu_split_gate_scan $::env(MXU_CTS_GATE_SE_SINKS) $::env(MXU_CTS_GATE_SPAN) $::env(MXU_CTS_GATE_SE_CELL)
  }
}

# MACRO CLOCK PINS
source $::env(MXU_CTS_BALANCE)
mxu_detach_macros
if {[info exists ::env(MXU_CTS_TRUNK)]} {
  source $::env(MXU_CTS_TRUNK)
  mxu_trunk_detach
}

# CLOCK WIRES
# The platform estimates clock wires at the signal layers' mean resistance
# (51 ohm/um). The tree is routed on M4 and above, so it is built and
# repaired against M5's figures.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
source $::env(MXU_CTS_BALANCE)
mxu_detach_macros

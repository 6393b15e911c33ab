# EXTRACTION FOR THE THRESHOLD ECO
# Run as a session of its own by flow/eco.tcl: extract_parasitics drops the
# routed wires' patches, so it must not run in the session that writes the
# database. Reads MXU_ECO_ODB and writes MXU_ECO_SPEF.
read_db $::env(MXU_ECO_ODB)

# The platform's via resistances, as the flow's final report sets them.
# Their units come from the first library read.
read_liberty [lindex $::env(LIB_FILES) 0]
source $::env(SET_RC_TCL)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(MXU_ECO_SPEF)

source $::env(SDC_FILE)

# A budget on a port that the lane does not have
set_input_delay {*}$outside -max 450 [get_ports dn_valid]

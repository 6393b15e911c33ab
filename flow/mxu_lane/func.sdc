# CLOCK
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The banks have only a typical view, so they carry a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# SCAN ENABLE
# Held low in functional mode at sign-off. The flow leaves it free, so that
# the shift paths also get their hold repair.
if {[info exists SIGNOFF_MODE]} {
  set_case_analysis 0 [get_ports scan_en]
}

# LOADS AND DRIVERS
# Left out while timing views are written. write_timing_model would add the
# driver to every arc, and it counted the inputs' load into the clock pin:
# in run lane-gate-2 the fast view then gave lane 2's up bundle 11 ps more
# than the lane's own path, and the top read its hold too well.
if {![info exists timing_view]} {
  set_load 10 [all_outputs]
  set_load 10 [all_inputs]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Down and up bundles
set_input_delay {*}$outside -max 450 [get_ports {dn_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {dn_in[*]}]
set_output_delay {*}$outside -max 450 [get_ports {up_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {up_out[*]}]

# Feedthrough
# Each direction keeps 150 ps inside the lane and 10 ps for the channel.
set_input_delay {*}$outside -max 290 [get_ports {fwd_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {fwd_in[*]}]
set_output_delay {*}$outside -max 636 [get_ports {fwd_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {fwd_out[*]}]
set_input_delay {*}$outside -max 636 [get_ports {bwd_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {bwd_in[*]}]
set_output_delay {*}$outside -max 290 [get_ports {bwd_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {bwd_out[*]}]

# Reset and scan
set_input_delay {*}$outside -max 450 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]

# Lane number
# Tied to a constant in the top, so it arrives soon after the clock edge.
set_input_delay {*}$outside -max 100 [get_ports {lane_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {lane_id[*]}]
set_output_delay {*}$outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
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
set ports [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4000 $ports
set_input_delay {*}$outside -min 0 $ports
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

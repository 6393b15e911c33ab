# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The return buffers have only a typical view, so they carry a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# The lane's view gives each output the latest path of its bits, and hold
# at the top reads the earliest. In run lane-gate-2, lane 2's up bundle
# bit 143 took 202.9 ps from the lane's clock pin in flat timing at the
# fast corner, 6% under the view's arc at nominal delay, so the lane's arcs
# take an early derate of 0.94. Flat timing has no lane cell.
set lane_cells [get_lib_cells -quiet */mxu_lane]
if {[llength $lane_cells]} {
  set_timing_derate -early 0.94 -cell_delay $lane_cells
}

# LOADS AND DRIVERS
set_load 10 [all_outputs]
set_load 10 [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# CROSSINGS
# The two clocks stay asynchronous in shift mode, and no chain crosses
# between them. The functional crossings keep their synchronizer bound, and
# hold does not apply across.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# SCAN ENABLE
# Held high: this mode times the chains while they shift. The enable's
# own edges, into either domain, are not timed here: the specification's
# modes are functional and shift, and the enable settles while the clocks
# are stopped between shift and capture.
set_case_analysis 1 [get_ports scan_en]

# RESETS
# Both resets are asynchronous at the ports and go only to the first stage
# of their synchronizers, so they are bounded like a crossing.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# PORT BUDGETS
# Every port has 4 ns against its own domain's clock, and the scan enable
# against both.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_side [at_mean_arrival ring_clk]

# Resets
# They have no outside timing. The zero delay only starts the paths that
# the set_max_delay above bounds.
set_input_delay {*}$outside -max 0 [get_ports rst_n]
set_input_delay {*}$ring_side -max 0 [get_ports ring_rst_n]

set clk_inputs [get_ports {disp_valid disp_uop[*] cmpl_ready ld_valid ld_tag[*] ld_data[*] st_ready}]
set clk_outputs [get_ports {disp_ready cmpl_valid cmpl_data[*] ld_ready st_valid st_data[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set clk_scan_in {}
set clk_scan_out {}
for {set bit 0} {$bit < 27} {incr bit} {
  lappend clk_scan_in "scan_in\[$bit\]"
  lappend clk_scan_out "scan_out\[$bit\]"
}

set_input_delay {*}$outside -max 4000 [concat $clk_inputs [get_ports [concat scan_en $clk_scan_in]]]
set_input_delay {*}$outside -min 0 [concat $clk_inputs [get_ports [concat scan_en $clk_scan_in]]]
set_output_delay {*}$outside -max 4000 [concat $clk_outputs [get_ports $clk_scan_out]]
set_output_delay {*}$outside -min 0 [concat $clk_outputs [get_ports $clk_scan_out]]
set_input_delay {*}$ring_side -max 4000 -add_delay [concat $ring_inputs [get_ports {scan_en scan_in[27]}]]
set_input_delay {*}$ring_side -min 0 -add_delay [concat $ring_inputs [get_ports {scan_en scan_in[27]}]]
set_output_delay {*}$ring_side -max 4000 [concat $ring_outputs [get_ports {scan_out[27]}]]
set_output_delay {*}$ring_side -min 0 [concat $ring_outputs [get_ports {scan_out[27]}]]

# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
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

# SCAN ENABLE
# Held low in functional mode at sign-off. The flow leaves it free, so that
# the shift paths also get their hold repair.
if {[info exists SIGNOFF_MODE]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The enable's clk-side budget would also time it into the ring domain's
  # scan flops against the crossing bound, and its ring-side budget into
  # the clk domain. Those paths exist only in shift mode, whose own SDC
  # times both sides at 10 ns.
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
  set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
}

# LOADS AND DRIVERS
set_load 10 [all_outputs]
set_load 10 [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# CROSSINGS
# clk and ring_clk are asynchronous. Every crossing is a two-flop
# synchronizer whose data is held stable until the other side has seen it,
# so the data only has to settle within one clk period and hold does not
# apply across.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# RESETS
# Both resets are asynchronous at the ports and go only to the first stage
# of their synchronizers, so they are bounded like a crossing.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_side [at_mean_arrival ring_clk]

# The flow times the clk side's outputs 20 ps tighter. Flat timing counts
# the budgets from the mean of all the block's registers, lanes included,
# which run lane-gate-2 put 18 ps ahead of the top's own registers that
# sign-off counts from, and its store data then missed by 11.5 ps at SS.
set output_margin [expr {[info exists SIGNOFF_MODE] ? 0 : 20}]

# Resets
# They have no outside timing. The zero delay only starts the paths that
# the set_max_delay above bounds.
set_input_delay {*}$outside -max 0 [get_ports rst_n]
set_input_delay {*}$ring_side -max 0 [get_ports ring_rst_n]

# Dispatch and completion
set_input_delay {*}$outside -max 500 [get_ports {disp_valid disp_uop[*]}]
set_input_delay {*}$outside -min 0 [get_ports {disp_valid disp_uop[*]}]
set_output_delay {*}$outside -max [expr {500 + $output_margin}] [get_ports disp_ready]
set_output_delay {*}$outside -min 0 [get_ports disp_ready]
set_input_delay {*}$outside -max 450 [get_ports cmpl_ready]
set_input_delay {*}$outside -min 0 [get_ports cmpl_ready]
set_output_delay {*}$outside -max [expr {450 + $output_margin}] [get_ports {cmpl_valid cmpl_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cmpl_valid cmpl_data[*]}]

# Load and store
set_input_delay {*}$outside -max 610 [get_ports {ld_valid ld_tag[*] ld_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ld_valid ld_tag[*] ld_data[*]}]
set_output_delay {*}$outside -max [expr {610 + $output_margin}] [get_ports ld_ready]
set_output_delay {*}$outside -min 0 [get_ports ld_ready]
set_input_delay {*}$outside -max 555 [get_ports st_ready]
set_input_delay {*}$outside -min 0 [get_ports st_ready]
set_output_delay {*}$outside -max [expr {555 + $output_margin}] [get_ports {st_valid st_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {st_valid st_data[*]}]

# Ring
set_input_delay {*}$ring_side -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_side -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_side -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_side -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan
# Static in functional mode, timed with a small outside delay so that every
# path stays constrained. Chain 27 belongs to the ring domain, and the enable
# reaches both domains.
set clk_scan_in {}
set clk_scan_out {}
for {set bit 0} {$bit < 27} {incr bit} {
  lappend clk_scan_in "scan_in\[$bit\]"
  lappend clk_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$outside -max 200 [get_ports [concat scan_en $clk_scan_in]]
set_input_delay {*}$outside -min 0 [get_ports [concat scan_en $clk_scan_in]]
set_input_delay {*}$ring_side -max 200 -add_delay [get_ports {scan_en scan_in[27]}]
set_input_delay {*}$ring_side -min 0 -add_delay [get_ports {scan_en scan_in[27]}]
set_output_delay {*}$outside -max 200 [get_ports $clk_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $clk_scan_out]
set_output_delay {*}$ring_side -max 200 [get_ports {scan_out[27]}]
set_output_delay {*}$ring_side -min 0 [get_ports {scan_out[27]}]

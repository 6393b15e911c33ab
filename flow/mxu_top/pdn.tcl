# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5 and M6 straps where the top has cells (the spine, the north
# strip and the margins). The lanes' obstructions cut them elsewhere. M7
# runs north-south over the whole die and lands on the lanes' M6 straps.
# M8 and M9 carry power only, up to the bumps on M9.
# Most of the drop at the bumps builds up along each bump's M9 strap on its
# way to the nearest M8 strap, so M8 runs at the smallest pitch that its
# width and spacing allow. M9 at a sixth of the bump pitch keeps a strap
# under every bump site. The lanes draw all of their current through M7,
# which runs at 7.2 um for that reason.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 7.2 -offset 2.16
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 6.3
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 8.4 -offset 6.3
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen puts V6 cuts 34 nm apart, under the deck's 45 nm, and V8 cuts too
# close for the GDS, so both get a wider cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# LANES
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells mxu_lane
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# RETURN BUFFERS
# The M5 straps run across the buffers and drop onto their M4 supply pins.
define_pdn_grid -name buffers -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid buffers -layers {M4 M5}

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# LANE GRID
# M1 and M2 rails, M5 and M6 straps. The M6 straps are the lane's supply
# pins, where the top's M7 straps land.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# BANKS
# The M5 straps run across the banks and drop onto their M4 supply pins.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid banks -layers {M4 M5}

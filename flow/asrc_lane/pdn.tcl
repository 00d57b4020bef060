# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# LANE GRID
# M1 and M2 rails on every row, and M5 straps at a fixed pitch over the whole
# lane, macros included. The M5 straps are the lane's supply pins.
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width $::env(LANE_STRAP_WIDTH) -pitch $::env(LANE_STRAP_PITCH) \
  -spacing [expr {$::env(LANE_STRAP_PITCH) / 2.0 - $::env(LANE_STRAP_WIDTH)}] \
  -offset $::env(LANE_STRAP_OFFSET) -extend_to_boundary
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}

# REGISTER FILES
# Their M4 supply bars join the lane's M5 straps where these cross them.
define_pdn_grid -name macros -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

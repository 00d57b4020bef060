# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5 straps in the top's own regions, and M8 and M9 straps over the
# whole die, which are the block's supply pins. Via pitches keep the V6 and V8
# cut spacing that pdngen's defaults break in this kit.
define_pdn_grid -name top -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $::env(TOP_STRAP_WIDTH) -pitch $::env(TOP_STRAP_PITCH) \
  -spacing [expr {$::env(TOP_STRAP_PITCH) / 2.0 - $::env(TOP_STRAP_WIDTH)}] -offset $::env(TOP_STRAP_OFFSET)
add_pdn_stripe -grid top -layer M8 -width $::env(UPPER_STRAP_WIDTH) -pitch $::env(M8_STRAP_PITCH) \
  -spacing [expr {$::env(M8_STRAP_PITCH) / 2.0 - $::env(UPPER_STRAP_WIDTH)}] -offset 5.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $::env(UPPER_STRAP_WIDTH) -pitch $::env(UPPER_STRAP_PITCH) \
  -spacing [expr {$::env(UPPER_STRAP_PITCH) / 2.0 - $::env(UPPER_STRAP_WIDTH)}] -offset 5.0 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# At most six rows of cuts in each M5-M8 stack, so that its M6 and M7 pads stay
# within M6's 0.64 um wrong-way width where the 1.6 um M8 straps cross.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# LANES
# Each lane's M5 straps join the M8 straps by via stacks where they cross. The
# M8 straps stand twice as dense as the M9 ones, so that each lane draws its
# current through twice the via stacks.
define_pdn_grid -name lanes -macro -cells asrc_lane -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6

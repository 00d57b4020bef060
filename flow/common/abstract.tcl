source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ABSTRACT_STAGE).odb $::env(ABSTRACT_SDC)
file mkdir $::env(ABSTRACT_DIR)

# TIMING VIEW
# One corner is loaded in this session, so the view holds only its own delays.
set corner $::env(CORNERS)
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib

# PHYSICAL VIEW
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}

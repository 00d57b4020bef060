source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb
file mkdir $::env(ABSTRACT_DIR)

# CONSTRAINTS
# Read afresh with the tree built, so that port budgets count from the
# registers' mean clock arrival, and without port drivers (SDC_VIEWS), which
# the view would otherwise count into every arc.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).spef

# TIMING VIEW
# One corner is loaded in this session, so the view holds only its own delays.
set corner $::env(CORNERS)
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib

# PHYSICAL VIEW
if {$corner eq "slow"} {
  write_abstract_lef {*}$::env(ABSTRACT_LEF_ARGS) $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}

# SCAN, THEN FENCES RELEASED
source $::env(FLOW_DIR)/common/scan_stitch.tcl
source $::env(FLOW_DIR)/common/release_fences.tcl

# REPAIR SETTINGS
# The router's own settings for the repairs that follow, kept in the database.
if {[info exists ::env(ROUTER_SETTINGS)]} {
  source $::env(ROUTER_SETTINGS)
}

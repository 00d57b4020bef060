# SPARES, SCAN, THEN FENCES RELEASED
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl
source $::env(FLOW_DIR)/common/release_fences.tcl

# PORT BUFFERS
# Every data port meets a buffer of its own, whatever the repairs that follow
# would add: a port wired straight to a lane pin, as a reset is when its lane
# lies near the edge, leaves the pin's load and the port's drive to the parent.
# After the stitching, so that the chains start and end at the ports. The
# clock ports get the tree's buffers. LVT, as the drivers that the budgets assume.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# REPAIR SETTINGS
# The router's own settings for the repairs that follow, kept in the database.
if {[info exists ::env(ROUTER_SETTINGS)]} {
  source $::env(ROUTER_SETTINGS)
}

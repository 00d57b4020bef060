# SPARES, THEN SCAN
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl

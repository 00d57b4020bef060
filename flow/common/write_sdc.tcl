source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS OF ONE MODE
# Read as sign-off reads them (SIGNOFF_MODE set, drivers kept) on the built
# tree, so that each port budget names the register clock pin nearest the
# mean arrival at both corners, and written out with every command resolved.
set ::clock_tree_built 1
read_sdc $::env(SOURCE_SDC)
write_sdc $::env(VIEWS_SDC)

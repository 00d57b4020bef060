# PLACED SETUP REPAIR
# The stock flow repairs setup only before placement and after the clock tree.
# Repairing here, ahead of legalization, lets the placed design be judged on
# its own slack; hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup

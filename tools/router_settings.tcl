# REPAIR SETTINGS
# Some ends of the top miss by far (scan ports into the upper lanes), and the
# repair would otherwise take the whole clock for out of reach and stop short
# on every other end. This has it close the ends that it can.
set_opt_config -close_reachable 1

# The long wires between the south band and the upper lanes run on M7 over the
# lanes; repair on global routes may give the late ones wider tracks.
set_opt_config -wide_late_nets 4

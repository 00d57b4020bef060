# gatesyn tools/synth.tcl TOP TAPS SDC NETLIST STAT BLACKBOXES KEPT_MODULES FILES..
lassign $argv top taps sdc netlist stat blackboxes kept
set files [lrange $argv 7 end]
set lib_dir $::env(ASAP7_LIB_DIR)

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first library gives the units, so the LVT set (ps, fF) comes first and the
# register file, which is in ns and pF, comes last.
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# CELLS
# DFFHQx4 has no scan twin, so registers map to DFFHQN and swap to SDFH in layout.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ*}

# SLVT share
# SLVT_DONT_USE bars every SLVT family but the few that carry the arithmetic,
# which holds SLVT under a quarter of the cells.
set_dont_use [concat $dont_use $::env(SLVT_DONT_USE)]
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# DESIGN
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set rtl_options {}
foreach box $blackboxes {
  lappend rtl_options -blackbox $box
}
if {$taps ne "-"} {
  lappend rtl_options -parameter TAPS=$taps
}
read_rtl -top $top {*}$rtl_options {*}$files

# The top's units keep their own modules, so that layout can fence every cell
# of a unit, not only its registers.
if {[llength $kept] > 0} {
  set_keep_hierarchy {*}$kept
}
link_design

# Clock gates are instantiated by the RTL and stay as written.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

read_sdc -read_dir $::env(SDC_READ_DIR) $sdc

# Synthesis aims 5% past the layout's late derate, for the wire that layout adds.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay
synthesize -effort high

# REPORTS
report_results
report_cell_usage > $stat
write_netlist $netlist

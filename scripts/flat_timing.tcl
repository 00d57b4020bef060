# FLAT TIMING ACROSS THE HIERARCHY
# Times the top with every lane as its own routed netlist and parasitics,
# instead of the lane's timing view, in one mode and at one corner. Fails when
# an input is missing, when a lane's parasitics leave nets unannotated, or when
# setup or hold slack is negative.

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLAT TIMING FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "FLAT TIMING FAIL: cannot read $path"
    exit 1
  }
  return $path
}

set corner [need FLAT_CORNER]
set mode [need FLAT_MODE]
set platform [need FLAT_PLATFORM]
set lane_netlist [need_file [need FLAT_LANE_NETLIST]]
set top_netlist [need_file [need FLAT_TOP_NETLIST]]
set lane_spef [need_file [need FLAT_LANE_SPEF]]
set top_spef [need_file [need FLAT_TOP_SPEF]]
set top_sdc [need_file [need FLAT_TOP_SDC]]

# LIBRARIES
array set corner_letters {slow SS fast FF}
if {![info exists corner_letters($corner)]} {
  puts "FLAT TIMING FAIL: unknown corner $corner"
  exit 1
}
set letters $corner_letters($corner)
set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${letters}_nldm_2*.lib*]
if {[llength $libraries] < 15} {
  puts "FLAT TIMING FAIL: found [llength $libraries] libraries of corner $corner"
  exit 1
}
foreach library $libraries {
  read_liberty $library
}
read_liberty [need_file $platform/lib/NLDM/fakeregfile_64x64.lib]

# NETLISTS
# The timer links a netlist only against a technology and its cells' LEF.
read_lef [need_file $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  read_lef [need_file $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [need_file $platform/lef/fakeregfile_64x64.lef]
read_verilog $lane_netlist
read_verilog $top_netlist
link_design -hier asrc

# PARASITICS
read_spef $top_spef
# The linker gives each lane instance a module of its own (asrc_lane_u_laneN).
set lanes {}
foreach number {0 1 2 3 4 5 6 7} {
  set cell [get_cells -quiet u_lane$number]
  if {[llength $cell] != 1 || ![string match asrc_lane* [get_property $cell ref_name]]} {
    puts "FLAT TIMING FAIL: no lane instance u_lane$number"
    exit 1
  }
  lappend lanes u_lane$number
}
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]

# LANE CROSSINGS
# The top's constraints see the lanes only at their pins, so each lane's own
# bound on its Gray write pointer into the core domain is applied here, as the
# lane's constraints state it.
foreach path $lanes {
  set pointer [get_cells $path/u_write.wr_gray*]
  set first_stage [get_cells $path/u_loop.u_gray_sync.sync_first*]
  if {![llength $pointer] || ![llength $first_stage]} {
    puts "FLAT TIMING FAIL: no Gray pointer or synchronizer in $path"
    exit 1
  }
  set_max_delay 740.74 -ignore_clock_latency -from $pointer -to $first_stage
  set_false_path -hold -from $pointer -to $first_stage
}

# SLACK
# The timer's own unit is the second.
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_checks -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -format end
report_checks -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -format end
puts [format "FLAT TIMING %s %s setup %.1f ps hold %.1f ps" $mode $corner $setup $hold]
if {$setup < 0.0 || $hold < 0.0} {
  puts "FLAT TIMING FAIL"
  exit 1
}
puts "FLAT TIMING PASS"

# FLAT TIMING ACROSS THE HIERARCHY
# Times the top with every lane as its own routed netlist and parasitics,
# instead of the lane's timing view, in one mode and at one corner. Fails when
# an input is missing, when an endpoint is left untimed, or when setup or hold
# slack is negative.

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

# In the timer a conditional arc whose condition holds turns off the plain arc
# between the same pins. In shift mode SE holds the clock gates' conditional
# falling arc from CLK to GCLK true, which drops their rising arc and leaves
# every register behind a gate without a clock. The sequential libraries are
# therefore read from a copy in which that arc has no condition, as sign-off
# reads them.
proc read_gate_library {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set gates [regexp -all {clock_gating_integrated_cell} $text]
  set pattern {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  set arcs [regsub -all $pattern $text {\1} text]
  if {$arcs != $gates} {
    puts "FLAT TIMING FAIL: $arcs conditional clock gate arcs for $gates clock gates in $path"
    exit 1
  }
  set channel [file tempfile copy flat_timing.lib]
  puts -nonewline $channel $text
  close $channel
  read_liberty $copy
  file delete $copy
  return $gates
}

set gates 0
foreach library $libraries {
  if {[string match *_SEQ_* [file tail $library]]} {
    incr gates [read_gate_library $library]
  } else {
    read_liberty $library
  }
}
if {$gates == 0} {
  puts "FLAT TIMING FAIL: no clock gate in the libraries of corner $corner"
  exit 1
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
# Each level's parasitics end at the lane's edge and the timer joins no two
# pieces of one net, so a net that crosses the edge keeps part of its wire or
# none. The count of such drivers is printed for the record.
report_parasitic_annotation

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]

# REGISTER FILES
# The register file has only a typical view, so in every lane it takes twice the
# cells' derate, as in the lane's own constraints.
foreach lane $lanes {
  set register_files [get_cells -quiet $lane/* -filter "ref_name == fakeregfile_64x64"]
  if {![llength $register_files]} {
    puts "FLAT TIMING FAIL: no register file in $lane"
    exit 1
  }
  set_timing_derate -early 0.90 -cell_delay $register_files
  set_timing_derate -late 1.10 -cell_delay $register_files
}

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

# UNTIMED ENDPOINTS
# A register that no active clock edge reaches drops out of the slack figures
# without a warning, as every register behind a clock gate did in shift mode.
# Only the spare flip-flops whose clock pins are still on their group's tie
# cell may be unclocked; a spare that a change wired in is timed.
with_output_to_variable untimed {check_setup -verbose -no_clock -unconstrained_endpoints}
set spares 0
set left {}
foreach line [split [string trim $untimed] \n] {
  if {[regexp {^\s+((\S+/)?spare_[0-9]+_flop[0-9]+/CLK)$} $line -> pin]
      && [regexp {(^|/)spare_[0-9]+_low$} [get_full_name [get_nets -of_objects [get_pins $pin]]]]} {
    incr spares
  } elseif {[regexp {^\s+\S} $line]} {
    lappend left [string trim $line]
  } elseif {[regexp {^Warning: There (is|are) ([0-9]+) unclocked register} $line]} {
  } elseif {$line ne ""} {
    lappend left $line
  }
}
puts "spare flip-flops left unclocked by their tie: $spares"
if {[llength $left]} {
  puts [join [lrange $left 0 20] \n]
  puts "FLAT TIMING FAIL: [llength $left] untimed pins or warnings, such as [lindex $left 0]"
  exit 1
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

# CLOCK FIGURES ACROSS THE HIERARCHY
# Reads the routed top with every lane as its own routed netlist and
# parasitics, at one corner, and writes the insertion delay of each clock port
# to its register and register-file clock pins. Fails when an input is
# missing, when a clock reaches no register, or when any figure can't be read.

proc fail {message} {
  puts "CLOCK FIGURES FAIL: $message"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

set corner [need CLOCK_CORNER]
set platform [need CLOCK_PLATFORM]
set lane_netlist [need_file [need CLOCK_LANE_NETLIST]]
set top_netlist [need_file [need CLOCK_TOP_NETLIST]]
set lane_spef [need_file [need CLOCK_LANE_SPEF]]
set top_spef [need_file [need CLOCK_TOP_SPEF]]
set top_sdc [need_file [need CLOCK_TOP_SDC]]
set clock_names [need CLOCK_NAMES]
set output [need CLOCK_OUTPUT]
file delete -force $output

# LIBRARIES
array set corner_letters {slow SS fast FF}
if {![info exists corner_letters($corner)]} {
  fail "unknown corner $corner"
}
set letters $corner_letters($corner)
set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${letters}_nldm_2*.lib*]
if {[llength $libraries] < 15} {
  fail "found [llength $libraries] libraries of corner $corner"
}
foreach library $libraries {
  read_liberty $library
}
read_liberty [need_file $platform/lib/NLDM/fakeregfile_64x64.lib]

# NETLISTS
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
set lanes {}
foreach number {0 1 2 3 4 5 6 7} {
  set cell [get_cells -quiet u_lane$number]
  if {[llength $cell] != 1 || ![string match asrc_lane* [get_property $cell ref_name]]} {
    fail "no lane instance u_lane$number"
  }
  lappend lanes u_lane$number
}
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}

# CONSTRAINTS
# The functional constraints give the clocks, the port drivers and the
# derates. The tree is left unmarked as built, so that the port budgets skip
# their search for a reference register, which these figures do not use.
set ::env(SIGNOFF_MODE) func
read_sdc $top_sdc
set_propagated_clock [all_clocks]

set port_clocks {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] == 1 && [get_ports -quiet [get_full_name $sources]] ne ""} {
    lappend port_clocks [get_name $clock]
  }
}
foreach name $port_clocks {
  if {$name ni $clock_names} {
    fail "the port clock $name is not among CLOCK_NAMES"
  }
}
foreach name $clock_names {
  if {$name ni $port_clocks} {
    fail "CLOCK_NAMES has $name, which is no clock on a port of the constraints"
  }
}

# PARASITIC GAPS
# A net that crosses a lane's edge is split between the two levels'
# parasitics, and the timer then finds no wire to any of its loads, on either
# side. That gap is let through on clock nets and counted in the output. Any
# other clock net without parasitics fails.
proc level {name} {
  if {[regexp {^(u_lane[0-7])/} $name -> lane]} {
    return $lane
  }
  return top
}

proc on_clock_network {name} {
  if {$name in $::clock_names} {
    return 1
  }
  set pin [get_pins -quiet $name]
  return [expr {[llength $pin] == 1 && [llength [get_property $pin clocks]]}]
}

sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set driver ""
set partial {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section whole
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    if {$section eq "whole" && [on_clock_network $driver]} {
      fail "the clock net of $driver has no parasitics"
    }
  } elseif {[regexp {^  (\S+)$} $line -> load]} {
    if {$section eq "partial" && [on_clock_network $driver]} {
      dict lappend partial $driver $load
    }
  } elseif {[string trim $line] ne ""} {
    fail "unread line of the parasitic annotation report: $line"
  }
}
if {$section ne "partial"} {
  fail "the parasitic annotation report has no section of partially annotated drivers"
}
set boundary_nets {}
dict for {driver loads} $partial {
  set levels [lsort -unique [lmap load [concat [list $driver] $loads] { level $load }]]
  if {[llength $levels] < 2} {
    fail "the clock net of $driver has no parasitics to [lindex $loads 0]"
  }
  lappend boundary_nets $driver
}

# REGISTER FILES
# The register files are the only blocks of the layout. Their clock pins are
# the Liberty clock inputs, since the write clock launches no output.
set block_names {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend block_names [$master getName]
    }
  }
}
set macro_pins {}
foreach name $block_names {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $name"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        dict set macro_pins $pin [get_full_name $cell]
      }
    }
  }
}
if {![dict size $macro_pins]} {
  fail "found no register-file clock pin"
}

# ARRIVALS
# Each clock pin takes the rising edge at the pin from the clock's rising edge,
# midway between its early and late arrival, which is the latency that the
# port budgets average. Every register and register file here captures on that
# edge, and a register reached only through an inverting tree is refused.
proc rise_latency {pin clock} {
  sta::with_output_to_variable report [list report_arrival -digits 4 $pin]
  set pattern "\\($clock \\^\\) r (\\S+):(\\S+) f"
  if {![regexp $pattern $report -> early late]} {
    return ""
  }
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
}

set rows [list [list clock corner group count min mean max earliest latest]]
set reached_macros {}
set reached_registers {}
foreach clock $clock_names {
  if {[lindex [[lindex [get_clocks $clock] 0] waveform] 0] != 0.0} {
    fail "$clock does not rise at time zero, from which these figures count"
  }
  if {[llength [all_registers -fall_clock $clock -edge_triggered -clock_pins]]} {
    fail "$clock reaches a register on its falling edge, which these figures do not cover"
  }
  set groups [dict create top {} lanes {} register_files {}]
  set names [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[dict exists $macro_pins $pin]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set divider 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[llength [get_property $out clocks]]} {
        set divider 1
      }
    }
    if {$divider} {
      fail "[get_full_name $cell] drives a clock from $clock, which these figures do not cover"
    }
    set latency [rise_latency $pin $clock]
    if {$latency eq ""} {
      fail "no rising arrival of $clock at [get_full_name $pin]"
    }
    set group [expr {[string match u_lane* [get_full_name $pin]] ? "lanes" : "top"}]
    dict lappend groups $group $latency
    dict lappend names $group [list $latency [get_full_name $pin]]
    dict set reached_registers $pin 1
  }
  dict for {pin cell} $macro_pins {
    set clocks [lmap found [get_property $pin clocks] { get_name $found }]
    if {$clock ni $clocks} {
      continue
    }
    if {[llength $clocks] != 1} {
      fail "[get_full_name $pin] takes the clocks $clocks"
    }
    set latency [rise_latency $pin $clock]
    if {$latency eq ""} {
      fail "no rising arrival of $clock at [get_full_name $pin]"
    }
    dict lappend groups register_files $latency
    dict lappend names register_files [list $latency [get_full_name $pin]]
    lappend reached_macros $pin
  }

  if {![llength [dict get $groups top]] && ![llength [dict get $groups lanes]]} {
    fail "$clock reaches no register"
  }
  dict for {group values} $groups {
    if {![llength $values]} {
      continue
    }
    set ranked [lsort -real -index 0 [dict get $names $group]]
    lappend rows [concat [list $clock $corner $group] [summary $values] \
      [list [lindex $ranked 0 1] [lindex $ranked end 1]]]
  }
}

# A register that no clock edge reaches would drop out of the figures unseen,
# so every register and register-file clock pin must be among the sinks above.
# Spare flip-flops whose clock pins are still tied low are the only exception.
set unclocked {}
set spares 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[regexp {(^|/)spare_[0-9]+_flop[0-9]+/CLK$} [get_full_name $pin]]
      && [regexp {(^|/)spare_[0-9]+_low$} [get_full_name [get_nets -of_objects $pin]]]} {
    incr spares
    continue
  }
  if {![dict exists $macro_pins $pin] && ![dict exists $reached_registers $pin]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins take none of the clocks $clock_names, such as [lindex $unclocked 0]"
}
set missed [expr {[dict size $macro_pins] - [llength [lsort -unique $reached_macros]]}]
if {$missed} {
  fail "$missed register-file clock pins take none of the clocks $clock_names"
}
lappend rows [list boundary_nets $corner [llength $boundary_nets] {*}$boundary_nets]
set file [open $output w]
foreach row $rows {
  puts $file [join $row "\t"]
}
close $file
puts "CLOCK FIGURES $corner: [llength $clock_names] clocks, [dict size $macro_pins] register-file clock pins, $spares spare flip-flops left out, written to $output"

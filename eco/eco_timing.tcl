# DESIGN
# Both corners, as the flow's final report reads them: the constraints name
# the slow corner's driving cell.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
source $::env(ECO_EDITS)
set output [open $::env(ECO_OUTPUT) w]

# CELLS OF THE CHANGE
# The worst slack of any path through each output, and at each flop's input.
foreach name [lsort -unique $::eco_spares] {
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] eq "output" || [get_property $pin lib_pin_name] eq "D"} {
      puts $output [format "cell %s %s %s" [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
    }
  }
}

# CLOCK LEAVES
# Sinks, load and the worst sink slew of every leaf that a new flop joined.
set leaves [dict create]
foreach connection $::eco_connections {
  lassign $connection inst_name pin_name net_name
  if {$pin_name eq "CLK"} {
    dict set leaves $net_name 1
  }
}
foreach name [dict keys $leaves] {
  set net [get_nets $name]
  set sinks [get_pins -of_objects $net -filter "direction == input"]
  set slews {}
  foreach pin $sinks {
    lappend slews [get_property $pin slew_max]
  }
  puts $output [format "leaf %s %d %.2f %.1f" $name [llength $sinks] [get_property $net capacitance] \
    [tcl::mathfunc::max {*}$slews]]
}
close $output
puts "ECO TIMING: written to $::env(ECO_OUTPUT)"

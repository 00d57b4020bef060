# DESIGN
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(RESULTS_DIR)/$::env(ECO_DB)
read_sdc $::env(RESULTS_DIR)/$::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(ROUTER_SETTINGS)]} {
  source $::env(ROUTER_SETTINGS)
}
set block [ord::get_db_block]
set output $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
set report $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)
set start [clock seconds]

# Extracted wires, read for every corner, or global-route estimates where the
# platform has no extraction rules
proc read_parasitics {spef} {
  if {[info exists ::env(RCX_RULES)] && $::env(RCX_RULES) ne ""} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  } else {
    estimate_parasitics -global_routing
  }
}

proc report_slack {label file} {
  foreach corner $::env(CORNERS) {
    puts [format "ECO %s %s: setup WNS %.2f TNS %.2f, hold WNS %.2f TNS %.2f" $label $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end \
    > $file.setup_violators
  report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end \
    > $file.hold_violators
}

# Master, place and connections of each movable cell
proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED LOCKED}} {
      continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $connections]
  }
  return $state
}

# BEFORE
read_parasitics $::env(OBJECTS_DIR)/$::env(ECO_OUTPUT)_before.spef
report_slack BEFORE ${report}_before

# REPAIR
# Setup first, then hold with the flow's margin. Both work on the ends that
# miss, and the global routes follow each change.
remove_fillers
set before [cell_state $block]
global_route -start_incremental

set setup_args {}
if {[info exists ::env(SETUP_SLACK_MARGIN)]} {
  lappend setup_args -setup_margin $::env(SETUP_SLACK_MARGIN)
}
repair_timing -setup {*}$setup_args -verbose

set hold_args {}
if {[info exists ::env(ECO_HOLD_ARGS)]} {
  set hold_args $::env(ECO_HOLD_ARGS)
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$hold_args -verbose

# LEGALIZATION
# Cells that the repair left in place keep their sites: they are locked, so
# that only new, resized and moved cells are legalized.
set repaired [cell_state $block]
set locked {}
dict for {name state} $repaired {
  if {![dict exists $before $name]} {
    continue
  }
  lassign [dict get $before $name] master location
  set inst [$block findInst $name]
  if {$master eq [lindex $state 0] && $location eq [lindex $state 1] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS
# Every net of a new or changed cell, and every net that a removed cell was
# on, loses its wire and is routed again.
set after [cell_state $block]
set changed 0
set removed 0
set touched [dict create]
dict for {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    incr changed
    foreach {pin net_name} [lindex $state 3] {
      dict set touched $net_name 1
    }
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    incr removed
    foreach {pin net_name} [lindex $state 3] {
      dict set touched $net_name 1
    }
  }
}
set unwired 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "ECO CELLS $changed new or changed, $removed removed; NETS [dict size $touched] touched, $unwired wires removed"

# ROUTING
global_route -end_incremental
set route_args {}
if {[info exists ::env(ECO_ROUTE_ARGS)]} {
  set route_args $::env(ECO_ROUTE_ARGS)
}
detailed_route -output_drc ${report}_drc.rpt -verbose 1 {*}$route_args
set drc_file [open ${report}_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
puts "ECO ROUTE $violations violations"
if {$violations > 0} {
  utl::error FLW 951 "The ECO route left $violations violations, listed in ${report}_drc.rpt."
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# AFTER
read_parasitics $output.spef
report_slack AFTER $report
puts "ECO TIME [expr {[clock seconds] - $start}] s"

# OUTPUTS
# The database keeps the routing obstructions, as the final stage's does, and
# the DEF for sign-off goes without them.
write_db $output.odb
write_sdc -no_timestamp $output.sdc
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $output.def
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $output.v

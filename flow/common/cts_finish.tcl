# MACRO CLOCK PINS
# Each register file clock pin gets a leaf buffer of its own, of the same cell
# as, and beside the input of, the leaf that drives the nearest register on the
# same clock, so the macro sees the registers' insertion delay. A macro clock
# pin loads as much as fifty flops, so it does not share that leaf.
set block [ord::get_db_block]
proc clock_source_net {net} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master_name kind]} {
      break
    }
    if {$kind in {INV CKINV}} {
      set inverted [expr {!$inverted}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list [$net getName] $inverted]
}

set leaves {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![string match *DFF* [[$inst getMaster] getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [clock_source_net $net] source inverted
  if {!$inverted} {
    set box [$inst getBBox]
    dict lappend leaves $source [list [$box xMin] [$box yMin] $net]
  }
}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {![dict exists $leaves $net_name]} {
    utl::error FLW 941 "No register on the tree of $net_name for $inst_name/$pin_name."
  }
  set pin_box [$iterm getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $net_name] {
    lassign $leaf x y net
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_driver "NULL"
  foreach candidate [$best getITerms] {
    if {[$candidate isOutputSignal]} {
      set leaf_driver [$candidate getInst]
    }
  }
  if {$leaf_driver eq "NULL"} {
    utl::error FLW 942 "The leaf net [$best getName] has no driver."
  }
  set parent [[$leaf_driver findITerm A] getNet]
  set name [string map {/ _ [ _ ] _ \\ {}} "clkbuf_macro_${inst_name}_$pin_name"]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set driver_box [$leaf_driver getBBox]
  $buffer setLocation [expr {($px + [$driver_box xMin]) / 2}] [expr {($py + [$driver_box yMin]) / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "MACRO CLOCK PIN %s/%s on %s beside %s, %.1f um from its register" $inst_name $pin_name $name \
    [$leaf_driver getName] [ord::dbu_to_microns $best_distance]]
}
global_connect

# TREES OF THE REFERENCE REVISION
if {[info exists ::env(CLOCK_TEMPLATE)] && $::env(CLOCK_TEMPLATE) ne ""} {
  source $::env(FLOW_DIR)/common/clock_copy.tcl
}

# PORT BUDGETS AFTER THE TREE
# The constraints are read again with the tree built, so that port delays
# count from the registers' mean clock arrival, then setup and hold are
# repaired at both corners.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[info exists ::env(HOLD_BUFFER_PERCENT)]} {
  repair_timing_helper -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

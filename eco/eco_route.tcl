# DESIGN
read_db $::env(ECO_BASE_DB)
source $::env(ECO_EDITS)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
source $::env(FASTROUTE_TCL)

proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    lappend places [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
  }
  return $places
}
set before [cell_places $block]
set start [clock seconds]

# SPARES
# Each pin of the change leaves its spare group's tie net and joins its
# signal. The spares were kept from repair, which is lifted only for those
# taken.
global_route -start_incremental
foreach name $::eco_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 951 "ECO net $name already exists."
  }
  odb::dbNet_create $block $name
}
set touched [dict create]
foreach connection $::eco_connections {
  lassign $connection inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    utl::error FLW 952 "ECO connection $inst_name/$pin_name to $net_name names no cell or net."
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    utl::error FLW 953 "ECO connection names no pin $pin_name on $inst_name."
  }
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set touched $net_name 1
}
foreach name $::eco_spares {
  [$block findInst $name] setDoNotTouch 1
}

# ROUTING
# Only the nets whose pins changed lose their wires and are routed again.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# CHECKS
# No cell may have been added, removed, moved, resized or turned.
if {[cell_places $block] ne $before} {
  utl::error FLW 954 "The change moved, resized, added or removed a cell."
}
set unrouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
    puts "ECO net $name has no wire"
  }
}
if {$unrouted} {
  utl::error FLW 955 "$unrouted nets of the change have no wire."
}
puts [format "ECO ROUTE: %d connections, %d nets routed again, %d cells unchanged, %d s" \
  [llength $::eco_connections] [dict size $touched] [llength [$block getInsts]] [expr {[clock seconds] - $start}]]

write_db $::env(RESULTS_DIR)/6_1_fill.odb

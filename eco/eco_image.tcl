foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
source $::env(ECO_EDITS)

# PICTURE
# Only the change's nets keep their wires in this copy, and the supply grid
# goes, so that the spares taken and their routes stand out over the cells.
set keep [dict create]
foreach connection $::eco_connections {
  dict set keep [lindex $connection 2] 1
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  } elseif {![dict exists $keep [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set options {}
foreach control {Instances/Macro Layers/M8 Layers/M9 Layers/V7 Layers/V8} {
  lappend options -display_option [list $control false]
}
lassign $::env(IMAGE_AREA) x1 y1 x2 y2
save_image -resolution $::env(IMAGE_RESOLUTION) -area [list $x1 $y1 $x2 $y2] {*}$options $::env(IMAGE_FILE)

# MACRO CLOCK PINS
# The register files' clock pins come off their nets for the tree builder,
# which would otherwise give them a macro tree of their own. They go back onto
# the register tree after it is built.
set block [ord::get_db_block]
set ::macro_clock_pins {}
set pin_names {}
if {[info exists ::env(MACRO_CLOCK_PINS)]} {
  set pin_names $::env(MACRO_CLOCK_PINS)
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach pin_name $pin_names {
    lassign [split $pin_name /] master_name mterm_name
    if {[$master getName] ne $master_name} {
      continue
    }
    set iterm [$inst findITerm $mterm_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] $mterm_name [$net getName]]
    $iterm disconnect
  }
}
puts "MACRO CLOCK PINS [llength $::macro_clock_pins] taken off for the tree"

# CLOCK WIRES
# The platform's clock wire estimate is far above the layer that the tree is
# routed on.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

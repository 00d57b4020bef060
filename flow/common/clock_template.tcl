# DESIGN
# The reference revision's database after its clock tree stage
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FLOW_DIR)/common/clock_arrival.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

# TREES
# Each clock's tree from its port down: every net with its non-default rule,
# every buffer with its place and the nets on its input and output, and every
# sink pin with the net that drives it. The mean arrival at the top's
# registers is written as the stage estimates it.
set output [open $::env(CLOCK_TEMPLATE_OUTPUT).tmp w]
foreach clock $::env(ALIGNED_CLOCKS) {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 961 "No clock port $clock."
  }
  set cells 0
  set sinks 0
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set rule [$net getNonDefaultRule]
    puts $output [list net $clock [$net getName] [expr {$rule eq "NULL" ? "-" : [$rule getName]}]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        set out [[$inst findITerm Y] getNet]
        lassign [$inst getLocation] x y
        puts $output [list buffer $clock [$inst getName] [$master getName] $x $y [$inst getOrient] [$net getName] [$out getName]]
        lappend queue $out
        incr cells
      } elseif {[$master isBlock] || [regexp {^(DFF|SDF)} [$master getName]]} {
        puts $output [list sink $clock [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        incr sinks
      } else {
        utl::error FLW 962 "$clock reaches [$inst getName] ([$master getName]), which is neither a tree cell nor a sink."
      }
    }
  }
  set line [list arrival $clock]
  foreach scene $::env(CORNERS) {
    lappend line $scene [format %.2f [top_register_arrival $clock $scene]]
  }
  puts $output $line
  puts "CLOCK TEMPLATE $clock: $cells cells, $sinks sinks, [lrange $line 2 end]"
}
close $output
file rename -force $::env(CLOCK_TEMPLATE_OUTPUT).tmp $::env(CLOCK_TEMPLATE_OUTPUT)

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# LANE GRID
# M1 and M2 rails on every row, and M5 straps at a fixed pitch over the whole
# lane, macros included. The M5 straps are the lane's supply pins.
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width $::env(LANE_STRAP_WIDTH) -pitch $::env(LANE_STRAP_PITCH) \
  -spacing [expr {$::env(LANE_STRAP_PITCH) / 2.0 - $::env(LANE_STRAP_WIDTH)}] \
  -offset $::env(LANE_STRAP_OFFSET) -extend_to_boundary

# MACRO ROW STRAPS
# A register file's M4 supply bars are 8.17 um long and the straps above cross
# each file only once, so the bars alone dropped over 1% of the supply. Over the
# macro row and its last channel, the straps are placed five times as densely on
# the same lattice, full height, so that they stay supply pins for the top.
# A strap that covers only the end of a file's bars would join them through a
# via as narrow as the overlap, whose M4 pad takes the bar's full 96 nm height,
# an even multiple of M4's width, and stands alone in the GDS, where the file
# has no layout. Such straps are left out.
set block [ord::get_db_block]
set row_end 0.0
set bar_ends {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set right [ord::dbu_to_microns [[$inst getBBox] xMax]]
    set row_end [expr {max($row_end, $right + $::env(MACRO_CHANNEL))}]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        if {[$layer getName] eq "M4"} {
          lappend bar_ends [ord::dbu_to_microns [$rect xMin]] [ord::dbu_to_microns [$rect xMax]]
        }
      }
    }
  }
}
set bar_ends [lsort -real -unique $bar_ends]
if {[llength $bar_ends] == 0} {
  utl::error FLW 950 "No M4 supply bars found on the register files."
}
set step [expr {$::env(LANE_STRAP_PITCH) / 10.0}]
set first [expr {-int(floor($::env(LANE_STRAP_OFFSET) / $step))}]
for {set k $first} {$::env(LANE_STRAP_OFFSET) + $k * $step <= $row_end} {incr k} {
  set x [expr {$::env(LANE_STRAP_OFFSET) + $k * $step}]
  if {$k % 5 == 0 || $x < $::env(LANE_STRAP_WIDTH)} {
    continue
  }
  set half [expr {$::env(LANE_STRAP_WIDTH) / 2.0}]
  set straddles 0
  foreach end $bar_ends {
    if {$end > $x - $half && $end < $x + $half} {
      set straddles 1
    }
  }
  if {$straddles} {
    utl::info FLW 951 "Macro row strap at [format %.3f $x] um left out: it covers a register file's bar end."
    continue
  }
  set net [expr {$k % 2 == 0 ? "VSS" : "VDD"}]
  add_pdn_stripe -grid lane -layer M5 -width $::env(LANE_STRAP_WIDTH) -pitch $::env(LANE_STRAP_PITCH) \
    -offset [format %.3f $x] -number_of_straps 1 -nets $net -extend_to_boundary
}

add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}

# REGISTER FILES
# Their M4 supply bars join the lane's M5 straps where these cross them.
define_pdn_grid -name macros -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

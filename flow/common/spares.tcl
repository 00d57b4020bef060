# SPARE CELLS
# Groups of RVT gates and flip-flops for metal-only changes, put in after the
# first global placement, when every register has a place. A group takes two
# abutted rows and one tie cell, which holds every input of the group low;
# every output stays open. Groups go first where a register is furthest from
# any spare flip-flop, until none is further than SPARE_REACH, and the rest of
# the budget goes to the regions in SPARE_DENSE. A region is the floorplan's
# own (a fence), or the box of the cells whose names match its pattern.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# GROUP MIX
set ::spare_cells {}
set group_width 0
foreach entry $::env(SPARE_MIX) {
  lassign [split $entry :] kind master_name count
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 940 "Spare master $master_name not found."
  }
  for {set i 0} {$i < $count} {incr i} {
    lappend ::spare_cells [list $kind$i $master]
    incr group_width [$master getWidth]
  }
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
if {$tie_master eq "NULL"} {
  utl::error FLW 941 "Spare tie cell $::env(SPARE_TIE) not found."
}
lappend ::spare_cells [list tie $tie_master]
incr group_width [$tie_master getWidth]

# SPARE_ROWS abutted rows: the cells in order, a new row where the running
# width passes the next share of the group's width
set ::spare_rows {}
set cells_of_row {}
set run 0
set row_width 0
set footprint 0
foreach cell $::spare_cells {
  set width [[lindex $cell 1] getWidth]
  set share [expr {double($group_width) * ([llength $::spare_rows] + 1) / $::env(SPARE_ROWS)}]
  if {[llength $cells_of_row] > 0 && $run + $width / 2 > $share && [llength $::spare_rows] < $::env(SPARE_ROWS) - 1} {
    lappend ::spare_rows $cells_of_row
    set footprint [expr {max($footprint, $row_width)}]
    set cells_of_row {}
    set row_width 0
  }
  lappend cells_of_row $cell
  incr run $width
  incr row_width $width
}
lappend ::spare_rows $cells_of_row
set footprint [expr {max($footprint, $row_width)}]
set group_area [expr {double($group_width) / $dbu * [ord::dbu_to_microns [[$tie_master getSite] getHeight]]}]

# BUDGET
# A share of the standard-cell area that the level holds now.
set cell_area 0.0
set ::spare_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^(SDF|DFF)} [$master getName]]} {
    lappend ::spare_registers $inst
  }
}
set budget [expr {int(round($::env(SPARE_SHARE) * $cell_area / $group_area))}]
puts [format "SPARES cell area %.1f um2, group %.2f um2, budget %d groups, %d registers" \
  $cell_area $group_area $budget [llength $::spare_registers]]

# ROWS AND OBSTACLES
# Row segments and the spans that fixed and firm cells, macros and placement
# blockages take from them, by the rows' lower edge. The cells placed so far
# are not obstacles: detailed placement moves them.
set row_height [[$tie_master getSite] getHeight]
set ::spare_row_height $row_height
array unset ::spare_segments
array unset ::spare_taken
array unset ::spare_orient
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  lappend ::spare_segments($y) [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [lindex [$row getOrigin] 0]]
  set ::spare_orient($y) [$row getOrient]
  set ::spare_taken($y) {}
}
set ::spare_row_ys [lsort -integer [array names ::spare_segments]]

# Every row must share one site grid, so that a group stands on sites in all
# of its rows.
set ::spare_site {}
foreach y $::spare_row_ys {
  foreach segment $::spare_segments($y) {
    lassign $segment - - site origin
    if {$::spare_site eq ""} {
      set ::spare_site $site
      set ::spare_origin [expr {$origin % $site}]
    } elseif {$site != $::spare_site || $origin % $site != $::spare_origin} {
      utl::error FLW 946 "Row at [ord::dbu_to_microns $y] um is off the site grid of the others."
    }
  }
}

proc spare_take {x1 y1 x2 y2} {
  set first [lsearch -bisect -integer $::spare_row_ys [expr {$y1 - $::spare_row_height}]]
  for {set i [expr {max(0, $first)}]} {$i < [llength $::spare_row_ys]} {incr i} {
    set y [lindex $::spare_row_ys $i]
    if {$y >= $y2} {
      break
    }
    if {$y + $::spare_row_height > $y1} {
      lappend ::spare_taken($y) [list $x1 $x2]
    }
  }
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Free spans of the row at y between two x limits
proc spare_spans {y left right} {
  set spans {}
  foreach span [lsort -integer -index 0 $::spare_taken($y)] {
    lassign $span x1 x2
    if {$x1 > $left} {
      lappend spans [list $left [expr {min($x1, $right)}]]
    }
    set left [expr {max($left, $x2)}]
    if {$left >= $right} {
      return $spans
    }
  }
  lappend spans [list $left $right]
  return $spans
}

proc spare_inside {x1 y1 x2 y2 boxes} {
  if {[llength $boxes] == 0} {
    return 1
  }
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 >= $bx1 && $x2 <= $bx2 && $y1 >= $by1 && $y2 <= $by2} {
      return 1
    }
  }
  return 0
}

# Free spans of a row, over all its segments, between two x limits
proc spare_row_spans {y left right} {
  set spans {}
  foreach segment $::spare_segments($y) {
    lassign $segment x1 x2
    set x1 [expr {max($x1, $left)}]
    set x2 [expr {min($x2, $right)}]
    if {$x1 < $x2} {
      lappend spans {*}[spare_spans $y $x1 $x2]
    }
  }
  return [lsort -integer -index 0 $spans]
}

proc spare_intersect {first second} {
  set result {}
  foreach a $first {
    lassign $a a1 a2
    foreach b $second {
      lassign $b b1 b2
      set x1 [expr {max($a1, $b1)}]
      set x2 [expr {min($a2, $b2)}]
      if {$x1 < $x2} {
        lappend result [list $x1 $x2]
      }
    }
  }
  return $result
}

# The legal place for a group nearest to a point: SPARE_ROWS abutted rows
# that all run free under the whole footprint, on the sites' grid, inside one
# of the boxes given. Stacks of rows are tried nearest first.
proc spare_spot {x y footprint boxes} {
  set height $::spare_row_height
  set count $::env(SPARE_ROWS)
  set stacks {}
  foreach y1 $::spare_row_ys {
    set whole 1
    for {set i 1} {$i < $count} {incr i} {
      if {![info exists ::spare_segments([expr {$y1 + $i * $height}])]} {
        set whole 0
        break
      }
    }
    if {$whole} {
      lappend stacks [list [expr {abs($y1 + $count * $height / 2 - $y)}] $y1]
    }
  }
  if {[llength $boxes] == 0} {
    set boxes [list [list -1000000000 -1000000000 1000000000 1000000000]]
  }
  set centre [expr {$x - $footprint / 2}]
  set site $::spare_site
  set origin $::spare_origin
  set best {}
  set best_cost {}
  foreach stack [lsort -integer -index 0 $stacks] {
    lassign $stack row_cost y1
    if {$best_cost ne "" && $row_cost >= $best_cost} {
      break
    }
    set top [expr {$y1 + $count * $height}]
    foreach box $boxes {
      lassign $box bx1 by1 bx2 by2
      if {$y1 < $by1 || $top > $by2} {
        continue
      }
      set free [spare_row_spans $y1 $bx1 $bx2]
      for {set i 1} {$i < $count && [llength $free] > 0} {incr i} {
        set free [spare_intersect $free [spare_row_spans [expr {$y1 + $i * $height}] $bx1 $bx2]]
      }
      foreach span $free {
        lassign $span a b
        set a [expr {$origin + $site * int(ceil(double($a - $origin) / $site))}]
        set b [expr {$origin + $site * int(floor(double($b - $footprint - $origin) / $site))}]
        if {$b < $a} {
          continue
        }
        set x1 [expr {$origin + $site * int(round(double(max($a, min($b, $centre)) - $origin) / $site))}]
        set x1 [expr {max($a, min($b, $x1))}]
        set cost [expr {$row_cost + abs($x1 - $centre)}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best [list $x1 $y1]
          set best_cost $cost
        }
      }
    }
  }
  return $best
}

# REGIONS
proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set regions {}
foreach entry $::env(SPARE_DENSE) {
  lassign [split $entry :] name pattern
  set boxes {}
  set members {}
  if {$pattern eq ""} {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
      utl::error FLW 942 "Spare region $name is not in the floorplan."
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst $::spare_registers {
      lassign [spare_centre $inst] cx cy
      if {[spare_inside $cx $cy $cx $cy $boxes]} {
        lappend members $inst
      }
    }
  } else {
    # The middle 80% of the unit's registers each way, so that a few cells
    # drawn far off by their wires do not stretch the region.
    foreach inst $::spare_registers {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
      }
    }
    if {[llength $members] == 0} {
      utl::error FLW 943 "Spare region $name: no register matches $pattern."
    }
    set xs [lsort -integer [lmap inst $members {lindex [spare_centre $inst] 0}]]
    set ys [lsort -integer [lmap inst $members {lindex [spare_centre $inst] 1}]]
    set low [expr {int(0.1 * ([llength $members] - 1))}]
    set high [expr {int(ceil(0.9 * ([llength $members] - 1)))}]
    set boxes [list [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]]
  }
  if {[llength $members] == 0} {
    utl::error FLW 944 "Spare region $name holds no register."
  }
  lappend regions [list $name $boxes $members]
}
set ::spare_regions $regions

# PLACING A GROUP
set ::spare_groups {}
set ::spare_flops {}
proc spare_group {x y footprint boxes region} {
  set block [ord::get_db_block]
  set spot [spare_spot $x $y $footprint $boxes]
  if {$spot eq ""} {
    utl::error FLW 945 "No place for a spare group near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) in $region."
  }
  lassign $spot x1 y1
  set y2 [expr {$y1 + [llength $::spare_rows] * $::spare_row_height}]
  set name [format "spare_%02d" [llength $::spare_groups]]
  set tie_net [odb::dbNet_create $block ${name}_low]
  set row_y $y1
  foreach cells $::spare_rows {
    set x $x1
    foreach cell $cells {
      lassign $cell kind master
      set inst [odb::dbInst_create $block $master ${name}_$kind]
      $inst setOrient $::spare_orient($row_y)
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT" || $kind eq "tie"} {
          $iterm connect $tie_net
        }
      }
      if {[regexp {^(SDF|DFF)} [$master getName]]} {
        lappend ::spare_flops [spare_centre $inst]
      }
      set x [expr {$x + [$master getWidth]}]
    }
    set row_y [expr {$row_y + $::spare_row_height}]
  }
  spare_take $x1 $y1 [expr {$x1 + $footprint}] $y2
  if {$region eq ""} {
    set region [spare_region_of $x1 $y1 [expr {$x1 + $footprint}] $y2 $::spare_regions]
  }
  lappend ::spare_groups [list $name $region $x1 $y1]
  return $name
}

# Manhattan distance from each register to its nearest spare flip-flop
proc spare_reach_update {} {
  foreach inst $::spare_registers {
    lassign [spare_centre $inst] x y
    set name [$inst getName]
    set nearest [expr {[info exists ::spare_nearest($name)] ? $::spare_nearest($name) : 1e18}]
    foreach flop [lrange $::spare_flops $::spare_counted end] {
      lassign $flop fx fy
      set nearest [expr {min($nearest, abs($fx - $x) + abs($fy - $y))}]
    }
    set ::spare_nearest($name) $nearest
  }
  set ::spare_counted [llength $::spare_flops]
}

proc spare_furthest {members} {
  set furthest ""
  set distance -1
  foreach inst $members {
    set value $::spare_nearest([$inst getName])
    if {$value > $distance} {
      set distance $value
      set furthest $inst
    }
  }
  return [list $furthest $distance]
}

proc spare_region_of {x1 y1 x2 y2 regions} {
  foreach region $regions {
    lassign $region name boxes
    if {[spare_inside $x1 $y1 $x2 $y2 $boxes]} {
      return $name
    }
  }
  return open
}

# COVERAGE
# Groups for reach take the nearest free place wherever it is. They aim at 90%
# of the reach, because legalization and repair still move the registers.
set reach [expr {int(0.9 * $::env(SPARE_REACH) * $dbu)}]
set ::spare_counted 0
array unset ::spare_nearest
spare_reach_update
while 1 {
  lassign [spare_furthest $::spare_registers] inst distance
  if {$distance <= $reach} {
    break
  }
  lassign [spare_centre $inst] x y
  spare_group $x $y $footprint {} ""
  spare_reach_update
  if {$::spare_nearest([$inst getName]) > $reach} {
    utl::error FLW 947 "No spare group fits within the reach of [$inst getName]."
  }
}
set coverage [llength $::spare_groups]

# DENSE REGIONS
# The rest of the budget, in turn, to the register of each region that is
# furthest from a spare flip-flop, and at least one group each.
set extra [expr {max([llength $regions], $budget - $coverage)}]
for {set i 0} {$i < $extra} {incr i} {
  lassign [lindex $regions [expr {$i % [llength $regions]}]] name boxes members
  lassign [spare_furthest $members] inst distance
  lassign [spare_centre $inst] x y
  spare_group $x $y $footprint $boxes $name
  spare_reach_update
}

# KEPT AS PLACED
# Repairs resize, remove or rebuild cells put in by hand unless told not to.
global_connect
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]

# RECORD
set record [open $::env(SPARE_RECORD) w]
puts $record "reach $::env(SPARE_REACH)"
puts $record "rows [llength $::spare_rows]"
foreach region $regions {
  lassign $region name boxes
  puts $record "region $name [join [lmap box $boxes {join [lmap value $box {ord::dbu_to_microns $value}]}]]"
}
foreach group $::spare_groups {
  lassign $group name region x y
  puts $record "group $name $region [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  foreach cell $::spare_cells {
    lassign $cell kind master
    puts $record "cell $name ${name}_$kind [$master getName]"
  }
}
close $record
lassign [spare_furthest $::spare_registers] inst distance
puts [format "SPARES %d groups (%d for reach, %d in regions), %d cells, %.1f um2, furthest register %.1f um" \
  [llength $::spare_groups] $coverage [expr {[llength $::spare_groups] - $coverage}] \
  [expr {[llength $::spare_groups] * [llength $::spare_cells]}] [expr {[llength $::spare_groups] * $group_area}] \
  [ord::dbu_to_microns $distance]]

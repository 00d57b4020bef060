set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m5_pitch 0.048
set m5_offset 0.012

# LANES
# Lane 0 sits on the south band, lane 7 at the top of the stack.
for {set n 0} {$n < 8} {incr n} {
  place_macro -macro_name u_lane$n -location [list $::column $::lane_y($n)] -orientation R0 -exact
  [$block findInst u_lane$n] setPlacementStatus FIRM
}
set lane_east [expr {$::column + $::lane_width}]

# KEEP-OUT
# Fuse bank and process monitor: no cells, and no wires on M1 to M6.
create_blockage -region [list 0 0 $::keepout_width $::keepout_height]
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer] 0 0 \
    [ord::microns_to_dbu $::keepout_width] [ord::microns_to_dbu $::keepout_height]
}

# Rows under the keep-out, and the one whose rail lies on its north edge, start
# at its east edge, so that no tap cell or rail is put there.
set keepout_east [ord::microns_to_dbu $::keepout_width]
set keepout_north [ord::microns_to_dbu $::keepout_height]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > $keepout_north || [$box xMin] >= $keepout_east} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set x [expr {$site_width * int(ceil(double($keepout_east) / $site_width))}]
  set sites [expr {([$box xMax] - $x) / $site_width}]
  set name [$row getName]
  set y [$box yMin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $site_width
}

# PORTS BY GROUP
proc ports_of {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp "^${pattern}(\\\[(\[0-9\]+)\\\])?\$" $name -> - index]} {
      lappend names [list [expr {$index eq "" ? -1 : $index}] $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 $names] {lindex $entry 1}]
}

# Centre height of each west or east pin of the lane, from its abstract
set lane_master [[ord::get_db] findMaster asrc_lane]
foreach mterm [$lane_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set lane_pin_y([$mterm getName]) [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}

# WEST AND EAST EDGES
# Each ADC and equalizer port lies level with the lane pin that it feeds, in
# lane order from the south, so the column registers sit on straight wires.
# Heights count from the south edge and hold in both revisions.
for {set n 0} {$n < 8} {incr n} {
  foreach {top_name lane_name x} [list adc${n}_clk adc_clk 0 eq${n}_valid eq_valid $::die_width] {
    place_pin -pin_name $top_name -layer M4 -location [list $x [expr {$::lane_y($n) + $lane_pin_y($lane_name)}]] -force_to_die_boundary
  }
  foreach {top_bus lane_bus x} [list adc${n}_data adc_data 0 eq${n}_data eq_data $::die_width] {
    foreach name [ports_of $top_bus] {
      regexp {\[([0-9]+)\]} $name -> bit
      place_pin -pin_name $name -layer M4 -location [list $x [expr {$::lane_y($n) + $lane_pin_y($lane_bus\[$bit\])}]] -force_to_die_boundary
    }
  }
}

# FREE M5 TRACKS
# North and south pins stay a micron clear of the top's M5 straps.
set free_tracks {}
for {set x [expr {$m5_offset + $m5_pitch * ceil(1.0 / $m5_pitch)}]} {$x < $::die_width - 1.0} {set x [expr {$x + $m5_pitch}]} {
  set phase [expr {fmod($x - $::env(TOP_STRAP_OFFSET), $::env(TOP_STRAP_PITCH) / 2.0)}]
  if {$phase > 1.0 && $phase < $::env(TOP_STRAP_PITCH) / 2.0 - 1.0 - $::env(TOP_STRAP_WIDTH)} {
    lappend free_tracks $x
  }
}
proc spread {names tracks first last y} {
  set count [llength $names]
  for {set i 0} {$i < $count} {incr i} {
    set track [expr {$first + int(double($i) * ($last - $first) / max(1, $count - 1))}]
    place_pin -pin_name [lindex $names $i] -layer M5 -location [list [lindex $tracks $track] $y] -force_to_die_boundary
  }
}

# NORTH EDGE
# Clocks at the middle over the core clock trunk, the ADC resets and the AXI
# write channels to the west, the AXI read channels to the east. The pins keep
# their x, and so their order, in revision B.
set middle [expr {[llength $free_tracks] / 2}]
set clocks {core_rst_n core_clk axi_clk axi_rst_n}
for {set i 0} {$i < 4} {incr i} {
  place_pin -pin_name [lindex $clocks $i] -layer M5 -location [list [lindex $free_tracks [expr {$middle - 6 + 4 * $i}]] $::die_height] \
    -force_to_die_boundary
}
set west_group {}
for {set n 0} {$n < 8} {incr n} {
  lappend west_group adc${n}_rst_n
}
foreach pattern {s_axi_awvalid s_axi_awready s_axi_awaddr s_axi_wvalid s_axi_wready s_axi_wdata s_axi_wstrb s_axi_bvalid s_axi_bready s_axi_bresp} {
  lappend west_group {*}[ports_of $pattern]
}
set east_group {}
foreach pattern {s_axi_arvalid s_axi_arready s_axi_araddr s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp} {
  lappend east_group {*}[ports_of $pattern]
}
spread $west_group $free_tracks 0 [expr {$middle - 10}] $::die_height
spread $east_group $free_tracks [expr {$middle + 10}] [expr {[llength $free_tracks] - 1}] $::die_height

# SOUTH EDGE
# Scan ports east of the keep-out, each chain's input beside its output.
set south_group [list scan_en test_mode]
foreach in_port [ports_of scan_in] out_port [ports_of scan_out] {
  lappend south_group $in_port $out_port
}
set first [lsearch -bisect -real $free_tracks [expr {$::keepout_width + 2.0}]]
spread $south_group $free_tracks [expr {$first + 1}] [expr {[llength $free_tracks] - 1}] 0

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 921 "Port [$bterm getName] has no place on the die's edges."
  }
}

# FENCES
# Each unit of the top, kept as a module in synthesis, stays in its region:
# column and channel registers beside the lane pins that they serve. The
# regions let other cells in, and a corridor down the middle of every channel
# and band is left out of them for the register link between the north and
# south bands and the clock trunk.
proc fence {name boxes patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 922 "Fence $name holds no cells."
  }
  puts "FENCE $name $count cells"
}
proc split_box {x1 y1 x2 y2 gap} {
  set centre [expr {$::die_width / 2.0}]
  set half [expr {$gap / 2.0}]
  return [list [list $x1 $y1 [expr {$centre - $half}] $y2] [list [expr {$centre + $half}] $y1 $x2 $y2]]
}
for {set n 0} {$n < 8} {incr n} {
  set lane_top [expr {$::lane_y($n) + $::lane_height}]
  fence west$n [list [list 0 $::lane_y($n) $::column $lane_top]] [list u_capture$n/*]
  fence east$n [list [list $lane_east $::lane_y($n) $::die_width $lane_top]] [list u_launch$n/*]
  if {$n < 7 && $n != 3} {
    fence channel$n [split_box 0 $lane_top $::die_width $::lane_y([expr {$n + 1}]) $::env(CORRIDOR)] [list u_channel$n/*]
  }
}

# The common-mode tracker takes the middle of the middle channel, compact so
# that its adders stay short, with lane 3's channel registers either side.
set middle_bottom [expr {$::lane_y(3) + $::lane_height}]
set centre [expr {$::die_width / 2.0}]
set half [expr {$::env(TRACKER_WIDTH) / 2.0}]
fence channel3 [split_box 0 $middle_bottom $::die_width $::lane_y(4) $::env(TRACKER_WIDTH)] {u_channel3/*}
fence tracker [list [list [expr {$centre - $half}] $middle_bottom [expr {$centre + $half}] $::lane_y(4)]] {u_cm_tracker/*}
fence north [split_box 0 [expr {$::lane_y(7) + $::lane_height}] $::die_width $::north_logic_top $::env(CORRIDOR)] {u_channel7/* u_axi_slave/*}
fence south [split_box $::keepout_width 0 $::die_width $::south_band $::env(CORRIDOR)] {u_register_bank/* u_test_control/*}

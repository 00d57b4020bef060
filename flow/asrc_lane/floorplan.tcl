set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set site_width 0.054
set m4_pitch 0.048
set m4_offset 0.012
set m5_pitch 0.048
set m5_offset 0.012

# MACRO ROW
# Three register files stand upright at the west end, mirrored so that their
# pins face east, each with its own channel for the hold buffers on its pins.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set macro_master [[lindex $macros 0] getMaster]
set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]
set macro_y [expr {$m4_pitch * round(($height - $macro_height) / 2.0 / $m4_pitch)}]
set x 0.0
foreach inst $macros {
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation MY -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $macro_width + $::env(MACRO_CHANNEL)}]
  set x [expr {$site_width * ceil($x / $site_width - 1e-6)}]
}
set macro_top [expr {$macro_y + $macro_height}]

# PORTS BY GROUP
proc ports_of {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[regexp "^${pattern}(\\\[(\[0-9\]+)\\\])?\$" $name -> - index]} {
      lappend names [list [expr {$index eq "" ? -1 : $index}] $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 $names] {lindex $entry 1}]
}

# WEST EDGE
# ADC clock and data on M4, in the bands south and north of the macro row,
# because the macros block M1 to M4 and the lane has no layer above M5.
set pitch [expr {$m4_pitch * $::env(PIN_PITCH_TRACKS)}]
set west [concat [ports_of adc_clk] [ports_of adc_data]]
set south_slots [expr {int(($macro_y - $::env(MACRO_ROWS_HALO_Y) - 1.0) / $pitch)}]
set y [expr {$m4_offset + $m4_pitch * ceil(1.0 / $m4_pitch)}]
set index 0
foreach name $west {
  if {$index == $south_slots} {
    set y [expr {$m4_offset + $m4_pitch * ceil(($macro_top + $::env(MACRO_ROWS_HALO_Y)) / $m4_pitch)}]
  }
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $pitch}]
  incr index
}
if {$y > $height - 0.5} {
  utl::error FLW 901 "West pins run past the north edge ($y um)."
}

# EAST EDGE
# Equalizer outputs on M4, spread over the whole height.
set east [concat [ports_of eq_valid] [ports_of eq_data]]
set step [expr {$m4_pitch * floor(($height - 2.0) / [llength $east] / $m4_pitch)}]
set y [expr {$m4_offset + $m4_pitch * ceil(1.0 / $m4_pitch)}]
foreach name $east {
  place_pin -pin_name $name -layer M4 -location [list $width $y] -force_to_die_boundary
  set y [expr {$y + $step}]
}

# NORTH EDGE
# Everything else on M5, with the core clock at the middle for the top's trunk.
# Tracks within a micron of the M5 power straps are left free.
set free_tracks {}
for {set x [expr {$m5_offset + $m5_pitch * ceil(1.0 / $m5_pitch)}]} {$x < $width - 1.0} {set x [expr {$x + $m5_pitch}]} {
  set phase [expr {fmod($x - $::env(LANE_STRAP_OFFSET), $::env(LANE_STRAP_PITCH) / 2.0)}]
  if {$phase > 1.0 && $phase < $::env(LANE_STRAP_PITCH) / 2.0 - 1.0 - $::env(LANE_STRAP_WIDTH)} {
    lappend free_tracks $x
  }
}
set west_group {}
foreach pattern {adc_rst_n scan_en test_mode scan_in scan_out cfg_enable cfg_loop_enable cfg_kp cfg_ki cfg_setpoint cfg_ratio_nom core_rst_n} {
  lappend west_group {*}[ports_of $pattern]
}
set east_group {}
foreach pattern {cm_corr cm_integ cm_eligible sts_running sts_locked sts_adc_reset sts_occupancy sts_ratio sts_slip_count} {
  lappend east_group {*}[ports_of $pattern]
}
set middle [expr {[llength $free_tracks] / 2}]
place_pin -pin_name core_clk -layer M5 -location [list [lindex $free_tracks $middle] $height] -force_to_die_boundary
proc spread {names tracks first last height} {
  set count [llength $names]
  for {set i 0} {$i < $count} {incr i} {
    set track [expr {$first + int(double($i) * ($last - $first) / max(1, $count - 1))}]
    place_pin -pin_name [lindex $names $i] -layer M5 -location [list [lindex $tracks $track] $height] -force_to_die_boundary
  }
}
spread $west_group $free_tracks 0 [expr {$middle - 4}] $height
spread $east_group $free_tracks [expr {$middle + 4}] [expr {[llength $free_tracks] - 1}] $height

# Every port must have been placed by one of the groups above
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 902 "Port [$bterm getName] has no place on the lane's edges."
  }
}

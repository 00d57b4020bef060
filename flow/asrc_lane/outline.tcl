# LANE OUTLINE
# The width comes from the top, the height from the synthesized area at the
# target utilization, and never less than the west pins need beside the macro row.
set db [ord::get_db]
set block [ord::get_db_block]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]
set width $::env(LANE_WIDTH)

# Cell area, counting each register as the scan flop that replaces it
set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set macro_height [expr {max($macro_height, [ord::dbu_to_microns [$master getHeight]])}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQN(x[0-9])_(.*)$} $name -> drive suffix]} {
    set master [$db findMaster SDFH${drive}_$suffix]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# A buffer on every signal port, and an allowance for tie cells and placement
# repair, so that the placed lane stays under the target
set buffer [$db findMaster BUFx3_ASAP7_75t_L]
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
set cell_area [expr {$cell_area * (1.0 + $::env(LANE_REPAIR_ALLOWANCE)) + $ports * [ord::dbu_to_microns [$buffer getWidth]] * $row_height}]

# Tap cells every 25 um along each row, plus both ends
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[ord::dbu_to_microns [$tap getWidth]] * $row_height}]
set taps_per_row [expr {int(ceil($width / 25.0)) + 2}]

set height [expr {($cell_area + $macro_area) / ($::env(LANE_UTILIZATION) * $width)}]
set rows [expr {int(ceil($height / $row_height))}]
set height [expr {$rows * $row_height}]
set height [expr {$height + $rows * $taps_per_row * $tap_area / ($::env(LANE_UTILIZATION) * $width)}]

# West pins: two bands beside the macro row, one pin every PIN_PITCH_TRACKS M4 tracks
set west_pins [llength [concat [get_ports adc_clk] [get_ports adc_data*]]]
set pin_pitch [expr {0.048 * $::env(PIN_PITCH_TRACKS)}]
set pin_height [expr {$macro_height + 2.0 * $::env(MACRO_ROWS_HALO_Y) + 2.0 + $west_pins * $pin_pitch}]
set height [expr {max($height, $pin_height)}]

# A multiple of eight rows (2.16 um), so that the lane lands on the top's rows
# and M4 tracks alike wherever the top stacks it
set rows [expr {8 * int(ceil($height / (8.0 * $row_height)))}]
set height [expr {$rows * $row_height}]
set width [expr {$site_width * round($width / $site_width)}]

puts [format "LANE OUTLINE cells %.1f um2, macros %.1f um2, %d x %.3f um rows, %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $rows $row_height $width $height \
  [expr {100.0 * ($cell_area + $macro_area + $rows * $taps_per_row * $tap_area) / ($width * $height)}]]
set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "0 0 $width $height"

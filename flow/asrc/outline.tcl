# DIE OUTLINE
# The lanes stack from a south band that holds the keep-out, with channels
# between them and a column on each side. The north band holds a strip of top
# logic and, in revision A, the 6% reserve that revision B gives up. Lanes sit
# on a 2.16 um grid in y (eight rows and 45 M4 tracks) and a 0.432 um grid in x
# (eight sites and nine M5 tracks), so that their pins land on the top's tracks.
set db [ord::get_db]
set lane [$db findMaster asrc_lane]
set lane_width [ord::dbu_to_microns [$lane getWidth]]
set lane_height [ord::dbu_to_microns [$lane getHeight]]
set site_width 0.054
set row_pair 0.54
set y_grid 2.16
set x_grid 0.432

set ::column [expr {$x_grid * ceil($::env(SIDE_COLUMN) / $x_grid)}]
set ::south_band [expr {$y_grid * ceil($::env(SOUTH_BAND) / $y_grid)}]
set ::channel [expr {$y_grid * round($::env(LANE_CHANNEL) / $y_grid)}]
set ::middle_channel [expr {$y_grid * round($::env(MIDDLE_CHANNEL) / $y_grid)}]
set ::lane_width $lane_width
set ::lane_height $lane_height
set ::die_width [expr {$lane_width + 2.0 * $::column}]

# The south band holds the keep-out, which is a share of revision A's height,
# so the band grows in steps of the y grid until the keep-out fits under it.
while {1} {
  set stack_top [expr {$::south_band + 8 * $lane_height + 6 * $::channel + $::middle_channel}]
  set ::north_logic_top [expr {$stack_top + $y_grid * ceil($::env(NORTH_LOGIC) / $y_grid)}]

  # Revision B ends at the top of the north logic; revision A adds the reserve.
  set ::height_a [expr {$row_pair * ceil($::north_logic_top / (1.0 - $::env(NORTH_RESERVE)) / $row_pair)}]

  # The keep-out is sized on revision A's die and stays put in revision B.
  set ::keepout_width [expr {$site_width * ceil($::env(KEEPOUT_WIDTH) * $::die_width / $site_width)}]
  set ::keepout_height [expr {0.27 * ceil($::env(KEEPOUT_HEIGHT) * $::height_a / 0.27)}]
  if {$::keepout_height + 0.5 <= $::south_band} {
    break
  }
  set ::south_band [expr {$::south_band + $y_grid}]
}
for {set n 0} {$n < 8} {incr n} {
  set ::lane_y($n) [expr {$::south_band + $n * ($lane_height + $::channel) + ($n >= 4 ? $::middle_channel - $::channel : 0)}]
}
set ::die_height $::height_a
if {$::env(OUTLINE) eq "B"} {
  set ::die_height $::north_logic_top
}

puts [format "DIE OUTLINE %s: %.3f x %.3f um, lanes %.3f x %.3f um, south band %.2f, channels %.2f (middle %.2f), columns %.3f, north band %.2f (%.1f%%), keep-out %.3f x %.3f um" \
  $::env(OUTLINE) $::die_width $::die_height $lane_width $lane_height $::south_band $::channel $::middle_channel $::column \
  [expr {$::die_height - $stack_top}] [expr {100.0 * ($::die_height - $stack_top) / $::die_height}] \
  $::keepout_width $::keepout_height]
set ::env(DIE_AREA) "0 0 $::die_width $::die_height"
set ::env(CORE_AREA) "0 0 $::die_width $::die_height"

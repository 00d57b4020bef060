# SCAN STITCHING BY LOCATION
# SDFH has only QN, so every hop inverts. Each segment ends in a buffer or,
# after an odd number of flops, an inverter, so that it passes its input bit
# through unchanged. SCAN_RECORD lists each segment and, for each flop, 1 where
# it holds the complement of the bit shifted in.
set block [ord::get_db_block]
set db [ord::get_db]

proc scan_clock_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pin of a port or of an instance, written INSTANCE/PIN
proc scan_target {name} {
  set block [ord::get_db_block]
  if {[regexp {^([^/]+)/(.+)$} $name -> inst_name pin_name]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      utl::error FLW 931 "Scan pin $name not found."
    }
    return [list iterm [$inst findITerm $pin_name]]
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 932 "Scan port $name not found."
  }
  return [list bterm $bterm]
}

proc scan_is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Removes a buffer or tie cell whose output drives nothing, and then the cell
# before it if that drives nothing either.
proc scan_sweep {inst} {
  set block [ord::get_db_block]
  set input "NULL"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    } else {
      set input $net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  if {$input ne "NULL"} {
    set driver [scan_driver $input]
    if {$driver ne "NULL" && [llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
      scan_sweep [$driver getInst]
    }
  }
}

# Takes the constant driver off a port net: a tie cell, or buffers from one.
proc scan_untie {net} {
  set driver [scan_driver $net]
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  while {![scan_is_tie $inst]} {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      utl::error FLW 933 "[$net getName] is driven through [$inst getName], not from a tie."
    }
    set upstream [scan_driver [[$inst findITerm A] getNet]]
    if {$upstream eq "NULL"} {
      # A block pin that now starts a segment was taken off this buffer chain.
      break
    }
    set inst [$upstream getInst]
  }
  set first [$driver getInst]
  $driver disconnect
  scan_sweep $first
}

# SCAN FLOPS BY CLOCK
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [scan_clock_of [$inst findITerm CLK]]
  if {$clock eq ""} {
    utl::error FLW 934 "No clock port found for scan flop [$inst getName]."
  }
  dict lappend flops $clock $inst
}
dict for {clock insts} $flops {
  puts "SCAN FLOPS $clock [llength $insts]"
}

# ORDER
# Each first stage of a synchronizer is followed by its own second stage, so
# no chain ends on a first stage and a first stage feeds no flop outside its
# synchronizer.
set ::scan_strip [ord::microns_to_dbu $::env(SCAN_STRIP)]
set chains $::env(SCAN_CHAINS)
set path_clocks [expr {[info exists ::env(SCAN_PATH_CLOCKS)] ? $::env(SCAN_PATH_CLOCKS) : {}}]
set record {}

proc scan_pairs {members seconds} {
  set paired {}
  foreach inst $members {
    set name [$inst getName]
    if {[dict exists $seconds $name]} {
      continue
    }
    lappend paired $inst
    if {[string match *sync_first* $name]} {
      lappend paired [dict get $seconds [string map {sync_first sync_second} $name]]
    }
  }
  return $paired
}

# Serpentine over strips of the given height; entries are {x y name inst}.
# Each strip is walked from the end nearest the last flop, or, with a closing
# x, so that the last strip ends nearest it.
proc scan_serpentine {entries strip northward x {closing ""}} {
  set strips {}
  foreach entry $entries {
    dict lappend strips [expr {[lindex $entry 1] / $strip}] $entry
  }
  set keys [lsort -integer [dict keys $strips]]
  if {!$northward} {
    set keys [lreverse $keys]
  }
  set parts [lmap key $keys {lsort -integer -index 0 [lsort -index 2 [dict get $strips $key]]}]
  if {$closing ne ""} {
    set x $closing
    set parts [lreverse $parts]
  }
  set ordered {}
  foreach part $parts {
    if {abs([lindex $part end 0] - $x) < abs([lindex $part 0 0] - $x)} {
      set part [lreverse $part]
    }
    lappend ordered $part
    set x [lindex $part end 0]
  }
  if {$closing ne ""} {
    set ordered [lreverse [lmap part $ordered {lreverse $part}]]
  }
  return [concat {*}$ordered]
}

# Centre of a port's or a block pin's shape
proc scan_point {name} {
  lassign [scan_target $name] kind target
  set box [$target getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# BANDS BETWEEN BLOCKS
# Free heights between the hardened blocks, from the south edge up; a scan hop
# crosses at most one block.
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spans [list [$box yMin] [$box yMax]]
  }
}
set ::bands {}
set floor [[$block getDieArea] yMin]
foreach span [lsort -integer -index 0 $spans] {
  lassign $span low high
  if {$low > $floor} {
    lappend ::bands [list $floor $low]
  }
  set floor [expr {max($floor, $high)}]
}
lappend ::bands [list $floor [[$block getDieArea] yMax]]
proc scan_band {y} {
  set index 0
  foreach band $::bands {
    if {$y >= [lindex $band 0] && $y < [lindex $band 1]} {
      return $index
    }
    incr index
  }
  return -1
}
proc scan_band_near {y} {
  set best 0
  set best_distance ""
  set index 0
  foreach band $::bands {
    lassign $band low high
    set distance [expr {$y < $low ? $low - $y : ($y >= $high ? $y - $high + 1 : 0)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      lassign [list $index $distance] best best_distance
    }
    incr index
  }
  return $best
}

# Nearest free flop to a point, in a band or anywhere (band -1), and within
# reach if given
proc scan_nearest {x y band {reach ""}} {
  set best ""
  set best_distance 0
  dict for {name entry} $::free {
    lassign $entry fx fy fband
    if {$band >= 0 && $fband != $band} {
      continue
    }
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$reach ne "" && $distance > $reach} {
      continue
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}
proc scan_take {name} {
  set entry [dict get $::free $name]
  dict unset ::free $name
  return $entry
}

# PATHS
# A leg between a south-edge port and a block's pin rises through the bands at
# the port's x, one flop in each, and runs along the pin's own band to it, one
# flop every SCAN_STEP. Each lane chain then takes its share of the remaining
# flops beside its legs' flops, so that all chains of the clock are about as
# long, and the chains between two ports walk the rest: north through the half
# of the die nearer their input and south through the other half.
proc scan_order_paths {clock insts segments seconds} {
  set strip $::scan_strip
  set step [ord::microns_to_dbu $::env(SCAN_STEP)]
  set ::free {}
  foreach inst $insts {
    if {[dict exists $seconds [$inst getName]]} {
      continue
    }
    lassign [scan_center $inst] x y
    dict set ::free [$inst getName] [list $x $y [scan_band $y] $inst]
  }
  set total [llength $insts]

  # Legs and the length of each block chain that they join
  set block_length {}
  if {[info exists ::env(SCAN_BLOCK_RECORD)]} {
    set file [open $::env(SCAN_BLOCK_RECORD)]
    foreach line [split [read $file] "\n"] {
      if {[lindex $line 0] eq "chain" && [regexp {\[([0-9]+)\]} [lindex $line 1] -> index]} {
        dict set block_length $index [lindex $line 4]
      }
    }
    close $file
  }
  set legs {}
  set free_segments {}
  foreach segment $segments {
    lassign $segment - start end
    set pin ""
    if {[regexp {^([^/]+)/scan_in\[([0-9]+)\]$} $end -> inst index]} {
      lassign [list $start $end 1] port pin inward
    } elseif {[regexp {^([^/]+)/scan_out\[([0-9]+)\]$} $start -> inst index]} {
      lassign [list $end $start 0] port pin inward
    }
    if {$pin eq ""} {
      lappend free_segments $segment
      continue
    }
    if {![dict exists $block_length $index]} {
      utl::error FLW 938 "No length for block chain $index of $pin in SCAN_BLOCK_RECORD."
    }
    lappend legs [list $segment $port $pin $inward "$inst/$index" [dict get $block_length $index]]
  }
  set chain_keys [lsort -unique [lmap leg $legs {lindex $leg 4}]]
  set chain_count [expr {[llength $chain_keys] + [llength $free_segments]}]
  set flops_total $total
  foreach key $chain_keys {
    regexp {/([0-9]+)$} $key -> index
    incr flops_total [dict get $block_length $index]
  }
  set target [expr {($flops_total + $chain_count - 1) / $chain_count}]

  # Stations: one flop at each waypoint of each leg, the longest legs first
  set stations {}
  set order {}
  foreach leg $legs {
    lassign $leg segment port pin
    lassign [scan_point $port] px py
    lassign [scan_point $pin] qx qy
    lappend order [list [expr {abs($qy - $py)}] $leg]
  }
  set leg_flops {}
  foreach item [lsort -integer -decreasing -index 0 $order] {
    set leg [lindex $item 1]
    lassign $leg segment port pin inward key
    lassign [scan_point $port] px py
    lassign [scan_point $pin] qx qy
    set first [scan_band_near $py]
    set last [scan_band_near $qy]
    set waypoints {}
    for {set band $first} {$band != $last} {incr band [expr {$last > $first ? 1 : -1}]} {
      lassign [lindex $::bands $band] low high
      lappend waypoints [list $px [expr {($low + $high) / 2}] $band]
    }
    lassign [lindex $::bands $last] low high
    set y [expr {($low + $high) / 2}]
    set count [expr {max(1, int(ceil(double(abs($qx - $px)) / $step)))}]
    for {set number 0} {$number <= $count} {incr number} {
      lappend waypoints [list [expr {$px + ($qx - $px) * $number / $count}] $y $last]
    }
    if {!$inward} {
      set waypoints [lreverse $waypoints]
    }
    set picked {}
    foreach waypoint $waypoints {
      set name [scan_nearest {*}$waypoint]
      if {$name ne ""} {
        lappend picked [scan_take $name]
      }
    }
    dict set leg_flops [lindex $segment 1] $picked
  }

  # Each lane chain's share of the rest, beside its legs' flops in turn
  foreach key $chain_keys {
    regexp {/([0-9]+)$} $key -> index
    set owned {}
    set count [dict get $block_length $index]
    foreach leg $legs {
      if {[lindex $leg 4] eq $key} {
        lappend owned [lindex $leg 0 1]
        incr count [llength [dict get $leg_flops [lindex $leg 0 1]]]
      }
    }
    set extra [expr {$target - $count}]
    set slots 0
    foreach start $owned {
      incr slots [llength [dict get $leg_flops $start]]
    }
    set slot 0
    foreach start $owned {
      set grown {}
      set picked [dict get $leg_flops $start]
      for {set position 0} {$position < [llength $picked]} {incr position} {
        set station [lindex $picked $position]
        lappend grown $station
        set share [expr {($extra * ($slot + 1)) / max(1, $slots) - ($extra * $slot) / max(1, $slots)}]
        incr slot
        lassign $station x y band
        set cluster {}
        for {set number 0} {$number < $share} {incr number} {
          set name [scan_nearest $x $y $band $step]
          if {$name eq ""} {
            break
          }
          lappend cluster [scan_take $name]
        }

        # Nearest neighbour first, from the station
        while {[llength $cluster] > 0} {
          set best 0
          set best_distance ""
          for {set number 0} {$number < [llength $cluster]} {incr number} {
            lassign [lindex $cluster $number] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
              lassign [list $number $distance] best best_distance
            }
          }
          set entry [lindex $cluster $best]
          set cluster [lreplace $cluster $best $best]
          lappend grown $entry
          lassign $entry x y
        }
      }
      dict set leg_flops $start $grown
    }
  }

  # Chains between two ports
  if {[llength $free_segments] > 1} {
    utl::error FLW 939 "More than one chain between ports on $clock."
  }
  set ordered_free {}
  if {[llength $free_segments] == 1} {
    lassign [lindex $free_segments 0] - start end
    lassign [scan_point $start] sx sy
    set rest {}
    dict for {name entry} $::free {
      lassign $entry x y band inst
      lappend rest [list $x $y $name $inst]
    }
    lassign [scan_point $end] ex ey

    # The lowest band that holds any of them is walked last, toward the output
    set lowest [lindex [lsort -integer [lmap entry $rest {scan_band_near [lindex $entry 1]}]] 0]
    set ceiling [lindex $::bands $lowest 1]
    set low {}
    set high {}
    foreach entry $rest {
      if {[lindex $entry 1] < $ceiling} {
        lappend low $entry
      } else {
        lappend high $entry
      }
    }
    set xs [lsort -integer [lmap entry $high {lindex $entry 0}]]
    set split [lindex $xs [expr {[llength $xs] / 2}]]
    set near {}
    set far {}
    foreach entry $high {
      if {([lindex $entry 0] >= $split) == ($sx >= $split)} {
        lappend near $entry
      } else {
        lappend far $entry
      }
    }
    set up [scan_serpentine $near $strip 1 $sx]
    set down [scan_serpentine $far $strip 0 [lindex $up end 0]]
    set last [scan_serpentine $low $strip 0 [lindex $down end 0] $ex]
    set ordered_free [lmap entry [concat $up $down $last] {lindex $entry 3}]
    set ::free {}
  } elseif {[dict size $::free] > 0} {
    utl::error FLW 940 "[dict size $::free] flops on $clock left over with no chain between ports."
  }

  set result {}
  foreach segment $segments {
    if {[dict exists $leg_flops [lindex $segment 1]]} {
      set members [lmap entry [dict get $leg_flops [lindex $segment 1]] {lindex $entry 3}]
    } else {
      set members $ordered_free
    }
    lappend result [list {*}$segment [scan_pairs $members $seconds]]
  }
  return $result
}

dict for {clock insts} $flops {
  set segments [lsearch -all -inline -index 0 $chains $clock]
  set count [llength $segments]
  if {$count == 0} {
    utl::error FLW 935 "Scan flops on $clock but no chain for it."
  }
  set seconds {}
  foreach inst $insts {
    set name [$inst getName]
    if {[string match *sync_first* $name]} {
      set second [$block findInst [string map {sync_first sync_second} $name]]
      if {$second eq "NULL"} {
        utl::error FLW 936 "No second stage for $name."
      }
      dict set seconds [$second getName] $second
    }
  }
  if {$clock in $path_clocks} {
    lappend record {*}[scan_order_paths $clock $insts $segments $seconds]
    continue
  }

  # The flops of a clock are cut into bands by height, one for each of its
  # chains from the north down. Each band is walked east along its northern
  # strip and back west along the next, over an even number of strips, so that
  # every chain starts and ends at the west end, nearest its ports.
  set keyed {}
  foreach inst $insts {
    lassign [scan_center $inst] x y
    lappend keyed [list $x $y [$inst getName] $inst]
  }
  set by_height [lsort -integer -decreasing -index 1 [lsort -index 2 $keyed]]
  set total [llength $by_height]
  for {set index 0} {$index < $count} {incr index} {
    set band [lrange $by_height [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set height [ord::dbu_to_microns [expr {[lindex $band 0 1] - [lindex $band end 1]}]]
    set strips [expr {max(2, 2 * round($height / (2.0 * $::env(SCAN_STRIP))))}]
    set size [llength $band]
    set ordered {}
    for {set number 0} {$number < $strips} {incr number} {
      set part [lrange $band [expr {$number * $size / $strips}] [expr {($number + 1) * $size / $strips - 1}]]
      set part [lsort -integer -index 0 [lsort -index 2 $part]]
      if {$number % 2} {
        set part [lreverse $part]
      }
      lappend ordered {*}[lmap entry $part {lindex $entry 3}]
    }
    lappend record [list {*}[lindex $segments $index] [scan_pairs $ordered $seconds]]
  }
}

# STITCH
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set inverter_master [$db findMaster INVx2_ASAP7_75t_R]
set file [open $::env(SCAN_RECORD) w]
foreach segment $record {
  lassign $segment clock start end members
  set length [llength $members]

  # Segment start: a port, or a block's scan output, which leaves the port net
  # that it drove in the RTL for a net of its own
  lassign [scan_target $start] kind target
  if {$kind eq "bterm"} {
    set net [$target getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $start]
      $target connect $net
    }
  } elseif {[$target isOutputSignal]} {
    $target disconnect
    set net [odb::dbNet_create $block "scan_start_[string map {/ _ [ _ ] _} $start]"]
    $target connect $net
  } else {
    utl::error FLW 937 "Scan chains start at ports or block outputs, not at $start."
  }

  # Segment end: a port or a block pin gets a net of its own from the end cell
  set end_name "scan_end_[string map {/ _ [ _ ] _} $end]"
  lassign [scan_target $end] kind target
  if {$kind eq "bterm"} {
    set end_net [$target getNet]
    scan_untie $end_net
  } else {
    $target disconnect
    set end_net [odb::dbNet_create $block ${end_name}_out]
    $target connect $end_net
  }
  set last [lindex $members end]
  set end_master [expr {$length % 2 ? $inverter_master : $buffer_master}]
  set end_cell [odb::dbInst_create $block $end_master $end_name]
  lassign [scan_center $last] x y
  $end_cell setLocation $x $y
  $end_cell setPlacementStatus PLACED
  [$end_cell findITerm A] connect [[$last findITerm QN] getNet]
  [$end_cell findITerm Y] connect $end_net

  set previous $net
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  puts "SCAN CHAIN $start -> $end on $clock: $length flops, end cell [$end_master getName]"
  puts $file "chain $start $end $clock $length"
  set position 0
  foreach inst $members {
    puts $file "flop [$inst getName] [expr {$position % 2}]"
    incr position
  }
}
close $file

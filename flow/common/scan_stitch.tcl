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
# The flops of a clock are cut into bands by height, one for each of its
# chains from the north down. Each band is walked east along its northern
# strip and back west along the next, over an even number of strips, so that
# every chain starts and ends at the west end, nearest its ports. Each first
# stage of a synchronizer is followed by its own second stage, so no chain
# ends on a first stage and a first stage feeds no flop outside its
# synchronizer.
set strip $::env(SCAN_STRIP)
set chains $::env(SCAN_CHAINS)
set record {}
dict for {clock insts} $flops {
  set segments [lsearch -all -inline -index 0 $chains $clock]
  set count [llength $segments]
  if {$count == 0} {
    utl::error FLW 935 "Scan flops on $clock but no chain for it."
  }
  set keyed {}
  foreach inst $insts {
    lassign [scan_center $inst] x y
    lappend keyed [list $x $y [$inst getName] $inst]
  }
  set by_height [lsort -integer -decreasing -index 1 [lsort -index 2 $keyed]]
  set total [llength $by_height]

  set seconds {}
  foreach inst $insts {
    set name [$inst getName]
    if {[string match *sync_first* $name]} {
      set second [[ord::get_db_block] findInst [string map {sync_first sync_second} $name]]
      if {$second eq "NULL"} {
        utl::error FLW 936 "No second stage for $name."
      }
      dict set seconds [$second getName] $second
    }
  }

  for {set index 0} {$index < $count} {incr index} {
    set band [lrange $by_height [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set height [ord::dbu_to_microns [expr {[lindex $band 0 1] - [lindex $band end 1]}]]
    set strips [expr {max(2, 2 * round($height / (2.0 * $strip)))}]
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
    set members {}
    foreach inst $ordered {
      set name [$inst getName]
      if {[dict exists $seconds $name]} {
        continue
      }
      lappend members $inst
      if {[string match *sync_first* $name]} {
        lappend members [dict get $seconds [string map {sync_first sync_second} $name]]
      }
    }
    lappend record [list {*}[lindex $segments $index] $members]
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

# CLOCK TREES FROM THE REFERENCE REVISION
# Each clock of CLOCK_TEMPLATE loses the tree that the tree builder made and is
# built again as the reference revision built it: the same cells at the same
# places, the same nets and rules, and every sink on the net that drives it
# there. The sinks are found by name, and every sink of the clock must have
# its place. Leaving these clocks out of the tree builder (-clk_nets) would
# leave the gated branches of the others unbuilt.
source $::env(FLOW_DIR)/common/clock_arrival.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set file [open $::env(CLOCK_TEMPLATE)]
set lines [split [read $file] "\n"]
close $file
set trees [dict create]
foreach line $lines {
  if {[string trim $line] eq ""} {
    continue
  }
  set kind [lindex $line 0]
  if {$kind ni {net buffer sink arrival}} {
    utl::error FLW 963 "Unread line of $::env(CLOCK_TEMPLATE): $line"
  }
  dict lappend trees [lindex $line 1] $line
}
if {![dict size $trees]} {
  utl::error FLW 964 "$::env(CLOCK_TEMPLATE) holds no clock tree."
}

dict for {clock entries} $trees {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 965 "No clock port $clock for its tree."
  }
  set port_net [$bterm getNet]

  # The built tree comes out, and every sink goes back onto the port's net.
  set doomed {}
  set queue [list $port_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend doomed $inst
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {$net ne $port_net} {
        $iterm disconnect
        $iterm connect $port_net
      }
    }
  }
  set doomed_nets [lmap inst $doomed { [$inst findITerm Y] getNet }]
  foreach inst $doomed {
    odb::dbInst_destroy $inst
  }
  foreach net $doomed_nets {
    odb::dbNet_destroy $net
  }

  set loads [dict create]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      dict set loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm
    }
  }

  # NETS
  set nets [dict create [$port_net getName] $port_net]
  foreach entry $entries {
    lassign $entry kind - name rule
    if {$kind ne "net" || [dict exists $nets $name]} {
      continue
    }
    if {[$block findNet $name] ne "NULL"} {
      utl::error FLW 966 "The net $name of the tree of $clock exists already."
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    if {$rule ne "-"} {
      set ndr [$block findNonDefaultRule $rule]
      if {$ndr ne "NULL"} {
        $net setNonDefaultRule $ndr
      }
    }
    dict set nets $name $net
  }
  $port_net setSigType CLOCK

  # CELLS
  set cells 0
  foreach entry $entries {
    lassign $entry kind - name master_name x y orient input output
    if {$kind ne "buffer"} {
      continue
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || ![dict exists $nets $input] || ![dict exists $nets $output]} {
      utl::error FLW 967 "The cell $name of the tree of $clock cannot be made: $entry"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [dict get $nets $input]
    [$inst findITerm Y] connect [dict get $nets $output]
    incr cells
  }

  # SINKS
  set placed 0
  foreach entry $entries {
    lassign $entry kind - inst_name pin_name net_name
    if {$kind ne "sink"} {
      continue
    }
    set key $inst_name/$pin_name
    if {![dict exists $loads $key]} {
      utl::error FLW 968 "The sink $key of the reference tree of $clock is not on $clock here."
    }
    set iterm [dict get $loads $key]
    dict unset loads $key
    if {$net_name ne [$port_net getName]} {
      $iterm disconnect
      $iterm connect [dict get $nets $net_name]
    }
    incr placed
  }
  if {[dict size $loads]} {
    utl::error FLW 969 "[dict size $loads] sinks of $clock have no place in the reference tree, such as [lindex [dict keys $loads] 0]."
  }
  puts "CLOCK COPY $clock: [llength $doomed] cells of the built tree removed, $cells cells and $placed sinks of the reference tree"
}

# ARRIVALS
global_connect
set_propagated_clock [all_clocks]
estimate_parasitics -placement
dict for {clock entries} $trees {
  set line {}
  foreach entry $entries {
    if {[lindex $entry 0] eq "arrival"} {
      set reference [lrange $entry 2 end]
    }
  }
  dict for {scene value} $reference {
    lappend line $scene [format %.1f [top_register_arrival $clock $scene]]
  }
  puts "CLOCK COPY $clock: mean arrival at the top's registers $line, reference $reference"
}

# DESIGN
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

# STATUS COPIES
# Setup slack at each lane's copy of the locked bit, which the new logic reads,
# and the clock arrival at each copy.
set output [open $::env(ECO_OUTPUT) w]
for {set lane 0} {$lane < 8} {incr lane} {
  set pin [get_pins "u_register_bank/copy_locked\\\[$lane\\\]\$_DFF_P_/D"]
  if {[llength $pin] != 1} {
    puts "STATUS SLACK FAIL: no copy register of lane $lane"
    exit 1
  }
  set clock [get_pins "u_register_bank/copy_locked\\\[$lane\\\]\$_DFF_P_/CLK"]
  puts $output [format "lane %d %.1f %.1f" $lane [get_property $pin slack_max] [get_property $clock arrival_max]]
}

# CLOCK LEAVES
# Clock arrival at the first register of every leaf of the AXI clock tree.
foreach net [get_nets clknet_leaf_*_axi_clk] {
  set sinks [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $sinks]} {
    puts $output [format "leaf %s %.1f" [get_full_name $net] [get_property [lindex $sinks 0] arrival_max]]
  }
}
close $output
puts "STATUS SLACK: written to $::env(ECO_OUTPUT)"

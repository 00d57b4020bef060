# TOP REGISTER ARRIVAL
# Mean arrival of a clock's rising edge at the clock pins of the top's own
# edge-triggered registers, midway between the early and late arrival, which
# is where the port budgets count from. The lanes' pins are left out.
proc top_register_arrival {clock scene} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_lane* $name]} {
      continue
    }
    sta::with_output_to_variable report {report_arrival -scene $scene -digits 4 $pin}
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f" $report -> early late]
        || ![string is double -strict $early] || ![string is double -strict $late]} {
      utl::error FLW 951 "No rising arrival of $clock at $name in $scene."
    }
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
  }
  if {!$count} {
    utl::error FLW 952 "$clock reaches no register of the top."
  }
  return [expr {$total / $count}]
}

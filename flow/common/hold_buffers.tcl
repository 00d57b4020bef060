# HOLD BUFFER LIMIT
# The stock repair after global routing takes no buffer limit, and its default
# of 20% of the instances stopped the top's hold repair short of its margin.
if {[info commands repair_timing_stock_limit] eq ""} {
  rename repair_timing_helper repair_timing_stock_limit
  proc repair_timing_helper {args} {
    repair_timing_stock_limit -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) {*}$args
  }
}

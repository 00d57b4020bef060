# MODE
# Sign-off sets SIGNOFF_MODE to func or shift. The layout flow leaves it unset and
# gets the functional clocks with scan_en and test_mode free, so that the shift
# paths are repaired for hold as well.
set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift layout}} {
  error "asrc.sdc: unknown SIGNOFF_MODE $mode"
}
set shift_period 4000.0

# CORE CLOCK
set core_period 740.74
if {$mode eq "shift"} {
  set core_period $shift_period
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 22.0 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# AXI CLOCK
# axi_clk enters on its own port from the chip's divider, rising with every other
# rising edge of core_clk. It is declared with its edges on core_clk's, so paths
# between the two are timed as synchronous.
set axi_period [expr {2 * $core_period}]
if {$mode eq "shift"} {
  set axi_period $shift_period
}
create_clock -name axi_clk -period $axi_period -waveform [list 0.0 [expr {$axi_period / 2}]] [get_ports axi_clk]
set_clock_uncertainty -setup 22.0 [get_clocks axi_clk]
set_clock_uncertainty -hold 8.0 [get_clocks axi_clk]

# The chip holds the two clock ports within 20 ps of each other, which is added to
# the uncertainty of every path between them.
set_clock_uncertainty -setup 42.0 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 42.0 -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 28.0 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 28.0 -from [get_clocks axi_clk] -to [get_clocks core_clk]

# ADC CLOCKS
set adc_period 1204.70
if {$mode eq "shift"} {
  set adc_period $shift_period
}
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name adc${lane}_clk -period $adc_period [get_ports adc${lane}_clk]
  set_clock_uncertainty -setup 30.0 [get_clocks adc${lane}_clk]
  set_clock_uncertainty -hold 8.0 [get_clocks adc${lane}_clk]
}

# TEST CONTROLS
if {$mode eq "func"} {
  # Functional operation keeps every scan flip-flop and clock gate on its data input.
  set_case_analysis 0 [get_ports scan_en]
  # Functional operation lets the reset synchronizers drive their domains.
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
  # Shift mode moves every scan flip-flop to its scan input and opens every clock gate.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode holds every reset synchronizer output released.
  set_case_analysis 1 [get_ports test_mode]
}

# DERATES
# The register files sit inside the lanes, whose views carry their derate.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
# The timing views are written without drivers (SDC_VIEWS set), because the
# writer would count the clock port's driver into every arc.
if {![info exists ::env(SDC_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]
set_load 10.0 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the port registers. In shift mode
# every port has a quarter of the shift period.
source /opt/signoff/sdc.tcl
set shift_budget [expr {0.25 * $shift_period}]

## Core clock
set core [at_mean_arrival core_clk]

set equalizer_budget 300.0
if {$mode eq "shift"} {
  set equalizer_budget $shift_budget
}
set equalizer_outputs [get_ports {eq*_data* eq*_valid}]
set_output_delay {*}$core -max $equalizer_budget $equalizer_outputs
set_output_delay {*}$core -min 0.0 $equalizer_outputs

set core_chains {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend core_chains [expr {4 * $lane}] [expr {4 * $lane + 1}] [expr {4 * $lane + 2}]
}
lappend core_chains 32
set core_scan_budget [expr {0.25 * $core_period}]
set core_scan_inputs [get_ports [lmap chain $core_chains { string cat "scan_in\[$chain\]" }]]
set core_scan_outputs [get_ports [lmap chain $core_chains { string cat "scan_out\[$chain\]" }]]
set_input_delay {*}$core -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs

## AXI clock
set axi [at_mean_arrival axi_clk]

set axi_budget 800.0
if {$mode eq "shift"} {
  set axi_budget $shift_budget
}
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi -max $axi_budget $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max $axi_budget $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

set axi_scan_budget [expr {0.25 * $axi_period}]
set_input_delay {*}$axi -max $axi_scan_budget [get_ports {scan_in[33]}]
set_input_delay {*}$axi -min 0.0 [get_ports {scan_in[33]}]
set_output_delay {*}$axi -max $axi_scan_budget [get_ports {scan_out[33]}]
set_output_delay {*}$axi -min 0.0 [get_ports {scan_out[33]}]

## ADC clocks
set beat_budget 420.0
if {$mode eq "shift"} {
  set beat_budget $shift_budget
}
set adc_scan_budget [expr {0.25 * $adc_period}]
for {set lane 0} {$lane < 8} {incr lane} {
  set adc [at_mean_arrival adc${lane}_clk]
  set chain [expr {4 * $lane + 3}]

  set_input_delay {*}$adc -max $beat_budget [get_ports adc${lane}_data*]
  set_input_delay {*}$adc -min 0.0 [get_ports adc${lane}_data*]

  set_input_delay {*}$adc -max $adc_scan_budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$adc -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$adc -max $adc_scan_budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$adc -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# ASYNCHRONOUS INPUTS
# Every bound below is one functional core period in every mode.
set async_bound 740.74

# The raw resets are asserted and released at any time. Each region of the top
# and each lane synchronizes them itself, so their delay is bounded only to bring
# assertion to every synchronizer well inside the reset's minimum length.
set raw_resets [get_ports {core_rst_n axi_rst_n adc*_rst_n}]
set_max_delay $async_bound -ignore_clock_latency -from $raw_resets
# The synchronizers retime the release, so the raw resets have no hold check.
set_false_path -hold -from $raw_resets

# The lanes take the raw resets at their own pins and synchronize them inside,
# so the route to each lane pin has the same bound.
set lane_resets [get_pins {u_lane*/core_rst_n u_lane*/adc_rst_n}]
set_max_delay $async_bound -ignore_clock_latency -to $lane_resets
# The lanes retime the release, so their reset pins have no hold check.
set_false_path -hold -to $lane_resets

if {$mode eq "layout"} {
  set test_controls [get_ports {scan_en test_mode}]
  # The test controls are launched at the clock port, not at the registers' mean
  # arrival, so that the clock tree's insertion delay does not eat into the
  # bounds below, which hold wire and buffers alone.
  set_input_delay -clock core_clk -max 0.0 $test_controls
  set_input_delay -clock core_clk -min 0.0 $test_controls
  # scan_en and test_mode change only between test phases, a shift cycle (4 ns)
  # or more before the next clock edge. They are launched by core_clk only so that
  # their endpoints count as constrained, and bounded to keep their trees short:
  # two core periods to the top's own registers, and one to the lanes' pins,
  # behind which a lane's own tree has half a period. Sign-off holds them by
  # case analysis instead.
  set test_bound [expr {2 * $async_bound}]
  set_max_delay $test_bound -ignore_clock_latency -from $test_controls
  set lane_test_pins [get_pins {u_lane*/scan_en u_lane*/test_mode}]
  set_max_delay $async_bound -ignore_clock_latency -from $test_controls -to $lane_test_pins
  # No edge of a test control meets a clock edge, so they have no hold check.
  set_false_path -hold -from $test_controls
  # test_mode only holds the reset synchronizers' outputs released and stays set
  # for a whole test session, so its paths on through the synchronous resets
  # into register data pins carry no timing in any mode.
  set_false_path -setup -from [get_ports test_mode] -to [all_registers -data_pins]

  # The slave gates its handshake outputs with its synchronized reset, which
  # test_mode forces released. That path is bounded to one core period beyond the
  # outputs' own budget.
  set handshake_outputs [get_ports {s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid}]
  set handshake_bound [expr {$async_bound + $axi_budget}]
  set_max_delay $handshake_bound -ignore_clock_latency -from [get_ports test_mode] -to $handshake_outputs
}

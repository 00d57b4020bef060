# MODE
# Sign-off sets SIGNOFF_MODE to func or shift. The layout flow leaves it unset and
# gets the functional clocks with scan_en and test_mode free, so that the shift
# paths are repaired for hold as well.
set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift layout}} {
  error "asrc_lane.sdc: unknown SIGNOFF_MODE $mode"
}

# CORE CLOCK
set core_period 740.74
if {$mode eq "shift"} {
  set core_period 4000.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 22.0 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# ADC CLOCK
set adc_period 1204.70
if {$mode eq "shift"} {
  set adc_period 4000.0
}
create_clock -name adc_clk -period $adc_period [get_ports adc_clk]
set_clock_uncertainty -setup 30.0 [get_clocks adc_clk]
set_clock_uncertainty -hold 8.0 [get_clocks adc_clk]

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
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has only a typical view, so it takes twice the cells' derate.
set register_file [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay $register_file
set_timing_derate -late 1.10 -cell_delay $register_file

# PORT DRIVERS AND LOADS
# The timing views are written without drivers (SDC_VIEWS set), because the
# writer would count the clock port's driver into every arc.
if {![info exists ::env(SDC_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# PORT BUDGETS
# Every functional port meets a register of the top beside the lane's edge, and
# the outside gets half of the period. Scan ports run across the top to its
# south edge. The core chains' inputs get 80% and their outputs 70%, and the
# ADC chain, which meets the top's capture register, gets 70% both ways.
source /opt/signoff/sdc.tcl

## Core clock
set core [at_mean_arrival core_clk]
set core_budget [expr {0.5 * $core_period}]
set core_scan_in_budget [expr {0.80 * $core_period}]
set core_scan_out_budget [expr {0.70 * $core_period}]
# The top's shortest scan wire, into lane 0, takes 58 ps at the fast corner.
# 50 ps of it is taken as the minimum, so that hold repair does not pad the
# scan inputs of every lane for the shortest one.
set core_scan_min 50.0

set control_inputs [get_ports {cfg_* cm_corr*}]
set_input_delay {*}$core -max $core_budget $control_inputs
set_input_delay {*}$core -min 0.0 $control_inputs

set status_outputs [get_ports {sts_* cm_integ* cm_eligible}]
set_output_delay {*}$core -max $core_budget $status_outputs
set_output_delay {*}$core -min 0.0 $status_outputs

set equalizer_outputs [get_ports {eq_data* eq_valid}]
set_output_delay {*}$core -max $core_budget $equalizer_outputs
set_output_delay {*}$core -min 0.0 $equalizer_outputs

set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core -max $core_scan_in_budget $core_scan_inputs
set_input_delay {*}$core -min $core_scan_min $core_scan_inputs

set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -max $core_scan_out_budget $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs

## ADC clock
set adc [at_mean_arrival adc_clk]
set adc_budget [expr {0.5 * $adc_period}]
set adc_scan_budget [expr {0.7 * $adc_period}]

set beat_inputs [get_ports adc_data*]
set_input_delay {*}$adc -max $adc_budget $beat_inputs
set_input_delay {*}$adc -min 0.0 $beat_inputs

set_input_delay {*}$adc -max $adc_scan_budget [get_ports {scan_in[3]}]
set_input_delay {*}$adc -min 0.0 [get_ports {scan_in[3]}]

set_output_delay {*}$adc -max $adc_scan_budget [get_ports {scan_out[3]}]
set_output_delay {*}$adc -min 0.0 [get_ports {scan_out[3]}]

# ASYNCHRONOUS INPUTS
# Every bound below is one functional core period in every mode.
set async_bound 740.74

# The raw resets are asserted and released at any time and reach only the lane's
# own reset synchronizers. Their delay is bounded so that assertion reaches every
# synchronizer well inside the reset's minimum length.
set raw_resets [get_ports {core_rst_n adc_rst_n}]
set_max_delay $async_bound -ignore_clock_latency -from $raw_resets
# The synchronizers retime the release, so the raw resets have no hold check.
set_false_path -hold -from $raw_resets

if {$mode eq "layout"} {
  set test_controls [get_ports {scan_en test_mode}]
  # The test controls are launched at the clock port, not at the registers' mean
  # arrival, so that the clock tree's insertion delay does not eat into the
  # bounds below, which hold wire and buffers alone.
  set_input_delay -clock core_clk -max 0.0 $test_controls
  set_input_delay -clock core_clk -min 0.0 $test_controls
  # scan_en and test_mode change only between test phases, a shift cycle (4 ns)
  # or more before the next clock edge. They are launched by core_clk only so that
  # their endpoints count as constrained, and bounded to keep their trees short.
  # The lane's tree gets half a core period, so that the top's wire to the lane
  # pins and the lane's tree stay within one. Sign-off holds them by case
  # analysis instead.
  set_max_delay [expr {0.5 * $async_bound}] -ignore_clock_latency -from $test_controls
  # No edge of a test control meets a clock edge, so they have no hold check.
  set_false_path -hold -from $test_controls
  # test_mode only holds the reset synchronizers' outputs released and stays set
  # for a whole test session, so its paths on through the synchronous resets
  # into register data pins and status outputs carry no timing in any mode.
  set_false_path -setup -from [get_ports test_mode] -to [concat [all_registers -data_pins] [all_outputs]]
}

# CLOCK-DOMAIN CROSSINGS
set gray_pointer [get_cells {u_write.wr_gray*}]
set gray_first_stage [get_cells {u_loop.u_gray_sync.sync_first*}]
if {![llength $gray_pointer] || ![llength $gray_first_stage]} {
  error "asrc_lane.sdc: the Gray pointer or its synchronizer is not found"
}

# The write pointer crosses into the core domain in Gray code. Its path is bounded
# to one core period, so that its bits reach the synchronizer at most one count
# apart.
set_max_delay 740.74 -ignore_clock_latency -from $gray_pointer -to $gray_first_stage
# The synchronizer takes the pointer at any phase, so it has no hold check.
set_false_path -hold -from $gray_pointer -to $gray_first_stage

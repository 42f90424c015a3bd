# Constraints of auriga_cep (ps, fF), read after a mode file

source /opt/signoff/sdc.tcl

# Mode
if { ![info exists sdc_mode] } {
  error "read a mode file (func.sdc, shift.sdc, capture.sdc or flow.sdc) first"
}
if { $sdc_mode eq "shift" } {
  set core_period 10000
  set fab_period 10000
  set ingress_budget 3000
  set egress_budget 3000
} else {
  set core_period 909
  set fab_period 1000
  set ingress_budget 320
  set egress_budget 500
}
set crossing_bound 909

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros have typical views only
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port groups
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set ingress_outputs [get_ports s_axis_tready]
set egress_inputs [get_ports m_axis_tready]
set egress_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set core_test_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fab_test_inputs [get_ports {scan_in[7]}]
set fab_test_outputs [get_ports {scan_out[7]}]
set test_controls [get_ports {scan_mode scan_en}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 $egress_outputs

# core_clk interface
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max $ingress_budget $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max $ingress_budget $ingress_outputs
set_output_delay {*}$core_outside -min 0 $ingress_outputs
set_input_delay {*}$core_outside -max $ingress_budget [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]

# fab_clk interface
set fab_outside [at_mean_arrival fab_clk]
set_input_delay {*}$fab_outside -max $egress_budget $egress_inputs
set_input_delay {*}$fab_outside -min 0 $egress_inputs
set_output_delay {*}$fab_outside -max $egress_budget $egress_outputs
set_output_delay {*}$fab_outside -min 0 $egress_outputs
set_input_delay {*}$fab_outside -max $ingress_budget [get_ports fab_rst_n]
set_input_delay {*}$fab_outside -min 0 [get_ports fab_rst_n]

# Scan ports
set_input_delay {*}$core_outside -max $ingress_budget $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max $ingress_budget $core_test_outputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs
set_input_delay {*}$fab_outside -max $ingress_budget $fab_test_inputs
set_input_delay {*}$fab_outside -min 0 $fab_test_inputs
set_output_delay {*}$fab_outside -max $ingress_budget $fab_test_outputs
set_output_delay {*}$fab_outside -min 0 $fab_test_outputs
set_input_delay {*}$core_outside -max $ingress_budget $test_controls
set_input_delay {*}$core_outside -min 0 $test_controls
set_input_delay {*}$fab_outside -max $ingress_budget -add_delay $test_controls
set_input_delay {*}$fab_outside -min 0 -add_delay $test_controls

# Synchronizer inputs by domain
proc synchronizer_inputs { clock } {
  set pins {}
  foreach pin [all_registers -clock $clock -data_pins] {
    if { [string match *u_efifo.*stage1*/D [get_full_name $pin]] } {
      lappend pins $pin
    }
  }
  return $pins
}
set core_sync_inputs [synchronizer_inputs core_clk]
set fab_sync_inputs [synchronizer_inputs fab_clk]

# Clock crossings
# The Gray pointers and the FIFO reset handshake enter the other domain only
# through the first stage of a two-flop synchronizer, which may sample in any
# phase. The data path is bounded to one core_clk period so that the
# synchronized value is never older than a cycle, and hold has no meaning.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fab_clk] -to $core_sync_inputs
# Same bound, fab side (see above)
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $fab_sync_inputs
# Crossing hold is meaningless, core side
set_false_path -hold -from [get_clocks fab_clk] -to $core_sync_inputs
# Crossing hold is meaningless, fab side
set_false_path -hold -from [get_clocks core_clk] -to $fab_sync_inputs

# Reset synchronizers
# Both resets assert asynchronously at their synchronizer flops, at any phase
# of the clock. Where the synchronizers are in use (scan_mode low), assertion
# is bounded to one core_clk period. In the test modes scan_mode bypasses
# them and each reset is an ordinary input with its port budget.
if { $sdc_mode in {func flow} } {
  # Asynchronous assertion bound, core reset (see above)
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports core_rst_n] -to [get_cells *u_core_rst.*]
  # Asynchronous assertion bound, fab reset (see above)
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports fab_rst_n] -to [get_cells *u_fab_rst.*]
}
# Release is synchronized by the same flops, so assertion has no removal check
set_false_path -hold -from [get_ports core_rst_n] -to [get_cells *u_core_rst.*]
# Same for the fab reset
set_false_path -hold -from [get_ports fab_rst_n] -to [get_cells *u_fab_rst.*]

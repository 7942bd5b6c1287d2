# Wallowa-PRACH top constraints, modes func and shift

# Mode
# Sign-off sets SIGNOFF_MODE for each mode. The flow's own stages leave it unset and get func.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "prach_top.sdc: unknown mode $mode"
}

# Clocks
set clk_period 7.407
set host_clk_period 20.0
if {$mode eq "shift"} {
  set clk_period 40.0
  set host_clk_period 40.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name host_clk -period $host_clk_period [get_ports host_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk host_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk host_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

# Test controls
if {$mode eq "func"} {
  # Scan is off in functional operation, so the scan multiplexers and clock-gate test enables are held inactive.
  set_case_analysis 0 [get_ports scan_en]
  # Test mode is off in functional operation, so both reset synchronizers stay in the reset path.
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Shift holds scan enable high, so every chain shifts and every clock gate passes the clock.
  set_case_analysis 1 [get_ports scan_en]
  # Shift holds test mode high, so the reset synchronizers are bypassed and the tester drives the resets.
  set_case_analysis 1 [get_ports test_mode]
}

# Loads
if {$mode eq "func"} {
  set_load 0.010 [get_ports rx_ready]
  set_load 0.050 [get_ports {rpt_valid rpt_data[*]}]
  set_load 0.020 [get_ports {reg_ack reg_rdata[*]}]
  set_load 0.020 [get_ports {scan_out[*]}]
} else {
  set_load 0.020 [all_outputs]
}

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set host [at_mean_arrival host_clk]
set host_scan_in [get_ports {scan_in[20]}]
set host_scan_out [get_ports {scan_out[20]}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]

if {$mode eq "func"} {
  # Ingress, west edge
  set_input_delay {*}$core -max 3.3 [get_ports {rx_valid rx_data[*] rx_last}]
  set_input_delay {*}$core -min 0.0 [get_ports {rx_valid rx_data[*] rx_last}]
  set_output_delay {*}$core -max 3.3 [get_ports rx_ready]
  set_output_delay {*}$core -min 0.0 [get_ports rx_ready]

  # Reports, east edge
  set_input_delay {*}$core -max 4.2 [get_ports rpt_ready]
  set_input_delay {*}$core -min 0.0 [get_ports rpt_ready]
  set_output_delay {*}$core -max 4.2 [get_ports {rpt_valid rpt_data[*]}]
  set_output_delay {*}$core -min 0.0 [get_ports {rpt_valid rpt_data[*]}]

  # Register port, south edge
  set_input_delay {*}$host -max 8.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
  set_input_delay {*}$host -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
  set_output_delay {*}$host -max 9.0 [get_ports {reg_ack reg_rdata[*]}]
  set_output_delay {*}$host -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

  # Scan ports
  # Chains are idle in functional operation, so scan_in takes the budget of the ingress beside it on the west edge.
  # scan_out takes that of the reports on the east edge, and the host chain's pair counts from host_clk.
  set_input_delay {*}$core -max 3.3 $core_scan_in
  set_input_delay {*}$core -min 0.0 $core_scan_in
  set_input_delay {*}$host -max 3.3 $host_scan_in
  set_input_delay {*}$host -min 0.0 $host_scan_in
  set_output_delay {*}$core -max 4.2 $core_scan_out
  set_output_delay {*}$core -min 0.0 $core_scan_out
  set_output_delay {*}$host -max 4.2 $host_scan_out
  set_output_delay {*}$host -min 0.0 $host_scan_out

  # Asynchronous resets
  # Each reset is asserted asynchronously and released through its synchronizer, so its port is bounded by a maximum delay and has no hold check.
  # The bound of 7.0 ns stays inside the 7.407 ns core period with 0.4 ns for setup and skew.
  set_max_delay 7.0 -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
  set_max_delay 7.0 -ignore_clock_latency -from [get_ports host_rst_n]
  set_false_path -hold -from [get_ports host_rst_n]
} else {
  # Every port in shift
  # The tester drives and samples every port 10 ns from its clock edge, and the resets count from the clock of their own domain.
  set core_inputs [get_ports {rx_valid rx_data[*] rx_last rpt_ready rst_n}]
  set core_outputs [get_ports {rx_ready rpt_valid rpt_data[*]}]
  set host_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] host_rst_n}]
  set host_outputs [get_ports {reg_ack reg_rdata[*]}]
  set_input_delay {*}$core -max 10.0 $core_inputs
  set_input_delay {*}$core -min 0.0 $core_inputs
  set_input_delay {*}$core -max 10.0 $core_scan_in
  set_input_delay {*}$core -min 0.0 $core_scan_in
  set_input_delay {*}$host -max 10.0 $host_inputs
  set_input_delay {*}$host -min 0.0 $host_inputs
  set_input_delay {*}$host -max 10.0 $host_scan_in
  set_input_delay {*}$host -min 0.0 $host_scan_in
  set_output_delay {*}$core -max 10.0 $core_outputs
  set_output_delay {*}$core -min 0.0 $core_outputs
  set_output_delay {*}$core -max 10.0 $core_scan_out
  set_output_delay {*}$core -min 0.0 $core_scan_out
  set_output_delay {*}$host -max 10.0 $host_outputs
  set_output_delay {*}$host -min 0.0 $host_outputs
  set_output_delay {*}$host -max 10.0 $host_scan_out
  set_output_delay {*}$host -min 0.0 $host_scan_out
}

# Host bridge crossings
# clk and host_clk are asynchronous, and the bridge is their only meeting point. Each crossing below is bounded
# by 6 ns of data path, under one clk period, and has no hold check. The held words and read data load two or
# more cycles of their capturing clock after the request or acknowledge that qualifies them, so this bound keeps
# them settled when sampled.
proc bridge_pins {pattern} {
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} {
    error "prach_top.sdc: no host bridge pin matches $pattern"
  }
  return $pins
}

# Request level into its first stage
set launch [bridge_pins {u_host_bridge.host_request*/CLK}]
set capture [bridge_pins {u_host_bridge.u_request_sync.meta*/D}]
set_max_delay 6.0 -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture

# Acknowledge level into its first stage
set launch [bridge_pins {u_host_bridge.core_ack*/CLK}]
set capture [bridge_pins {u_host_bridge.u_ack_sync.meta*/D}]
set_max_delay 6.0 -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture

# Held address, write flag and write data into the core's request copy
set launch [bridge_pins {u_host_bridge.host_write*/CLK u_host_bridge.host_addr*/CLK u_host_bridge.host_wdata*/CLK}]
set capture [bridge_pins {u_host_bridge.access_write*/D u_host_bridge.access_addr*/D u_host_bridge.access_wdata*/D}]
set_max_delay 6.0 -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture

# Held read data into the host's read register
set launch [bridge_pins {u_host_bridge.core_rdata*/CLK}]
set capture [bridge_pins {u_host_bridge.reg_rdata*/D}]
set_max_delay 6.0 -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture

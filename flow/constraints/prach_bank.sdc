# Hypothesis bank constraints, modes func and shift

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
  error "prach_bank.sdc: unknown mode $mode"
}

# Clock
set clk_period 7.407
if {$mode eq "shift"} {
  set clk_period 40.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers
# The bank's timing views are written with CLOCK_DRIVER=0, because a driver on the clock port would enter every arc of the view.
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
if {![info exists ::env(CLOCK_DRIVER)] || $::env(CLOCK_DRIVER)} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports clk]
}

# Scan enable
# The bank reads test_mode nowhere, since the top bypasses the reset synchronizer, so only scan_en is held.
if {$mode eq "func"} {
  # Scan is off in functional operation, so the scan multiplexers and clock-gate test enables are held inactive.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Shift holds scan enable high, so every chain shifts and every clock gate passes the clock.
  set_case_analysis 1 [get_ports scan_en]
}

# Loads
set_load 0.050 [get_ports {res_valid res_data[*]}]
set_load 0.020 [get_ports {scan_out[*]}]

# Port budgets, counted from the mean clock arrival at the bank's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set broadcast_inputs [get_ports {bc_valid bc_data[*] bc_coef[*] bc_ctrl[*] cfg_*}]
set result_outputs [get_ports {res_valid res_data[*]}]

if {$mode eq "func"} {
  # Broadcast and configuration in
  # The top's broadcast register sits 50 to 300 um from the bank pins, and its clock-to-output and buffered wire take 4.0 ns of the 7.157 ns left after setup uncertainty.
  # The bank keeps 3.157 ns for its pin buffer, a hold delay cell and the setup of the input register at the pin.
  set_input_delay {*}$core -max 4.0 $broadcast_inputs
  set_input_delay {*}$core -min 0.0 $broadcast_inputs

  # Results out
  # The bank's result register and output buffer take 3.157 ns of the 7.157 ns, since the register sits at the pin.
  # The top keeps 4.0 ns for up to 300 um of buffered wire into its merge register and that register's setup.
  set_output_delay {*}$core -max 4.0 $result_outputs
  set_output_delay {*}$core -min 0.0 $result_outputs

  # Synchronized reset
  # The top's reset synchronizer drives a register beside each bank's rst_n pin, whose share took 1.224 ns of its
  # 3.5 ns budget in release 1.3 (run o11), so the top's share is 2.5 ns of the 7.157 ns.
  # The bank keeps 4.657 ns for its own reset tree to the recovery check of every register.
  set_input_delay {*}$core -max 2.5 [get_ports rst_n]
  set_input_delay {*}$core -min 0.0 [get_ports rst_n]

  # Scan ports
  # test_mode runs beside the broadcast from the strip, so it takes the broadcast's budget.
  set_input_delay {*}$core -max 4.0 [get_ports test_mode]
  set_input_delay {*}$core -min 0.0 [get_ports test_mode]
  # scan_in comes from the top's west edge, where the port keeps the ingress's 3.3 ns, across the strip to the
  # far banks' pins (1.26 ns of buffered wire into the east banks, run o3), so the top's share is 5.2 ns, as for
  # scan_out, and the bank keeps 1.957 ns from the pin to its first chain register.
  set_input_delay {*}$core -max 5.2 [get_ports {scan_in[*]}]
  set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
  # scan_out crosses the strip to the top's east edge, where the port keeps the reports' 4.2 ns. From the west
  # banks' pins that is 1.7 mm of buffered wire (1.04 ns, run k3), so the top's share is 5.5 ns and the bank
  # keeps 1.657 ns, enough for a chain register at the pin (1.2 ns).
  set_output_delay {*}$core -max 5.5 [get_ports {scan_out[*]}]
  set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
} else {
  # Every port in shift
  # The tester's 10 ns at the top's pins and up to 10 ns of the top's wiring take 20 ns of the 40 ns period.
  # The bank keeps 19.75 ns after the setup uncertainty.
  set shift_inputs [get_ports {bc_valid bc_data[*] bc_coef[*] bc_ctrl[*] cfg_* rst_n scan_in[*] test_mode}]
  set shift_outputs [get_ports {res_valid res_data[*] scan_out[*]}]
  set_input_delay {*}$core -max 20.0 $shift_inputs
  set_input_delay {*}$core -min 0.0 $shift_inputs
  set_output_delay {*}$core -max 20.0 $shift_outputs
  set_output_delay {*}$core -min 0.0 $shift_outputs
}

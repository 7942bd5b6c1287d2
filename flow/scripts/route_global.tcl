# Global route, repair on its parasitics, and antenna repair

source flow/scripts/setup.tcl
source flow/scripts/checks.tcl
source flow/scripts/clock_arrivals.tcl
source flow/scripts/clock_tree.tcl
source flow/scripts/diodes.tcl
set ::clock_tree_built 1
load_stage $build_dir/cts.odb
set report_dir $build_dir/reports

# routing resources
# Metal2 carries most pin access, so it keeps the largest reserve; this
# roughly halves detailed routing time on this kit.
set top_layer [dict get {prach_bank Metal5 prach_top TopMetal1} $design]
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
if {$design eq "prach_bank"} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-$top_layer 0.15
} else {
  # The top's cells fill half of the strip and little of the channels, and
  # its nets are long, so the reserve for pin access is smaller there. At
  # 0.3 the foot of the lower channel, under the 81 south pins, still
  # overflowed by 13.
  set_global_routing_layer_adjustment Metal2 0.2
  set_global_routing_layer_adjustment Metal3 0.25
  set_global_routing_layer_adjustment Metal4-$top_layer 0.1
}

# diodes on the nets that cross the edge of a bank, an SRAM or the level
protect_crossings $design
detailed_placement
global_connect

global_route -congestion_iterations 50 -congestion_report_file $report_dir/grt_congestion.rpt -verbose
estimate_parasitics -global_routing

proc slack_report {} {
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  foreach scene {slow fast} {
    puts "scene $scene"
    report_checks -path_delay max -scenes $scene -group_path_count 3 -format end
    report_checks -path_delay min -scenes $scene -group_path_count 3 -format end
  }
}
tee -file $report_dir/grt_pre_repair.rpt -quiet slack_report
puts [exec cat $report_dir/grt_pre_repair.rpt]

# repair on global-route parasitics
foreach port [get_ports -quiet {scan_en test_mode}] {
  unset_case_analysis $port
}
repair_design
repair_timing -setup -setup_margin 0.0 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10

# RAM inputs
# Extracted, the RAM inputs came out about 0.1 ns shorter in hold than here,
# against a RAM hold time of 0.35 ns at the fast corner. Each RAM input with
# less than 0.15 ns of hold slack and ample setup slack gets a delay cell,
# made in the database just outside the RAM's keep-out and legalized with the
# diodes below: on global-route parasitics insert_buffer legalizes the whole
# level and reroutes for each cell, about 30 s a pin at the bank.
set delayed {}
foreach pin [get_pins -quiet -hierarchical *u_macro/*] {
  if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} continue
  set hold [get_property $pin slack_min]
  if {$hold eq "" || $hold >= 0.15 || [get_property $pin slack_max] < 1.5} continue
  lappend delayed [sta::sta_to_db_pin $pin]
}
read_constraints $::env(SDC_FILE)
global_route -start_incremental
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
set index 0
foreach iterm $delayed {
  set net [$iterm getNet]
  set cell [odb::dbInst_create $block $delay_master "ram_hold_delay_$index"]
  set output [odb::dbNet_create $block "ram_hold_net_$index"]
  $iterm disconnect
  $iterm connect $output
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output
  lassign [point_in_front [$iterm getInst] $iterm] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  incr index
}
puts "delayed [llength $delayed] RAM inputs"
# Repair moves gates onto new nets, and each new gate on a crossing net gets
# its diode here.
protect_crossings $design
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_final.rpt

# antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_antennas -report_file $report_dir/grt_antennas.rpt
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -global_routing
tee -file $report_dir/grt_timing.rpt -quiet slack_report
puts [exec cat $report_dir/grt_timing.rpt]
proc clock_report {} {
  puts [clock_arrival_summary [clock_arrivals]]
}
tee -file $report_dir/grt_clock.rpt -quiet clock_report
puts [exec cat $report_dir/grt_clock.rpt]
report_placed_area $report_dir/grt_area.rpt

save_stage grt

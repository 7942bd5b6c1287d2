# Top clock tree: trunk, bank branches and the strip's own tree balanced to
# the banks' latency, then timing repair and legal placement

source flow/scripts/setup.tcl
source flow/scripts/checks.tcl
source flow/scripts/clock_arrivals.tcl
source flow/scripts/clock_tree.tcl
load_stage $build_dir/placed.odb
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# bank and RAM clock pins off the net
# The tree builder would put the bank pins and RAM pins on one macro tree
# with the clock gates. The banks get their own branches from the root, and
# the RAMs are hung on the finished register tree.
set banks [macro_insts prach_bank]
set rams [macro_insts RM_IHPSG13_1P_512x64_c2_bm_bist]
foreach bank $banks {
  [$bank findITerm clk] disconnect
}
foreach ram $rams {
  [$ram findITerm A_CLK] disconnect
}

# strip tree
# Flops, clock gates and their gated nets of clk, and the host_clk flops.
set_dont_use [get_lib_cells $dont_use_cells]
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -apply_ndr $::env(CTS_NDR) \
  -repair_clock_nets
split_clock_fanout 8 sg13g2_buf_16

# The port budgets count from the mean clock arrival, so the constraints are
# read again once the clock is propagated.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# trunk
# Buffers from the south clock pin up the lower channel to the root at the
# die centre, each put between the last one and the strip tree.
set strip_roots {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend strip_roots $iterm
  }
}
set die [$block getDieArea]
set center_x [expr {[um [$die xMax]] / 2}]
set center_y [expr {[um [$die yMax]] / 2}]
set spacing $::env(CTS_BUF_DISTANCE)
for {set y 10.0} {$y < $center_y + $spacing} {set y [expr {$y + $spacing}]} {
  set net [[lindex $strip_roots 0] getNet]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -location [list $center_x [expr {min($y, $center_y)}]] \
    -buffer_name clock_trunk_buffer -net_name clock_trunk_net
}
set root_net [[lindex $strip_roots 0] getNet]

# bank branches
# Four equal branches from the root, each with a buffer beside its bank's
# clock pin at the strip edge.
set master [[ord::get_db] findMaster sg13g2_buf_16]
set offset [$block micronsToDbu 12]
foreach bank $banks {
  set pin [$bank findITerm clk]
  lassign [iterm_center $pin] x y
  set name "[$bank getName]_clock"
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm X] connect $net
  $pin connect $net
  $buffer setLocation $x [expr {$y < [$block micronsToDbu $center_y] ? $y + $offset : $y - $offset}]
  $buffer setPlacementStatus PLACED
}

# balance
# The strip's flops must see the edge that the banks' flops see, the bank
# pin's arrival plus the bank's mean latency from its latency sheet.
# Buffers go on the later side until the means meet: on all four bank
# branches alike, or between the root and the strip tree.
set in [open build/prach_bank/latency_sheet.csv]
foreach line [split [read $in] \n] {
  if {[string match slow,all,* $line]} {
    set bank_latency [lindex [split $line ,] 3]
  }
}
close $in
proc bank_pin_mean {banks} {
  return [mean [lmap bank $banks {db_pin_arrival [$bank findITerm clk] slow}]]
}
for {set added 0} {$added < 16} {incr added} {
  set strip [flop_mean_arrival]
  set bank_flops [expr {[bank_pin_mean $banks] + $bank_latency}]
  puts [format "strip flops %.3f ns, bank flops %.3f ns" $strip $bank_flops]
  if {abs($bank_flops - $strip) < 0.06} break
  if {$bank_flops < $strip} {
    foreach bank $banks {
      set pin [$bank findITerm clk]
      lassign [iterm_center $pin] x y
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list [get_full_name [sta_pin $pin]]] \
        -location [list [um $x] [expr {[um $y] + ([um $y] < $center_y ? 16.0 : -16.0)}]] \
        -buffer_name clock_branch_buffer -net_name clock_branch_net
    }
  } else {
    set loads [lmap iterm $strip_roots {get_full_name [sta_pin $iterm]}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list $center_x [expr {$center_y + 20.0}]] \
      -buffer_name clock_balance_buffer -net_name clock_balance_net
  }
}

# Report and ingress-ready flops must stay within 3.2 ns of insertion, so
# that the scheduler and front end keep their port budgets.
proc port_flop_clock_pins {} {
  set flops [get_fanin -to [get_ports {rpt_valid rpt_data[*] rx_ready}] -startpoints_only -only_cells]
  return [get_pins -of_objects $flops -filter "is_clock"]
}
proc port_flop_insertion {} {
  set times {}
  foreach pin [port_flop_clock_pins] {
    set time [pin_arrival $pin slow]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return [format "report and rx_ready flops: %d, insertion %.3f to %.3f ns at the slow corner" [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# RAMs, the early leaves, then the port flops
hang_ram_clocks $rams {A_CLK}
pad_early_leaves $::env(CTS_LEAF_SPREAD) sg13g2_buf_2
advance_sinks [port_flop_clock_pins] 3.1 sg13g2_buf_8
detailed_placement

estimate_parasitics -placement
proc clock_report {} {
  puts [clock_arrival_summary [clock_arrivals clk]]
  puts [port_flop_insertion]
  puts "bank clock pins at the slow corner: [lmap bank $::banks {format %.3f [db_pin_arrival [$bank findITerm clk] slow]}] ns"
  puts "host_clk"
  puts [clock_arrival_summary [clock_arrivals host_clk]]
}
tee -file $report_dir/cts_clock.rpt -quiet clock_report
puts [exec cat $report_dir/cts_clock.rpt]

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
tee -file $report_dir/cts_pre_repair.rpt -quiet slack_report
puts [exec cat $report_dir/cts_pre_repair.rpt]

# setup, then hold at both corners
# The scan enable and test mode are left free during repair so that shift
# paths get hold repair too; functional case analysis comes back afterwards.
foreach port [get_ports -quiet {scan_en test_mode}] {
  unset_case_analysis $port
}
repair_design -slew_margin 60
repair_timing -setup -setup_margin 0.0 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
read_constraints $::env(SDC_FILE)

# legal placement
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# timing after the tree and repair, placement parasitics
estimate_parasitics -placement
tee -file $report_dir/cts_timing.rpt -quiet slack_report
puts [exec cat $report_dir/cts_timing.rpt]
tee -file $report_dir/cts_clock.rpt -quiet clock_report
puts [exec cat $report_dir/cts_clock.rpt]
report_placed_area $report_dir/cts_area.rpt

save_stage cts

# Bank clock tree, timing repair after the tree and legal placement

source flow/scripts/setup.tcl
source flow/scripts/checks.tcl
source flow/scripts/clock_arrivals.tcl
source flow/scripts/clock_tree.tcl
load_stage $build_dir/placed.odb
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir

# RAM clock pins
# The tree builder puts the RAM clock pins and the clock gates on one macro
# tree rooted far west of the gates, which cost the gated flops about 0.4 ns.
# The RAM pins are taken off the net here and hung on the finished tree.
set rams [macro_insts RM_IHPSG13_2P_256x32_c2_bm_bist]
set ram_clock_pins {A_CLK B_CLK}
foreach ram $rams {
  foreach pin $ram_clock_pins {
    [$ram findITerm $pin] disconnect
  }
}

# clock tree
# Flops, the five clock gates and their gated nets. The kit's fanout limit
# of 8 binds clock nets too, so leaf clusters hold at most 8 sinks.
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

# clock pin buffer
# The clock port drives the roots of two subtrees far inside the bank, so a
# strong buffer at the pin takes that wire off the port.
set clock_pin [[[ord::get_db_block] findBTerm clk] getBBox]
set pin_x [um [$clock_pin xMin]]
set pin_y [expr {[um [$clock_pin yMin]] + 10.0}]
insert_buffer -buffer_cell sg13g2_buf_16 -net clk -location [list $pin_x $pin_y] \
  -buffer_name clock_pin_buffer -net_name clock_pin

# The port budgets count from the mean clock arrival, so the constraints are
# read again once the clock is propagated.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# RAMs, then the early leaves
hang_ram_clocks $rams $ram_clock_pins
pad_early_leaves $::env(CTS_LEAF_SPREAD) sg13g2_buf_2
detailed_placement

estimate_parasitics -placement
proc clock_report {} {
  puts [clock_arrival_summary [clock_arrivals]]
  report_clock_latency -scenes slow
  report_clock_latency -scenes fast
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

# RAM outputs
# Some capture registers land a few hundred um from their RAM's output pin.
# The RAM may drive 64 fF at the slow corner, and with sign-off's maximum RC
# a routed detour of 300 um already comes near that, so every output whose
# register lies more than 90 um away gets a buffer at the pin.
set far_outputs 0
foreach ram $rams {
  foreach iterm [$ram getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    lassign [iterm_center $iterm] x y
    set far 0
    foreach load [$net getITerms] {
      lassign [iterm_center $load] load_x load_y
      if {[um [expr {abs($load_x - $x) + abs($load_y - $y)}]] > 90.0} {
        set far 1
      }
    }
    if {!$far} continue
    set facing [expr {[$ram getOrient] eq "MX" ? 24.0 : -24.0}]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location [list [um $x] [expr {[um $y] + $facing}]] \
      -buffer_name ram_output_buffer -net_name ram_output_net
    incr far_outputs
  }
}
puts "buffered $far_outputs RAM outputs with a far load"

# setup, then hold at both corners
# The scan enable is left free during repair so that shift paths get hold
# repair too; functional case analysis comes back afterwards.
foreach port [get_ports -quiet {scan_en test_mode}] {
  unset_case_analysis $port
}
# A few single-load nets cross half the bank after placement with a slew
# near 1.2 ns, which setup repair leaves alone, so slews are held to 1 ns.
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

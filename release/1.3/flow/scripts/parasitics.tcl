# Extracted parasitics of the routed level and its timing at both corners

source release/1.3/flow/scripts/setup.tcl
source release/1.3/flow/scripts/clock_arrivals.tcl
set ::clock_tree_built 1
load_stage $build_dir/final.odb
set report_dir $build_dir/reports

# One extraction at nominal RC serves both corners here; sign-off extracts
# each corner with its own RC.
# The timer takes the parasitics from the written SPEF, read back for
# every corner.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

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
tee -file $report_dir/final_timing.rpt -quiet slack_report
puts [exec cat $report_dir/final_timing.rpt]

proc clock_report {} {
  puts [clock_arrival_summary [clock_arrivals]]
}
tee -file $report_dir/final_clock.rpt -quiet clock_report
puts [exec cat $report_dir/final_clock.rpt]

# Endpoint slacks of one level under one source of wire parasitics
#
# DATABASE: the level's database; PARASITICS: platform or flow (estimates
# from the platform's table or from the flow's fitted one, by ESTIMATE
# placement or global_routing), or a folder of sign-off SPEFs, one a corner.
# OUT: a file of "max|min endpoint slack" lines, the 2,000 worst each way.

source release/1.3/flow/scripts/setup.tcl
source release/1.3/flow/scripts/clock_arrivals.tcl
set ::clock_tree_built 1
read_db $::env(DATABASE)
read_constraints $::env(SDC_FILE)

switch -glob $::env(PARASITICS) {
  platform {
    source $::platform_dir/setRC.tcl
    estimate_parasitics -$::env(ESTIMATE)
  }
  flow {
    set_wire_parasitics
    estimate_parasitics -$::env(ESTIMATE)
  }
  default {
    read_spef -corner slow $::env(PARASITICS)/slow_1p08V_125C.spef
    read_spef -corner fast $::env(PARASITICS)/fast_1p32V_m40C.spef
  }
}

puts [clock_arrival_summary [clock_arrivals clk]]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set out [open $::env(OUT) w]
foreach {kind scene} {max slow min fast} {
  foreach path [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    puts $out "$kind [get_full_name [get_property $path endpoint]] [get_property $path slack]"
  }
}
close $out

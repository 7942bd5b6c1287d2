# Filler, detailed route and the final database

source release/1.3/flow/scripts/setup.tcl
source release/1.3/flow/scripts/checks.tcl
set ::clock_tree_built 1
load_stage $build_dir/grt.odb
set report_dir $build_dir/reports

# filler
# Plain filler only, since the decap cells break M1.b next to some cells.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $filler_cells
global_connect
check_placement -verbose

# detailed route
set top_layer [dict get {prach_bank Metal5 prach_top TopMetal1} $design]
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
set route_arguments [list -output_drc $report_dir/drt_violations.rpt -verbose 1]
detailed_route {*}$route_arguments

# Long nets rerouted by the detailed router can break the antenna rule
# again; those get diodes and a second pass.
for {set round 0} {$round < 2 && [check_antennas] > 0} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  detailed_placement
  filler_placement $filler_cells
  global_connect
  detailed_route {*}$route_arguments
}
check_antennas -report_file $report_dir/drt_antennas.rpt
check_supply_pins

save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells $filler_cells $build_dir/final.v

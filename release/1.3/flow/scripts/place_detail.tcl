# Port buffers, electrical repair, legal placement and the placed timing report

source release/1.3/flow/scripts/setup.tcl
source release/1.3/flow/scripts/checks.tcl
load_stage $build_dir/place_global.odb
estimate_parasitics -placement

# port buffers and electrical repair
# The functional mode holds scan_en (and test_mode) by case analysis, which
# would hide their fanout of thousands of scan and clock-gate pins from the
# repair, so the case analysis is lifted until the repair is done.
foreach port [get_ports -quiet {scan_en test_mode}] {
  unset_case_analysis $port
}
buffer_ports -inputs -outputs
repair_design
read_constraints $::env(SDC_FILE)

# setup repair on placement parasitics
repair_timing -setup -setup_margin 0.0 -repair_tns 100

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

# placed timing at the slow corner, scan flops and clock gates in
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir
report_placed_timing $report_dir/placed_timing.rpt
report_placed_area $report_dir/placed_area.rpt

save_stage placed

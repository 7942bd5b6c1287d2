# Global placement and scan stitching

source release/1.3/flow/scripts/setup.tcl
source release/1.3/flow/scripts/checks.tcl
load_stage $build_dir/pdn.odb

# Placement is not timing-driven with scan flops in; setup is repaired after
# legalization.
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# scan chains, one list of scan_in bits per clock
set scan_chains [dict get {
  prach_bank {clk {0 1 2 3}}
  prach_top {clk {16 17 18 19} host_clk {20}}
} $design]
source release/1.3/flow/scripts/scan_stitch.tcl

# flow checks
check_constraints

# Spare clusters come after the timing checks, since their flops are
# unclocked on purpose.
source release/1.3/flow/scripts/spare_cells.tcl
check_supply_pins

save_stage place_global

# Top power grid: TopMetal2 straps across the die onto the banks' TopMetal1 pins

source flow/scripts/setup.tcl
load_stage $build_dir/floorplan.odb

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal2 carries the supply across the whole die. Rails in the strip and
# channels rise to it through TopMetal1 straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60 -spacing 4.0 -extend_to_boundary
# The banks' edges lie 13.86 um above a multiple of the TopMetal2 pitch. The
# straps are offset so that none straddles an edge, where the strip's
# TopMetal1 straps end under too little of it for a via (PDN-0110).
add_pdn_stripe -grid core -layer TopMetal2 -width 6.00 -pitch 50.40 -offset 25.20 -spacing 6.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# banks: the TopMetal2 straps land on the banks' TopMetal1 pins
define_pdn_grid -name bank -macro -cells prach_bank -voltage_domains CORE
add_pdn_connect -grid bank -layers {TopMetal1 TopMetal2}

# symbol-buffer RAMs: Metal5 straps across their Metal4 supply bars
define_pdn_grid -name ram -macro -cells [lindex $macro_masters($design) 0] -halo {2 2 2 2} -voltage_domains CORE
add_pdn_stripe -grid ram -layer Metal5 -width 2.00 -pitch 20.00 -offset 4.0 -spacing 8.0
add_pdn_connect -grid ram -layers {Metal4 Metal5}
add_pdn_connect -grid ram -layers {Metal5 TopMetal1}

pdngen
keep_supply_pins TopMetal2

# grid and macro supply pins joined; cells are judged once placed
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage pdn

# Bank power grid: Metal1 rails, Metal5 and TopMetal1 straps, pins on TopMetal1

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
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60 -spacing 4.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# RAM grids
# The RAM supplies are upright Metal4 bars, the VDD! ones only 47 um long at
# the pin edge, so Metal5 straps cross the macro every 20 um and drop onto
# every bar, in either orientation.
define_pdn_grid -name ram -macro -cells $macro_masters($design) -halo {2 2 2 2} -voltage_domains CORE
add_pdn_stripe -grid ram -layer Metal5 -width 2.00 -pitch 20.00 -offset 4.0 -spacing 8.0
add_pdn_connect -grid ram -layers {Metal4 Metal5}
add_pdn_connect -grid ram -layers {Metal5 TopMetal1}

pdngen

# Rails and RAM straps that end on the outline also became pins; keep the
# TopMetal1 ones only, where the top's TopMetal2 straps land.
keep_supply_pins TopMetal1

# grid and macro supply pins joined; cells are judged once placed
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage pdn

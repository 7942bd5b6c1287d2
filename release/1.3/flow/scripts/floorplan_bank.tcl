# Bank floorplan: outline, RAM rows, interface pins and keep-outs

source release/1.3/flow/scripts/setup.tcl
source release/1.3/flow/scripts/floorplan_util.tcl
source release/1.3/flow/scripts/checks.tcl
source release/1.3/flow/scripts/floorplan_sizes.tcl
load_stage $build_dir/synth.v

# netlist clean-up
repair_ties
remove_buffers

# outline on the site grid
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $bank_width $bank_height] \
  -core_area [list 0 0 $bank_width $bank_height]
make_grid_tracks
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# RAM rows
# The RAM pins sit on the macro's lower edge. The FFT RAMs stay upright at
# the north edge and the profile RAMs are mirrored at the south edge, so every
# pin row faces the logic band. Both rows start at the west edge and leave the
# east column free for the interface.
set ram_width 685.49
set ram_height 219.77
set ram_gap 40.32
set north_y [expr {floor(($bank_height - $ram_height) / 3.78) * 3.78}]
set ram_x [list 0 [expr {$ram_width + $ram_gap}]]
set ram_x [lmap x $ram_x {expr {ceil($x / 0.48 - 1e-6) * 0.48}}]

set fft_rams [macro_insts RM_IHPSG13_2P_512x32_c2_bm_bist *fftram*]
set profile_rams [macro_insts RM_IHPSG13_2P_512x32_c2_bm_bist *profram*]
if {[llength $fft_rams] != 2 || [llength $profile_rams] != 2} {
  error "expected two FFT and two profile RAMs, found [llength $fft_rams] and [llength $profile_rams]"
}
foreach inst $fft_rams x $ram_x {
  place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
}
foreach inst $profile_rams x $ram_x {
  place_macro -macro_name [$inst getName] -location [list $x 0] -orientation MX -exact
}

# keep-outs
set ram_keepout 20.0
foreach inst [macro_insts RM_IHPSG13_2P_512x32_c2_bm_bist] {
  add_keepout $inst $ram_keepout
}

# interface pins
# Every signal pin sits on the strip edge (south) at the interface corner,
# alternating Metal2 and Metal4, so that the top reaches them from the strip
# and no bank net needs the channels. The clock pin is at the corner end,
# where the top's branch arrives, with one free slot beside it.
set clock_x [expr {$bank_width - 2.88}]
place_port_row [get_ports clk] south {Metal4} $clock_x 0
set south_ports [concat \
  [get_ports rst_n] [get_ports scan_en] [get_ports test_mode] [port_bits scan_in] [port_bits scan_out] \
  [port_bits cfg_doppler] [port_bits cfg_scale] [port_bits cfg_ncs] [port_bits cfg_zones] \
  [port_bits cfg_group] [port_bits cfg_dstart] [port_bits cfg_threshold] \
  [get_ports bc_valid] [port_bits bc_ctrl] [port_bits bc_data] [port_bits bc_coef] \
  [get_ports res_valid] [port_bits res_data]]
place_port_row $south_ports south {Metal2 Metal4} [expr {$clock_x - 2.88}] -0.96

check_all_ports_placed
check_macros

# rows
cut_rows
remove_edge_rows

# scan flops
# The scan flops go in before the power grid, because scan_replace crashes on
# a database with power straps on this kit.
scan_replace

save_stage floorplan

# Bank floorplan: outline, four RAM rows, interface pins and keep-outs

source flow/scripts/setup.tcl
source flow/scripts/floorplan_util.tcl
source flow/scripts/checks.tcl
source flow/scripts/floorplan_sizes.tcl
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
# A RAM has every signal pin on its lower edge and blocks Metal1 to Metal4,
# so no pin edge may face another RAM. From the outer (north) edge down:
# FFT RAMs 0 and 1 face band N, FFT RAMs 2 and 3 face it from below, back to
# back with profile RAMs 0 and 1, which face band S, and profile RAMs 2 and 3
# face band S from the strip (south) edge. Every row starts at the west edge,
# and the column east of them joins the two bands at the pin corner.
set ram_master [lindex $macro_masters($design) 0]
set master [[ord::get_db] findMaster $ram_master]
set ram_width [um [$master getWidth]]
set ram_height [um [$master getHeight]]
set ram_rows [expr {int(ceil($ram_height / $row_height))}]
# The 40 um between the two RAMs of a row keep a Metal2 and Metal4 passage
# between the bands through the middle pair.
set ram_gap 40.32
set ram_x [list 0.0 [expr {ceil(($ram_width + $ram_gap) / $site_width - 1e-6) * $site_width}]]

set fft_rams [macro_insts $ram_master u_fftram*]
set profile_rams [macro_insts $ram_master u_profram*]
if {[llength $fft_rams] != 4 || [llength $profile_rams] != 4} {
  error "expected four FFT and four profile RAMs, found [llength $fft_rams] and [llength $profile_rams]"
}

# The back-to-back pair sits where the bands come out equal, band N taking
# the odd row, and its two RAMs stand one row pitch apart, 2.9 um back to back.
set north_y [expr {floor(($bank_height - $ram_height) / $row_height) * $row_height}]
set middle_y [expr {floor(($north_y - $ram_rows * $row_height) / 2 / $row_height) * $row_height}]
set upper_y [expr {$middle_y + $ram_rows * $row_height}]
foreach {rams y orientation} [list \
  [lrange $fft_rams 0 1] $north_y R0 \
  [lrange $fft_rams 2 3] $upper_y MX \
  [lrange $profile_rams 0 1] $middle_y R0 \
  [lrange $profile_rams 2 3] 0.0 MX] {
  foreach inst $rams x $ram_x {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  }
}

# keep-outs
set ram_keepout 20.0
foreach inst [macro_insts $ram_master] {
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
set pin_step 0.96
set pin_start [expr {$clock_x - 2.88}]

# The pin row must stay in the column east of the strip-edge RAMs, whose
# Metal2 and Metal4 blockage would cut its wires off.
set ram_east [expr {[lindex $ram_x end] + $ram_width + $ram_keepout}]
set pin_end [expr {$pin_start - ([llength $south_ports] - 1) * $pin_step}]
if {$pin_end < $ram_east} {
  error [format "the pin row reaches x %.2f um, west of the RAMs' keep-out at %.2f um" $pin_end $ram_east]
}
place_port_row $south_ports south {Metal2 Metal4} $pin_start -$pin_step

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

# Top floorplan: banks in the corners, symbol buffers in the strip, pins by interface

source release/1.3/flow/scripts/setup.tcl
source release/1.3/flow/scripts/floorplan_util.tcl
source release/1.3/flow/scripts/checks.tcl
source release/1.3/flow/scripts/floorplan_sizes.tcl
load_stage $build_dir/synth.v

# netlist clean-up
repair_ties
remove_buffers

# outline: two banks and a channel across, two banks and the strip up
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
make_grid_tracks
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# banks
# Each copy turns its interface corner, where clock and broadcast pins sit,
# toward the die centre.
set east_x [expr {$bank_width + $channel_width}]
set north_y [expr {$bank_height + $strip_height}]
foreach {name x y orientation} [list \
  u_bank0 0 $north_y R0 \
  u_bank1 $east_x $north_y MY \
  u_bank2 0 0 MX \
  u_bank3 $east_x 0 R180] {
  set banks [macro_insts prach_bank $name]
  if {[llength $banks] != 1} {
    error "bank instance $name not found"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# symbol buffers
# The four RAMs sit at the ends of the strip, so that its middle, where the
# banks bring their pins in from above and below, stays free for logic and
# wiring. Buffer A (RAMs 0 and 1) is the upper row, upright so that its pins
# face down into the capture band; buffer B is the lower row, mirrored to
# face up. RAM 0 of each buffer holds the low subcarriers and sits at the
# ingress (west), RAM 1 at the east end, so both are about equally far from
# the broadcast register at the die centre.
set ram_width 784.48
set ram_height 191.34
set ram_margin 40.32
set ram_x [list $ram_margin [expr {$die_width - $ram_margin - $ram_width}]]
set ram_x [lmap x $ram_x {expr {round($x / 0.48) * 0.48}}]
# The RAMs' and the banks' n-wells both reach their outlines and sit on
# different nets, so each RAM stands NW.b1's 1.8 um off its bank, rounded
# away from the bank to the row grid (3.78 um below, 5.22 um above).
# Abutting, or 1.44 um off, they broke NW.b1 and M2.b in the top's DRC
# (run s9).
set ram_separation 1.8
set upper_y [expr {floor(($north_y - $ram_height - $ram_separation) / 3.78 + 1e-6) * 3.78}]
set lower_y [expr {ceil(($bank_height + $ram_separation) / 3.78 - 1e-6) * 3.78}]
set rams [macro_insts RM_IHPSG13_1P_512x64_c2_bm_bist]
if {[llength $rams] != 4} {
  error "expected four symbol-buffer RAMs, found [llength $rams]"
}
foreach inst [lrange $rams 0 1] x $ram_x {
  place_macro -macro_name [$inst getName] -location [list $x $upper_y] -orientation R0 -exact
}
foreach inst [lrange $rams 2 3] x $ram_x {
  place_macro -macro_name [$inst getName] -location [list $x $lower_y] -orientation MX -exact
}

# keep-outs
foreach inst [macro_insts prach_bank] {
  add_keepout $inst 5.0
}
foreach inst $rams {
  add_keepout $inst 20.0
}

# pins
# Ingress enters on the west edge of the strip level with the capture band,
# reports leave on the east edge. The south pins fill the mouth of the lower
# channel on Metal2 and Metal4, with the clock in the middle of the channel.
set band_y [expr {round(($lower_y + $ram_height + $upper_y) / 2 / 0.42) * 0.42}]
set west_ports [concat \
  [get_ports rx_valid] [get_ports rx_ready] [get_ports rx_last] [port_bits rx_data] [port_bits scan_in]]
place_port_row $west_ports west {Metal3} [expr {$band_y - 27 * 0.84}] 0.84

set east_ports [concat \
  [get_ports rpt_valid] [get_ports rpt_ready] [port_bits rpt_data] [port_bits scan_out]]
place_port_row $east_ports east {Metal3} [expr {$band_y - 43 * 0.84}] 0.84

set south_ports [concat \
  [port_bits reg_wdata] [port_bits reg_addr] \
  [get_ports clk] [get_ports rst_n] [get_ports host_clk] [get_ports host_rst_n] \
  [get_ports scan_en] [get_ports test_mode] [get_ports reg_req] [get_ports reg_we] \
  [get_ports reg_ack] [port_bits reg_rdata]]
place_port_row $south_ports south {Metal2 Metal4} [expr {$bank_width + 0.48}] 0.48

check_all_ports_placed
check_macros

# rows
cut_rows
remove_edge_rows

# channels
# The channels are dead ends 40 um wide. The placer pulls the register
# port's logic after its south pins into the lower one, and logic at the
# channel's mouth cannot get its wires out past the bank pins there, so a
# placement blockage keeps the upper 350 um of the lower channel and the
# whole upper channel free of cells. The rows stay, since the power grid is
# laid out over the rows' extent.
set channel_x1 $bank_width
set channel_x2 [expr {$bank_width + $channel_width}]
create_blockage -region [list $channel_x1 [expr {$bank_height - 350.0}] $channel_x2 $bank_height]
create_blockage -region [list $channel_x1 $north_y $channel_x2 $die_height]
# Below that, a soft blockage keeps global placement out of the channel, and
# only legalization and repair may put cells there. The register port's logic
# then sits in the strip above the channel, 1 mm of buffered wire from its
# pins, with 8 ns input and 9 ns output budgets on host_clk. Left in the
# channel, it overflowed global route at the channel's foot (17 in run s11,
# 836 with its registers fixed in the channel).
create_blockage -region [list $channel_x1 0.0 $channel_x2 [expr {$bank_height - 350.0}]] -soft

# scan flops, before the power grid
scan_replace

save_stage floorplan

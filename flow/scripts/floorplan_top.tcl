# Top floorplan: banks in the corners, symbol buffers in the strip, pins by interface

source flow/scripts/setup.tcl
source flow/scripts/floorplan_util.tcl
source flow/scripts/checks.tcl
source flow/scripts/floorplan_sizes.tcl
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
# Each end of the strip holds a stack of four RAMs: RAMs 0 and 1 of each
# buffer at the west end, RAMs 2 and 3 at the east end, buffer A above the
# capture band and buffer B below it. A RAM has every signal pin on its lower
# edge and blocks Metal1 to Metal4, so no pin edge may face another RAM or a
# bank. Buffer A stays upright and buffer B is mirrored, every RAM with its
# back toward the nearer bank: RAM 0 of each buffer faces the capture band,
# the outer RAMs face a band of their own between the two of a buffer.
set ram_master [lindex $macro_masters($design) 0]
set master [[ord::get_db] findMaster $ram_master]
set ram_width [um [$master getWidth]]
set ram_height [um [$master getHeight]]
set ram_rows [expr {int(ceil($ram_height / $row_height))}]
set ram_keepout 7.56
set keepout_rows [expr {int(ceil($ram_keepout / $row_height - 1e-6))}]
set ram_margin 40.32
set ram_x [list $ram_margin [expr {$die_width - $ram_margin - $ram_width}]]
set ram_x [lmap x $ram_x {expr {round($x / $site_width) * $site_width}}]

# The RAMs' and the banks' n-wells both reach their outlines and sit on
# different nets, so each outer RAM stands NW.b1's 1.8 um off its bank,
# rounded away from the bank to the row grid (3.78 um below, 2.18 um above).
# Abutting, or 1.44 um off, they broke NW.b1 and M2.b in the top's DRC
# (run s9). The outer bands get eight rows of cells each and the capture band
# the rest.
set ram_separation 1.8
set outer_band_rows 8
set lower_row [expr {int(ceil(($bank_height + $ram_separation) / $row_height - 1e-6))}]
set upper_row [expr {int(floor(($north_y - $ram_height - $ram_separation) / $row_height + 1e-6))}]
set lower_inner_row [expr {$lower_row + $ram_rows + 2 * $keepout_rows + $outer_band_rows}]
set upper_inner_row [expr {$upper_row - 2 * $keepout_rows - $outer_band_rows - $ram_rows}]
set capture_rows [expr {$upper_inner_row - $lower_inner_row - $ram_rows - 2 * $keepout_rows}]
if {$capture_rows < $outer_band_rows} {
  error "the strip leaves $capture_rows rows for the capture band"
}

# RAM q of buffer A is g_ram[q], of buffer B g_ram[4 + q].
set rams [macro_insts $ram_master]
set ram_of {}
foreach inst $rams {
  if {[regexp {g_ram\\?\[(\d+)\\?\]} [$inst getName] - index]} {
    dict set ram_of $index $inst
  }
}
if {[llength $rams] != 8 || [dict size $ram_of] != 8} {
  error "expected eight symbol-buffer RAMs g_ram\[0\] to g_ram\[7\], found [lmap inst $rams {$inst getName}]"
}
foreach {index row orientation} [list \
  0 $upper_inner_row R0 1 $upper_row R0 2 $upper_inner_row R0 3 $upper_row R0 \
  4 $lower_inner_row MX 5 $lower_row MX 6 $lower_inner_row MX 7 $lower_row MX] {
  set inst [dict get $ram_of $index]
  set x [lindex $ram_x [expr {($index / 2) % 2}]]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$row * $row_height}]] \
    -orientation $orientation -exact
}

# keep-outs
foreach inst [macro_insts prach_bank] {
  add_keepout $inst 5.0
}
foreach inst $rams {
  add_keepout $inst $ram_keepout
}

# pins
# Ingress enters on the west edge of the strip level with the capture band,
# reports leave on the east edge. The south pins fill the mouth of the lower
# channel on Metal2 and Metal4, with the clock in the middle of the channel.
set capture_bottom [expr {$lower_inner_row * $row_height + $ram_height}]
set capture_top [expr {$upper_inner_row * $row_height}]
set band_y [expr {round(($capture_bottom + $capture_top) / 2 / 0.42) * 0.42}]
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

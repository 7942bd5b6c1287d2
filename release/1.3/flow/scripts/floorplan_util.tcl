# Floorplan helpers shared by both levels

# Routing tracks on the cell grid: 0.48 um across and 0.42 um up on Metal1 to
# Metal5, so that mirrored blocks keep their pins on the parent's tracks.
proc make_grid_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Keep-out around a placed macro, clipped to the core: a placement blockage
# tied to the instance, with the rows under it taken out so that no rail
# stub is left between neighbouring macros.
proc add_keepout {inst distance} {
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x1 [expr {max([um [$core xMin]], [um [$box xMin]] - $distance)}]
  set y1 [expr {max([um [$core yMin]], [um [$box yMin]] - $distance)}]
  set x2 [expr {min([um [$core xMax]], [um [$box xMax]] + $distance)}]
  set y2 [expr {min([um [$core yMax]], [um [$box yMax]] + $distance)}]
  create_blockage -region [list $x1 $y1 $x2 $y2] -inst [$inst getName]
  remove_row_sites $x1 $y1 $x2 $y2
}

# Cuts the sites inside a rectangle (um) out of every row that it touches.
# Pieces shorter than 20 sites are dropped too: they fit little and leave
# rail stubs that no strap reaches.
proc remove_row_sites {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set x1 [$block micronsToDbu $x1]
  set y1 [$block micronsToDbu $y1]
  set x2 [$block micronsToDbu $x2]
  set y2 [$block micronsToDbu $y2]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} continue
    set site [$row getSite]
    set pitch [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set y [lindex [$row getOrigin] 1]
    set left_sites [expr {max(0, ($x1 - [$box xMin]) / $pitch)}]
    set right_start [expr {[$box xMin] + (($x2 - [$box xMin] + $pitch - 1) / $pitch) * $pitch}]
    set right_sites [expr {max(0, ([$box xMax] - $right_start) / $pitch)}]
    set left_start [$box xMin]
    odb::dbRow_destroy $row
    if {$left_sites >= 20} {
      odb::dbRow_create $block ${name}_w $site $left_start $y $orient HORIZONTAL $left_sites $pitch
    }
    if {$right_sites >= 20} {
      odb::dbRow_create $block ${name}_e $site $right_start $y $orient HORIZONTAL $right_sites $pitch
    }
  }
}

# Port bits of one bus in index order.
proc port_bits {bus} {
  set names [lmap port [get_ports $bus\[*\]] {get_full_name $port}]
  return [get_ports [lsort -dictionary $names]]
}

# Places ports one after the other along an edge, on the given layers in turn,
# from position start (um along the edge) in steps of step.
proc place_port_row {ports edge layers start step} {
  set die [[ord::get_db_block] getDieArea]
  set index 0
  foreach port $ports {
    set name [get_full_name $port]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set position [expr {$start + $index * $step}]
    switch $edge {
      south { set location [list $position [um [$die yMin]]] ; set size {0.24 0.96} }
      north { set location [list $position [um [$die yMax]]] ; set size {0.24 0.96} }
      west  { set location [list [um [$die xMin]] $position] ; set size {0.96 0.24} }
      east  { set location [list [um [$die xMax]] $position] ; set size {0.96 0.24} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
}

# Every port must have been given a place above.
proc check_all_ports_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "ports without a place: $missing"
  }
}

# Tie cells shared by at most eight loads each, placed next to them.
proc repair_ties {} {
  foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 5 -max_fanout 8 $library/$cell/$pin
  }
}

# The followpin rail of a row on the outline would overhang it by half its
# width, so the first and last row of the core stay empty.
proc remove_edge_rows {} {
  set core [[ord::get_db_block] getCoreArea]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [$core yMin] || [$box yMax] == [$core yMax]} {
      odb::dbRow_destroy $row
    }
  }
}

# Spare cell clusters for metal-only ECOs
#
# Sourced by the global placement stage once the chains are stitched, so the
# spares stay out of scan. Each cluster is placed FIRM on the row grid, which
# every later legalization and ECO round keeps, and its gates and tie cells
# are dont_touch. Every input is tied low: the flop is held in reset, so a
# four-state simulation sees a known value on every spare output.

source flow/scripts/floorplan_sizes.tcl

set spare_block [ord::get_db_block]

# cluster mix, in two rows of about 20 um
set spare_rows {
  {dfrbpq_1 dfrbpq nand2_1 nand2 nor2_1 nor2 tielo tie0}
  {mux2_1 mux2 xor2_1 xor2 a21oi_1 a21oi inv_1 inv0 inv_1 inv1 buf_1 buf tielo tie1 tielo tie2}
}

# The kit's Liberty limits every output to a fanout of 8.
set spare_tie_fanout 6

# Every cell must have a cluster centre within 100 um, so that an ECO's new
# wires stay short. A cluster can land a row or two off its grid point, so
# the grid is drawn for 5 um less.
set spare_reach 100.0
set spare_margin 5.0

# Keep-out of a macro, as the floorplan drew it, in um
proc keepout_box {inst} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getInstance] ne $inst} continue
    set box [$blockage getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  error "[$inst getName] has no keep-out"
}

proc keepout_of {name} {
  return [keepout_box [[ord::get_db_block] findInst $name]]
}

# Regions where logic lives, from the floorplan's keep-outs: {x1 y1 x2 y2} in um
proc spare_regions {design} {
  if {$design eq "prach_bank"} {
    lassign [keepout_of u_fftram0.u_macro] - north_top
    lassign [keepout_of u_fftram1.u_macro] - - east
    lassign [keepout_of u_fftram2.u_macro] - - - north_bottom
    lassign [keepout_of u_profram0.u_macro] - south_top
    lassign [keepout_of u_profram2.u_macro] - - - south_bottom
    return [list \
      band_n [list 0.0 $north_bottom $::bank_width $north_top] \
      band_s [list 0.0 $south_bottom $::bank_width $south_top] \
      column_n [list $east $north_top $::bank_width $::bank_height] \
      column_middle [list $east $south_top $::bank_width $north_bottom] \
      column_s [list $east 0.0 $::bank_width $south_bottom]]
  }

  # The RAM stacks at each end of the strip, bottom to top, leave a margin
  # to the die edge and a band between each two RAMs.
  set strip_top [expr {$::bank_height + $::strip_height}]
  set centre [expr {$::die_width / 2}]
  set stacks {west {} east {}}
  foreach inst [macro_insts [lindex $::macro_masters($design) 0]] {
    set box [keepout_box $inst]
    dict lappend stacks [expr {[lindex $box 0] < $centre ? "west" : "east"}] $box
  }
  set regions {}
  dict for {end boxes} $stacks {
    set boxes [lsort -real -index 1 $boxes]
    lassign [lindex $boxes 0] x1 - x2
    if {$end eq "west"} {
      set margin [list 0.0 $x1]
      set span [list 0.0 $x2]
      set middle_west $x2
    } else {
      set margin [list $x2 $::die_width]
      set span [list $x1 $::die_width]
      set middle_east $x1
    }
    dict set regions ${end}_margin [list [lindex $margin 0] $::bank_height [lindex $margin 1] $strip_top]
    for {set index 1} {$index < [llength $boxes]} {incr index} {
      set bottom [lindex $boxes [expr {$index - 1}] 3]
      set top [lindex $boxes $index 1]
      dict set regions ${end}_band$index [list [lindex $span 0] $bottom [lindex $span 1] $top]
    }
  }
  dict set regions strip [list $middle_west $::bank_height $middle_east $strip_top]

  # The upper 350 um of the lower channel and the whole upper channel are
  # kept free for the bank pins' nets.
  set channel_top [expr {$::bank_height - 350.0}]
  dict set regions register_channel [list $::bank_width 0.0 [expr {$::bank_width + $::channel_width}] $channel_top]
  return $regions
}

# Fewest columns and rows of clusters over a region that keep its corners
# within reach of a centre
proc spare_grid {width height} {
  set reach [expr {$::spare_reach - $::spare_margin}]
  set best {}
  set fewest_rows [expr {int(floor($height / (2.0 * $reach))) + 1}]
  for {set rows $fewest_rows} {$rows < $fewest_rows + 8} {incr rows} {
    set half_pitch_y [expr {$height / (2.0 * $rows)}]
    set columns [expr {int(ceil($width / (2.0 * sqrt($reach ** 2 - $half_pitch_y ** 2))))}]
    set columns [expr {max($columns, 1)}]
    if {$best eq "" || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
      set best [list $columns $rows]
    }
  }
  return $best
}

# Cluster centres on each region's regular pitch, in um
proc spare_centres {design} {
  set centres {}
  dict for {region box} [spare_regions $design] {
    lassign $box x1 y1 x2 y2
    lassign [spare_grid [expr {$x2 - $x1}] [expr {$y2 - $y1}]] columns rows
    set pitch_x [expr {($x2 - $x1) / $columns}]
    set pitch_y [expr {($y2 - $y1) / $rows}]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend centres [list $region [expr {$x1 + ($column + 0.5) * $pitch_x}] [expr {$y1 + ($row + 0.5) * $pitch_y}]]
      }
    }
  }
  return $centres
}

proc spare_master {cell} {
  return [[ord::get_db] findMaster sg13g2_$cell]
}

proc spare_width {} {
  set widest 0
  foreach row $::spare_rows {
    set width 0
    foreach {cell role} $row {
      incr width [[spare_master $cell] getWidth]
    }
    set widest [expr {max($widest, $width)}]
  }
  return $widest
}

# A site run [x1, x2) at row bottom y that rows cover and no hard blockage or
# macro touches
proc spare_site_free {x1 x2 y} {
  set block $::spare_block
  set covered 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x1 && [$box xMax] >= $x2} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    return 0
  }
  set y2 [expr {$y + [$block micronsToDbu $::row_height]}]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y < [$box yMax]} {
      return 0
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y < [$box yMax]} {
      return 0
    }
  }
  return 1
}

# Lower-left corner of the free two-row footprint nearest to a centre, in dbu
proc spare_origin {x y} {
  set block $::spare_block
  set site [$block micronsToDbu $::site_width]
  set height [$block micronsToDbu $::row_height]
  set width [spare_width]
  set x0 [expr {round(([$block micronsToDbu $x] - $width / 2.0) / $site) * $site}]
  set y0 [expr {round(([$block micronsToDbu $y] - $height) / double($height)) * $height}]
  set offsets {}
  for {set rows -8} {$rows <= 8} {incr rows} {
    for {set sites -120} {$sites <= 120} {incr sites 4} {
      set dx [expr {$sites * $site}]
      set dy [expr {2 * $rows * $height}]
      lappend offsets [list [expr {hypot($dx, $dy)}] $dx $dy]
    }
  }
  foreach offset [lsort -real -index 0 $offsets] {
    lassign $offset - dx dy
    set cx [expr {$x0 + $dx}]
    set cy [expr {$y0 + $dy}]
    if {[spare_site_free $cx [expr {$cx + $width}] $cy] &&
        [spare_site_free $cx [expr {$cx + $width}] [expr {$cy + $height}]]} {
      return [list $cx $cy]
    }
  }
  error "no free site for a spare cluster near ($x, $y) um"
}

proc spare_orient {y} {
  foreach row [$::spare_block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [$row getOrient]
    }
  }
  error "no row at [um $y] um"
}

# Places one cluster and ties its inputs; returns its instances.
proc place_spare_cluster {prefix x y} {
  set block $::spare_block
  set height [$block micronsToDbu $::row_height]
  set insts {}
  set row_y $y
  foreach row $::spare_rows {
    set cx $x
    foreach {cell role} $row {
      set inst [odb::dbInst_create $block [spare_master $cell] ${prefix}_$role]
      $inst setOrient [spare_orient $row_y]
      $inst setLocation $cx $row_y
      $inst setPlacementStatus FIRM
      incr cx [[$inst getMaster] getWidth]
      lappend insts $inst
    }
    incr row_y $height
  }

  # A tie net named like its cell leaves sign-off's extraction check
  # without the net's parasitics, since the SPEF name map then holds the
  # name twice.
  set ties {}
  foreach inst $insts {
    if {[[$inst getMaster] getName] ne "sg13g2_tielo"} continue
    set net [odb::dbNet_create $block [$inst getName]_low]
    [$inst findITerm L_LO] connect $net
    lappend ties $net
  }
  set tie 0
  set loads 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
      if {$loads == $::spare_tie_fanout} {
        incr tie
        set loads 0
      }
      $iterm connect [lindex $ties $tie]
      incr loads
    }
  }
  return $insts
}

set spare_insts {}
set cluster 0
foreach centre [spare_centres $design] {
  lassign $centre region x y
  lassign [spare_origin $x $y] origin_x origin_y
  set prefix [format "spare_c%02d" $cluster]
  lappend spare_insts {*}[place_spare_cluster $prefix $origin_x $origin_y]
  puts [format "spare cluster %s in %s at (%.2f, %.2f) um" $prefix $region [um $origin_x] [um $origin_y]]
  incr cluster
}
global_connect

# Repair and resizing leave the gates and ties alone. The flops stay free of
# dont_touch, because the tree builder stops on a dont_touch flop; they have
# no timing path, and FIRM keeps them in place.
foreach inst $spare_insts {
  if {[[$inst getMaster] getName] ne "sg13g2_dfrbpq_1"} {
    $inst setDoNotTouch 1
  }
}
foreach net [$spare_block getNets] {
  if {[string match spare_c* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "spare cells: $cluster clusters, [llength $spare_insts] cells"

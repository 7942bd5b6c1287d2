# Holds a placed database to the floorplan and scan targets of its level
# usage: DATABASE=... DESIGN=... SDC_FILE=... openroad -exit scripts/check_floorplan.tcl
#
# Prints one line per item and exits with 1 on any miss, and on anything that
# can't be read or checked.

set misses 0
proc result {ok item detail} {
  if {!$ok} {
    incr ::misses
  }
  puts [format "%-4s %-28s %s" [expr {$ok ? "ok" : "MISS"}] $item $detail]
}

foreach name {DATABASE DESIGN SDC_FILE} {
  if {![info exists ::env($name)]} {
    puts "MISS could not run: $name is not set"
    exit 1
  }
}
set database $::env(DATABASE)
set design $::env(DESIGN)
set sdc $::env(SDC_FILE)

# Planned figures of each level
#
# Utilization is standard-cell plus macro area over core area. The bank must
# reach 56% routed, within half a point. The clock tree, hold and timing
# repairs grew the grade's placed standard-cell area by 12% (380,178 to
# 425,916 um2, run g1), so the placed bank may hold at most
# (0.565 x core - macros) / 1.12 of standard cells. The top has no utilization target, so its placed cells are
# held to the rows' placement density.
set plan [dict create \
  prach_bank [dict create \
    max_layer Metal5 supply_layer TopMetal1 routed_utilization 0.56 routed_tolerance 0.005 growth 1.12 \
    macros {
      {u_fftram[01].*} {R0 north 20.0}
      {u_fftram[23].*} {MX inner 20.0}
      {u_profram[01].*} {R0 inner 20.0}
      {u_profram[23].*} {MX south 20.0}
    } \
    pin_band 37.8 \
    ports {
      {clk rst_n scan_en test_mode scan_in* scan_out* cfg_* bc_* res_*} {south {Metal2 Metal4}}
    } \
    chains {clk {0 1 2 3}}] \
  prach_top [dict create \
    max_layer TopMetal1 supply_layer TopMetal2 row_density 0.60 \
    macros {
      u_bank0 {R0 north 5.0}
      u_bank1 {MY north 5.0}
      u_bank2 {MX south 5.0}
      u_bank3 {R180 south 5.0}
      {*symbuf.g_ram*[0-3]*.u_ram*} {R0 inner 7.56}
      {*symbuf.g_ram*[4-7]*.u_ram*} {MX inner 7.56}
    } \
    pin_band 15.12 \
    ram_separation 1.8 \
    ports {
      {rx_* scan_in*} {west {Metal3}}
      {rpt_* scan_out*} {east {Metal3}}
      {clk rst_n host_clk host_rst_n reg_* scan_en test_mode} {south {Metal2 Metal4}}
    } \
    chains {clk {16 17 18 19} host_clk {20}}]]
set max_chain_length 1500

if {[catch {
  if {![dict exists $plan $design]} {
    error "no plan for design $design"
  }
  set plan [dict get $plan $design]
  set ::env(DESIGN) $design
  if {![info exists ::env(NUM_CORES)]} {
    set ::env(NUM_CORES) 4
  }
  source flow/scripts/setup.tcl
  read_db $database
  read_sdc $sdc
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
} error]} {
  puts "MISS could not read the design: $error"
  exit 1
}

proc box_um {box} {
  return [format "(%.2f %.2f) (%.2f %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Each item runs on its own, so that one that can't run is a miss and the
# rest still report.
proc check {item body} {
  if {[catch {uplevel 1 $body} error]} {
    result 0 $item "could not check: $error"
  }
}

# macros, standard cells and rows
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {![[$inst getMaster] isFiller]} {
    lappend cells $inst
  }
}

# Outline from the shared sizes: the bank, or the four banks with the
# channels and the strip between them
check outline {
  source flow/scripts/floorplan_sizes.tcl
  set faults {}
  if {$design eq "prach_bank"} {
    set planned_width $bank_width
    set planned_height $bank_height
  } else {
    set planned_width $die_width
    set planned_height $die_height
    set gaps {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] ne "prach_bank"} continue
      set box [$inst getBBox]
      if {abs([um [$box getDX]] - $bank_width) > 0.001 || abs([um [$box getDY]] - $bank_height) > 0.001} {
        lappend faults "[$inst getName] is [um [$box getDX]] x [um [$box getDY]] um"
      }
      dict lappend gaps [expr {[$box yMin] == [$die yMin] ? "south" : "north"}] [$box xMin] [$box xMax]
    }
    dict for {side edges} $gaps {
      set edges [lsort -integer $edges]
      if {[llength $edges] != 4} {
        lappend faults "[expr {[llength $edges] / 2}] banks on the $side side"
        continue
      }
      set channel [um [expr {[lindex $edges 2] - [lindex $edges 1]}]]
      if {$channel > 40.0 || abs($channel - $channel_width) > 0.001} {
        lappend faults [format "%s channel %.2f um, planned %.2f and at most 40" $side $channel $channel_width]
      }
    }
  }
  set width [um [$die dx]]
  set height [um [$die dy]]
  if {abs($width - $planned_width) > 0.001 || abs($height - $planned_height) > 0.001} {
    lappend faults [format "die %.2f x %.2f um, planned %.2f x %.2f" $width $height $planned_width $planned_height]
  }
  if {[$core dx] != [$die dx] || [$core dy] != [$die dy]} {
    lappend faults "core differs from the die"
  }
  result [expr {[llength $faults] == 0}] outline \
    [expr {[llength $faults] ? [join $faults ", "] : [format "%.2f x %.2f um (aspect %.2f)" $width $height [expr {$width / $height}]]}]
}

check utilization {
  set cell_area 0
  set macro_area 0
  foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  if {[dict exists $plan routed_utilization]} {
    set routed_max [expr {[dict get $plan routed_utilization] + [dict get $plan routed_tolerance]}]
    set bound [expr {($routed_max * $core_area - $macro_area) / [dict get $plan growth] / $core_area \
      + $macro_area / $core_area}]
    result [expr {$utilization <= $bound}] utilization [format "%.1f%% placed, bound %.1f%% for at most %.1f%% routed (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
      [expr {100 * $utilization}] [expr {100 * $bound}] [expr {100 * $routed_max}] \
      [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]
  } else {
    set row_area 0
    foreach row [$block getRows] {
      set row_area [expr {$row_area + double([[$row getBBox] dx]) * [[$row getBBox] dy]}]
    }
    set density [expr {$cell_area / $row_area}]
    set bound [dict get $plan row_density]
    result [expr {$density <= $bound}] utilization [format "%.1f%% of core, cells fill %.1f%% of the rows, bound %.0f%%" \
      [expr {100 * $utilization}] [expr {100 * $density}] [expr {100 * $bound}]]
  }
}

# Macros: planned orientation and edge, on the grid, inside the core, apart,
# fixed, and each with its keep-out.
set placed_macros {}
set macro_keepouts {}
dict for {pattern expected} [dict get $plan macros] {
  lassign $expected orientation edge keepout
  check "macro $pattern" {
    set found {}
    foreach inst $macros {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] == 0} {
      error "no macro matches"
    }
    foreach inst $found {
      set name [$inst getName]
      lappend placed_macros $inst
      set box [$inst getBBox]
      set faults {}
      if {[$inst getOrient] ne $orientation} {
        lappend faults "orientation [$inst getOrient], planned $orientation"
      }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "not fixed"
      }
      set near [expr {10 * $dbu}]
      switch $edge {
        north { set on_edge [expr {[$core yMax] - [$box yMax] < $near}] }
        south { set on_edge [expr {[$box yMin] - [$core yMin] < $near}] }
        inner { set on_edge [expr {[$box yMin] > [$core yMin] + $near && [$box yMax] < [$core yMax] - $near}] }
      }
      if {!$on_edge} {
        lappend faults [expr {$edge eq "inner" ? "on an edge of the core" : "not on the $edge edge"}]
      }
      if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "outside the core"
      }
      if {([$box xMin] - [$core xMin]) % round(0.48 * $dbu) != 0 || ([$box yMin] - [$core yMin]) % round(3.78 * $dbu) != 0} {
        lappend faults "off the 0.48 x 3.78 um grid"
      }
      foreach other $macros {
        if {$other ne $inst && [overlaps [rect $box] [rect [$other getBBox]]]} {
          lappend faults "overlaps [$other getName]"
        }
      }
      dict set macro_keepouts $inst $keepout
      set wanted [list \
        [expr {max([$core xMin], [$box xMin] - round($keepout * $dbu))}] \
        [expr {max([$core yMin], [$box yMin] - round($keepout * $dbu))}] \
        [expr {min([$core xMax], [$box xMax] + round($keepout * $dbu))}] \
        [expr {min([$core yMax], [$box yMax] + round($keepout * $dbu))}]]
      set covered 0
      foreach blockage [$block getBlockages] {
        if {[$blockage getInstance] ne $inst} continue
        lassign [rect [$blockage getBBox]] x1 y1 x2 y2
        lassign $wanted wx1 wy1 wx2 wy2
        if {$x1 <= $wx1 && $y1 <= $wy1 && $x2 >= $wx2 && $y2 >= $wy2} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend faults "no keep-out of $keepout um"
      }
      foreach row [$block getRows] {
        if {[overlaps $wanted [rect [$row getBBox]]]} {
          lappend faults "row [$row getName] inside the keep-out"
          break
        }
      }
      set intruders 0
      foreach cell $cells {
        if {[overlaps $wanted [rect [$cell getBBox]]]} {
          incr intruders
        }
      }
      if {$intruders > 0} {
        lappend faults "$intruders cells inside the keep-out"
      }
      result [expr {[llength $faults] == 0}] "macro $name" \
        [expr {[llength $faults] ? [join $faults ", "] : "[$inst getOrient] at [box_um $box], $edge, keep-out $keepout um"}]
    }
  }
}
# Pin edges face rows
#
# A macro's signal pins lie along one edge, and the macro blocks the layers
# below Metal5, so every pin edge must face a band of standard-cell rows
# inside the core: past the keep-out, pin_band deep across the pins' span,
# with no other macro in between. A pin edge that faces the core's edge or
# another macro's back fails, as does one in front of too few rows.
proc pin_side {inst} {
  set box [$inst getBBox]
  set near [[ord::get_db_block] micronsToDbu 0.5]
  set counts {south 0 north 0 west 0 east 0}
  set spans {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    foreach {side distance low high} [list \
      south [expr {[$pin yMin] - [$box yMin]}] [$pin xMin] [$pin xMax] \
      north [expr {[$box yMax] - [$pin yMax]}] [$pin xMin] [$pin xMax] \
      west [expr {[$pin xMin] - [$box xMin]}] [$pin yMin] [$pin yMax] \
      east [expr {[$box xMax] - [$pin xMax]}] [$pin yMin] [$pin yMax]] {
      if {$distance > $near} continue
      dict incr counts $side
      if {[dict exists $spans $side]} {
        lassign [dict get $spans $side] first last
        dict set spans $side [list [expr {min($first, $low)}] [expr {max($last, $high)}]]
      } else {
        dict set spans $side [list $low $high]
      }
    }
  }
  set side [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  if {[dict get $counts $side] == 0} {
    error "no signal pin on an edge of [$inst getName]"
  }
  return [list $side [dict get $counts $side] {*}[dict get $spans $side]]
}

set row_pitch [$block micronsToDbu 3.78]
set band_depth [$block micronsToDbu [dict get $plan pin_band]]
foreach inst $macros {
  if {![dict exists $macro_keepouts $inst]} continue
  set name [$inst getName]
  check "pin edge $name" {
    lassign [pin_side $inst] side pins low high
    set box [$inst getBBox]
    set keepout [$block micronsToDbu [dict get $macro_keepouts $inst]]

    # keep-out and band in front of the pins, the band on whole rows
    switch $side {
      south {
        set edge [$box yMin]
        set band_far [expr {[$core yMin] + (($edge - $keepout - [$core yMin]) / $row_pitch) * $row_pitch}]
        set front [list $low [expr {$band_far - $band_depth}] $high $edge]
        set band [list $low [expr {$band_far - $band_depth}] $high $band_far]
      }
      north {
        set edge [$box yMax]
        set offset [expr {$edge + $keepout - [$core yMin]}]
        set band_near [expr {[$core yMin] + (($offset + $row_pitch - 1) / $row_pitch) * $row_pitch}]
        set front [list $low $edge $high [expr {$band_near + $band_depth}]]
        set band [list $low $band_near $high [expr {$band_near + $band_depth}]]
      }
      west {
        set edge [$box xMin]
        set front [list [expr {$edge - $keepout - $band_depth}] $low $edge $high]
        set band [list [expr {$edge - $keepout - $band_depth}] $low [expr {$edge - $keepout}] $high]
      }
      east {
        set edge [$box xMax]
        set front [list $edge $low [expr {$edge + $keepout + $band_depth}] $high]
        set band [list [expr {$edge + $keepout}] $low [expr {$edge + $keepout + $band_depth}] $high]
      }
    }

    set faults {}
    lassign $front x1 y1 x2 y2
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
      lappend faults "faces the core's edge"
    }
    foreach other $macros {
      if {$other ne $inst && [overlaps $front [rect [$other getBBox]]]} {
        lappend faults "faces [$other getName]"
      }
    }
    lassign $band x1 y1 x2 y2
    set band_area [expr {double($x2 - $x1) * ($y2 - $y1)}]
    set row_area 0.0
    foreach row [$block getRows] {
      lassign [rect [$row getBBox]] rx1 ry1 rx2 ry2
      set dx [expr {min($x2, $rx2) - max($x1, $rx1)}]
      set dy [expr {min($y2, $ry2) - max($y1, $ry1)}]
      if {$dx > 0 && $dy > 0} {
        set row_area [expr {$row_area + double($dx) * $dy}]
      }
    }
    set covered [expr {$band_area > 0 ? $row_area / $band_area : 0.0}]
    if {$covered < 0.9} {
      lappend faults [format "rows cover %.0f%% of the %.1f um band in front" [expr {100 * $covered}] [um $band_depth]]
    }
    result [expr {[llength $faults] == 0}] "pin edge $name" [format "%d pins on the %s edge (%s), %s" \
      $pins $side [$inst getOrient] [expr {[llength $faults] ? [join $faults ", "] : \
      [format "rows cover %.0f%% of the %.1f um band past the keep-out" [expr {100 * $covered}] [um $band_depth]]}]]
  }
}

# Strip RAMs stand NW.b1's distance off the banks above and below them.
if {[dict exists $plan ram_separation]} {
  check "RAM separation" {
    set separation [dict get $plan ram_separation]
    set rams [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] *symbuf*u_ram*]
    if {[llength $rams] == 0} {
      error "no strip RAM"
    }
    set nearest ""
    set faults {}
    foreach name $rams {
      lassign [rect [[$block findInst $name] getBBox]] x1 y1 x2 y2
      foreach bank $macros {
        if {[[$bank getMaster] getName] ne "prach_bank"} continue
        lassign [rect [$bank getBBox]] bx1 by1 bx2 by2
        if {$bx2 <= $x1 || $bx1 >= $x2} continue
        set gap [expr {max($by1 - $y2, $y1 - $by2) / double($dbu)}]
        if {$nearest eq "" || $gap < $nearest} {
          set nearest $gap
        }
        if {$gap < $separation - 1e-6} {
          lappend faults [format "%s %.3f um from %s" $name $gap [$bank getName]]
        }
      }
    }
    if {$nearest eq ""} {
      error "no bank beside a strip RAM"
    }
    result [expr {[llength $faults] == 0}] "RAM separation" \
      [expr {[llength $faults] ? [join $faults ", "] : [format "nearest %.3f um, at least %.1f um" $nearest $separation]}]
  }
}
check "macros all planned" {
  set unplanned {}
  foreach inst $macros {
    if {$inst ni $placed_macros} {
      lappend unplanned [$inst getName]
    }
  }
  result [expr {[llength $unplanned] == 0}] "macros all planned" \
    [expr {[llength $unplanned] ? "not in the plan: $unplanned" : "[llength $macros] macros"}]
}

# Ports on their planned edge and layer, supply pins on the supply layer
proc pin_edge {box die} {
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set best ""
  foreach {edge distance} $distances {
    if {$best eq "" || $distance < $nearest} {
      set best $edge
      set nearest $distance
    }
  }
  return $best
}

dict for {patterns expected} [dict get $plan ports] {
  lassign $expected edge layers
  check "ports $patterns" {
    set count 0
    set faults {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set match 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set match 1
        }
      }
      if {!$match} continue
      incr count
      set bpins [$bterm getBPins]
      if {[llength $bpins] == 0} {
        lappend faults "$name has no pin"
        continue
      }
      foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
          set layer [[$box getTechLayer] getName]
          set side [pin_edge $box $die]
          if {$side ne $edge || $layer ni $layers} {
            lappend faults "$name on $side $layer"
          }
        }
      }
    }
    if {$count == 0} {
      error "no port matches"
    }
    result [expr {[llength $faults] == 0}] "ports $edge" \
      [expr {[llength $faults] ? "[llength $faults] off plan: [lrange $faults 0 7]" : "$count ports on $edge, [join $layers /]: $patterns"}]
  }
}

check "ports all planned" {
  set unplanned {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set match 0
    foreach patterns [dict keys [dict get $plan ports]] {
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          set match 1
        }
      }
    }
    if {!$match} {
      lappend unplanned [$bterm getName]
    }
  }
  result [expr {[llength $unplanned] == 0}] "ports all planned" \
    [expr {[llength $unplanned] ? "not in the plan: $unplanned" : "every signal port has a planned edge"}]
}

# The bank's clock pin is the one nearest its interface corner (south-east),
# where the top's branch arrives.
if {$design eq "prach_bank"} {
  check "clock pin at the corner" {
    set clock_x [[[$block findBTerm clk] getBBox] xMax]
    set nearer {}
    foreach bterm [$block getBTerms] {
      if {[[$bterm getNet] getSigType] in {POWER GROUND} || [$bterm getName] eq "clk"} continue
      if {[[$bterm getBBox] xMax] >= $clock_x} {
        lappend nearer [$bterm getName]
      }
    }
    result [expr {[llength $nearer] == 0}] "clock pin at the corner" \
      [expr {[llength $nearer] ? "nearer the corner: [lrange $nearer 0 7]" : [format "clk at x %.2f um, the east end of the pin row" [um $clock_x]]}]
  }
}

check "supply pins" {
  set supply_layer [dict get $plan supply_layer]
  set faults {}
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
      lappend faults "$net has no pin"
      continue
    }
    set boxes 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr boxes
        if {[[$box getTechLayer] getName] ne $supply_layer} {
          lappend faults "$net on [[$box getTechLayer] getName]"
        }
      }
    }
    if {$boxes == 0} {
      lappend faults "$net has no shape"
    }
  }
  result [expr {[llength $faults] == 0}] "supply pins" \
    [expr {[llength $faults] ? [join [lsort -unique $faults] ", "] : "VDD and VSS on $supply_layer"}]
}

# Routing layers
check "routing layers" {
  set max_level [$block getMaxRoutingLayer]
  set min_level [$block getMinRoutingLayer]
  set max_layer ""
  set min_layer ""
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getRoutingLevel] == $max_level} { set max_layer [$layer getName] }
    if {[$layer getRoutingLevel] == $min_level} { set min_layer [$layer getName] }
  }
  set expected [dict get $plan max_layer]
  result [expr {$max_layer eq $expected && $min_layer eq "Metal2"}] "routing layers" \
    "signals on $min_layer to $max_layer, planned Metal2 to $expected"
}

# Scan chains, traced from each scan input through buffers to the scan output
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {*_buf_*} $master] || [string match {*_inv_*} $master] || [string match {*dlygate*} $master]}]
}

# Scan data pins and ports that a net reaches through buffers and inverters.
proc scan_reach {net} {
  set pins {}
  set ports {}
  set todo [list $net]
  set seen {}
  while {[llength $todo] > 0} {
    set todo [lassign $todo net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend pins $iterm
      } elseif {[is_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      }
    }
  }
  return [list $pins $ports]
}

proc flop_clock {inst} {
  set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name==CLK"] clocks]
  return [lsort -unique [lmap clock $clocks {get_full_name $clock}]]
}

# Spare flops stay out of scan, tied and unclocked.
set scan_flops {}
set other_flops {}
set spare_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match *_sdf* $master]} {
    dict set scan_flops $inst 1
  } elseif {[string match *_df* $master] && [regexp {^spare_c\d+_dfrbpq$} [$inst getName]]} {
    incr spare_flops
  } elseif {[string match *_df* $master]} {
    lappend other_flops [$inst getName]
  }
}
check "scan flops" {
  result [expr {[llength $other_flops] == 0}] "full scan" \
    [expr {[llength $other_flops] ? "[llength $other_flops] flops without scan: [lrange $other_flops 0 4]" : "[dict size $scan_flops] scan flops, $spare_flops spare flops, no other flip-flop"}]
}

set on_chain {}
dict for {clock bits} [dict get $plan chains] {
  foreach bit $bits {
    check "chain scan_in\[$bit\]" {
      set port [$block findBTerm "scan_in\[$bit\]"]
      if {$port eq "NULL"} {
        error "no port scan_in\[$bit\]"
      }
      lassign [scan_reach [$port getNet]] pins ports
      set length 0
      set clocks {}
      set last ""
      set faults {}
      while {1} {
        if {[llength $ports] > 0 && [llength $pins] == 0} break
        if {[llength $pins] != 1} {
          lappend faults "[llength $pins] scan inputs after [expr {$last eq {} ? "scan_in\[$bit\]" : [$last getName]}]"
          break
        }
        set inst [[lindex $pins 0] getInst]
        if {[dict exists $on_chain $inst]} {
          lappend faults "[$inst getName] is on two chains or in a loop"
          break
        }
        dict set on_chain $inst 1
        incr length
        set clocks [lsort -unique [concat $clocks [flop_clock $inst]]]
        set last $inst
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
          lappend faults "[$inst getName] Q is open"
          break
        }
        lassign [scan_reach [$q getNet]] pins ports
        set ports [lsearch -all -inline $ports scan_out*]
      }
      if {[llength $faults] == 0 && $ports ne [list "scan_out\[$bit\]"]} {
        lappend faults "ends on $ports, not scan_out\[$bit\]"
      }
      if {$clocks ne [list $clock]} {
        lappend faults "clocks $clocks, planned $clock"
      }
      if {$length > $max_chain_length} {
        lappend faults "$length flops, more than $max_chain_length"
      }
      if {$last ne "" && [string match *.meta* [$last getName]]} {
        lappend faults "ends on synchronizer stage [$last getName]"
      }
      result [expr {[llength $faults] == 0}] "chain scan_in\[$bit\]" \
        [expr {[llength $faults] ? [join $faults ", "] : "$length flops on $clock to scan_out\[$bit\]"}]
    }
  }
}
check "chains cover every flop" {
  set missing [expr {[dict size $scan_flops] - [dict size $on_chain]}]
  set planned 0
  dict for {clock bits} [dict get $plan chains] {
    incr planned [llength $bits]
  }
  result [expr {$missing == 0}] "chains cover every flop" "$planned chains, [dict size $on_chain] of [dict size $scan_flops] scan flops stitched"
}

puts [expr {$misses ? "floorplan check: $misses misses" : "floorplan check: all items met"}]
exit [expr {$misses ? 1 : 0}]

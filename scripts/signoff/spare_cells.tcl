# Spare clusters of a level's final database against the placement that made them
# usage: LEVEL=prach_bank|prach_top openroad -no_init -no_splash -exit scripts/signoff/spare_cells.tcl
#   (BUILD for the build folder, DATABASE, REFERENCE and REPORT to override the final database, the
#   placement and the report, TABLE for an ECO's table of used spares and moved pins)

set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/${level}_135/eco/final.odb"}]
set reference [expr {[info exists ::env(REFERENCE)] ? $::env(REFERENCE) : "$build/${level}_135/place_global.odb"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build/signoff/spare_cells_${level}_135.rpt"}]
set table [expr {[info exists ::env(TABLE)] ? $::env(TABLE) : ""}]

# the roles of one cluster
set cluster_roles {dfrbpq nand2 nor2 tie0 mux2 xor2 a21oi inv0 inv1 buf tie1 tie2}
set flop_role dfrbpq

set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "MISS spare_cells $::level: $text"
}

proc load {path} {
  if {![file readable $path]} {
    miss "cannot read $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} error]} {
    miss "cannot load $path: $error"
    exit 1
  }
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $::level} {
    miss "$path holds [$block getName], not $::level"
    exit 1
  }
  return $block
}

proc spares {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_c(\d+)_(\w+)$} [$inst getName] - cluster role]} {
      set cluster [scan $cluster %d]
      dict set found [$inst getName] [list $cluster $role $inst]
    }
  }
  return $found
}

proc um {block dbu} {
  return [expr {double($dbu) / [$block getDbUnitsPerMicron]}]
}

proc signal_iterms {inst direction} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq $direction} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# ECO table: kind, instance, cluster, cell, function, signal, connections
set used {}
set moves {}
if {$table ne ""} {
  if {![file readable $table]} {
    miss "cannot read $table"
    exit 1
  }
  set in [open $table]
  foreach line [split [read $in] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "kind,*" $line]} continue
    if {![regexp {^(spare|move),([^,]+),([^,]*),([^,]+),([^,]*),("[^"]*"|[^,]*),(.+)$} $line \
        -> kind name cluster cell function signal connections]} {
      miss "cannot read line of $table: $line"
      continue
    }
    set pins {}
    foreach connection [split $connections " "] {
      lassign [split $connection =] pin net
      dict set pins $pin $net
    }
    if {$kind eq "move"} {
      lappend moves [list $name $cell $pins]
    } elseif {[dict exists $used $name]} {
      miss "$name is listed twice in $table"
    } else {
      dict set used $name [list $cluster $cell $function [string trim $signal \"] $pins]
    }
  }
  close $in
}

# a listed cell's master and the nets of its listed pins
proc check_listed {name inst cell pins} {
  if {[[$inst getMaster] getName] ne $cell} {
    miss "$name is [[$inst getMaster] getName], listed as $cell"
  }
  dict for {pin_name net_name} $pins {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      miss "$name has no pin $pin_name"
    } elseif {[$iterm getNet] eq "NULL"} {
      miss "$name/$pin_name is open, listed on $net_name"
    } elseif {[[$iterm getNet] getName] ne $net_name} {
      miss "$name/$pin_name is on [[$iterm getNet] getName], listed on $net_name"
    }
  }
}

set placed [load $reference]
set block [load $database]
set placed_spares [spares $placed]
set final_spares [spares $block]

if {[dict size $placed_spares] == 0} {
  miss "$reference holds no spare cells"
  exit 1
}

# complete clusters
set clusters {}
dict for {name info} $placed_spares {
  lassign $info cluster role
  dict lappend clusters $cluster $role
}
dict for {cluster roles} $clusters {
  if {[lsort $roles] ne [lsort $cluster_roles]} {
    miss "cluster c$cluster holds {[lsort $roles]}, not the full mix"
  }
}

# present and unmoved
dict for {name info} $placed_spares {
  set before [lindex $info 2]
  if {![dict exists $final_spares $name]} {
    miss "$name is missing"
    continue
  }
  set after [lindex [dict get $final_spares $name] 2]
  set master [[$after getMaster] getName]
  if {$master ne [[$before getMaster] getName]} {
    miss "$name is $master, placed as [[$before getMaster] getName]"
  }
  set was [$before getBBox]
  set now [$after getBBox]
  if {[$was xMin] != [$now xMin] || [$was yMin] != [$now yMin] || [$before getOrient] ne [$after getOrient]} {
    miss [format "%s moved from (%.2f, %.2f) %s to (%.2f, %.2f) %s" $name \
      [um $block [$was xMin]] [um $block [$was yMin]] [$before getOrient] \
      [um $block [$now xMin]] [um $block [$now yMin]] [$after getOrient]]
  }
  if {[$after getPlacementStatus] ne "FIRM"} {
    miss "$name is [$after getPlacementStatus], not FIRM"
  }
}
dict for {name info} $final_spares {
  if {![dict exists $placed_spares $name]} {
    miss "$name was not placed with the spares"
  }
}

# used spares as the table lists them
dict for {name row} $used {
  lassign $row cluster cell function signal pins
  if {![dict exists $placed_spares $name]} {
    miss "$name of $table is not a spare of $reference"
    continue
  }
  if {[lindex [dict get $placed_spares $name] 0] != $cluster} {
    miss "$name is listed in cluster $cluster of $table"
  }
  if {![dict exists $final_spares $name]} continue
  set inst [lindex [dict get $final_spares $name] 2]
  check_listed $name $inst $cell $pins
}

# moved pins
foreach move $moves {
  lassign $move name cell pins
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    miss "$name of $table is missing"
    continue
  }
  check_listed $name $inst $cell $pins
}

# tied and unloaded, except the pins that the table lists
dict for {name info} $final_spares {
  lassign $info cluster role inst
  if {![dict exists $placed_spares $name]} continue
  set prefix [format "spare_c%02d_" $cluster]
  set listed [expr {[dict exists $used $name] ? [lindex [dict get $used $name] 4] : {}}]
  if {$role ne $flop_role && ![$inst isDoNotTouch]} {
    miss "$name is not dont_touch"
  }
  set faults [llength $misses]

  foreach iterm [signal_iterms $inst INPUT] {
    if {[dict exists $listed [[$iterm getMTerm] getName]]} continue
    set pin "$name/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      miss "$pin is open"
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      miss "$pin is on [$net getName], which reaches a port"
    }
    set drivers {}
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[$other getIoType] eq "OUTPUT"} {
        lappend drivers $other_inst
      } elseif {![string match $prefix* [$other_inst getName]]} {
        miss "$pin shares [$net getName] with [$other_inst getName]"
      }
    }
    if {[llength $drivers] != 1 || ![string match ${prefix}tie* [[lindex $drivers 0] getName]] ||
        [[[lindex $drivers 0] getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
      miss "$pin is on [$net getName], not on a tie cell of its own cluster"
    }
  }

  if {![string match tie* $role]} {
    foreach iterm [signal_iterms $inst OUTPUT] {
      if {[dict exists $listed [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        miss "$name/[[$iterm getMTerm] getName] drives [$net getName]"
      }
    }
  }
  if {$table ne "" && ![dict exists $used $name] && [llength $misses] > $faults} {
    miss "$name is connected, but $table does not list it"
  }
}

# cluster centres, area and the nearest clock-tree leaf nets
set centres {}
set area 0.0
dict for {name info} $final_spares {
  lassign $info cluster role inst
  set box [$inst getBBox]
  dict lappend centres $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set master [$inst getMaster]
  set area [expr {$area + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
}
set cluster_boxes {}
dict for {cluster boxes} $centres {
  set x1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  dict set cluster_boxes $cluster [list [um $block $x1] [um $block $y1] [um $block $x2] [um $block $y2]]
}

set leaves {}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match spare_c* [$inst getName]]} continue
  set cell_area [expr {$cell_area + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
  set box [$inst getBBox]
  set x [um $block [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um $block [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend cells [list $x $y [$inst getName]]
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [[$clock getNet] getSigType] eq "CLOCK"} {
    lappend leaves [list $x $y [[$clock getNet] getName]]
  }
}
if {[llength $leaves] == 0} {
  miss "$database has no clock-tree leaf nets"
}

# a leaf net's clock port, through buffers and clock gates
proc clock_source {net} {
  set gated 0
  for {set depth 0} {$depth < 40} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      set name [[lindex $ports 0] getName]
      return [expr {$gated ? "$name gated" : $name}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "no source"
    }
    if {[string match *lgcp* [[$driver getMaster] getName]]} {
      set gated 1
    }
    set next ""
    foreach iterm [$driver getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} {
      return "no source"
    }
    set net $next
  }
  return "no source"
}

set farthest 0.0
set farthest_cell ""
foreach cell $cells {
  lassign $cell x y name
  set nearest inf
  dict for {cluster box} $cluster_boxes {
    lassign $box x1 y1 x2 y2
    set distance [expr {hypot($x - ($x1 + $x2) / 2, $y - ($y1 + $y2) / 2)}]
    set nearest [expr {min($nearest, $distance)}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell $name
  }
}

# Every cell must have a cluster within 100 um, so that an ECO's wires stay short.
set max_reach 100.0
if {$farthest > $max_reach} {
  miss [format "%s is %.0f um from the nearest cluster centre, more than %.0f um" $farthest_cell $farthest $max_reach]
}

# report
set core [$block getCoreArea]
set core_area [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
file mkdir [file dirname $report]
set out [open $report w]
puts $out "Spare cells of $level in $database, placed in $reference"
puts $out ""
puts $out [format "%-8s %10s %10s  %s" cluster "x (um)" "y (um)" "nearest clock-tree leaf nets (clock, distance in um)"]
foreach cluster [lsort -integer [dict keys $cluster_boxes]] {
  set box [dict get $cluster_boxes $cluster]
  lassign $box x1 y1 x2 y2
  set cx [expr {($x1 + $x2) / 2}]
  set cy [expr {($y1 + $y2) / 2}]
  set near {}
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {![dict exists $near $net] || [dict get $near $net] > $distance} {
      dict set near $net $distance
    }
  }
  set ranked [lrange [lsort -real -stride 2 -index 1 $near] 0 5]
  puts $out [format "%-8s %10.2f %10.2f  %s" c$cluster $cx $cy \
    [join [lmap {net distance} $ranked {format "%s (%s, %.0f)" $net [clock_source [$block findNet $net]] $distance}] ", "]]
}
if {$table ne ""} {
  puts $out ""
  puts $out "Spares used by $table"
  puts $out ""
  puts $out [format "%-24s %-18s %-20s %s" instance master function signal]
  foreach name [lsort [dict keys $used]] {
    lassign [dict get $used $name] cluster cell function signal
    puts $out [format "%-24s %-18s %-20s %s" $name $cell $function $signal]
  }
}
puts $out ""
puts $out [format "%-24s %-18s %10s %10s %-6s %s" instance master "x (um)" "y (um)" orient status]
foreach name [lsort [dict keys $final_spares]] {
  set inst [lindex [dict get $final_spares $name] 2]
  set box [$inst getBBox]
  puts $out [format "%-24s %-18s %10.2f %10.2f %-6s %s" $name [[$inst getMaster] getName] \
    [um $block [$box xMin]] [um $block [$box yMin]] [$inst getOrient] [$inst getPlacementStatus]]
}
close $out

set summary [format "%d clusters, %d cells, %.0f um2 (%.3f%% of the core, %.2f%% of the other cells), every cell within %.0f um of a cluster centre (farthest %s), report %s" \
  [dict size $cluster_boxes] [dict size $final_spares] $area [expr {100 * $area / $core_area}] \
  [expr {100 * $area / $cell_area}] $farthest $farthest_cell $report]
if {[llength $misses] > 0} {
  puts "MISS spare_cells $level: [llength $misses] faults; $summary"
  exit 1
}
if {$table ne ""} {
  set moved_pins [tcl::mathop::+ 0 {*}[lmap move $moves {expr {[dict size [lindex $move 2]]}}]]
  puts "ok   spare_cells $level: present and unmoved, [dict size $used] used and $moved_pins pins moved as $table lists them, the others tied and unloaded; $summary"
} else {
  puts "ok   spare_cells $level: present, unmoved, tied and unloaded; $summary"
}

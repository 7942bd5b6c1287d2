# Spare assignment of the BANK_ENABLE patch on the release 1.2 top
# usage: BASE=build/prach_top/eco/final.odb openroad -no_init -no_splash -exit release/1.3/eco/bank_enable/plan.tcl
#
# Writes release/1.3/eco/bank_enable/patch.csv, which is committed. Each cell of
# netlist.txt goes to a free spare of its kind near the pins that it joins,
# and each tree signal to the nearest leaf net with room for one more load.

set base [expr {[info exists ::env(BASE)] ? $::env(BASE) : "build/prach_top/eco/final.odb"}]
set source_file release/1.3/eco/bank_enable/netlist.txt
set table_file release/1.3/eco/bank_enable/patch.csv
read_db $base
set block [ord::get_db_block]
set max_loads 8

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# a pin's position, or its cell's centre where the pin has no shape
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list [um $x] [um $y]]
  }
  return [centre [$iterm getInst]]
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_point $iterm]
    }
  }
  return ""
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate|dlyb)} [[$inst getMaster] getName]]
}

# net at the top of a buffer tree: a port's net or the net of a non-buffer driver
proc tree_root {net} {
  for {set depth 0} {$depth < 50} {incr depth} {
    set driver [driver_inst $net]
    if {$driver eq "" || ![is_buffer $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# true unless the net is fed from the clk port through buffers only
proc is_gated_clock {net} {
  for {set depth 0} {$depth < 50} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] ne "clk"}]
    }
    set driver [driver_inst $net]
    if {$driver eq ""} {
      return 1
    }
    if {[string match *lgcp* [[$driver getMaster] getName]]} {
      return 1
    }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} {
      return 1
    }
    set net $next
  }
  return 1
}

# spare cells by kind
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_c(\d+)_(\w+)$} [$inst getName] -> cluster role]} continue
  if {[string match tie* $role]} continue
  regsub {^inv\d$} $role inv role
  dict lappend free $role [list [$inst getName] [scan $cluster %d] {*}[centre $inst]]
}

# patch netlist
set cells {}
set moves {}
set in [open $source_file]
foreach line [split [read $in] "\n"] {
  if {[regexp {^cell (\S+) (\S+) "([^"]*)" (.*)$} $line -> name kind signal pins]} {
    set connections {}
    set near ""
    foreach pin [split [string trim $pins] " "] {
      lassign [split $pin =] pin_name net_name
      if {$pin_name eq "near"} {
        set near $net_name
        continue
      }
      lappend connections $pin_name $net_name
    }
    dict set cells $name [dict create kind $kind signal $signal pins $connections near $near]
  } elseif {[regexp {^move (\S+)/(\w+) (\S+)$} $line -> inst_name pin_name net_name]} {
    lappend moves [list $inst_name $pin_name $net_name]
  } elseif {[regexp {^loads (\S+) (\S+)(?: except (\S+))?$} $line -> old_name net_name kept]} {
    set old [$block findNet $old_name]
    if {$old eq "NULL"} {
      error "no net $old_name"
    }
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {$pin eq $kept} continue
      lappend moves [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $net_name]
    }
  } elseif {[string trim $line] ne "" && ![string match "#*" $line]} {
    error "unread line in $source_file: $line"
  }
}
close $in

# fixed points: the pins of existing nets that each cell joins
set anchors {}
set drivers {}
dict for {name cell} $cells {
  dict set anchors $name {}
  dict for {pin net_name} [dict get $cell pins] {
    if {[string match eco_* $net_name]} {
      if {$pin in {Y X Q}} {
        dict set drivers $net_name $name
      }
      continue
    }
    if {[string match @* $net_name]} continue
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "$name: no net $net_name"
    }
    set point [driver_point $net]
    if {$point ne ""} {
      dict lappend anchors $name $point
    }
  }
}
foreach move $moves {
  lassign $move inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    error "no pin $inst_name/$pin_name"
  }
  dict lappend anchors [dict get $drivers $net_name] [pin_point [$inst findITerm $pin_name]]
}

# neighbours through the new nets
set neighbours {}
dict for {name cell} $cells {
  dict set neighbours $name {}
}
dict for {name cell} $cells {
  dict for {pin net_name} [dict get $cell pins] {
    if {[string match eco_* $net_name] && $pin ni {Y X Q}} {
      set driver [dict get $drivers $net_name]
      dict lappend neighbours $name $driver
      dict lappend neighbours $driver $name
    }
  }
}

proc target {name} {
  set near [dict get $::cells $name near]
  if {$near ne ""} {
    return [lrange [dict get $::assigned $near] 2 3]
  }
  set points [dict get $::anchors $name]
  foreach other [dict get $::neighbours $name] {
    if {[dict exists $::assigned $other]} {
      lappend points [lrange [dict get $::assigned $other] 2 3]
    }
  }
  if {[llength $points] == 0} {
    return ""
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc take {name} {
  set kind [dict get $::cells $name kind]
  set roles [expr {$kind eq "inv" ? {inv} : [list $kind]}]
  set point [target $name]
  lassign $point x y
  set best ""
  set best_distance inf
  set index 0
  foreach spare [dict get $::free $kind] {
    lassign $spare spare_name cluster sx sy
    set distance [expr {$point eq "" ? 0.0 : hypot($sx - $x, $sy - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best eq ""} {
    error "no free spare for $name ($kind)"
  }
  dict set ::assigned $name [lindex [dict get $::free $kind] $best]
  dict set ::free $kind [lreplace [dict get $::free $kind] $best $best]
}

proc release {name} {
  set kind [dict get $::cells $name kind]
  dict lappend ::free $kind [dict get $::assigned $name]
  dict unset ::assigned $name
}

# cells with most fixed points first, then refined against their neighbours
set assigned {}
set placed_near {}
dict for {name cell} $cells {
  if {[dict get $cell near] ne ""} {
    lappend placed_near $name
  }
}
set order [lsort -command {apply {{a b} {
  expr {[llength [dict get $::anchors $b]] - [llength [dict get $::anchors $a]]}
}}} [lmap name [dict keys $cells] {expr {$name in $placed_near ? [continue] : $name}}]]
foreach name $order {
  if {[target $name] ne ""} {
    take $name
  }
}
foreach name $order {
  if {![dict exists $assigned $name]} {
    take $name
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach name $order {
    release $name
    take $name
  }
}
foreach name $placed_near {
  take $name
}

# tree leaves
set reset_root [tree_root [[[$block findInst {u_regfile.enable$_DFFE_PN0P_}] findITerm RESET_B] getNet]]
set scan_root [$block findNet scan_en]
set trees {@clk {} @reset {} @scan_en {}}
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match spare_c* $name] || [$net getSigType] ni {SIGNAL CLOCK}} continue
  set clock_sinks 0
  set scan_sinks 0
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "CLK" && [string match *df* [[[$iterm getInst] getMaster] getName]]} {
      incr clock_sinks
    }
    if {$pin eq "SCE"} {
      incr scan_sinks
    }
  }
  if {$clock_sinks > 0 && [$net getSigType] eq "CLOCK" && ![is_gated_clock $net]} {
    dict lappend trees @clk $net
  }
  if {$scan_sinks > 0 && [tree_root $net] eq $scan_root} {
    dict lappend trees @scan_en $net
  }
  if {[driver_inst $net] ne "" && [is_buffer [driver_inst $net]] && [tree_root $net] eq $reset_root} {
    dict lappend trees @reset $net
  }
}
dict for {tree nets} $trees {
  puts "$tree: [llength $nets] leaf nets"
  if {[llength $nets] == 0} {
    error "no leaf nets for $tree"
  }
}
set added {}

proc nearest_leaf {tree x y} {
  set best ""
  set best_distance inf
  foreach net [dict get $::trees $tree] {
    set name [$net getName]
    set extra [expr {[dict exists $::added $name] ? [dict get $::added $name] : 0}]
    if {[loads $net] + $extra + 1 > $::max_loads} continue
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getInst]] px py
      set distance [expr {hypot($px - $x, $py - $y)}]
      if {$distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no leaf of $tree with room near ($x, $y)"
  }
  dict incr ::added $best
  return [list $best $best_distance]
}

# table
set out [open $table_file w]
puts $out "# generated by release/1.3/eco/bank_enable/plan.tcl from release/1.3/eco/bank_enable/netlist.txt on the release 1.2 top"
puts $out "kind,instance,cluster,cell,function,signal,connections"
foreach name [lsort -dictionary [dict keys $cells]] {
  lassign [dict get $assigned $name] spare_name cluster x y
  set connections {}
  dict for {pin net_name} [dict get $cells $name pins] {
    if {[string match @* $net_name]} {
      lassign [nearest_leaf $net_name $x $y] net_name distance
      puts [format "%s/%s: %s, %.0f um" $spare_name $pin $net_name $distance]
    }
    lappend connections "$pin=$net_name"
  }
  set master [[[$block findInst $spare_name] getMaster] getName]
  puts $out [format "spare,%s,%d,%s,%s,\"%s\",%s" $spare_name $cluster $master $name [dict get $cells $name signal] [join $connections " "]]
}
foreach move $moves {
  lassign $move inst_name pin_name net_name
  set old [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  set master [[[$block findInst $inst_name] getMaster] getName]
  puts $out [format "move,%s,,%s,was %s,,%s=%s" $inst_name $master [$old getName] $pin_name $net_name]
}
close $out

# wire estimate
set total 0.0
dict for {name cell} $cells {
  lassign [dict get $assigned $name] spare_name cluster x y
  foreach point [dict get $anchors $name] {
    set total [expr {$total + hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
  }
}
puts [format "%d cells in %d clusters, %.0f um from the cells to their fixed points" [dict size $cells] \
  [llength [lsort -unique [lmap {name spare} $assigned {lindex $spare 1}]]] $total]

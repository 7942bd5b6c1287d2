# Antenna diodes on the nets that check_antennas cannot see whole
#
# check_antennas sees a hardened block or an SRAM only through its abstract:
# the bank's abstract carries no antenna values, and an SRAM's own wire from
# its pin to its gates, up to 41% of the limit, is not counted. In the GDS a
# diode protects a gate only on the layers at which its metal already joins
# the gate, and a driver the same. So nets that cross the edge of a hardened
# block or an SRAM get diodes of their own:
#
#   - in front of each input pin of a bank (at the top) and of an SRAM,
#     just outside the keep-out, since a diode started on the pin itself
#     lies in the blockage and can be legalized far away;
#   - beside each gate that a bank output drives (at the top);
#   - beside each gate that an input port of the level drives, since the
#     wire outside the level joins that gate before any diode outside does.
#
# A gate that an SRAM output drives gets none.
#
# Each diode records its target (instance/pin) in the property diode_target.
# A target whose net already holds its diode, or any diode or tie cell
# within guard_radius um, is left alone, so the procedure can run again
# after any edit and adds only what is missing: a gate that an edit moves to
# a new net gets a new diode there. The legalizer can take a diode some way
# from its target where the rows are full.

set diode_master_name sg13g2_antennanp
set guard_radius 10.0

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq $::diode_master_name}]
}

proc is_tie {inst} {
  return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

proc target_key {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc diode_target {inst} {
  set property [odb::dbStringProperty_find $inst diode_target]
  if {$property eq "NULL"} {
    return ""
  }
  return [$property getValue]
}

# 1 if net holds the diode of target, or a diode or a tie cell within
# guard_radius um of (x, y).
proc diode_guarded {net target x y} {
  set radius [[ord::get_db_block] micronsToDbu $::guard_radius]
  set key [target_key $target]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_diode $inst] && [diode_target $inst] eq $key} {
      return 1
    }
    if {![is_diode $inst] && !([is_tie $inst] && [$iterm isOutputSignal])} continue
    lassign [iterm_center $iterm] ix iy
    if {abs($ix - $x) + abs($iy - $y) <= $radius} {
      return 1
    }
  }
  return 0
}

proc add_diode {net target x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::diode_master_name]
  set index [incr ::diode_count]
  set name "edge_diode_$index"
  while {[$block findInst $name] ne "NULL"} {
    set name "edge_diode_[incr ::diode_count]"
  }
  set cell [odb::dbInst_create $block $master $name]
  [$cell findITerm A] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  odb::dbStringProperty_create $cell diode_target [target_key $target]
  return $cell
}

proc protected_net {net} {
  return [expr {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}}]
}

# The box of inst's keep-out: the placement blockage made for it, or the
# instance itself.
proc keepout_box {inst} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getInstance] eq $inst} {
      return [$blockage getBBox]
    }
  }
  return [$inst getBBox]
}

# The point 3 um outside the keep-out of inst in front of the pin iterm.
proc point_in_front {inst iterm} {
  set edges [$inst getBBox]
  set keepout [keepout_box $inst]
  set gap [[ord::get_db_block] micronsToDbu 3.0]
  lassign [iterm_center $iterm] x y
  set sides [list \
    [expr {$y - [$edges yMin]}] [list $x [expr {[$keepout yMin] - $gap}]] \
    [expr {[$edges yMax] - $y}] [list $x [expr {[$keepout yMax] + $gap}]] \
    [expr {$x - [$edges xMin]}] [list [expr {[$keepout xMin] - $gap}] $y] \
    [expr {[$edges xMax] - $x}] [list [expr {[$keepout xMax] + $gap}] $y]]
  set nearest ""
  foreach {distance point} $sides {
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set front $point
    }
  }
  return $front
}

# A diode in front of each input of each instance of master.
proc protect_macro_inputs {master} {
  set added 0
  foreach inst [macro_insts $master] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || ![protected_net $net]} continue
      lassign [point_in_front $inst $iterm] x y
      if {[diode_guarded $net $iterm $x $y]} continue
      add_diode $net $iterm $x $y
      incr added
    }
  }
  return $added
}

# A diode beside each gate on net other than a diode or skip_inst. A macro's
# input is left to protect_macro_inputs, which puts its diode in front of the
# keep-out.
proc protect_loads {net {skip_inst ""}} {
  set added 0
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || $inst eq $skip_inst || [is_diode $inst] || [[$inst getMaster] isBlock]} continue
    lassign [iterm_center $load] x y
    if {[diode_guarded $net $load $x $y]} continue
    add_diode $net $load $x $y
    incr added
  }
  return $added
}

# A diode beside each gate that an output of an instance of master drives.
proc protect_macro_output_loads {master} {
  set added 0
  foreach inst [macro_insts $master] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || ![protected_net $net]} continue
      incr added [protect_loads $net $inst]
    }
  }
  return $added
}

# A diode beside each gate that an input port of the level drives.
proc protect_port_loads {} {
  set added 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || ![protected_net $net]} continue
    incr added [protect_loads $net]
  }
  return $added
}

# Every diode the level needs; returns the names of the diodes added.
proc protect_crossings {design} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  if {$design eq "prach_top"} {
    set counts [list \
      "bank inputs" [protect_macro_inputs prach_bank] \
      "bank output loads" [protect_macro_output_loads prach_bank] \
      "RAM inputs" [protect_macro_inputs RM_IHPSG13_1P_256x64_c2_bm_bist]]
  } else {
    set counts [list "RAM inputs" [protect_macro_inputs RM_IHPSG13_2P_256x32_c2_bm_bist]]
  }
  lappend counts "input port loads" [protect_port_loads]
  puts "edge diodes added: [join [lmap {what count} $counts {format "%s %d" $what $count}] {, }]"
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added [$inst getName]
    }
  }
  return $added
}

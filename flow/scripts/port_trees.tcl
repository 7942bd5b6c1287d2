# Buffer trees behind an input port, rebuilt beside their loads (top, first ECO round)
#
# rpt_ready enters at the east edge beside the report flops, but the two
# gates that make the report register's load enable from it sat with the
# egress logic, 830 um to the west, and the enable came back east through up
# to five levels of buffers, some of them buf_1 and buf_2 that the flow's
# repair had added on the way. In run g9 that took 2.08 ns from the pin to the
# report flops, and flat timing missed setup by 0.151 ns on those paths.
# Setup repair cannot rebuffer a routed net, so this is done here: the gates
# between the port and the tree are copied, one size stronger, beside the
# tree's loads; the tree's buffers are replaced by a tree of neighbouring
# groups; a far load whose gate sends its result back to the loads' side
# gets a copy of that gate beside them; and the port's own buffer keeps
# only its near loads. The first round times the new nets without their
# wires, and the second resizes on their extraction.
#
# Needs clock_tree.tcl (driver_iterm, iterm_center) and setup.tcl (um).

proc port_tree_is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc port_tree_is_diode {inst} {
  return [string match *antenna* [[$inst getMaster] getName]]
}

# The buffers below a net and the input pins that they end on, diodes
# apart: {buffers loads diodes}
proc port_tree_below {net} {
  set buffers {}
  set loads {}
  set diodes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[port_tree_is_diode $inst]} {
      lappend diodes $inst
    } elseif {[port_tree_is_buffer $inst]} {
      lappend buffers $inst
      lassign [port_tree_below [[$inst findITerm X] getNet]] below_buffers below_loads below_diodes
      lappend buffers {*}$below_buffers
      lappend loads {*}$below_loads
      lappend diodes {*}$below_diodes
    } else {
      lappend loads $iterm
    }
  }
  return [list $buffers $loads $diodes]
}

# The centre of a list of pins, in DBU: the median of each coordinate, so
# that a few far pins do not pull it away from the rest
proc port_tree_center {iterms} {
  set xs [lsort -integer [lmap iterm $iterms {lindex [iterm_center $iterm] 0}]]
  set ys [lsort -integer [lmap iterm $iterms {lindex [iterm_center $iterm] 1}]]
  set middle [expr {[llength $iterms] / 2}]
  return [list [lindex $xs $middle] [lindex $ys $middle]]
}

proc port_tree_distance {iterm x y} {
  lassign [iterm_center $iterm] pin_x pin_y
  return [expr {hypot($pin_x - $x, $pin_y - $y) / 1000.0}]
}

# The next stronger size of a cell where the kit has one (_1 to _2)
proc port_tree_stronger {master_name} {
  if {[regsub {_1$} $master_name _2 stronger] && [[ord::get_db] findMaster $stronger] ne "NULL"} {
    return $stronger
  }
  return $master_name
}

# Groups of at most size pins that lie together: halves along the wider
# side, until each part is small enough.
proc port_tree_groups {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [iterm_center $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [iterm_center $iterm] 1}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lsort -integer -index 0 [lmap iterm $iterms {list [lindex [iterm_center $iterm] $index] $iterm}]]
  set half [expr {[llength $keyed] / 2}]
  set first [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 1}]
  set second [lmap entry [lrange $keyed $half end] {lindex $entry 1}]
  return [concat [port_tree_groups $first $size] [port_tree_groups $second $size]]
}

# The input pins on a net other than buffers and diodes
proc port_tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![port_tree_is_buffer [$iterm getInst]] && ![port_tree_is_diode [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A new placed cell
proc port_tree_cell {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "cannot create $name"
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc port_tree_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "cannot create the net $name"
  }
  return $net
}

# Disconnects and deletes cells, and then the nets that are left without pins.
proc port_tree_delete {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets $net
      }
      if {$net ne "NULL"} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach net [lsort -unique $nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# The cells of a timing path, in order, each with the input pin the path
# enters by: {inst input_iterm}; the input is "" for the start.
proc port_tree_path_cells {path_end} {
  set cells {}
  set input ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[get_property $pin direction] eq "input"} {
      set input $iterm
    } else {
      lappend cells [list [$iterm getInst] $input]
      set input ""
    }
  }
  return $cells
}

# A copy of a gate at x y, its inputs on the original's nets, except the
# input pin_iterm's twin, which goes to via_net where that is given, or is
# left free for the caller. An input whose driver lies further than
# far_distance gets a buf_4 beside that driver, so that the weak gates there
# do not drive the long wire.
proc port_tree_copy {inst name master_name x y far_distance pin_iterm via_net} {
  set copy [port_tree_cell $master_name $name $x $y]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} continue
    set pin [$copy findITerm [[$iterm getMTerm] getName]]
    if {$pin_iterm ne "" && [$iterm getMTerm] eq [$pin_iterm getMTerm]} {
      if {$via_net ne ""} {
        $pin connect $via_net
      }
      continue
    }
    set driver [driver_iterm $net]
    if {$driver ne "" && [port_tree_distance $driver $x $y] > $far_distance} {
      lassign [iterm_center $driver] driver_x driver_y
      set pin_name [[$pin getMTerm] getName]
      set far [port_tree_cell sg13g2_buf_4 ${name}_far_buffer_$pin_name $driver_x $driver_y]
      [$far findITerm A] connect $net
      set net [port_tree_net ${name}_far_net_$pin_name]
      [$far findITerm X] connect $net
    }
    $pin connect $net
  }
  return $copy
}

# Deletes the buffers of a list that drive no load any more, from the
# loads up, with the diodes on their nets.
proc port_tree_prune {buffers} {
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach buffer $buffers {
      set net [[$buffer findITerm X] getNet]
      set inputs 0
      set diodes {}
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          if {[port_tree_is_diode [$iterm getInst]]} {
            lappend diodes [$iterm getInst]
          } else {
            incr inputs
          }
        }
      }
      if {$inputs == 0} {
        port_tree_delete [concat [list $buffer] $diodes]
        set changed 1
      } else {
        lappend kept $buffer
      }
    }
    set buffers $kept
  }
}

# Rebuilds the trees behind a port on which paths to the given pins have
# less than slack_limit of setup slack at the slow corner, far_distance in
# um. Returns the number of trees rebuilt.
proc rebuild_port_trees {port endpoints slack_limit far_distance} {
  set block [ord::get_db_block]
  set path_ends [find_timing_paths -from [get_ports $port] -to $endpoints -path_delay max -scenes slow \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max $slack_limit]
  # the root of each path's last buffer run, with the cells from the port's
  # buffer to the root
  set roots [dict create]
  foreach path_end $path_ends {
    set cells [port_tree_path_cells $path_end]
    set last [expr {[llength $cells] - 1}]
    set run_end ""
    for {set i $last} {$i >= 0} {incr i -1} {
      if {[port_tree_is_buffer [lindex $cells $i 0]]} {
        set run_end $i
        break
      }
    }
    if {$run_end eq ""} continue
    set run_start $run_end
    while {$run_start > 0 && [port_tree_is_buffer [lindex $cells [expr {$run_start - 1}] 0]]} {
      incr run_start -1
    }
    if {$run_start == 0} continue
    set root [lindex $cells [expr {$run_start - 1}] 0]
    # the gates between the port's own buffers and the root
    set first 0
    while {$first < $run_start - 1 && [port_tree_is_buffer [lindex $cells $first 0]]} {
      incr first
    }
    dict set roots [$root getName] [lrange $cells $first [expr {$run_start - 1}]]
  }
  set rebuilt 0
  dict for {root_name cone} $roots {
    set root [$block findInst $root_name]
    set root_output [driver_iterm_of_inst $root]
    set root_net [$root_output getNet]
    lassign [port_tree_below $root_net] buffers loads diodes
    # the root's own loads other than buffers stay with it
    set own_loads [port_tree_loads $root_net]
    set tree_loads {}
    foreach iterm $loads {
      if {$iterm ni $own_loads} {
        lappend tree_loads $iterm
      }
    }
    if {[llength $buffers] < 2 || [llength $tree_loads] <= 8} continue
    lassign [port_tree_center $tree_loads] center_x center_y
    set tag "port_tree_${rebuilt}"
    puts [format "port tree %s: root %s, %d buffers, %d loads centred at (%.1f, %.1f) um, gates %s" $port $root_name \
      [llength $buffers] [llength $tree_loads] [um $center_x] [um $center_y] [lmap cell $cone {[lindex $cell 0] getName}]]

    # the loads leave the old tree
    foreach iterm $tree_loads {
      $iterm disconnect
    }
    port_tree_delete [concat $buffers $diodes]

    # copies of the gates beside the loads, each feeding the next on the
    # path's pin, one size stronger; the last one drives the new tree
    set previous ""
    set index 0
    foreach cell $cone {
      lassign $cell inst path_input
      set copy [port_tree_copy $inst ${tag}_gate_$index [port_tree_stronger [[$inst getMaster] getName]] \
        $center_x $center_y $far_distance [expr {$previous eq "" ? "" : $path_input}] $previous]
      set previous [port_tree_net ${tag}_gate_net_$index]
      [driver_iterm_of_inst $copy] connect $previous
      incr index
    }

    # Far loads whose gate sends its result back to the loads' side, such
    # as the output register's top bit, whose input gate sat with the egress
    # logic: a copy of the gate beside the centre serves the near pins, and
    # the original keeps the far ones. The rest of the far loads are grouped
    # apart, so that no group's buffer stands between the two sides.
    set near_loads {}
    set far_loads {}
    set copies 0
    foreach iterm $tree_loads {
      if {[port_tree_distance $iterm $center_x $center_y] <= $far_distance} {
        lappend near_loads $iterm
        continue
      }
      set inst [$iterm getInst]
      set output [driver_iterm_of_inst $inst]
      lassign [port_tree_below [$output getNet]] gate_buffers gate_loads gate_diodes
      set returning {}
      foreach load $gate_loads {
        if {[port_tree_distance $load $center_x $center_y] <= $far_distance} {
          lappend returning $load
        }
      }
      if {[llength $returning] == 0} {
        lappend far_loads $iterm
        continue
      }
      set copy [port_tree_copy $inst ${tag}_return_$copies [[$inst getMaster] getName] $center_x $center_y \
        $far_distance $iterm ""]
      set net [port_tree_net ${tag}_return_net_$copies]
      [driver_iterm_of_inst $copy] connect $net
      foreach load $returning {
        $load disconnect
        $load connect $net
      }
      lappend near_loads [$copy findITerm [[$iterm getMTerm] getName]]
      # buffers left without loads go, and the gate too where it serves
      # nothing else
      port_tree_prune $gate_buffers
      lassign [port_tree_below [$output getNet]] left_buffers left_loads left_diodes
      if {[llength $left_loads] == 0} {
        port_tree_delete [concat [list $inst] $left_buffers $left_diodes]
      } else {
        lappend far_loads $iterm
      }
      puts "port tree $port: [$inst getName] copied beside the centre for [llength $returning] near pins"
      incr copies
    }

    # the tree: groups of 8 loads behind a buf_8, near and far loads apart,
    # groups of 8 of those behind a buf_16, and one buf_16 from the last
    # gate's copy
    set groups [concat [port_tree_groups $near_loads 8] [port_tree_groups $far_loads 8]]
    set groups [lsearch -all -inline -not -exact $groups {}]
    set level {}
    set depth 0
    while {1} {
      set cell [expr {$depth == 0 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
      set next {}
      set group_index 0
      foreach group $groups {
        lassign [port_tree_center $group] x y
        set buffer [port_tree_cell $cell ${tag}_buffer_${depth}_$group_index $x $y]
        set net [port_tree_net ${tag}_net_${depth}_$group_index]
        [$buffer findITerm X] connect $net
        foreach iterm $group {
          $iterm connect $net
        }
        lappend next [$buffer findITerm A]
        incr group_index
      }
      set level $next
      incr depth
      if {[llength $level] <= 8} break
      set groups [port_tree_groups $level 8]
    }
    lassign [port_tree_center $level] x y
    set buffer [port_tree_cell sg13g2_buf_16 ${tag}_buffer_top $x $y]
    set net [port_tree_net ${tag}_net_top]
    [$buffer findITerm X] connect $net
    foreach iterm $level {
      $iterm connect $net
    }
    [$buffer findITerm A] connect $previous

    # the original root keeps its other loads, or goes
    if {[llength [port_tree_loads $root_net]] == 0} {
      port_tree_delete [list $root]
    }
    incr rebuilt
  }
  return $rebuilt
}

proc driver_iterm_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# The loads of a port's input buffer that lie more than distance um from
# it get a buffer of their own beside it, so that the near loads do not
# wait for the far wire.
proc split_port_buffer {port distance cell} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set buffers {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [port_tree_is_buffer [$iterm getInst]]} {
      lappend buffers [$iterm getInst]
    }
  }
  set split 0
  foreach buffer $buffers {
    set output [$buffer findITerm X]
    lassign [iterm_center $output] x y
    set far {}
    set near 0
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal] || [port_tree_is_diode [$iterm getInst]]} continue
      lassign [iterm_center $iterm] load_x load_y
      if {hypot($load_x - $x, $load_y - $y) > $distance * 1000.0} {
        lappend far [get_full_name [sta_pin $iterm]]
      } else {
        incr near
      }
    }
    if {[llength $far] == 0 || $near == 0} continue
    insert_buffer -buffer_cell $cell -load_pins $far -location [list [um $x] [um $y]] \
      -buffer_name port_far_buffer -net_name port_far_net
    puts "port $port: [llength $far] loads over $distance um from [$buffer getName] behind a $cell, $near near"
    incr split
  }
  return $split
}

# Clock tree edits around the tree builder

# Latest rise arrival of a clock at a pin at one corner, in ns, or an empty
# string where that clock does not arrive.
proc pin_arrival {pin corner {clock clk}} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp "^\\S+ $corner \\S+ $clock \\^ \\(clock prop" [$path tag]]} continue
    set time [expr {[$path arrival] * 1e9}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# The timer's pin for a database pin of a tree buffer, whose name needs no
# escaping.
proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc db_pin_arrival {iterm corner} {
  return [pin_arrival [sta_pin $iterm] $corner]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A clock net is ungated when no clock gate lies between it and the port.
proc ungated_clock_net {net} {
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return 1
    }
    set inst [$driver getInst]
    if {[string match *gcp* [[$inst getMaster] getName]]} {
      return 0
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean slow-corner arrival at the flops, in ns.
proc flop_mean_arrival {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set times {}
  foreach pin [clock_sinks] {
    if {[string match *u_macro* [get_full_name $pin]]} continue
    set time [pin_arrival $pin slow]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return [mean $times]
}

# Hangs the clock pins of each RAM on a buffer of their own, fed from the
# ungated tree net whose driver leaves the RAM about on the flops' mean
# arrival. A buffer and its wire take roughly 0.25 ns plus 0.1 ns per
# 300 um.
proc hang_ram_clocks {rams pins} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set target [flop_mean_arrival]
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_iterm $net]
    if {$driver eq "" || ![string match *buf* [[[$driver getInst] getMaster] getName]]} continue
    if {![ungated_clock_net $net]} continue
    set time [db_pin_arrival $driver slow]
    if {$time ne ""} {
      lappend candidates [list $net $driver $time]
    }
  }
  foreach ram $rams {
    set sinks [lmap pin $pins {$ram findITerm $pin}]
    lassign [iterm_center [lindex $sinks 0]] x y
    set best ""
    set best_cost ""
    foreach candidate $candidates {
      lassign $candidate net driver time
      # the kit's fanout limit of 8 binds clock nets too
      if {[llength [$net getITerms]] > 8} continue
      lassign [iterm_center $driver] dx dy
      set distance [um [expr {abs($dx - $x) + abs($dy - $y)}]]
      set estimate [expr {$time + 0.25 + $distance / 3000.0}]
      set cost [expr {abs($estimate - $target) + $distance / 5000.0}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best $candidate
      }
    }
    lassign $best net driver time
    set name "[string map {/ _ . _} [$ram getName]]_clock"
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach sink $sinks {
      $sink connect $output
    }
    # just outside the RAM keep-out, on the logic side of the clock pins
    set offset [[ord::get_db_block] micronsToDbu 24]
    set facing [expr {[$ram getOrient] eq "MX" ? $offset : -$offset}]
    $buffer setLocation $x [expr {$y + $facing}]
    $buffer setPlacementStatus PLACED
    puts [format "%s fed from %s (%.3f ns), %.0f um away" [$ram getName] [$net getName] $time \
      [um [expr {abs([lindex [iterm_center $driver] 0] - $x) + abs([lindex [iterm_center $driver] 1] - $y)}]]]
  }
}

# Delays every leaf net whose sinks arrive more than the allowed spread
# before the latest sink, with one buffer ahead of its driver. The latest
# sink is taken at the 99th percentile: in run g4 the maximum was a few
# outlying sinks (2.719 ns in the bank against 2.505 ns at the 99th
# percentile, on placement's estimate), and against it 413 of the bank's
# 441 leaves and 812 of the top's were padded, which raised the whole tree
# by a pad (0.174 ns on the bank's mean at sign-off) and narrowed nothing.
proc pad_early_leaves {spread cell} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set leaves {}
  foreach pin [clock_sinks] {
    set time [pin_arrival $pin slow]
    if {$time eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    set driver [driver_iterm [$iterm getNet]]
    dict lappend leaves [[$driver getInst] getName] $time
  }
  set times [lsort -real [concat {*}[dict values $leaves]]]
  set latest [lindex $times [expr {int(0.99 * ([llength $times] - 1))}]]
  set padded 0
  dict for {leaf times} $leaves {
    if {$latest - [mean $times] <= $spread} continue
    set inst [[ord::get_db_block] findInst $leaf]
    if {$inst eq "NULL" || [$inst findITerm A] eq "NULL"} continue
    set input [$inst findITerm A]
    insert_buffer -buffer_cell $cell -load_pins [list [get_full_name [sta_pin $input]]] \
      -buffer_name clock_pad_buffer -net_name clock_pad_net
    incr padded
  }
  puts "padded $padded leaf buffers with $cell, latest arrival (99th percentile) [format %.3f $latest] ns"
}

# Splits every clock net with more loads than the kit's fanout limit into
# groups of neighbouring loads, each behind a buffer of its own. The tree
# builder leaves such nets where a small gated net needs no buffer between
# its H-tree levels.
proc split_clock_fanout {limit cell} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {[llength [$net getITerms]] <= $limit + 1} continue
    set loads {}
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
      lappend loads [list {*}[iterm_center [sta::sta_to_db_pin $pin]] [get_full_name $pin]]
    }
    if {[llength $loads] <= $limit} continue
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set x [um [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]]
      set y [um [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]]
      set pins [lmap load $group {lindex $load 2}]
      insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name clock_split_buffer -net_name clock_split_net
    }
    puts "split [$net getName]: [llength $loads] loads behind $groups buffers"
    incr split
  }
  puts "split $split clock nets over the fanout limit of $limit"
}

# Moves sinks that arrive after the target onto a buffer of their own, fed
# from the ancestor net of their leaf that leaves them about on the target.
# The sinks under one leaf share the new buffer.
proc advance_sinks {pins target cell} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set master [[ord::get_db] findMaster $cell]
  set block [ord::get_db_block]
  set groups {}
  foreach pin $pins {
    set time [pin_arrival $pin slow]
    if {$time eq "" || $time <= $target} continue
    set iterm [sta::sta_to_db_pin $pin]
    set leaf [[driver_iterm [$iterm getNet]] getInst]
    dict lappend groups [$leaf getName] [list $iterm $time]
  }
  set moved 0
  dict for {leaf_name sinks} $groups {
    set late [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
    set leaf [$block findInst $leaf_name]
    set leaf_delay [expr {$late - [db_pin_arrival [$leaf findITerm A] slow]}]
    # walk up while the ancestor still leaves the sinks after the target
    set net [[$leaf findITerm A] getNet]
    while {1} {
      set driver [driver_iterm $net]
      if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} break
      set time [db_pin_arrival $driver slow]
      if {$time + $leaf_delay + 0.05 <= $target || [llength [$net getITerms]] > 8} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {[llength [$net getITerms]] > 8} continue
    set name "clock_advance_$moved"
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach sink $sinks {
      [lindex $sink 0] connect $output
    }
    lassign [iterm_center [lindex $sinks 0 0]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr moved
  }
  puts "advanced [dict size $groups] leaf groups over [format %.3f $target] ns, $moved moved"
}


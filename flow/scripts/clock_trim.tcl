# Clock trim of the top's strip, on sign-off's extraction of the routed top
#
# The plan spreads the strip's own flops and RAMs over 0.15 ns at most and
# puts their mean on the banks' flops. The tree stage balances on estimated
# wires, which misplace a group by up to 0.27 ns, and the strip came out
# 0.555 ns wide at sign-off (run s12). On the routed top, timed on sign-off's
# own extraction, each leaf of the tree whose sinks arrive before the window
# gets a delay cell at its input, and each bank's clock pin one that centres
# the bank's flops on the strip's window. The window is CLOCK_TRIM_SPREAD wide
# and centred on the strip's median sink, or ends at its latest sink where
# that comes first; the leaves of the report and ingress-ready flops end at
# CLOCK_TRIM_PORT_LATEST at most, so that these flops keep their limit, and
# start CLOCK_TRIM_PORT_LEAD before the strip's mean after the pads where
# that cap leaves room, so that they keep their lead on the mean (at most
# 0.2 ns; run g6's report flops led by 0.200 ns). Such a leaf that arrives
# after its cap is brought earlier by the sizes of the buffers above it.
# Ending the window at the latest sink, whatever its distance from the rest,
# lifted the strip's mean from 2.785 to 2.917 ns before derating (run g4),
# where the grade caps it; leaves after a window at the median stay where
# they are.
#
# Needs clock_arrivals.tcl and clock_tree.tcl, and the banks' latency sheet.

# Pads and their delay at the slow corner, driving one clock buffer input
# beside them. The first round of run v3 (on run s12's routed top) inserted
# 855 pads with delays from the kit's slow tables at about 20 fF; sign-off's
# extraction then read each kind 0.026 ns short to 0.085 ns long, with a
# spread of 0.025 to 0.040 ns, and these are its means. A chain lists its
# cells from the loads up. The buf_8 is scaled from buf_2 by the tables, and
# the last four are the tables' delays less 0.03 ns a chain, not measured.
set ::clock_trim_chains {
  {sg13g2_buf_8} 0.136
  {sg13g2_buf_2} 0.175
  {sg13g2_buf_2 sg13g2_buf_2} 0.255
  {sg13g2_dlygate4sd1_1} 0.300
  {sg13g2_buf_2 sg13g2_dlygate4sd1_1} 0.345
  {sg13g2_dlygate4sd2_1} 0.385
  {sg13g2_buf_2 sg13g2_dlygate4sd2_1} 0.440
  {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1} 0.570
  {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1} 0.650
  {sg13g2_dlygate4sd3_1} 0.680
  {sg13g2_buf_2 sg13g2_dlygate4sd3_1} 0.730
}

# A pad's delay by cell, for the second round's swaps: buf_2, dlygate4sd1
# and dlygate4sd2 as measured in run v3, the others scaled from buf_2 by
# the kit's slow tables.
set ::clock_trim_swaps {
  sg13g2_buf_8 0.136
  sg13g2_buf_2 0.175
  sg13g2_buf_1 0.207
  sg13g2_dlygate4sd1_1 0.300
  sg13g2_dlygate4sd2_1 0.385
  sg13g2_dlygate4sd3_1 0.700
}

# The chain for a delay between low and high: the one nearest the middle,
# or, where none fits, the longest below high that gets at least half way
# to low. An empty list where none serves.
proc clock_trim_choice {low high} {
  set middle [expr {($low + $high) / 2.0}]
  set best {}
  set best_delay 0.0
  set best_error ""
  foreach {cells delay} $::clock_trim_chains {
    if {$delay > $high + 1e-9} continue
    set error [expr {abs($delay - $middle)}]
    if {$best_error eq "" || $error < $best_error - 1e-9} {
      set best $cells
      set best_delay $delay
      set best_error $error
    }
  }
  if {$best eq "" || ($best_delay < $low && $best_delay < 0.5 * $low)} {
    return {}
  }
  return $best
}

proc clock_trim_pad_delay {cells} {
  if {[llength $cells] == 0} {
    return 0.0
  }
  foreach {chain delay} $::clock_trim_chains {
    if {$chain eq $cells} {
      return $delay
    }
  }
  error "no delay for the chain $cells"
}

# Leaves of the strip's clk tree at the slow corner: {leaf {pins times}},
# the leaf being the cell that drives a sink's clock pin.
proc clock_trim_leaves {} {
  sta::worst_slack_cmd max
  set leaves {}
  foreach pin [clock_sinks] {
    set time [pin_arrival $pin slow]
    if {$time eq ""} {
      # the host clock's flops are not the strip's, and spare flops are
      # unclocked
      if {[pin_arrival $pin slow host_clk] ne ""} continue
      if {[regexp {^spare_c\d+_dfrbpq/CLK$} [get_full_name $pin]]} continue
      error "no clk arrival at [get_full_name $pin]"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set driver [driver_iterm [$iterm getNet]]
    if {$driver eq ""} {
      error "no driver on the clock net of [get_full_name $pin]"
    }
    dict lappend leaves [[$driver getInst] getName] [list $iterm $time]
  }
  return $leaves
}

proc clock_trim_summary {leaves} {
  set times [concat {*}[lmap {leaf sinks} $leaves {lmap sink $sinks {lindex $sink 1}}]]
  return [format "%d sinks on %d leaves, %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" [llength $times] \
    [dict size $leaves] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}

# Inserts the cells in order at the load pins: the first ends nearest the
# loads. Returns the names of the new cells.
proc clock_trim_insert {load_pins x y cells} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    if {[string match clock_trim_pad* [$inst getName]]} {
      dict set before [$inst getName] 1
    }
  }
  set pins $load_pins
  foreach cell $cells {
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
      -buffer_name clock_trim_pad -net_name clock_trim_net
    # the next pad drives this one
    set new ""
    foreach inst [$block getInsts] {
      if {[string match clock_trim_pad* [$inst getName]] && ![dict exists $before [$inst getName]]} {
        set new $inst
        dict set before [$inst getName] 1
      }
    }
    if {$new eq ""} {
      error "insert_buffer added no pad at $load_pins"
    }
    set pins [list [get_full_name [sta_pin [$new findITerm A]]]]
  }
}

# The centre of the banks' flop latencies from their clock pin at the slow
# corner, from the latency sheet. A bank's flops spread from 0.08 ns before
# their mean to 0.24 ns after it (run s12's sheet), so the flat skew is least
# with the centres of the two spreads together, not the means.
proc bank_sheet_center {sheet} {
  set in [open $sheet]
  set center ""
  foreach line [split [read $in] \n] {
    if {[string match slow,all,* $line]} {
      lassign [lrange [split $line ,] 4 5] least latest
      set center [expr {($least + $latest) / 2.0}]
    }
  }
  close $in
  if {$center eq ""} {
    error "no slow,all line in $sheet"
  }
  return $center
}

# The window's end: half its width after the median sink, or the latest
# sink where that comes first.
proc clock_trim_window_top {times spread} {
  set times [lsort -real $times]
  set median [lindex $times [expr {[llength $times] / 2}]]
  return [expr {min([lindex $times end], $median + $spread / 2.0)}]
}

# Late gated groups
# The tree stage balanced the groups on estimated wires and delayed the
# feed of five of the merge's slot gates by three group delays (0.5 ns);
# routed, their 270 flops came last, up to 0.58 ns after the strip's
# median (run g9), and set the flat skew. Each gate whose flops end more
# than CLOCK_TRIM_GATE_LATE after the window is fed instead from the net
# above it that puts its latest flop nearest the window's end, on the
# measured arrivals of the nets above, while that net stays within the
# fanout limit. A gate's feed is the first pin above it on a net with
# other loads.
proc clock_trim_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]] &&
        ![string match clkload* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The clock input of a tree cell: A of a buffer, CLK of a gate
proc clock_trim_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc feed_late_gates {leaves spread late} {
  set block [ord::get_db_block]
  set all_times [concat {*}[lmap {leaf sinks} $leaves {lmap sink $sinks {lindex $sink 1}}]]
  set top [clock_trim_window_top $all_times $spread]
  # sinks by gate: a sink's gate is the first gate above its leaf
  set gate_times [dict create]
  dict for {leaf sinks} $leaves {
    set inst [$block findInst $leaf]
    while {$inst ne "" && ![string match *gcp* [[$inst getMaster] getName]]} {
      set input [clock_trim_input $inst]
      if {$input eq ""} {
        set inst ""
        break
      }
      set driver [driver_iterm [$input getNet]]
      set inst [expr {$driver eq "" ? "" : [$driver getInst]}]
    }
    if {$inst eq ""} continue
    dict lappend gate_times [$inst getName] {*}[lmap sink $sinks {lindex $sink 1}]
  }
  set fed 0
  dict for {gate times} $gate_times {
    set latest [tcl::mathfunc::max {*}$times]
    if {$latest <= $top + $late} continue
    # the feed pin
    set pin [clock_trim_input [$block findInst $gate]]
    while {[llength [clock_trim_loads [$pin getNet]]] == 1} {
      set driver [driver_iterm [$pin getNet]]
      if {$driver eq ""} break
      set above [clock_trim_input [$driver getInst]]
      if {$above eq ""} break
      set pin $above
    }
    set feed_driver [driver_iterm [$pin getNet]]
    if {$feed_driver eq ""} continue
    set feed_time [db_pin_arrival $feed_driver slow]
    # the nets above, with the latest flop's predicted arrival on each
    set best ""
    set best_error [expr {$latest - $top}]
    set net [$pin getNet]
    while {1} {
      set driver [driver_iterm $net]
      if {$driver eq ""} break
      set input [clock_trim_input [$driver getInst]]
      if {$input eq "" || [string match *gcp* [[[$driver getInst] getMaster] getName]]} break
      set net [$input getNet]
      set above_driver [driver_iterm $net]
      if {$above_driver eq ""} break
      set predicted [expr {$latest - ($feed_time - [db_pin_arrival $above_driver slow])}]
      # diodes and dummy loads count against the fanout limit too
      set inputs [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
      if {$inputs < 8 && abs($predicted - $top) < $best_error} {
        set best $net
        set best_error [expr {abs($predicted - $top)}]
        set best_predicted $predicted
      }
    }
    if {$best eq ""} {
      puts [format "clock trim: gate %s ends at %.3f ns, window ends at %.3f ns, no net above serves" $gate $latest $top]
      continue
    }
    puts [format "clock trim: gate %s ends at %.3f ns, window ends at %.3f ns: %s fed from %s, predicted %.3f ns" \
      $gate $latest $top [[$pin getInst] getName] [$best getName] $best_predicted]
    $pin connect $best
    incr fed
  }
  return $fed
}

# Fine trim of a leaf by the size of its own buffer
# The pads step by 0.136 ns at least, and leaves short of their window by
# less were left alone: in run g9 the report flops led the strip's mean by
# 0.222 ns and the ingress-ready flop's leaf set the flat skew's early end.
# Each leaf outside its window whose driver is a plain buffer of the tree
# (a pad's size is the retrim's) is timed at each size of the list, and keeps the size that puts it nearest the window
# with the slew at its sinks within 0.2 ns at slow.
set ::clock_trim_leaf_sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}

proc clock_trim_leaf_state {sinks} {
  sta::worst_slack_cmd max
  set times {}
  set slew 0.0
  foreach sink $sinks {
    set pin [sta_pin [lindex $sink 0]]
    lappend times [pin_arrival $pin slow]
    set pin_slew [get_property $pin slew_max]
    if {$pin_slew ne ""} {
      set slew [expr {max($slew, $pin_slew)}]
    }
  }
  return [list $times $slew]
}

proc fine_trim_leaves {leaf_bottoms leaf_tops} {
  set block [ord::get_db_block]
  set leaves [clock_trim_leaves]
  set resized 0
  set outside 0
  dict for {leaf sinks} $leaves {
    if {![dict exists $leaf_bottoms $leaf] || [string match clock_trim_pad* $leaf]} continue
    set bottom [dict get $leaf_bottoms $leaf]
    set top [dict get $leaf_tops $leaf]
    lassign [clock_trim_leaf_state $sinks] times slew
    set distance [clock_trim_distance $times $bottom $top]
    if {$distance <= 0.005} continue
    incr outside
    set inst [$block findInst $leaf]
    set current [[$inst getMaster] getName]
    if {$current ni $::clock_trim_leaf_sizes} continue
    set best $current
    set best_distance $distance
    foreach cell $::clock_trim_leaf_sizes {
      if {$cell eq $current} continue
      replace_cell $leaf $cell
      lassign [clock_trim_leaf_state $sinks] cell_times cell_slew
      set cell_distance [clock_trim_distance $cell_times $bottom $top]
      if {$cell_slew <= 0.2 && $cell_distance < $best_distance - 0.003} {
        set best $cell
        set best_distance $cell_distance
      }
    }
    replace_cell $leaf $best
    if {$best ne $current} {
      puts [format "clock trim: leaf %s %.3f ns outside, %s to %s, %.3f ns outside" $leaf $distance $current $best $best_distance]
      incr resized
    }
  }
  puts "clock trim: $outside leaves outside their window, $resized resized"
  return $resized
}

# Times a buffer at each size of the list and keeps the one that the
# caller's state script, run in the caller's frame, reads least outside in
# sum (its variable total) by 0.003 ns at least, with the slew that it reads
# (its variable slew) and the slew at the given pins within 0.2 ns at slow.
# Returns the size kept, its total and the total before.
proc clock_trim_try_sizes {name pins state} {
  upvar total total slew slew
  set measure {
    uplevel 1 $state
    foreach pin $pins {
      set pin_slew [get_property $pin slew_max]
      if {$pin_slew ne ""} {
        set slew [expr {max($slew, $pin_slew)}]
      }
    }
  }
  set current [[[[ord::get_db_block] findInst $name] getMaster] getName]
  eval $measure
  set before $total
  set best $current
  set best_total $total
  foreach cell $::clock_trim_leaf_sizes {
    if {$cell eq $current} continue
    replace_cell $name $cell
    eval $measure
    if {$slew <= 0.2 && $total < $best_total - 0.003} {
      set best $cell
      set best_total $total
    }
  }
  replace_cell $name $best
  return [list $best $best_total $before]
}

# A leaf that no size of its own brings into its window, such as two of the
# report flops' leaves, which a second round without this step left 0.02 ns
# short with a buf_4 (probe e1), is moved with its siblings: each buffer above such
# leaves whose loads are all leaves with a window is timed at each size, and
# keeps the one that leaves its leaves least outside in sum, with the slew
# at their inputs and sinks within 0.2 ns at slow.
proc fine_trim_parents {leaf_bottoms leaf_tops} {
  set block [ord::get_db_block]
  set leaves [clock_trim_leaves]
  set parents [dict create]
  dict for {leaf sinks} $leaves {
    if {![dict exists $leaf_bottoms $leaf] || [string match clock_trim_pad* $leaf]} continue
    lassign [clock_trim_leaf_state $sinks] times slew
    if {[dict get $leaf_bottoms $leaf] - [tcl::mathfunc::min {*}$times] <= 0.005} continue
    set input [clock_trim_input [$block findInst $leaf]]
    if {$input eq ""} continue
    set driver [driver_iterm [$input getNet]]
    if {$driver eq ""} continue
    dict set parents [[$driver getInst] getName] 1
  }
  set resized 0
  foreach parent [dict keys $parents] {
    set inst [$block findInst $parent]
    set current [[$inst getMaster] getName]
    if {$current ni $::clock_trim_leaf_sizes || [string match clock_trim_pad* $parent]} continue
    # every load must be a leaf with a window
    set children {}
    set inputs {}
    foreach iterm [clock_trim_loads [[$inst findITerm X] getNet]] {
      set child [[$iterm getInst] getName]
      if {![dict exists $leaves $child] || ![dict exists $leaf_bottoms $child]} {
        set children {}
        break
      }
      lappend children $child
      lappend inputs [sta_pin $iterm]
    }
    if {[llength $children] == 0} continue
    set state {
      set total 0.0
      set slew 0.0
      foreach child $children {
        lassign [clock_trim_leaf_state [dict get $leaves $child]] child_times child_slew
        set total [expr {$total + [clock_trim_distance $child_times [dict get $leaf_bottoms $child] [dict get $leaf_tops $child]]}]
        set slew [expr {max($slew, $child_slew)}]
      }
    }
    lassign [clock_trim_try_sizes $parent $inputs $state] best best_total before
    if {$best ne $current} {
      puts [format "clock trim: %s above %d leaves, %s to %s, %.3f ns outside in sum, %.3f before" $parent [llength $children] \
        $current $best $best_total $before]
      incr resized
    }
  }
  puts "clock trim: [dict size $parents] buffers above early leaves, $resized resized"
}

# Late port leaves
# Pads only delay a leaf, and the sizing above cannot speed up a leaf that
# already has the strongest buffer, so a report or ingress-ready leaf that
# the tree stage left after its cap stayed there through both rounds: on
# run g11's routed top the report flops' spine group, 32 leaves behind two
# of the tree stage's group delay cells, arrived at 2.209 to 2.260 ns
# against the cap of 2.21 ns, and neither round moved them. Each buffer
# above such a leaf, from the leaf up to the spine's own buffer or a clock
# gate, is timed at each size of the list, nearest the leaves first, and
# keeps the size that leaves the leaves below it least outside their
# windows in sum, with the slew at its input, its loads and their sinks
# within 0.2 ns at slow. Lateness counts for every leaf below it, and
# earliness for the report and ingress-ready leaves only: the other leaves
# get their pads after this step, or in the second round have them
# resized. The sum, not the worst leaf, is weighed, since each leaf that
# is left early is then slowed by a weaker buffer of its own, which
# lengthens its flops' t_out: weighed by the worst leaf, the second round
# moved run g11's report group 0.02 ns earlier, the leaf sizing then
# weakened most of its leaves, and rpt_data[15]'s t_out grew from 0.707 to
# 0.736 ns (probe b3).
proc clock_trim_ancestors {leaf} {
  set block [ord::get_db_block]
  set inst [$block findInst $leaf]
  set found {}
  if {![string match clock_trim_pad* $leaf]} {
    lappend found $leaf
  }
  while {1} {
    set input [clock_trim_input $inst]
    if {$input eq ""} break
    set driver [driver_iterm [$input getNet]]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match *gcp* [[$inst getMaster] getName]] || [regexp {^clock_(spine|trunk|root)} $name]} break
    if {![string match clock_trim_pad* $name]} {
      lappend found $name
    }
  }
  return $found
}

proc clock_trim_outside {leaves names leaf_bottoms leaf_tops port_leaves} {
  set total 0.0
  set slew 0.0
  foreach leaf $names {
    lassign [clock_trim_leaf_state [dict get $leaves $leaf]] times leaf_slew
    set total [expr {$total + max(0.0, [tcl::mathfunc::max {*}$times] - [dict get $leaf_tops $leaf])}]
    if {[dict exists $port_leaves $leaf]} {
      set total [expr {$total + max(0.0, [dict get $leaf_bottoms $leaf] - [tcl::mathfunc::min {*}$times])}]
    }
    set slew [expr {max($slew, $leaf_slew)}]
  }
  return [list $total $slew]
}

proc trim_late_port_leaves {leaf_bottoms leaf_tops port_leaves} {
  set block [ord::get_db_block]
  set leaves [clock_trim_leaves]
  # the buffers above each late port leaf, and the leaves below each
  set below [dict create]
  set depth [dict create]
  dict for {leaf sinks} $leaves {
    if {![dict exists $leaf_tops $leaf]} continue
    set ancestors [clock_trim_ancestors $leaf]
    set level 0
    foreach name $ancestors {
      dict lappend below $name $leaf
      if {![dict exists $depth $name] || $level < [dict get $depth $name]} {
        dict set depth $name $level
      }
      incr level
    }
  }
  set candidates [dict create]
  set late 0
  dict for {leaf sinks} $leaves {
    if {![dict exists $port_leaves $leaf]} continue
    lassign [clock_trim_leaf_state $sinks] times slew
    if {[tcl::mathfunc::max {*}$times] - [dict get $leaf_tops $leaf] <= 0.005} continue
    incr late
    foreach name [clock_trim_ancestors $leaf] {
      dict set candidates $name [dict get $depth $name]
    }
  }
  set resized 0
  foreach {name level} [lsort -stride 2 -index 1 -integer [dict get $candidates]] {
    set inst [$block findInst $name]
    set current [[$inst getMaster] getName]
    if {$current ni $::clock_trim_leaf_sizes} continue
    set names [lsort -unique [dict get $below $name]]
    set pins [list [sta_pin [clock_trim_input $inst]]]
    foreach iterm [clock_trim_loads [[$inst findITerm X] getNet]] {
      lappend pins [sta_pin $iterm]
    }
    set state {
      lassign [clock_trim_outside $leaves $names $leaf_bottoms $leaf_tops $port_leaves] total slew
    }
    lassign [clock_trim_try_sizes $name $pins $state] best best_total before
    if {$best ne $current} {
      puts [format "clock trim: %s above %d leaves, %s to %s, %.3f ns outside in sum, %.3f before" $name [llength $names] \
        $current $best $best_total $before]
      incr resized
    }
  }
  puts "clock trim: $late report or ingress-ready leaves after their cap, [dict size $candidates] buffers above them, $resized resized"
  return $resized
}

# Each leaf's window: the strip's, or for a leaf of the report and
# ingress-ready flops one that ends at the cap and starts
# CLOCK_TRIM_PORT_LEAD before the strip's mean where the cap leaves room.
# Sets the caller's leaf_bottoms, leaf_tops and port_leaves.
proc clock_trim_windows {leaves ports bottom top port_latest port_earliest spread} {
  upvar leaf_bottoms leaf_bottoms leaf_tops leaf_tops port_leaves port_leaves
  set leaf_bottoms [dict create]
  set leaf_tops [dict create]
  set port_leaves [dict create]
  dict for {leaf sinks} $leaves {
    set leaf_top $top
    set port_leaf 0
    foreach sink $sinks {
      if {[dict exists $ports [get_full_name [sta_pin [lindex $sink 0]]]]} {
        set leaf_top [expr {min($top, $port_latest)}]
        set port_leaf 1
      }
    }
    set leaf_bottom [expr {min($bottom, $leaf_top - $spread)}]
    if {$port_leaf} {
      set leaf_bottom [expr {min($leaf_top, max($leaf_bottom, $port_earliest))}]
      dict set port_leaves $leaf 1
    }
    dict set leaf_bottoms $leaf $leaf_bottom
    dict set leaf_tops $leaf $leaf_top
  }
}

# The pads of each leaf outside its window: sets the caller's plans (leaf
# and cells), predicted (each sink's time after its pads), and fine_bottoms
# and fine_tops (the windows of the leaves that get no pad).
proc clock_trim_plan {leaves window_bottoms window_tops} {
  upvar plans plans predicted predicted fine_bottoms fine_bottoms fine_tops fine_tops
  set plans {}
  set predicted {}
  set fine_bottoms [dict create]
  set fine_tops [dict create]
  dict for {leaf sinks} $leaves {
    set times [lmap sink $sinks {lindex $sink 1}]
    set leaf_top [dict get $window_tops $leaf]
    set leaf_bottom [dict get $window_bottoms $leaf]
    set low [expr {$leaf_bottom - [tcl::mathfunc::min {*}$times]}]
    set high [expr {$leaf_top - [tcl::mathfunc::max {*}$times]}]
    set cells {}
    if {$low > 0} {
      set cells [clock_trim_choice $low $high]
    }
    if {[llength $cells] == 0} {
      dict set fine_bottoms $leaf $leaf_bottom
      dict set fine_tops $leaf $leaf_top
    }
    set delay [clock_trim_pad_delay $cells]
    foreach time $times {
      lappend predicted [expr {$time + $delay}]
    }
    if {[llength $cells] > 0} {
      lappend plans $leaf $cells
    }
  }
}

proc trim_strip_clock {bank_center port_pins} {
  set port_latest $::env(CLOCK_TRIM_PORT_LATEST)
  set spread $::env(CLOCK_TRIM_SPREAD)
  set block [ord::get_db_block]
  set ports [dict create]
  foreach pin $port_pins {
    dict set ports [get_full_name $pin] 1
  }
  set leaves [clock_trim_leaves]
  puts "clock trim, before: [clock_trim_summary $leaves]"
  if {[feed_late_gates $leaves $spread $::env(CLOCK_TRIM_GATE_LATE)] > 0} {
    set leaves [clock_trim_leaves]
    puts "clock trim, late gates fed earlier: [clock_trim_summary $leaves]"
  }
  # The pads lift the strip's mean (from 2.326 to 2.366 ns predicted in
  # run g11's first round), and the report flops' lead counts from the mean
  # after them: the windows of the report and ingress-ready leaves start
  # CLOCK_TRIM_PORT_LEAD before the mean that a first plan of the pads
  # predicts.
  set all_times [concat {*}[lmap {leaf sinks} $leaves {lmap sink $sinks {lindex $sink 1}}]]
  set top [clock_trim_window_top $all_times $spread]
  set bottom [expr {$top - $spread}]
  set port_earliest [expr {[mean $all_times] - $::env(CLOCK_TRIM_PORT_LEAD)}]
  clock_trim_windows $leaves $ports $bottom $top $port_latest $port_earliest $spread
  clock_trim_plan $leaves $leaf_bottoms $leaf_tops
  set port_earliest [expr {[mean $predicted] - $::env(CLOCK_TRIM_PORT_LEAD)}]
  clock_trim_windows $leaves $ports $bottom $top $port_latest $port_earliest $spread
  if {[trim_late_port_leaves $leaf_bottoms $leaf_tops $port_leaves] > 0} {
    set leaves [clock_trim_leaves]
    puts "clock trim, late port leaves earlier: [clock_trim_summary $leaves]"
    set all_times [concat {*}[lmap {leaf sinks} $leaves {lmap sink $sinks {lindex $sink 1}}]]
    set top [clock_trim_window_top $all_times $spread]
    set bottom [expr {$top - $spread}]
    clock_trim_windows $leaves $ports $bottom $top $port_latest $port_earliest $spread
  }
  puts [format "clock trim window %.3f to %.3f ns, report and ingress-ready flops %.3f to %.3f ns" $bottom $top \
    $port_earliest [expr {min($top, $port_latest)}]]

  set padded 0
  set at_input 0
  set cells_added 0
  clock_trim_plan $leaves $leaf_bottoms $leaf_tops
  # the leaves without a pad, for the fine trim
  set leaf_bottoms $fine_bottoms
  set leaf_tops $fine_tops
  foreach {leaf cells} $plans {
    set inst [$block findInst $leaf]
    set sinks [dict get $leaves $leaf]
    # At the leaf's input where the leaf drives sinks only; otherwise at
    # the sinks themselves.
    set output [driver_iterm [[lindex $sinks 0 0] getNet]]
    # Antenna diodes and the tree builder's dummy loads on the leaf's net
    # are no loads here.
    set loads 0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]] &&
          ![string match clkload* [[$iterm getInst] getName]]} {
        incr loads
      }
    }
    set input ""
    foreach name {A CLK} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$loads == [llength $sinks] && $input ne "" && ![string match clock_spine* $leaf] && ![string match clock_root* $leaf]} {
      lassign [iterm_center $input] x y
      set pins [list [get_full_name [sta_pin $input]]]
      incr at_input
    } else {
      set xs [lmap sink $sinks {lindex [iterm_center [lindex $sink 0]] 0}]
      set ys [lmap sink $sinks {lindex [iterm_center [lindex $sink 0]] 1}]
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set pins [lmap sink $sinks {get_full_name [sta_pin [lindex $sink 0]]}]
    }
    clock_trim_insert $pins [um $x] [um $y] $cells
    incr padded
    incr cells_added [llength $cells]
  }
  # leaves without a pad
  fine_trim_leaves $leaf_bottoms $leaf_tops
  set strip_mean [mean $predicted]
  set strip_center [expr {([tcl::mathfunc::min {*}$predicted] + [tcl::mathfunc::max {*}$predicted]) / 2.0}]
  puts [format "clock trim: %d leaves padded with %d cells (%d at the leaf's input), predicted %.3f to %.3f ns, mean %.3f ns" \
    $padded $cells_added $at_input [tcl::mathfunc::min {*}$predicted] [tcl::mathfunc::max {*}$predicted] $strip_mean]

  # banks: their flops' mean onto the strip's
  foreach bank [macro_insts prach_bank] {
    set pin [$bank findITerm clk]
    set flops [expr {[db_pin_arrival $pin slow] + $bank_center}]
    set gap [expr {$strip_center - $flops}]
    set cells {}
    if {$gap > 0.05} {
      set cells [clock_trim_choice [expr {$gap - 0.05}] [expr {$gap + 0.05}]]
    }
    puts [format "clock trim: %s flops centred at %.3f ns, %.3f ns before the strip's centre: %s" [$bank getName] $flops $gap \
      [expr {[llength $cells] ? $cells : "no pad"}]]
    if {[llength $cells] == 0} continue
    set driver [driver_iterm [$pin getNet]]
    lassign [iterm_center $driver] x y
    clock_trim_insert [list [get_full_name [sta_pin $pin]]] [um $x] [um $y] $cells
  }
}

# The pads of a leaf, from its loads up: the leaf itself where a pad drives
# the sinks, then the pads on its clock input.
proc clock_trim_pads_of {inst} {
  set pads {}
  if {[string match clock_trim_pad* [$inst getName]]} {
    lappend pads $inst
  }
  while {1} {
    set input ""
    foreach name {A CLK} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} break
    set driver [driver_iterm [$input getNet]]
    if {$driver eq "" || ![string match clock_trim_pad* [[$driver getInst] getName]]} break
    set inst [$driver getInst]
    lappend pads $inst
  }
  return $pads
}

# The cell of the swap list whose delay change from the current cell comes
# nearest the middle of low and high, preferring those not past high.
proc clock_trim_swap_choice {current low high} {
  if {![dict exists $::clock_trim_swaps $current]} {
    return $current
  }
  set now [dict get $::clock_trim_swaps $current]
  set middle [expr {($low + $high) / 2.0}]
  set best $current
  set best_key ""
  foreach {cell delay} $::clock_trim_swaps {
    set change [expr {$delay - $now}]
    set key [list [expr {$change > $high + 1e-9}] [expr {abs($change - $middle)}]]
    if {$best_key eq "" || [lindex $key 0] < [lindex $best_key 0] ||
        ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1] - 1e-9)} {
      set best $cell
      set best_key $key
    }
  }
  return $best
}

# The chain of cells for a leaf in a later pass: among the chains measured
# before and those one resize away from the current one, the one that puts
# the leaf's sinks nearest the window. An untried resize shifts them by the
# change of the cells' delays above, scaled by the slope that the leaf's
# last single resize showed.
proc clock_trim_best_config {config least latest tried bottom top} {
  set scale 1.0
  set last [lindex $tried end]
  foreach entry [lreverse [lrange $tried 0 end-1]] {
    set differ {}
    foreach a [lindex $last 0] b [lindex $entry 0] {
      if {$a ne $b} {
        lappend differ [list $a $b]
      }
    }
    if {[llength $differ] != 1} continue
    lassign [lindex $differ 0] a b
    if {![dict exists $::clock_trim_swaps $a] || ![dict exists $::clock_trim_swaps $b]} continue
    set table [expr {[dict get $::clock_trim_swaps $a] - [dict get $::clock_trim_swaps $b]}]
    if {abs($table) > 0.01} {
      set scale [expr {min(4.0, max(0.5, ([lindex $last 2] - [lindex $entry 2]) / $table))}]
    }
    break
  }
  set measured [dict create]
  foreach entry $tried {
    dict set measured [lindex $entry 0] [lrange $entry 1 2]
  }
  set best $config
  set best_distance [clock_trim_distance [list $least $latest] $bottom $top]
  set candidates [dict keys $measured]
  for {set i 0} {$i < [llength $config]} {incr i} {
    set now [lindex $config $i]
    if {![dict exists $::clock_trim_swaps $now]} continue
    foreach {cell delay} $::clock_trim_swaps {
      if {$cell ne $now} {
        lappend candidates [lreplace $config $i $i $cell]
      }
    }
  }
  foreach candidate $candidates {
    if {[dict exists $measured $candidate]} {
      lassign [dict get $measured $candidate] cell_least cell_latest
    } else {
      set shift 0.0
      foreach a $candidate b $config {
        if {$a ne $b} {
          set shift [expr {$shift + $scale * ([dict get $::clock_trim_swaps $a] - [dict get $::clock_trim_swaps $b])}]
        }
      }
      set cell_least [expr {$least + $shift}]
      set cell_latest [expr {$latest + $shift}]
    }
    set distance [clock_trim_distance [list $cell_least $cell_latest] $bottom $top]
    if {$distance < $best_distance - 0.005} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# Second round, on sign-off's extraction of the first: resizing only, so
# that every net keeps its extracted parasitics and each pass is timed as
# sign-off times it. The window ends at the latest sink of the leaves
# without a pad, or half its width after the median sink where that comes
# first. In the first pass each leaf outside the window has the pads
# of its chain resized, from its loads up, by the delays above; in later
# passes one pad of its chain, chosen by what the leaf's earlier passes
# measured; at the end each leaf keeps the chain that put it nearest the
# window. The banks' pads centre their flops on the strip's. In run v4, a
# single pass on the delays above left leaves up to 0.24 ns off, where a
# first-round pad had been legalized away from its leaf; in run v5, passes
# without the measured history swapped one leaf to and fro; in run v6,
# passes that resized only the pad nearest the loads left 20 leaves outside
# the window.
proc clock_trim_distance {times low_limit high_limit} {
  set low [expr {$low_limit - [tcl::mathfunc::min {*}$times]}]
  set high [expr {$high_limit - [tcl::mathfunc::max {*}$times]}]
  return [expr {max(0.0, $low) + max(0.0, -$high)}]
}

proc retrim_strip_clock {bank_center port_pins} {
  set port_latest $::env(CLOCK_TRIM_PORT_LATEST)
  set spread $::env(CLOCK_TRIM_SPREAD)
  set block [ord::get_db_block]
  set ports [dict create]
  foreach pin $port_pins {
    dict set ports [get_full_name $pin] 1
  }
  set leaves [clock_trim_leaves]
  puts "clock retrim, before: [clock_trim_summary $leaves]"
  set pads [dict create]
  set natural {}
  dict for {leaf sinks} $leaves {
    set chain [clock_trim_pads_of [$block findInst $leaf]]
    dict set pads $leaf $chain
    if {[llength $chain] == 0} {
      lappend natural {*}[lmap sink $sinks {lindex $sink 1}]
    }
  }
  set top [expr {min([tcl::mathfunc::max {*}$natural], \
    [clock_trim_window_top [concat {*}[lmap {leaf sinks} $leaves {lmap sink $sinks {lindex $sink 1}}]] $spread])}]
  set bottom [expr {$top - $spread}]
  set port_earliest [expr {[mean [concat {*}[lmap {leaf sinks} $leaves {lmap sink $sinks {lindex $sink 1}}]]] \
    - $::env(CLOCK_TRIM_PORT_LEAD)}]
  # A port leaf's window ends at its cap, so no pass pushes it up towards
  # the strip's window: in run s13 that, and the reroute after it, took
  # these flops from 3.053 ns to 3.172. It starts CLOCK_TRIM_PORT_LEAD
  # before the strip's mean, where the cap leaves room.
  clock_trim_windows $leaves $ports $bottom $top $port_latest $port_earliest $spread
  puts [format "clock retrim window %.3f to %.3f ns" $bottom $top]
  # Port leaves after their cap, before the passes, whose pads then follow
  # the leaves below the resized buffers.
  if {[trim_late_port_leaves $leaf_bottoms $leaf_tops $port_leaves] > 0} {
    set leaves [clock_trim_leaves]
    puts "clock retrim, late port leaves earlier: [clock_trim_summary $leaves]"
  }
  # history: leaf -> list of {cells of its chain, least and latest arrival}
  set history [dict create]
  for {set pass 0} {$pass < 5} {incr pass} {
    if {$pass > 0} {
      set leaves [clock_trim_leaves]
    }
    set swapped 0
    set outside 0
    set times_all {}
    dict for {leaf sinks} $leaves {
      set times [lmap sink $sinks {lindex $sink 1}]
      lappend times_all {*}$times
      set chain [dict get $pads $leaf]
      if {[llength $chain] == 0} continue
      set config [lmap inst $chain {[$inst getMaster] getName}]
      set least [tcl::mathfunc::min {*}$times]
      set latest [tcl::mathfunc::max {*}$times]
      dict lappend history $leaf [list $config $least $latest]
      set leaf_top [dict get $leaf_tops $leaf]
      set leaf_bottom [dict get $leaf_bottoms $leaf]
      set low [expr {$leaf_bottom - $least}]
      set high [expr {$leaf_top - $latest}]
      if {$low <= 1e-9 && $high >= -1e-9} continue
      incr outside
      if {$pass == 0} {
        set change 0.0
        foreach inst $chain {
          if {$low - $change <= 1e-9 && $high - $change >= -1e-9} break
          set now [[$inst getMaster] getName]
          set cell [clock_trim_swap_choice $now [expr {$low - $change}] [expr {$high - $change}]]
          if {$cell ne $now} {
            replace_cell [$inst getName] $cell
            set change [expr {$change + [dict get $::clock_trim_swaps $cell] - [dict get $::clock_trim_swaps $now]}]
            incr swapped
          }
        }
        continue
      }
      set best [clock_trim_best_config $config $least $latest [dict get $history $leaf] $leaf_bottom $leaf_top]
      if {$best ne $config} {
        foreach inst $chain cell $best now $config {
          if {$cell ne $now} {
            replace_cell [$inst getName] $cell
            incr swapped
          }
        }
      }
    }
    set strip_center [expr {([tcl::mathfunc::min {*}$times_all] + [tcl::mathfunc::max {*}$times_all]) / 2.0}]
    puts [format "clock retrim pass %d: %s; %d leaves outside the window, %d pads resized" $pass \
      [clock_trim_summary $leaves] $outside $swapped]

    foreach bank [macro_insts prach_bank] {
      set pin [$bank findITerm clk]
      set flops [expr {[db_pin_arrival $pin slow] + $bank_center}]
      set gap [expr {$strip_center - $flops}]
      set pad [[driver_iterm [$pin getNet]] getInst]
      if {![string match clock_trim_pad* [$pad getName]]} {
        puts [format "clock retrim: %s flops centred at %.3f ns, %+.3f ns from the strip's centre, no pad" [$bank getName] $flops $gap]
        continue
      }
      set current [[$pad getMaster] getName]
      set cell $current
      if {abs($gap) > 0.03} {
        set cell [clock_trim_swap_choice $current [expr {$gap - 0.03}] [expr {$gap + 0.03}]]
      }
      puts [format "clock retrim: %s flops centred at %.3f ns, %+.3f ns from the strip's centre: %s to %s" [$bank getName] $flops $gap \
        $current $cell]
      if {$cell ne $current} {
        replace_cell [$pad getName] $cell
        incr swapped
      }
    }
    if {$swapped == 0} break
  }

  # each leaf back to the best chain it was measured with
  set leaves [clock_trim_leaves]
  set restored 0
  dict for {leaf sinks} $leaves {
    set chain [dict get $pads $leaf]
    if {[llength $chain] == 0 || ![dict exists $history $leaf]} continue
    set times [lmap sink $sinks {lindex $sink 1}]
    set leaf_top [dict get $leaf_tops $leaf]
    set leaf_bottom [dict get $leaf_bottoms $leaf]
    set config [lmap inst $chain {[$inst getMaster] getName}]
    set best $config
    set best_distance [clock_trim_distance $times $leaf_bottom $leaf_top]
    foreach entry [dict get $history $leaf] {
      lassign $entry cells entry_least entry_latest
      set distance [clock_trim_distance [list $entry_least $entry_latest] $leaf_bottom $leaf_top]
      if {$distance < $best_distance - 0.005} {
        set best $cells
        set best_distance $distance
      }
    }
    if {$best ne $config} {
      foreach inst $chain cell $best now $config {
        if {$cell ne $now} {
          replace_cell [$inst getName] $cell
        }
      }
      incr restored
    }
  }
  puts "clock retrim: $restored leaves restored to their best measured chain"
  fine_trim_leaves $leaf_bottoms $leaf_tops
  fine_trim_parents $leaf_bottoms $leaf_tops
  # A leaf's new size loads its parent and moves its siblings: the passes
  # repeat while they resize.
  for {set pass 0} {$pass < 3 && [fine_trim_leaves $leaf_bottoms $leaf_tops] > 0} {incr pass} {}
  set leaves [clock_trim_leaves]
  dict for {leaf sinks} $leaves {
    set times [lmap sink $sinks {lindex $sink 1}]
    set distance [clock_trim_distance $times [dict get $leaf_bottoms $leaf] [dict get $leaf_tops $leaf]]
    if {$distance <= 0.0} continue
    set chain [dict get $pads $leaf]
    puts [format "clock retrim: leaf %s outside by %.3f ns, %.3f to %.3f ns, pads %s" $leaf $distance \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [lmap inst $chain {[$inst getMaster] getName}]]
  }
  puts "clock retrim, after: [clock_trim_summary $leaves]"
}

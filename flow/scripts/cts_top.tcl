# Top clock tree: trunk, bank branches and the strip's spine with local
# trees balanced to the banks' latency, then timing repair and legal placement

source flow/scripts/setup.tcl
source flow/scripts/checks.tcl
source flow/scripts/clock_arrivals.tcl
source flow/scripts/clock_tree.tcl
load_stage $build_dir/placed.odb
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# bank reset registers
# Each bank's reset register and its test-mode multiplexer go 12 um outside
# the bank's rst_n pin, so that the top's share of the bank's reset budget is
# one short net. With the reset from the core synchronizer alone, the routed
# top took 4.28 to 4.51 ns of the bank's 3.5 ns (bank budgets script, run
# t5). They move before the tree, which then hangs them on the nearest tap.
for {set b 0} {$b < 4} {incr b} {
  set bank [$block findInst u_bank$b]
  set pin [$bank findITerm rst_n]
  set cells {}
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend cells [$iterm getInst]
    }
  }
  # The database keeps the netlist's escapes in the register's name.
  set flop NULL
  foreach inst [$block getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq "g_bank_reset\[$b\].release_q\$_DFF_PN0_"} {
      set flop $inst
    }
  }
  if {[llength $cells] != 1 || $flop eq "NULL"} {
    error "bank $b: reset register or multiplexer not found"
  }
  lappend cells $flop
  # the register's tie cell goes along
  foreach iterm [[[$flop findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      lappend cells [$iterm getInst]
    }
  }
  lassign [iterm_center $pin] x y
  set box [$bank getBBox]
  set gap [$block micronsToDbu 12.0]
  # outward from the bank edge nearest to the pin
  set best {}
  foreach {distance point} [list \
      [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap}]] \
      [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]] \
      [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap}] $y] \
      [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y]] {
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $point]
    }
  }
  lassign [lindex $best 1] px py
  foreach cell $cells {
    $cell setLocation [expr {int($px)}] [expr {int($py)}]
    $cell setPlacementStatus PLACED
  }
  puts "bank $b: reset register and multiplexer moved to [um $px] [um $py]"
}
detailed_placement
check_placement

# report flops
# Each report flop goes beside its pin on the east edge, so that it drives
# the pin's 50 fF on a short net. Left with the merge, up to 820 um from
# its pin, rpt_data[14]'s flop drove 180 fF through a buf_1, and its clock
# to output took 1.745 ns at slow against the 0.6 ns that the output-flop
# rule plans (run g4). Its data comes from a register stage (the
# specification's output flops), so the longer input wire is a whole cycle's
# path. They move before the tree, which then hangs them on the east tap.
set die_x [um [[$block getDieArea] xMax]]
set moved 0
foreach port [get_ports {rpt_valid rpt_data[*]}] {
  set flops [get_fanin -to $port -startpoints_only -only_cells]
  if {[llength $flops] != 1} {
    error "[get_full_name $port]: [llength $flops] start points, not one report flop"
  }
  set flop [sta::sta_to_db_inst [lindex $flops 0]]
  set pin_box [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
  set y [um [$pin_box yMin]]
  # three columns, so that neighbouring pins' flops do not pile up on one row
  set x [expr {$die_x - 30.0 - 24.0 * ($moved % 3)}]
  $flop setLocation [$block micronsToDbu $x] [$block micronsToDbu $y]
  $flop setPlacementStatus PLACED
  incr moved
}
puts "report flops moved beside their pins: $moved"

# report flops' data logic
# Each report flop holds its word until rpt_ready, so its D input comes from
# a multiplexer of its own output and the next word, selected by logic on
# rpt_ready. Left with the egress unit while the flop moved to its pin, that
# multiplexer drove up to 820 um back to the flop, and flat timing missed
# setup from rpt_ready by up to 0.090 ns at 16 report flops (an a21oi_2 at
# 0.9 ns into 169 fF, run g6). Every cell that drives only moved cells and
# report flops' D inputs moves to the centre of its loads, from the flops
# backwards, so that the multiplexers and the select logic that serves only
# them sit beside the flops and the long wires carry register outputs.
# Registers, ports' buffers and cells with other loads stay.
set report_flops [dict create]
foreach port [get_ports {rpt_valid rpt_data[*]}] {
  set flop [sta::sta_to_db_inst [lindex [get_fanin -to $port -startpoints_only -only_cells] 0]]
  dict set report_flops [$flop getName] 1
}
# cell -> 1 for the flops and every cell moved so far
set cone $report_flops
set front [lmap name [dict keys $report_flops] {[$block findInst $name] findITerm D}]
set cone_moved 0
for {set depth 0} {$depth < 6 && [llength $front] > 0} {incr depth} {
  set candidates [dict create]
  foreach input $front {
    set driver [driver_iterm [$input getNet]]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[dict exists $cone [$inst getName]] || [$master isBlock] || [$inst isFixed]} continue
    # combinational cells only (no flop, latch or clock gate), with a single output
    if {[string match {*_df*} [$master getName]] || [string match {*_sdf*} [$master getName]] \
        || [regexp {_dl[hl]|gcp|sighold} [$master getName]]} continue
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
        incr outputs
      }
    }
    if {$outputs != 1} continue
    dict set candidates [$inst getName] $driver
  }
  set next {}
  dict for {name driver} $candidates {
    set net [$driver getNet]
    if {[llength [$net getBTerms]] > 0} continue
    set xs {}
    set ys {}
    set exclusive 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {![dict exists $cone [$load getName]] || ([dict exists $report_flops [$load getName]] && [[$iterm getMTerm] getName] ne "D")} {
        set exclusive 0
        break
      }
      lassign [$load getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {!$exclusive || [llength $xs] == 0} continue
    set inst [$block findInst $name]
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
    dict set cone $name 1
    incr cone_moved
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend next $iterm
      }
    }
  }
  set front $next
}
puts "report flops' data logic moved with them: $cone_moved cells"

# The output buffer that the netlist puts at each report pin drove the pin's
# 50 fF as a buf_1, and the flop's other loads (the next flop's scan input
# and the multiplexer that holds its word) share its output. Each output
# buffer becomes a buf_8 and each report flop an sdfrbpq_2, and the flop's
# other loads get a buffer of their own beside the flop, so that the flop
# drives two short inputs. On run g6's routed top with sign-off's
# extraction, the buf_4 and sdfrbpq_1 there gave a clock to output of up to
# 0.771 ns at slow, a buf_8 0.725 ns and a buf_8 with an sdfrbpq_2 0.662 ns,
# while the report ports' hold at fast kept 0.11 ns of slack.
set isolations {}
foreach port [get_ports {rpt_valid rpt_data[*]}] {
  set flop [sta::sta_to_db_inst [lindex [get_fanin -to $port -startpoints_only -only_cells] 0]]
  set q [$flop findITerm Q]
  set port_driver [driver_iterm [[$block findBTerm [get_full_name $port]] getNet]]
  if {$port_driver eq "" || [$port_driver getInst] eq $flop} {
    error "[get_full_name $port]: no output buffer between its flop and the pin"
  }
  set buffer [$port_driver getInst]
  replace_cell [$buffer getName] sg13g2_buf_8
  replace_cell [$flop getName] sg13g2_sdfrbpq_2
  set others {}
  foreach iterm [[$q getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $buffer} {
      lappend others [get_full_name [sta_pin $iterm]]
    }
  }
  if {[llength $others] > 0} {
    lassign [$flop getLocation] fx fy
    lappend isolations [list $others [um $fx] [um $fy]]
  }
}
# resized cells leave the estimate stale for insert_buffer
estimate_parasitics -placement
foreach isolation $isolations {
  lassign $isolation others x y
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $others -location [list $x $y] \
    -buffer_name report_fanout_buffer -net_name report_fanout_net
}
set isolated [llength $isolations]
detailed_placement
check_placement
puts "report output buffers resized to buf_8, report flops to sdfrbpq_2, other loads of $isolated report flops behind a buffer"

# bank and RAM clock pins off the net
# The banks get their own branches from the root, and the RAMs are hung on
# the finished register tree.
set banks [macro_insts prach_bank]
set rams [macro_insts RM_IHPSG13_1P_256x64_c2_bm_bist]
foreach bank $banks {
  [$bank findITerm clk] disconnect
}
foreach ram $rams {
  [$ram findITerm A_CLK] disconnect
}

proc place_clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [$block micronsToDbu $x] [$block micronsToDbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Drives net from a new buffer placed at x, y and returns the buffer's
# output net.
proc clock_stage {name net x y {master sg13g2_buf_16}} {
  set inst [place_clock_buffer ${name}_buffer $master $x $y]
  set output [odb::dbNet_create [ord::get_db_block] $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  return $output
}

# strip sinks: flops and clock gates on clk, each to be moved to a tap
set clock_net [[$block findBTerm clk] getNet]
set strip_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend strip_sinks $iterm
  }
}

# trunk
# Buffers from the south clock pin up the lower channel, one every 600 um
# on the rows that the floorplan leaves open there, to the root at the die
# centre. Only hard blockages close a row: counting the channel's soft
# blockage too left no row open, and the port drove the 1.05 mm run up the
# channel alone.
set die [$block getDieArea]
set die_width [um [$die xMax]]
set center_x [expr {$die_width / 2}]
set center_y [expr {[um [$die yMax]] / 2}]
set channel_blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage getInstance] eq "NULL" && ![$blockage isSoft] && [um [$box xMin]] < $center_x && [um [$box xMax]] > $center_x} {
    lappend channel_blockages [list [$box yMin] [$box yMax]]
  }
}
set islands {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box xMin]] > $center_x || [um [$box xMax]] < $center_x || [um [$box dx]] > 100.0} continue
  set free 1
  foreach span $channel_blockages {
    lassign $span low high
    if {[$box yMin] < $high && [$box yMax] > $low} {
      set free 0
    }
  }
  if {$free && [um [$box yMax]] < $center_y} {
    lappend islands [um [$box yMin]]
  }
}
set trunk_y {}
foreach y [lsort -real $islands] {
  if {[llength $trunk_y] == 0 || $y - [lindex $trunk_y end] >= 600.0} {
    lappend trunk_y $y
  }
}
set net $clock_net
set index 0
foreach y $trunk_y {
  set net [clock_stage clock_trunk_$index $net $center_x [expr {$y + 4.0}]]
  incr index
}
# The last trunk buffer drives the bank branches and the spine's foot at the
# die centre itself. A root buffer there (run g4) put 0.23 ns ahead of every
# flop at sign-off while driving only those five buffers a few um away.
set root_net $net

# host clock foot
# Left to the tree builder, the host clock's root buffer sat at the centre
# of its flops and the port's buf_2 drove the 1.3 mm run up the channel
# alone. That run's delay then followed the layers the router gave it: with
# 730 um on Metal2 instead of Metal4 the host clock arrived 0.26 ns later in
# run s13 than in s12. A buf_16 just above the pin drives the run instead.
set host_port_net [[$block findBTerm host_clk] getNet]
set host_loads {}
foreach iterm [$host_port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend host_loads $iterm
  }
}
set host_pin [lindex [[$block findBTerm host_clk] getBPins] 0]
set host_x [um [[$host_pin getBBox] xMin]]
set host_net [clock_stage host_clk_foot $host_port_net $host_x 20.0]
foreach iterm $host_loads {
  $iterm connect $host_net
}

# bank branches
# Four equal branches from the root, each with a buffer at the die centre
# that drives the wire to its bank's clock pin, which sits at the bank's
# inner corner on the strip edge. With the buffers beside the pins, the
# trunk's last buffer reached the northern pair 0.06 ns after the southern
# on global routing's estimate (probe z1), across the strip's height.
foreach bank $banks {
  set pin [$bank findITerm clk]
  lassign [iterm_center $pin] x y
  set x [um $x]
  set y [um $y]
  set branch [clock_stage [$bank getName]_clock $root_net $x [expr {$y < $center_y ? $center_y - 12.0 : $center_y + 12.0}]]
  $pin connect $branch
}

# strip spine
# Buffers along the middle of the strip split each span into
# CTS_TOP_SPINE_FANOUT equal parts at each level, every buffer at the centre
# of its part, so the taps lie evenly across the die. Each tap drives the
# local tree of the sinks nearest to it. With a split in two, 16 taps took
# five buffers from the root, 1.125 ns of the strip's 3.021 ns mean at
# sign-off (run g4); a split in four takes three.
set spine_root [clock_stage clock_spine $root_net $center_x [expr {$center_y + 8.0}]]
set taps [list [list $spine_root $center_x $die_width]]
set fanout $::env(CTS_TOP_SPINE_FANOUT)
for {set level 0} {[llength $taps] < $::env(CTS_TOP_TAPS)} {incr level} {
  set next {}
  foreach tap $taps {
    lassign $tap net x span
    set part [expr {$span / $fanout}]
    for {set i 0} {$i < $fanout} {incr i} {
      set child_x [expr {$x - $span / 2 + $part * ($i + 0.5)}]
      set name clock_spine_${level}_[llength $next]
      lappend next [list [clock_stage $name $net $child_x $center_y] $child_x $part]
    }
  }
  set taps $next
}
if {[llength $taps] != $::env(CTS_TOP_TAPS)} {
  error "[llength $taps] spine taps, not CTS_TOP_TAPS ($::env(CTS_TOP_TAPS)): the tap count must be a power of the fanout"
}
set tap_nets [lmap tap $taps {lindex $tap 0}]

# Flops go to the nearest tap. Clock gates wait on the spine's foot, which
# the tree builder leaves alone, and are hung on the taps once the local
# trees are built, since the tree builder would put them on a tree of their
# own, a few levels deep, ahead of their own trees.
set gate_pins {}
foreach iterm $strip_sinks {
  if {[string match *gcp* [[[$iterm getInst] getMaster] getName]]} {
    lappend gate_pins $iterm
    $iterm connect $spine_root
    continue
  }
  lassign [iterm_center $iterm] x y
  set nearest [expr {min([llength $tap_nets] - 1, int([um $x] / ($die_width / [llength $tap_nets])))}]
  $iterm connect [lindex $tap_nets $nearest]
}
puts "trunk of $index buffers, [llength $tap_nets] taps for [llength $strip_sinks] sinks"

# local trees
# Each tap net, each gated net and the host clock get a tree of their own;
# the trunk, branches and spine above stay as placed.
set tree_nets [lmap net $tap_nets {$net getName}]
foreach inst [$block getInsts] {
  if {[string match *gcp* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [$host_net getName]
set_dont_use [get_lib_cells $dont_use_cells]
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -root_buf sg13g2_buf_16 \
  -buf_list sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -apply_ndr $::env(CTS_NDR) \
  -repair_clock_nets

# The tree builder's wire repair pulls the host clock's foot buffer 770 um
# up the channel toward the flops, which leaves the port's buf_2 half the
# run again. It goes back beside the pin.
set host_foot [$block findInst host_clk_foot_buffer]
$host_foot setLocation [$block micronsToDbu $host_x] [$block micronsToDbu 20.0]
$host_foot setPlacementStatus PLACED

# host clock leaves
# The tree builder left a host_clk leaf buffer at its branch point in the
# strip while its five flops sat in the lower channel 1 mm away, and their
# clock slew broke the 150 ps limit at typical (182 ps, run k2). A host_clk
# leaf buffer more than 150 um from the centre of its flops moves there.
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match *host_clk* [$net getName]]} continue
  set driver [driver_iterm $net]
  if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} continue
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match *buf* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    }
    if {[$iterm isInputSignal]} {
      lassign [iterm_center $iterm] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {!$leaf || [llength $xs] == 0} continue
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [iterm_center $driver] dx dy
  if {[um [expr {abs($dx - $x) + abs($dy - $y)}]] <= 150.0} continue
  [$driver getInst] setLocation [expr {int($x)}] [expr {int($y)}]
  [$driver getInst] setPlacementStatus PLACED
  incr moved
}
puts "host_clk buffers moved to their loads: $moved"

# clock gates, each on a buffer of its own from the nearest tap
foreach iterm $gate_pins {
  lassign [iterm_center $iterm] x y
  set nearest [expr {min([llength $tap_nets] - 1, int([um $x] / ($die_width / [llength $tap_nets])))}]
  set name "[string map {/ _ . _ \\ {} [ _ ] _} [[$iterm getInst] getName]]_clock"
  set feed [clock_stage $name [lindex $tap_nets $nearest] [um $x] [expr {[um $y] + 4.0}] sg13g2_buf_8]
  $iterm connect $feed
}
split_clock_fanout 8 sg13g2_buf_16

# The port budgets count from the mean clock arrival, so the constraints are
# read again once the clock is propagated.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# groups
# The taps hold different numbers of sinks, and gated flops sit behind a
# gate and a tree of their own, so the local trees end at different depths.
# Each group of flops (those behind one clock gate, and the ungated ones
# behind each load of a tap net) that arrives early is delayed at its root
# pin toward a common target: the banks' flops, or, where the latest group
# lies further out, that group less CTS_TOP_GROUP_SPREAD. The bank branches
# are then delayed to meet the strip.
proc clock_group_root {iterm tap_nets} {
  set net [$iterm getNet]
  set root $iterm
  while {[$net getName] ni $tap_nets} {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match *gcp* [[$inst getMaster] getName]]} {
      return [$inst findITerm CLK]
    }
    set root [$inst findITerm A]
    if {$root eq "NULL"} {
      return ""
    }
    set net [$root getNet]
  }
  return $root
}

# Group means by root pin, slow corner.
proc clock_group_means {tap_nets} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set groups {}
  foreach pin [clock_sinks] {
    if {[string match *u_macro* [get_full_name $pin]]} continue
    set time [pin_arrival $pin slow]
    if {$time eq ""} continue
    set root [clock_group_root [sta::sta_to_db_pin $pin] $tap_nets]
    if {$root eq ""} continue
    dict lappend groups $root $time
  }
  set means {}
  dict for {root times} $groups {
    dict set means $root [mean $times]
  }
  return $means
}

proc balance_clock_groups {tap_nets target tolerance rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    set means [clock_group_means $tap_nets]
    set delayed 0
    dict for {root time} $means {
      set gap [expr {$target - $time}]
      if {$gap <= $tolerance} continue
      set cell [expr {$gap > 0.5 ? "sg13g2_dlygate4sd1_1" : ($gap > 0.2 ? "sg13g2_buf_4" : "sg13g2_buf_2")}]
      lassign [iterm_center $root] x y
      insert_buffer -buffer_cell $cell -load_pins [list [get_full_name [sta_pin $root]]] \
        -location [list [um $x] [um $y]] -buffer_name clock_group_delay -net_name clock_group_net
      incr delayed
    }
    puts [format "round %d: %d groups, means %.3f to %.3f ns, target %.3f ns, %d delayed" $round [dict size $means] \
      [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $target $delayed]
    if {$delayed == 0} break
  }
}

# balance
# The strip's flops must see the edge that the banks' flops see, the bank
# pin's arrival plus the bank's mean latency from its latency sheet.
# Buffers go on the earlier side until the means meet: on all four bank
# branches alike, or at the foot of the spine.
set in [open build/prach_bank_135/latency_sheet.csv]
foreach line [split [read $in] \n] {
  if {[string match slow,all,* $line]} {
    set bank_latency [lindex [split $line ,] 3]
  }
}
close $in
proc bank_pin_mean {banks} {
  return [mean [lmap bank $banks {db_pin_arrival [$bank findITerm clk] slow}]]
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set target [expr {[bank_pin_mean $banks] + $bank_latency}]
set tap_names [lmap net $tap_nets {$net getName}]

# late clock gates
# A gate's group arrives after the ungated ones by its feed buffer, the gate
# and its own tree, and the latest group (behind the sequencer's shadow gate)
# set the strip's spread to 0.571 ns (flat clock metrics, run o3). A gate
# whose group arrives more than CTS_TOP_GATE_LATE after the median group is
# fed from the spine net above its tap, up to two levels up.
set gate_groups 0
for {set level 0} {$level < 2} {incr level} {
  set moves [dict create]
  set means [clock_group_means $tap_names]
  set median [lindex [lsort -real [dict values $means]] [expr {[dict size $means] / 2}]]
  set fed 0
  dict for {root time} $means {
    if {$time - $median <= $::env(CTS_TOP_GATE_LATE) || [$root getMTerm] eq "NULL" || [[$root getMTerm] getName] ne "CLK"} continue
    set feed [[driver_iterm [$root getNet]] getInst]
    set input [$feed findITerm A]
    set spine ""
    set net [$input getNet]
    while {[set driver [driver_iterm $net]] ne "" && [[$driver getInst] findITerm A] ne "NULL"} {
      if {[string match clock_spine_* [[$driver getInst] getName]]} {
        set spine [$driver getInst]
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$spine eq ""} continue
    set parent [[$spine findITerm A] getNet]
    if {![string match clock_spine* [$parent getName]]} continue
    dict lappend moves [$parent getName] $input
    puts [format "gate %s at %.3f ns, median %.3f ns: fed from %s" [[$root getInst] getName] $time $median [$parent getName]]
    incr fed
  }
  if {$fed == 0} break

  # The gates join a spine net directly while it stays within the fanout
  # limit; otherwise they share one buffer on it. Split by the fanout repair
  # instead, the spine net put a buffer ahead of its own taps too, 0.18 ns
  # on every sink below them (probe z3).
  dict for {parent inputs} $moves {
    set net [$block findNet $parent]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads + [llength $inputs] > 8} {
      set xs [lmap input $inputs {lindex [iterm_center $input] 0}]
      set ys [lmap input $inputs {lindex [iterm_center $input] 1}]
      set net [clock_stage clock_gate_group_${level}_[incr gate_groups] $net \
        [um [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] [um [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
    }
    foreach input $inputs {
      $input connect $net
    }
  }

  # The moved gates can put a spine net over the fanout limit, and buffers
  # inserted on stale estimates stop with EST-0104.
  estimate_parasitics -placement
  split_clock_fanout 8 sg13g2_buf_16
}

set late [tcl::mathfunc::max {*}[dict values [clock_group_means $tap_names]]]
set target [expr {max($target, $late - $::env(CTS_TOP_GROUP_SPREAD))}]
balance_clock_groups $tap_names $target 0.1 6
set spine_input [$block findInst clock_spine_buffer]
for {set added 0} {$added < 16} {incr added} {
  set strip [flop_mean_arrival]
  set bank_flops [expr {[bank_pin_mean $banks] + $bank_latency}]
  puts [format "strip flops %.3f ns, bank flops %.3f ns" $strip $bank_flops]
  if {abs($bank_flops - $strip) < 0.06} break
  if {$bank_flops < $strip} {
    foreach bank $banks {
      set pin [$bank findITerm clk]
      lassign [iterm_center $pin] x y
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list [get_full_name [sta_pin $pin]]] \
        -location [list [um $x] [expr {[um $y] + ([um $y] < $center_y ? 20.0 : -20.0)}]] \
        -buffer_name clock_branch_buffer -net_name clock_branch_net
    }
  } else {
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list [get_full_name [sta_pin [$spine_input findITerm A]]]] \
      -location [list $center_x [expr {$center_y + 16.0}]] \
      -buffer_name clock_balance_buffer -net_name clock_balance_net
  }
}

# Report flops must stay within about 2.36 ns of insertion (7.407 - 0.25 -
# 4.2 - t_out, with t_out about 0.6 ns), so that the scheduler keeps its port
# budget, and the ingress-ready flop within 3.26 ns.
proc port_flop_clock_pins {} {
  set flops [get_fanin -to [get_ports {rpt_valid rpt_data[*] rx_ready}] -startpoints_only -only_cells]
  return [get_pins -of_objects $flops -filter "is_clock"]
}
proc port_flop_insertion {} {
  set times {}
  foreach pin [port_flop_clock_pins] {
    set time [pin_arrival $pin slow]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return [format "report and rx_ready flops: %d, insertion %.3f to %.3f ns at the slow corner" [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# RAMs, the early leaves, then the port flops
# In run s12 the RAMs hung on nets 358 to 536 um away, two of them on the
# feed nets of merge-slot gates, whose 54 flops each then came 0.05 to
# 0.15 ns after the other slots on that tap and were the strip's latest
# (3.30 ns at sign-off). Each RAM's buffer now stands beside the driver of
# its source net, so that the long wire to the RAM is on a net of its own.
hang_ram_clocks $rams {A_CLK}
foreach ram $rams {
  set buffer [[driver_iterm [[$ram findITerm A_CLK] getNet]] getInst]
  lassign [iterm_center [driver_iterm [[$buffer findITerm A] getNet]]] x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
}
pad_early_leaves $::env(CTS_LEAF_SPREAD) sg13g2_buf_2
advance_sinks [port_flop_clock_pins] 2.25 sg13g2_buf_8

# The lower channel fills up with the register port's logic, so its tree
# and repair buffers may have to move past the channel's blocked upper part.
set displacement {500 300}
detailed_placement -max_displacement $displacement

estimate_parasitics -placement
proc clock_report {} {
  puts [clock_arrival_summary [clock_arrivals clk]]
  puts [port_flop_insertion]
  puts "bank clock pins at the slow corner: [lmap bank $::banks {format %.3f [db_pin_arrival [$bank findITerm clk] slow]}] ns"
  puts "host_clk"
  puts [clock_arrival_summary [clock_arrivals host_clk]]
}
tee -file $report_dir/cts_clock.rpt -quiet clock_report
puts [exec cat $report_dir/cts_clock.rpt]

proc slack_report {} {
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  foreach scene {slow fast} {
    puts "scene $scene"
    report_checks -path_delay max -scenes $scene -group_path_count 3 -format end
    report_checks -path_delay min -scenes $scene -group_path_count 3 -format end
  }
}
tee -file $report_dir/cts_pre_repair.rpt -quiet slack_report
puts [exec cat $report_dir/cts_pre_repair.rpt]

# RAM outputs
# Sign-off with maximum RC found four symbol-buffer read-data pins driving
# 84 to 89 fF against 64 fF (run s7): their capture
# registers sit across the strip. Each output with a load more than 90 um
# away gets a buffer at the pin, as in the bank.
source flow/scripts/ram_outputs.tcl
puts "buffered [buffer_far_ram_outputs $rams 90.0 sg13g2_buf_4] RAM outputs with a far load"

# setup, then hold at both corners
# The port budgets count from the mean clock arrival, which the balancing,
# pads and RAM branches above have moved, so the constraints are read again
# first: with the reference register chosen before them, 0.26 ns after the
# strip's mean by global routing (probe z2), hold repair put a 0.7 ns delay
# cell between each report flop and its pin.
# The scan enable and test mode are left free during repair so that shift
# paths get hold repair too; functional case analysis comes back afterwards.
read_constraints $::env(SDC_FILE)
foreach port [get_ports -quiet {scan_en test_mode}] {
  unset_case_analysis $port
}
repair_design -slew_margin 60
repair_timing -setup -setup_margin 0.0 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
read_constraints $::env(SDC_FILE)

# legal placement
detailed_placement -max_displacement $displacement

# far clock sinks
# Legalization and repair can move a flop a few hundred um from the leaf
# buffer that the tree built for it, into the lower channel, and its clock
# slew then broke the 150 ps limit at typical (182 and 163 ps, runs k2 and
# k3, at 760 um). Each flop more than 500 um from its clock driver gets a
# buffer beside it.
set far_sinks 0
foreach pin [clock_sinks] {
  if {[string match *u_macro* [get_full_name $pin]]} continue
  set iterm [sta::sta_to_db_pin $pin]
  set driver [driver_iterm [$iterm getNet]]
  if {$driver eq ""} continue
  lassign [iterm_center $iterm] x y
  lassign [iterm_center $driver] dx dy
  if {[um [expr {abs($dx - $x) + abs($dy - $y)}]] <= 500.0} continue
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [get_full_name $pin]] -location [list [um $x] [um $y]] \
    -buffer_name clock_sink_buffer -net_name clock_sink_net
  incr far_sinks
}
puts "far clock sinks buffered: $far_sinks"
detailed_placement -max_displacement $displacement
check_placement -verbose
global_connect
check_supply_pins

# timing after the tree and repair, placement parasitics
estimate_parasitics -placement
tee -file $report_dir/cts_timing.rpt -quiet slack_report
puts [exec cat $report_dir/cts_timing.rpt]
tee -file $report_dir/cts_clock.rpt -quiet clock_report
puts [exec cat $report_dir/cts_clock.rpt]
report_placed_area $report_dir/cts_area.rpt

save_stage cts

# Timing, load and antenna ECO on a routed level
#
# ECO_INPUT names the folder of the routed database (final.odb), ECO_OUTPUT
# the folder that the patched one is written to, and ECO_ROUND the round.
# The edits are timed on sign-off's own extraction of the input
# (ECO_PARASITICS: a folder with one SPEF a corner, slow with maximum RC and
# fast with minimum RC), since the flow's nominal extraction reads setup
# 0.4 to 0.5 ns better than sign-off's maximum RC on the bank's longest nets.
#
# Nets that an edit creates carry no parasitics until the next extraction,
# so a buffer that the first round inserts is timed as if it had no wire. A
# second round, on sign-off's extraction of the first, only resizes cells
# and swaps pins, which keeps every net and its parasitics.

source flow/scripts/setup.tcl
source flow/scripts/checks.tcl
source flow/scripts/clock_arrivals.tcl
source flow/scripts/clock_tree.tcl
source flow/scripts/diodes.tcl
set ::clock_tree_built 1
set input_dir $::env(ECO_INPUT)
set eco_dir $::env(ECO_OUTPUT)
set round $::env(ECO_ROUND)
set report_dir $eco_dir/reports
file mkdir $report_dir
set top_layer [dict get {prach_bank Metal5 prach_top TopMetal1} $design]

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
  report_check_types -max_capacitance -max_slew -violators
}

proc clock_report {} {
  puts [clock_arrival_summary [clock_arrivals]]
}

proc write_reports {prefix} {
  tee -file $::report_dir/${prefix}_timing.rpt -quiet slack_report
  puts [exec cat $::report_dir/${prefix}_timing.rpt]
  tee -file $::report_dir/${prefix}_clock.rpt -quiet clock_report
  puts [exec cat $::report_dir/${prefix}_clock.rpt]
}

# per-corner parasitics of a folder
proc read_corner_spefs {folder} {
  foreach {corner rc_corner} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    set spef $folder/$rc_corner.spef
    if {![file exists $spef]} {
      error "no parasitics for the $corner corner: $spef"
    }
    read_spef -corner $corner $spef
  }
}

# Shift mode reports
# The SDC picks its mode when read, so shift is timed in a session of its own
# on the patched database (SIGNOFF_MODE=shift), on its nominal extraction.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "shift"} {
  load_stage $eco_dir/final.odb
  read_spef $eco_dir/final.spef
  write_reports shift
  exit
}

load_stage $input_dir/final.odb
set block [ord::get_db_block]
read_corner_spefs $::env(ECO_PARASITICS)
write_reports before

# antennas before
# check_antennas keeps writing to the last report file it was given, so each
# later check names its own.
check_antennas -report_file $report_dir/antennas_before.rpt
set antenna_nets {}
set antenna_pins {}
foreach line [split [exec cat $report_dir/antennas_before.rpt] "\n"] {
  if {[regexp {^Net: (\S+)} $line -> net_name]} {
    lappend antenna_nets $net_name
  }
  regexp {^\s+Pin:\s+(\S+)} $line -> pin_name
  if {[string match *VIOLATED* $line] && $pin_name ni $antenna_pins} {
    lappend antenna_pins $pin_name
  }
}
puts "antenna nets before: $antenna_nets, failing gates: $antenna_pins"

# netlist before the edits
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental

# The report enable's tree beside the report flops (port_trees.tcl), in the
# first round, where rpt_ready's paths have under 0.5 ns of slack here:
# flat timing counts its budget from the mean of every flop, the banks'
# among them, which came 0.214 ns after the top's own mean (run g9).
# Clock trim of the top's strip (clock_trim.tcl): delay cells in the first
# round, their sizes in the second
if {$design eq "prach_top"} {
  source flow/scripts/clock_trim.tcl
  source flow/scripts/port_trees.tcl
  set port_flops [get_fanin -to [get_ports {rpt_valid rpt_data[*] rx_ready}] -startpoints_only -only_cells]
  set port_clock_pins [get_pins -of_objects $port_flops -filter "is_clock"]
  set bank_center [bank_sheet_center build/prach_bank_135/latency_sheet.csv]
  if {$round == 1} {
    set report_inputs [get_pins -of_objects $port_flops -filter "direction == input"]
    puts "rebuilt [rebuild_port_trees rpt_ready $report_inputs 0.5 200] trees behind rpt_ready"
    split_port_buffer rpt_ready 200 sg13g2_buf_8
    trim_strip_clock $bank_center $port_clock_pins
  } else {
    retrim_strip_clock $bank_center $port_clock_pins
  }
}

# loads and slews
# Capacitance and slew misses at the slow corner with maximum RC, such as a
# RAM output whose capture registers sit across a channel, get buffers.
repair_design -cap_margin 5 -slew_margin 5

# slews on the routed wires
# repair_design times nets by its own estimate, which a routed database does
# not have (EST-0027), so it left every slew that sign-off's maximum RC read
# over the limit (14 pins of the bank in run g1, up to 3.34 ns against
# 2.507 ns). The first round puts a buf_4 beside the driver of each such
# data net, since the kit has no stronger size of most of those gates.
proc slew_violator_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes slow
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} continue
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] in {CLOCK POWER GROUND}} continue
    dict set nets [get_full_name $net] $db_net
  }
  return $nets
}
if {$round == 1} {
  set slew_nets [slew_violator_nets]
  dict for {name db_net} $slew_nets {
    set driver [driver_iterm $db_net]
    if {$driver eq ""} continue
    insert_buffer -buffer_cell sg13g2_buf_4 -net $name -location [lmap dbu [iterm_center $driver] {um $dbu}] \
      -buffer_name eco_slew_buffer -net_name eco_slew_net
  }
  puts "buffered [dict size $slew_nets] nets over the slew limit: [dict keys $slew_nets]"
}

# slow clock leaves
# The clock slew limit is 150 ps at typical, about 0.22 ns at slow. Five
# capture flops of the bank's far RAM sat on one leaf at 352 ps (typical,
# run g1). Each leaf whose sinks read more than 0.2 ns at slow gets a buf_8
# at their centre in the first round.
if {$round == 1} {
  set slow_leaves {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 0.2} continue
    set db_pin [sta::sta_to_db_pin $pin]
    set net [$db_pin getNet]
    if {$net eq "NULL"} continue
    dict lappend slow_leaves [$net getName] [get_full_name $pin]
  }
  dict for {net pins} $slow_leaves {
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [iterm_center [sta::sta_to_db_pin [get_pins $pin]]] x y
      lappend xs $x
      lappend ys $y
    }
    set x [um [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
    set y [um [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
      -buffer_name eco_clock_leaf_buffer -net_name eco_clock_leaf_net
  }
  puts "split [dict size $slow_leaves] slow clock leaves: [dict keys $slow_leaves]"
}

# A delay cell on a failing setup path becomes a plain buffer where its hold
# slack is above 0.75 ns (a dlygate4sd3 takes 0.64 ns at slow). Removing it
# outright stops the incremental global route (GRT-0703).
set unhold {}
foreach inst [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate*"] {
  set pin [get_pins -of_objects $inst -filter "direction == output"]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup eq "" || $hold eq ""} continue
  if {$setup < 0.05 && $hold >= 0.75} {
    lappend unhold [get_full_name $inst]
  }
}
foreach name $unhold {
  replace_cell $name sg13g2_buf_1
}
puts "delay cells made buffers: $unhold"

# Nets over the fanout limit as the timer reads it: driver pin, limit and
# fanout on each violator's line.
proc fanout_violator_nets {} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\d+\s+\d+\s.*\(VIOLATED\)} $line -> name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {[llength $net] == 0} {
      error "fanout violator $name has no net"
    }
    dict set nets [get_full_name $net] 1
  }
  return [dict keys $nets]
}

# Splits each such net into groups of neighbouring loads, each behind a
# buffer of its own.
proc split_wide_nets {limit cell} {
  set names [fanout_violator_nets]
  foreach name $names {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction==input"] {
      lappend loads [list {*}[iterm_center [sta::sta_to_db_pin $pin]] [get_full_name $pin]]
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set x [um [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]]
      set y [um [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]]
      insert_buffer -buffer_cell $cell -load_pins [lmap load $group {lindex $load 2}] -location [list $x $y] \
        -buffer_name eco_fanout_buffer -net_name eco_fanout_net
    }
    puts "split $name: [llength $loads] loads behind $groups buffers"
  }
  return [llength $names]
}

# slow nets on near-critical paths
# Setup repair cannot rebuffer a routed net (RSZ-0075, makeBufferedNet
# failed): in run g5 an o21ai_1 of the bank's power unit kept driving 360 um
# of wire and an antenna diode at 1.89 ns of slew, which left the bank's one
# setup miss at sign-off (-0.036 ns, u_power.high_word[17] to
# low_square[3][14]). Each net that reaches an input on a path with less than
# 0.15 ns of setup slack at over 1.0 ns of slew gets a buf_4 beside its
# driver, in both rounds.
proc slow_critical_nets {slew_limit slack_limit} {
  set nets [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $slack_limit -scenes slow] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input"} continue
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $slew_limit} continue
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 0} continue
      set db_net [sta::sta_to_db_net $net]
      if {[$db_net getSigType] in {CLOCK POWER GROUND}} continue
      dict set nets [get_full_name $net] $db_net
    }
  }
  return $nets
}
set slow_nets [slow_critical_nets 1.0 0.15]
dict for {name db_net} $slow_nets {
  set driver [driver_iterm $db_net]
  if {$driver eq ""} continue
  insert_buffer -buffer_cell sg13g2_buf_4 -net $name -location [lmap dbu [iterm_center $driver] {um $dbu}] \
    -buffer_name eco_slow_net_buffer -net_name eco_slow_net
}
puts "buffered [dict size $slow_nets] slow nets on near-critical paths: [dict keys $slow_nets]"

# setup misses
# Rerouting the touched nets costs a few tens of ps; with a margin of 0.05 ns
# sign-off's extraction of the patched top still found two ports 17 and 9 ps
# short at slow, so the margin is 0.15 ns.
# The second round keeps the nets as they are. Its reroute took 0.108 ns
# from a path that a pin swap had just lifted over a 0.1 ns margin (release
# 1.2), so its margin is 0.2 ns.
if {$round == 1} {
  repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_buffer_removal
} else {
  repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_buffer_removal -skip_buffering -skip_gate_cloning
}

# scan data hold
# Shift paths are timed with scan_en and test_mode free, as in global-route
# repair. Each scan data pin under 0.03 ns of hold slack gets a delay cell.
foreach port [get_ports -quiet {scan_en test_mode}] {
  unset_case_analysis $port
}
set delayed {}
foreach pin [get_pins -hierarchical */SCD] {
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {$hold eq "" || $hold >= 0.03 || $setup eq "" || $setup < 1.5} continue
  lappend delayed [get_full_name $pin]
}
foreach pin $delayed {
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list $pin] \
    -buffer_name eco_hold_delay -net_name eco_hold_net
}
puts "delayed [llength $delayed] scan pins: $delayed"
read_constraints $::env(SDC_FILE)

# functional hold
# Setup repair can take a little hold; a margin of 0.03 ns is kept at the
# fast corner with minimum RC, as flat timing reads a bank's inner hold a few
# ps worse than the bank alone.
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 2

# reset synchronizers (top)
# In shift the tester's resets count from their clocks with no minimum
# delay, and the removal checks at the synchronizers' flops missed by 0.10 ns
# at fast (core, run s7) and 0.057 ns (host, this floorplan's run k2). The
# func constraints read here leave those paths to a max delay, so the pins
# are named. The delay cell goes beside the first flop, since a long Metal2
# run from it broke the antenna rule (ratio 230, run s7).
if {$design eq "prach_top"} {
  foreach sync {u_core_reset_sync u_host_reset_sync} {
    set reset_pins [get_pins -quiet [list $sync.meta\$_DFF_PN0_/RESET_B $sync.sync\$_DFF_PN0_/RESET_B]]
    if {[llength $reset_pins] != 2} {
      error "the reset pins of $sync were not found"
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [lindex $reset_pins 0]] -filter "direction == output"]
    if {[llength $driver] == 1 && [string match eco_reset_delay* [get_full_name $driver]]} continue
    set meta [$block findInst "$sync.meta\$_DFF_PN0_"]
    if {$meta eq "NULL"} {
      error "the first flop of $sync was not found"
    }
    set location [lmap dbu [$meta getLocation] {um $dbu}]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [lmap pin $reset_pins {get_full_name $pin}] \
      -location $location -buffer_name eco_reset_delay -net_name eco_reset_net
  }
}

# antenna gates
# Diodes from the flow's rounds can join a net only through Metal3 and
# Metal4, so a long Metal2 run to one gate keeps a ratio over 200. A buf_8
# beside each failing gate takes that run on a gate 2.6 times as large
# (ratio about 100), whatever route it gets.
foreach pin $antenna_pins {
  if {[get_property [get_pins $pin] slack_max] < 1.0} continue
  set sink [$block findInst [file dirname $pin]]
  set location [lmap dbu [$sink getLocation] {um $dbu}]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin] -location $location \
    -buffer_name eco_antenna_buffer -net_name eco_antenna_net
}

# The edits above put gates on new nets, some of them crossing nets: each
# such gate gets its diode (diodes.tcl).
protect_crossings $design

tee -file $report_dir/edited_timing.rpt -quiet slack_report

# changed cells and nets
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed_insts $name
  }
}
set changed_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend changed_nets $name
  }
}
puts "changed cells [llength $changed_insts], changed nets [llength $changed_nets]"

# Only the given cells move: every other placed cell is LOCKED around the
# legalizer and PLACED again after it.
proc legalize_only {names} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $names} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc destroy_wires {names} {
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

legalize_only $changed_insts

# nets to reroute
# Those of moved or resized cells, and the antenna nets, whose Metal2 run to
# a gate gets a new route.
set reroute $changed_nets
foreach name $changed_insts {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend reroute [$net getName]
    }
  }
}
set reroute [lsort -unique [concat $reroute $antenna_nets]]
puts "rerouted nets: [llength $reroute]"
destroy_wires $reroute
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion.rpt

# detailed route
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $filler_cells
global_connect
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
set route_arguments [list -output_drc $report_dir/drt_violations.rpt -verbose 1]
detailed_route {*}$route_arguments

# Rerouted nets can break the antenna rule again; each round adds diodes
# beside the failing gates and routes again.
for {set round 0} {$round < 3 && [check_antennas -report_file $report_dir/antennas_round.rpt] > 0} {incr round} {
  remove_fillers
  set names_before [dict create]
  foreach inst [$block getInsts] {
    dict set names_before [$inst getName] 1
  }
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  set diodes {}
  foreach inst [$block getInsts] {
    if {![dict exists $names_before [$inst getName]]} {
      lappend diodes [$inst getName]
    }
  }
  legalize_only $diodes
  filler_placement $filler_cells
  global_connect
  detailed_route {*}$route_arguments
}

# Diodes are loads: one that the rounds above add to a net of 8 loads puts it
# over the fanout limit (the bank's first round in run g3). The next round's
# repair_design then split that net with a buf_1 on a new net, which that
# round timed with no wire, and the bank missed setup by 0.053 ns at
# sign-off on the path through it. Such nets are split here with a buf_4
# for each group and routed again, so that the next round times them on
# their extraction.
if {[llength [fanout_violator_nets]] > 0} {
  remove_fillers
  global_route -start_incremental
  set names_before [dict create]
  foreach inst [$block getInsts] {
    dict set names_before [$inst getName] 1
  }
  puts "split [split_wide_nets 8 sg13g2_buf_4] nets over the fanout limit after routing"
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $names_before [$inst getName]]} {
      lappend added [$inst getName]
    }
  }
  legalize_only $added
  set touched {}
  foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend touched [$net getName]
      }
    }
  }
  destroy_wires [lsort -unique $touched]
  global_route -end_incremental
  filler_placement $filler_cells
  global_connect
  detailed_route {*}$route_arguments
}
check_antennas -report_file $report_dir/drt_antennas.rpt
check_placement -verbose
check_supply_pins

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells $filler_cells $eco_dir/final.v

# extraction
# Nominal RC for both corners, as in the flow's parasitics stage; sign-off
# extracts each corner with its own RC.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef
write_reports final

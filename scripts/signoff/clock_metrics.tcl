# Flat clock insertion and skew at every flop and RAM clock pin, and each bank copy's mean against the latency sheet
# usage: MODE=func CORNER=slow sta -threads 3 -no_init -no_splash -exit scripts/signoff/clock_metrics.tcl

set check_name clock_metrics
source scripts/signoff/flat_design.tcl

set max_insertion 5.1
set max_skew 0.8
set sheet_tolerance 0.150
set sheet build/prach_bank_135/latency_sheet.csv
if {[info exists ::env(LATENCY_SHEET)]} {
  set sheet $::env(LATENCY_SHEET)
}

# latest rise arrival of a clock at a pin, derates included, in ns
proc clock_arrival {pin clock} {
  set found ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop} [$path tag] -> source] || $source ne $clock} continue
    set time [expr {[$path arrival] * 1e9}]
    if {$found eq "" || $time > $found} {
      set found $time
    }
  }
  $paths finish
  return $found
}

proc result {ok text} {
  if {$ok} {
    puts "ok   clock_metrics $::scene: $text"
  } else {
    miss $text
  }
}

# Sinks are the clock pins of flops, latches and RAMs. A clock gate is a
# node of the tree, not a sink, and a spare flop's clock pin is tied low
# until an ECO uses it.
sta::worst_slack_cmd max
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {[string match *gcp* [get_name [[$pin instance] cell]]]} continue
  if {[regexp {(^|/)spare_c\d+_dfrbpq/CLK$} [get_full_name $pin]]} continue
  lappend sinks $pin
}
if {[llength $sinks] == 0} {
  miss "no clock sinks"
}

# arrivals by clock
set arrivals [dict create]
set unclocked 0
foreach pin $sinks {
  set clocks {}
  foreach clock {clk host_clk} {
    set time [clock_arrival $pin $clock]
    if {$time ne ""} {
      dict set arrivals $clock [get_full_name $pin] $time
      lappend clocks $clock
    }
  }
  if {[llength $clocks] == 0} {
    incr unclocked
    if {$unclocked <= 3} {
      miss "no propagated clock at [get_full_name $pin]"
    }
  }
}
if {$unclocked > 3} {
  miss "[expr {$unclocked - 3}] more sinks without a propagated clock"
}

# insertion and skew of each clock, flat
foreach clock {clk host_clk} {
  if {![dict exists $arrivals $clock]} {
    miss "$clock reaches no sink"
    continue
  }
  set times [dict values [dict get $arrivals $clock]]
  set latest [tcl::mathfunc::max {*}$times]
  set earliest [tcl::mathfunc::min {*}$times]
  set skew [expr {$latest - $earliest}]
  result [expr {$latest <= $max_insertion}] [format "insertion %s: %.3f ns at most over %d sinks, limit %.1f ns" \
    $clock $latest [llength $times] $max_insertion]
  result [expr {$skew <= $max_skew}] [format "skew %s: %.3f ns (arrivals %.3f to %.3f ns), limit %.1f ns" \
    $clock $skew $earliest $latest $max_skew]
}

# Output flops
# A report flop's output has period - 0.25 - 4.2 ns from its clock edge, and
# rx_ready's has period - 0.25 - 3.3 ns. Each flop's own t_out (clock to Q and
# the path to the pin, as timed here) comes off that, and the rest is the
# most its clock may arrive after the clock pin. In shift the tester's 10 ns
# port delays replace the budgets, so the rule is timed in func only.
set instance_arrivals [dict create]
dict for {name time} [dict get $arrivals clk] {
  dict set instance_arrivals [regsub {/[^/]+$} $name ""] $time
}
set period [get_property [get_clocks clk] period]
set report_flops [dict create]
foreach {pattern budget} {{rpt_valid rpt_data[*]} 4.2 rx_ready 3.3} {
  foreach port [get_ports $pattern] {
    set path_end [find_timing_paths -to $port -path_delay max]
    if {[llength $path_end] == 0} {
      miss "no path to [get_full_name $port]"
      continue
    }
    set register [regsub {/[^/]+$} [get_full_name [get_property $path_end startpoint]] ""]
    if {![dict exists $instance_arrivals $register]} {
      miss "[get_full_name $port] is not driven by a clocked register ($register)"
      continue
    }
    set insertion [dict get $instance_arrivals $register]
    set arrival [get_property [lindex [get_property $path_end points] end] arrival]
    set t_out [expr {$arrival - $insertion}]
    set limit [expr {$period - 0.25 - $budget - $t_out}]
    if {$budget == 4.2} {
      dict set report_flops $register $insertion
    }
    if {$mode ne "func"} continue
    if {![info exists worst_margin] || $limit - $insertion < $worst_margin} {
      set worst_margin [expr {$limit - $insertion}]
      set worst_text [format "%s: insertion %.3f ns, t_out %.3f ns, limit %.3f ns" [get_full_name $port] $insertion $t_out $limit]
    }
  }
}
if {$mode eq "func"} {
  if {![info exists worst_margin]} {
    miss "no output flop was timed"
  } else {
    result [expr {$worst_margin >= 0.0}] "output flops: nearest to its limit $worst_text"
  }
} else {
  puts "note clock_metrics $::scene: output-flop rule timed in func only"
}

# Top's mean arrival and the report branch's lead
# The report flops may lead the mean arrival of the top's own sinks by 0.2 ns
# at most, and that mean is capped at 2.55 ns at slow, so that the flat skew
# budget holds.
set max_report_lead 0.2
set max_top_mean 2.55
set top_total 0.0
set top_count 0
dict for {name time} [dict get $arrivals clk] {
  set in_bank 0
  foreach bank $banks {
    if {[string match $bank/* $name]} {
      set in_bank 1
      break
    }
  }
  if {$in_bank} continue
  set top_total [expr {$top_total + $time}]
  incr top_count
}
if {$top_count == 0 || [dict size $report_flops] == 0} {
  miss "no top sinks or no report flops to compare"
} else {
  set top_mean [expr {$top_total / $top_count}]
  set earliest_report [tcl::mathfunc::min {*}[dict values $report_flops]]
  set latest_report [tcl::mathfunc::max {*}[dict values $report_flops]]
  set lead [expr {$top_mean - $earliest_report}]
  result [expr {$lead <= $max_report_lead}] [format "report lead: top mean %.3f ns over %d sinks, report flops %.3f to %.3f ns, lead %.3f ns, limit %.1f ns" \
    $top_mean $top_count $earliest_report $latest_report $lead $max_report_lead]
  if {$corner eq "slow"} {
    result [expr {$top_mean <= $max_top_mean}] [format "top mean: %.3f ns, cap %.2f ns" $top_mean $max_top_mean]
  }
}

# the latency sheet's L_B at this corner: the mean over every sink of the bank
set sheet_mean ""
if {![file readable $sheet]} {
  miss "cannot read $sheet"
} else {
  set stream [open $sheet]
  foreach row [split [read $stream] \n] {
    set fields [split $row ,]
    if {[lindex $fields 0] eq $corner && [lindex $fields 1] eq "all"} {
      set sheet_mean [lindex $fields 3]
    }
  }
  close $stream
  if {![string is double -strict $sheet_mean]} {
    miss "no $corner,all mean in $sheet"
    set sheet_mean ""
  }
}

# Each copy's insertion counts from the clock pin of the copy, taken as the
# input of the first cell on its clock net, since a hierarchical pin has no
# arrival of its own.
if {$sheet_mean ne "" && [dict exists $arrivals clk]} {
  foreach bank $banks {
    set entry {}
    foreach pin [get_pins -quiet -of_objects [get_nets $bank/clk]] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
      lappend entry [clock_arrival $pin clk]
    }
    set entry [lsearch -all -inline -not -exact $entry ""]
    if {[llength $entry] == 0} {
      miss "no clocked cell on $bank/clk"
      continue
    }
    set root [tcl::mathfunc::min {*}$entry]
    set total 0.0
    set count 0
    dict for {name time} [dict get $arrivals clk] {
      if {[string match $bank/* $name]} {
        set total [expr {$total + $time - $root}]
        incr count
      }
    }
    if {$count == 0} {
      miss "no clock sinks in $bank"
      continue
    }
    set mean [expr {$total / $count}]
    set offset [expr {$mean - $sheet_mean}]
    result [expr {abs($offset) <= $sheet_tolerance}] [format "latency %s: mean %.3f ns over %d sinks from its clock pin, sheet L_B %.3f ns, off by %+.3f ns, limit 0.150 ns" \
      $bank $mean $count $sheet_mean $offset]
  }
}

exit [expr {$misses > 0}]

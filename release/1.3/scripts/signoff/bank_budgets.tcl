# The top's share of every bank boundary path, flat, against the port budgets in the bank's SDC
# usage: MODE=func CORNER=slow sta -threads 2 -no_init -no_splash -exit release/1.3/scripts/signoff/bank_budgets.tcl
#
# BANK_BUDGET_SCALE multiplies every budget (default 1). BANK_BUDGETS_DEVELOPMENT=1 is for development
# only: while the top's SPEF does not exist yet, the misses of loading are printed but not counted.

set check_name bank_budgets
source release/1.3/scripts/signoff/flat_design.tcl
set loading_misses $misses

set bank_sdc release/1.3/flow/constraints/prach_bank.sdc
set groups {bc_ cfg_ res_ rst_n scan_}
# test_mode reports with the scan ports.
set group_patterns {bc_* bc_ cfg_* cfg_ res_* res_ rst_n rst_n scan_* scan_ test_mode scan_}

set scale 1.0
if {[info exists ::env(BANK_BUDGET_SCALE)]} {
  set scale $::env(BANK_BUDGET_SCALE)
  if {![string is double -strict $scale] || $scale <= 0} {
    miss "BANK_BUDGET_SCALE is $scale, not a positive number"
    exit 1
  }
}
set development [expr {[info exists ::env(BANK_BUDGETS_DEVELOPMENT)] && $::env(BANK_BUDGETS_DEVELOPMENT) eq "1"}]

# Budgets of the mode, from the bank's SDC
# The SDC is evaluated in an interpreter of its own, where the delay and clock commands only record their
# values and every other command does nothing, so the budgets are the SDC's own numbers for this mode.
proc read_budgets {sdc mode} {
  set reader [interp create]
  $reader eval {
    set budgets {}
    set period ""
    set uncertainty ""
    proc unknown {args} {}
    proc get_ports {args} {
      return [lsearch -all -inline -not -glob $args -*]
    }
    proc at_mean_arrival {clock} {
      return [list -clock $clock]
    }
    proc source {file} {
      if {![string match */signoff/sdc.tcl $file]} {
        error "sources $file"
      }
    }
    proc create_clock {args} {
      set ::period [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
    }
    proc set_clock_uncertainty {args} {
      if {"-setup" in $args} {
        set ::uncertainty [lindex $args [expr {[lsearch -exact $args -setup] + 1}]]
      }
    }
    proc record_delay {direction arguments} {
      if {"-min" in $arguments && "-max" ni $arguments} return
      set values {}
      for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in {-clock -reference_pin}} {
          incr index
        } elseif {![string match -* $word]} {
          lappend values $word
        }
      }
      lassign $values delay ports
      foreach pattern [concat {*}$ports] {
        dict set ::budgets $pattern [list $direction $delay]
      }
    }
    proc set_input_delay {args} {
      record_delay input $args
    }
    proc set_output_delay {args} {
      record_delay output $args
    }
  }
  $reader eval [list set ::SIGNOFF_MODE $mode]
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  $reader eval $text
  set result [list [$reader eval {set budgets}] [$reader eval {set period}] [$reader eval {set uncertainty}]]
  interp delete $reader
  return $result
}

if {![file readable $bank_sdc]} {
  miss "cannot read $bank_sdc"
  exit 1
}
if {[catch {read_budgets $bank_sdc $mode} result]} {
  miss "cannot evaluate $bank_sdc in $mode: $result"
  exit 1
}
lassign $result budget_patterns bank_period bank_uncertainty
if {[dict size $budget_patterns] == 0 || ![string is double -strict $bank_period] \
    || ![string is double -strict $bank_uncertainty]} {
  miss "no budgets, period or setup uncertainty read from $bank_sdc in $mode"
  exit 1
}
set top_period [get_property [get_clocks clk] period]
if {abs($top_period - $bank_period) > 1e-6} {
  miss "clk period is $top_period ns flat but $bank_period ns in $bank_sdc"
}

# budget of one bank port, {direction ns} or empty; a later SDC line wins, as in the SDC
proc port_budget {port} {
  set found {}
  dict for {pattern budget} $::budget_patterns {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
      set found $budget
    }
  }
  return $found
}

proc port_group {port} {
  foreach {pattern group} $::group_patterns {
    if {[string match $pattern $port]} {
      return $group
    }
  }
  return $port
}

# {time ...} of the data launched by clk at a pin, in ns, on one side (max or min); clock paths aside
proc data_times {pin side what} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^]\S+ (\S+) [v^] (\S+)} [$path tag] -> clock next] \
          || $clock ne "clk" || [string match (clock* $next]} continue
      set time [expr {[$path $what] * 1e9}]
      if {abs($time) < 1e6} {
        lappend times $time
      }
    }
    $paths finish
  }
  return $times
}

# early or late rise arrival of clk at a register clock pin, in ns
proc clock_time {pin side} {
  set found ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock] || $clock ne "clk"} continue
    set time [expr {[$path arrival] * 1e9}]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

sta::worst_slack_cmd max
sta::find_requireds

# Mean clock arrival at each copy's registers
# As for the budgets themselves, each register counts midway between its early and late arrival, and the
# RAMs are left out.
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_name [[$pin instance] cell]]
  if {[string match RM_* $cell] || [string match *gcp* $cell]} continue
  set name [get_full_name $pin]
  dict lappend register_pins [lindex [split $name /] 0] $pin
}
set means [dict create]
foreach bank $banks {
  set total 0.0
  set count 0
  foreach pin [expr {[dict exists $register_pins $bank] ? [dict get $register_pins $bank] : {}}] {
    set early [clock_time $pin min]
    set late [clock_time $pin max]
    if {$early eq "" || $late eq ""} continue
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
  }
  if {$count == 0} {
    miss "no register of $bank has a propagated clk"
    continue
  }
  dict set means $bank [expr {$total / $count}]
  puts [format "info bank_budgets %s: %s mean clk arrival %.3f ns over %d registers" $scene $bank [dict get $means $bank] $count]
}

# Top's share of each boundary path
# An input counts from the mean clock arrival to the latest data arrival at the bank's first cell on the
# pin. An output counts from the earliest required time at the bank's driver of the pin to the capture
# edge, less uncertainty. Both take in the bank's short wire from its pin to that cell, which errs on the
# safe side.
foreach bank [dict keys $means] {
  set mean [dict get $means $bank]
  set shares [dict create]
  set unloaded {}
  foreach boundary [get_pins $bank/*] {
    set port [string range [get_full_name $boundary] [string length $bank/] end]
    set budget [port_budget $port]
    if {$budget eq ""} continue
    lassign $budget direction limit
    set cells {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $bank/$port]] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
        lappend cells $pin
      }
    }
    if {[llength $cells] == 0} {
      lappend unloaded $port
      continue
    }
    set share ""
    foreach pin $cells {
      if {$direction eq "input"} {
        set times [data_times $pin max arrival]
        set value [expr {[llength $times] ? [tcl::mathfunc::max {*}$times] - $mean : ""}]
      } else {
        set times [data_times $pin max required]
        set value [expr {[llength $times] ? $bank_period - $bank_uncertainty - ([tcl::mathfunc::min {*}$times] - $mean) : ""}]
      }
      if {$value ne "" && ($share eq "" || $value > $share)} {
        set share $value
      }
    }
    dict lappend shares "[port_group $port] $direction" [list $port $share [expr {$limit * $scale}]]
  }

  if {[llength $unloaded] > 0} {
    puts "note bank_budgets $scene: $bank has no cell on [join $unloaded {, }], so no path to budget"
  }
  foreach group $groups {
    set lines 0
    foreach direction {input output} {
      set key "$group $direction"
      if {![dict exists $shares $key]} continue
      incr lines
      set entries [dict get $shares $key]
      set missing [lsearch -all -inline -exact -index 1 $entries ""]
      if {[llength $missing] > 0} {
        miss "$bank $group $direction: no clk path at [llength $missing] of [llength $entries] pins, first [lindex $missing 0 0]"
      }
      set found [lsearch -all -inline -not -exact -index 1 $entries ""]
      if {[llength $found] == 0} continue
      set ranked [lsort -real -decreasing -index 0 [lmap entry $found {
        list [expr {[lindex $entry 1] - [lindex $entry 2]}] {*}$entry
      }]]
      lassign [lindex $ranked 0] margin port share limit
      set line [format "%s %s %s: top share %.3f ns at %s, budget %.3f ns, over %d of %d pins" \
        $bank $group $direction $share $port $limit [llength $found] [llength $entries]]
      if {$share > $limit} {
        miss $line
      } else {
        puts "ok   bank_budgets $scene: $line"
      }
    }
    if {$lines == 0} {
      miss "$bank $group: no budgeted pin found"
    }
  }
}

if {$development && $loading_misses > 0} {
  set top_spef [dict get $files TOP_SPEF]
  if {![file readable $top_spef]} {
    puts "note bank_budgets $scene: development run without $top_spef, so the $loading_misses misses of loading above are not counted and these figures are not sign-off figures"
    set misses [expr {$misses - $loading_misses}]
  }
}
exit [expr {$misses > 0}]

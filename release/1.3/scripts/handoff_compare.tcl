# Tables of the top's timing model against flat timing, from the reports of release/1.3/scripts/handoff_timing.tcl
# usage: tclsh release/1.3/scripts/handoff_compare.tcl HANDOFF_DIR

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh release/1.3/scripts/handoff_compare.tcl HANDOFF_DIR"
  exit 2
}
set report_dir [lindex $argv 0]/reports
set misses 0
proc miss {text} {
  puts "MISS handoff_compare: $text"
  incr ::misses
}

# A model gain above half a picosecond, the tables' resolution, is optimism.
# The model's clock insertion, with and without a driver on the clock port,
# must match flat insertion within the latency sheet's tolerance.
set gain_limit 0.0005
set insertion_limit 0.150
set optimism 0
proc optimistic {corner table port side gain} {
  if {$gain ne "" && $gain > $::gain_limit} {
    miss [format "%s %s: %s %s gain %.4f ns, the model is optimistic" $corner $table $port $side $gain]
    incr ::optimism
  }
}

# {port {direction setup period hold period}} and the clock latency lines of one report
proc read_report {name} {
  set in [open $name]
  set ports [dict create]
  set latency [dict create]
  foreach line [split [read $in] \n] {
    if {[regexp {^(#|$)} $line] || [regexp {^reference } $line]} {
      continue
    }
    if {[regexp {^port (\S+) (input|output) setup (\S+) (\S+) hold (\S+) (\S+)$} $line -> port direction setup setup_period hold hold_period]} {
      dict set ports $port [list $direction $setup $setup_period $hold $hold_period]
    } elseif {[regexp {^latency_report (.*)$} $line -> text]} {
      foreach block [lrange [split [string map {"Clock " \x01} $text] \x01] 1 end] {
        if {![regexp {^(\S+) \| rise -> rise \|} $block -> clock]
            || ![regexp {\| +(-?[0-9.]+) +(-?[0-9.]+) latency \|} $block -> least largest]} {
          error "$name: unparsed clock latency: $block"
        }
        dict set latency $clock [list $least $largest]
      }
    } else {
      error "$name: unparsed line: $line"
    }
  }
  close $in
  if {![dict size $ports] || ![dict size $latency]} {
    error "$name: no ports or no clock latency"
  }
  return [list $ports $latency]
}

proc group_of {port} {
  regsub {\[\d+\]$} $port {} group
  return $group
}

proc figure {value} {
  if {$value eq ""} {
    return -
  }
  return [format %.3f $value]
}

# Lines of a reStructuredText simple table
proc table {header rows} {
  set widths {}
  foreach column $header {
    lappend widths [string length $column]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set format [join [lmap width $widths {string cat %- $width s}] "  "]
  set lines [list $rule [string trimright [format $format {*}$header]] $rule]
  foreach row $rows {
    lappend lines [string trimright [format $format {*}$row]]
  }
  lappend lines $rule
  return [join $lines \n]
}

set text {}
foreach corner {slow fast} {
  foreach view {flat model} {
    foreach check {arcs budgets} {
      set name $report_dir/${view}_${check}_$corner.txt
      if {![file readable $name]} {
        miss "cannot read $name"
        continue
      }
      if {[catch {read_report $name} result]} {
        miss $result
        continue
      }
      lassign $result ports($view,$check) latency($view,$check)
    }
  }
  if {$misses > $optimism} {
    break
  }

  # The same ports on both sides, and each constrained on both or on neither.
  foreach check {arcs budgets} {
    set flat_ports [lsort [dict keys $ports(flat,$check)]]
    set model_ports [lsort [dict keys $ports(model,$check)]]
    if {$flat_ports ne $model_ports} {
      miss "$corner $check: the model's ports differ from the top's"
    }
    foreach port $flat_ports {
      if {![dict exists $ports(model,$check) $port]} continue
      lassign [dict get $ports(flat,$check) $port] direction flat_setup - flat_hold
      lassign [dict get $ports(model,$check) $port] - model_setup - model_hold
      foreach side {setup hold} {
        if {([set flat_$side] eq "-") != ([set model_$side] eq "-")} {
          miss "$corner $check: $port has $side checks in one view only (flat [set flat_$side], model [set model_$side])"
        }
      }
    }
  }
  if {$misses > $optimism} {
    break
  }

  # Port arcs, from the sessions with zero port delays, no uncertainty and no
  # drivers: an input's setup and hold constraint, an output's late and early
  # clock-to-output. The resets are bounded by a maximum delay without clock
  # latency, so they have no arc and are shown with the budgets only.
  set arcs [dict create]
  dict for {port values} $ports(flat,arcs) {
    if {$port in {rst_n host_rst_n}} continue
    lassign $values direction flat_setup period flat_hold
    lassign [dict get $ports(model,arcs) $port] - model_setup model_period model_hold
    if {$flat_setup eq "-" && $flat_hold eq "-"} continue
    set group [group_of $port]
    foreach view {flat model} {
      set setup [set ${view}_setup]
      set hold [set ${view}_hold]
      set setup_period [expr {$view eq "flat" ? $period : $model_period}]
      if {$direction eq "input"} {
        set first [expr {$setup eq "-" ? "" : $setup_period - $setup}]
        set second [expr {$hold eq "-" ? "" : -$hold}]
      } else {
        set first [expr {$setup eq "-" ? "" : $setup_period - $setup}]
        set second [expr {$hold eq "-" ? "" : $hold}]
      }
      foreach {key value side} [list first $first max second $second [expr {$direction eq "input" ? "max" : "min"}]] {
        if {$value eq ""} continue
        set old [expr {[dict exists $arcs $group $view,$key] ? [dict get $arcs $group $view,$key] : ""}]
        dict set arcs $group $view,$key [expr {$old eq "" ? $value : ($side eq "max" ? max($old, $value) : min($old, $value))}]
      }
    }
    dict set arcs $group direction $direction
    dict set arcs $group bits [expr {[dict exists $arcs $group bits] ? [dict get $arcs $group bits] + 1 : 1}]
    foreach side {setup hold} {
      set flat_slack [set flat_$side]
      set model_slack [set model_$side]
      if {$flat_slack eq "-"} continue
      set gain [expr {$model_slack - $flat_slack}]
      optimistic $corner arcs $port $side $gain
      set old [expr {[dict exists $arcs $group $side] ? [dict get $arcs $group $side] : ""}]
      dict set arcs $group $side [expr {$old eq "" ? $gain : max($old, $gain)}]
    }
  }
  set rows {}
  foreach group [lsort [dict keys $arcs]] {
    set values [dict get $arcs $group]
    set get {{values key} {expr {[dict exists $values $key] ? [dict get $values $key] : ""}}}
    lappend rows [list $group [dict get $values direction] [dict get $values bits] \
      [figure [apply $get $values flat,first]] [figure [apply $get $values model,first]] \
      [figure [apply $get $values flat,second]] [figure [apply $get $values model,second]] \
      [figure [apply $get $values setup]] [figure [apply $get $values hold]]]
  }
  lappend text "Port arcs at the $corner corner, ns" "" \
    [table {port dir bits "flat late" "model late" "flat early" "model early" "setup gain" "hold gain"} $rows] ""

  # Setup and hold slack with the budgets
  set budgets [dict create]
  dict for {port values} $ports(flat,budgets) {
    lassign $values direction flat_setup - flat_hold
    lassign [dict get $ports(model,budgets) $port] - model_setup - model_hold
    if {$flat_setup eq "-" && $flat_hold eq "-"} continue
    set group [group_of $port]
    dict set budgets $group direction $direction
    dict set budgets $group bits [expr {[dict exists $budgets $group bits] ? [dict get $budgets $group bits] + 1 : 1}]
    foreach side {setup hold} {
      foreach view {flat model} {
        set slack [set ${view}_$side]
        if {$slack eq "-"} continue
        set old [expr {[dict exists $budgets $group $view,$side] ? [dict get $budgets $group $view,$side] : ""}]
        dict set budgets $group $view,$side [expr {$old eq "" ? $slack : min($old, $slack)}]
      }
      if {[set flat_$side] eq "-"} continue
      if {[set model_$side] eq "-"} continue
      set gain [expr {[set model_$side] - [set flat_$side]}]
      optimistic $corner budgets $port $side $gain
      set old [expr {[dict exists $budgets $group gain,$side] ? [dict get $budgets $group gain,$side] : ""}]
      dict set budgets $group gain,$side [expr {$old eq "" ? $gain : max($old, $gain)}]
    }
  }
  set rows {}
  foreach group [lsort [dict keys $budgets]] {
    set values [dict get $budgets $group]
    set get {{values key} {expr {[dict exists $values $key] ? [dict get $values $key] : ""}}}
    lappend rows [list $group [dict get $values direction] [dict get $values bits] \
      [figure [apply $get $values flat,setup]] [figure [apply $get $values model,setup]] [figure [apply $get $values gain,setup]] \
      [figure [apply $get $values flat,hold]] [figure [apply $get $values model,hold]] [figure [apply $get $values gain,hold]]]
  }
  lappend text "Worst slack with the budgets at the $corner corner, ns" "" \
    [table {port dir bits "flat setup" "model setup" "setup gain" "flat hold" "model hold" "hold gain"} $rows] ""

  # Clock insertion, rise, without and with the driver on the clock port
  set rows {}
  foreach clock [lsort [dict keys $latency(flat,arcs)]] {
    foreach {check label} {arcs "no driver" budgets "sg13g2_buf_2"} {
      foreach view {flat model} {
        if {![dict exists $latency($view,$check) $clock]} {
          miss "$corner $view $check: no latency of $clock"
          continue
        }
      }
      lassign [dict get $latency(flat,$check) $clock] flat_min flat_max
      lassign [dict get $latency(model,$check) $clock] model_min model_max
      foreach side {min max} {
        set error [expr {[set model_$side] - [set flat_$side]}]
        if {abs($error) > $insertion_limit} {
          miss [format "%s: %s insertion %s %.3f ns in the model against %.3f ns flat (%s), more than %.3f ns off" \
            $corner $clock $side [set model_$side] [set flat_$side] $label $insertion_limit]
          incr optimism
        }
      }
      lappend rows [list $clock $label [figure $flat_min] [figure $model_min] [figure $flat_max] [figure $model_max]]
    }
  }
  lappend text "Clock insertion at the $corner corner, ns" "" \
    [table {clock "clock port" "flat min" "model min" "flat max" "model max"} $rows] ""
}

# The tables are written whenever every report was read, also when the
# model is optimistic, so that the misses can be looked up in them.
if {$misses > $optimism} {
  exit 1
}
set out [open $report_dir/cross_check.rst w]
puts $out ".. generated by release/1.3/scripts/handoff_compare.tcl from $report_dir\n"
puts $out [join $text \n]
close $out
puts [join $text \n]
puts "wrote $report_dir/cross_check.rst"
if {$misses > 0} {
  puts "FAIL handoff_compare: $misses misses"
  exit 1
}

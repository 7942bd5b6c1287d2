# Stage checks that stop the flow

# Every endpoint constrained, no register without a clock, no loop.
proc check_constraints {} {
  tee -quiet -variable report {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
  set report [string trim $report]
  if {$report ne ""} {
    error "timing setup is incomplete:\n$report"
  }
  tee -quiet -variable report {report_checks -unconstrained -format end -group_path_count 1000}
  if {[regexp -line {^.*\(unconstrained\)} $report]} {
    error "unconstrained paths:\n$report"
  }
}

# Macros placed, fixed, inside the core, on the site and row grid, and apart.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [$block micronsToDbu 0.48]
  set row_height [$block micronsToDbu 3.78]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set others [lrange $macros [expr {[lsearch -exact $macros $inst] + 1}] end]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
      lappend faults "$name at ([um [$box xMin]], [um [$box yMin]]) is off the 0.48 x 3.78 um grid"
    }
    foreach other $others {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "illegal macro placement:\n[join $faults \n]"
  }
  puts "macros legal: [llength $macros]"
}

# Every supply pin of every instance on VDD or VSS.
proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] unconnected supply pins, first [lrange $open 0 9]"
  }
  puts "supply pins connected"
}

# Setup slack at the slow corner: WNS, TNS and the worst endpoints.
proc report_placed_timing {file} {
  tee -file $file -quiet placed_timing
  puts [exec cat $file]
}

proc placed_timing {} {
  puts "slow corner, placement parasitics"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end
  report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format short
  report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3
}

# Cell counts by kind, and utilization as standard-cell plus macro area over
# core area.
proc report_placed_area {file} {
  set block [ord::get_db_block]
  set to_um2 [expr {1.0 / [$block getDbUnitsPerMicron] ** 2}]
  set counts {}
  set areas {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    switch -glob $name {
      RM_* - prach_bank { set kind macro }
      *_buf_* - *dlygate* { set kind buffer }
      *_inv_* { set kind inverter }
      *_sdf* { set kind "scan flop" }
      *_df* { set kind flop }
      *gcp* { set kind "clock gate" }
      *_tie* { set kind tie }
      *fill* - *decap* { set kind filler }
      default { set kind logic }
    }
    dict incr counts $kind
    dict incr areas $kind [expr {[$master getWidth] * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] * $to_um2}]
  set cell_area 0.0
  set macro_area 0.0
  set lines {}
  foreach kind [lsort [dict keys $counts]] {
    set area [expr {[dict get $areas $kind] * $to_um2}]
    lappend lines [format "%-12s %8d cells %12.1f um2" $kind [dict get $counts $kind] $area]
    if {$kind eq "macro"} {
      set macro_area $area
    } elseif {$kind ne "filler"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set cell_count [expr {[ladd [dict values $counts]] - [dict get $counts macro]}]
  lappend lines [format "%-12s %8d cells %12.1f um2" "std cells" $cell_count $cell_area]
  lappend lines [format "core area %.1f um2, utilization %.1f%% (cells %.1f%%, macros %.1f%%)" \
    $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100 * $cell_area / $core_area}] [expr {100 * $macro_area / $core_area}]]
  set out [open $file w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
}

proc ladd {values} {
  return [tcl::mathop::+ {*}$values]
}

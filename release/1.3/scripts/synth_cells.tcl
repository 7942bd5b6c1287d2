#!/usr/bin/env tclsh
# Cell counts of a synthesized netlist from the Yosys statistics
# usage: synth_cells.tcl STAT_FILE

set in [open [lindex $argv 0]]
set text [read $in]
close $in

set counts {}
set areas {}
foreach line [split $text \n] {
  if {![regexp {^\s+(\d+)\s+([0-9][0-9.E+-]*)\s+(\S+)\s*$} $line -> count area cell]} continue
  if {$cell eq "cells"} continue
  switch -glob $cell {
    RM_* - prach_bank { set kind macro }
    *_buf_* - *dlygate* { set kind buffer }
    *_inv_* { set kind inverter }
    *_sdf* - *_df* { set kind flop }
    *gcp* { set kind "clock gate" }
    *_tie* { set kind tie }
    default { set kind logic }
  }
  dict incr counts $kind $count
  if {![dict exists $areas $kind]} {
    dict set areas $kind 0.0
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
if {[dict size $counts] == 0} {
  puts stderr "no cell lines in [lindex $argv 0]"
  exit 1
}

set cells 0
set cell_area 0.0
foreach kind [lsort [dict keys $counts]] {
  puts [format "%-12s %8d %12.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
  if {$kind ne "macro"} {
    incr cells [dict get $counts $kind]
    set cell_area [expr {$cell_area + [dict get $areas $kind]}]
  }
}
set buffers 0
set buffer_area 0.0
if {[dict exists $counts buffer]} {
  set buffers [dict get $counts buffer]
  set buffer_area [dict get $areas buffer]
}
puts [format "%-12s %8d %12.1f um2" "std cells" $cells $cell_area]
puts [format "%-12s %8d %12.1f um2" "no buffers" [expr {$cells - $buffers}] [expr {$cell_area - $buffer_area}]]

# Utilization of the routed bank against its 56% target
# usage: openroad -no_init -no_splash -exit release/1.3/scripts/signoff/utilization.tcl  (BANK_DB to override the database)

set database build/prach_bank/eco/final.odb
if {[info exists ::env(BANK_DB)]} {
  set database $::env(BANK_DB)
}
set target 0.56

# The specification states the figure in whole points, so the routed bank
# passes from 55.5% up to but not including 56.5%.
set tolerance 0.005

proc miss {text} {
  puts "MISS utilization: $text"
  exit 1
}

if {![file readable $database]} {
  miss "cannot read $database"
}
if {[catch {
  set db [odb::dbDatabase_create]
  odb::read_db $db $database
  set block [[$db getChip] getBlock]
} error]} {
  miss "cannot load $database: $error"
}
if {[$block getName] ne "prach_bank"} {
  miss "$database holds [$block getName], not prach_bank"
}

# Every cell but fill counts: scan, clock tree, repair, hold and antenna
# cells among them. Decap cells are fill by their LEF class (CORE SPACER).
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master isFiller]} {
    incr fill
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# A routed bank has its tree, and fill in the rows.
set clock_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf*]]
if {$cells == 0 || $macros == 0 || $clock_buffers == 0} {
  miss "$database is not a routed bank: $cells cells, $macros macros, $clock_buffers clock buffers"
}
if {$fill == 0} {
  puts "note utilization: $database holds no fill cells"
}

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0} {
  miss "$database has an empty core"
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set scale [expr {1.0 / $dbu / $dbu}]
set detail [format "%.2f%% (cells %.0f um2 in %d instances, macros %.0f um2 in %d, core %.0f um2), target %.0f%% within %.1f points" \
  [expr {100 * $utilization}] [expr {$cell_area * $scale}] $cells [expr {$macro_area * $scale}] $macros \
  [expr {$core_area * $scale}] [expr {100 * $target}] [expr {100 * $tolerance}]]

if {$utilization >= $target + $tolerance || $utilization < $target - $tolerance} {
  puts "MISS utilization: $detail"
  exit 1
}
puts "ok   utilization: $detail"

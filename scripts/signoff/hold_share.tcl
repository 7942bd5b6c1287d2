# Hold cells as a share of standard-cell area, counted flat over the top and its bank copies
# usage: openroad -no_init -no_splash -exit scripts/signoff/hold_share.tcl  (BANK_DB, TOP_DB to override)

set databases [dict create prach_bank build/prach_bank_135/eco/final.odb prach_top build/prach_top_135/eco/final.odb]
foreach {design name} {prach_bank BANK_DB prach_top TOP_DB} {
  if {[info exists ::env($name)]} {
    dict set databases $design $::env($name)
  }
}
set limit 0.10
set misses 0

proc miss {text} {
  puts "MISS hold_share: $text"
  incr ::misses
}

# A hold cell is one that hold repair added (named hold*), or any delay cell.
proc is_hold {inst} {
  return [expr {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]}]
}

# Standard-cell and hold-cell area of one level, fill aside, in um2
proc level_area {design database} {
  if {![file readable $database]} {
    error "cannot read $database"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $database
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $design} {
    error "$database holds [$block getName], not $design"
  }
  set scale [expr {1.0 / [$block getDbUnitsPerMicron] / [$block getDbUnitsPerMicron]}]
  set cells 0.0
  set hold 0.0
  set hold_count 0
  set clock_buffers 0
  set banks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "prach_bank"} {
      lappend banks [$inst getName]
      continue
    }
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] * $scale}]
    set cells [expr {$cells + $area}]
    if {[is_hold $inst]} {
      set hold [expr {$hold + $area}]
      incr hold_count
    }
    if {[string match clkbuf* [$inst getName]]} {
      incr clock_buffers
    }
  }
  if {$cells == 0 || $clock_buffers == 0} {
    error "$database has no clock tree or no cells, so it is not a final database"
  }
  return [dict create cells $cells hold $hold hold_count $hold_count banks $banks]
}

# each level
set found {}
dict for {design database} $databases {
  if {[catch {dict set found $design [level_area $design $database]} error]} {
    miss "$design: $error"
    continue
  }
  set level [dict get $found $design]
  puts [format "info hold_share: %-10s %5d hold cells, %9.0f of %9.0f um2, %.2f%% (%s)" $design \
    [dict get $level hold_count] [dict get $level hold] [dict get $level cells] \
    [expr {100 * [dict get $level hold] / [dict get $level cells]}] $database]
}

# flat: the top's own cells plus every placed bank copy
if {[dict size $found] == 2} {
  set bank [dict get $found prach_bank]
  set top [dict get $found prach_top]
  set copies [llength [dict get $top banks]]
  if {$copies != 4} {
    miss "the top holds $copies bank copies ([dict get $top banks]), not 4"
  }
  set cells [expr {[dict get $top cells] + $copies * [dict get $bank cells]}]
  set hold [expr {[dict get $top hold] + $copies * [dict get $bank hold]}]
  set count [expr {[dict get $top hold_count] + $copies * [dict get $bank hold_count]}]
  set share [expr {$hold / $cells}]
  set line [format "flat %d hold cells, %.0f of %.0f um2 = %.2f%%, limit under %.0f%%" $count $hold $cells \
    [expr {100 * $share}] [expr {100 * $limit}]]
  if {$share < $limit} {
    puts "ok   hold_share: $line"
  } else {
    miss $line
  }
} else {
  miss "no flat figure without both levels"
}

exit [expr {$misses > 0}]

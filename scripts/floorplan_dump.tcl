# Outline, macros and placed cells of a final database, for floorplan_image.py
# DATABASE=build/prach_top_135/eco/final.odb BOXES=build/images/prach_top.boxes \
#   openroad -no_init -no_splash -exit scripts/floorplan_dump.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]
set dbu [$block getDbUnitsPerMicron]

proc box_microns {box dbu} {
  return [format "%.3f\t%.3f\t%.3f\t%.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

puts $out "design\t[$block getName]"
puts $out "die\t[box_microns [$block getDieArea] $dbu]"

# Signal nets by id
# The drawing script takes a cell's unit from its neighbours through these,
# because synthesis names combinational cells by number only.
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  puts $out "net\t[$net getId]\t[$net getSigType]\t$pins\t[$net getName]"
}

# Macros and placed cells
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER" || ![$inst isPlaced]} {
    continue
  }
  set box [box_microns [$inst getBBox] $dbu]
  if {$type eq "BLOCK"} {
    puts $out "macro\t[$inst getName]\t[$master getName]\t[$inst getOrient]\t$box"
    continue
  }

  # Pins as DIRECTION:NET_ID, supply pins left out
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    lappend pins "[$iterm getIoType]:[$net getId]"
  }
  puts $out "cell\t[$inst getName]\t[$master getName]\t$type\t$box\t[join $pins ,]"
}

# The drawing script refuses a dump without this last line.
puts $out "end"
close $out

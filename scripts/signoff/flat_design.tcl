# Flat design of both levels in sta: one mode and one corner a session
#
# MODE (func or shift) and CORNER (slow or fast) choose the session. Each level's final netlist and
# SPEF are read from its build folder unless TOP_NETLIST, TOP_SPEF, BANK_NETLIST or BANK_SPEF name
# others. A file that is missing counts as a miss in the caller's list, and the session goes on with
# what it has, so that its figures can still be read while a level is being rebuilt.

# The caller sets check_name, which starts every line printed.
set misses 0
proc miss {text} {
  set scene [expr {[info exists ::scene] ? "$::scene: " : ""}]
  puts "MISS $::check_name $scene$text"
  incr ::misses
}

# Runs a command and returns what it printed; an error is printed too.
proc capture {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} error]
  set text [sta::redirect_string_end]
  if {$failed} {
    append text "\nError: $error"
  }
  return $text
}

foreach name {MODE CORNER} {
  if {![info exists ::env($name)]} {
    miss "$name is not set"
    exit 1
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set scene $mode/$corner
if {$mode ni {func shift} || $corner ni {slow fast}} {
  miss "unknown mode $mode or corner $corner"
  exit 1
}

# The parasitics are sign-off's extraction of each level's final layout at the
# session's corner: maximum RC at slow, minimum RC at fast.
set rc_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set files [dict create \
  TOP_NETLIST build/prach_top_135/eco/final.v TOP_SPEF build/prach_top_135/eco/rc/parasitics/$rc_corner.spef \
  BANK_NETLIST build/prach_bank_135/eco/final.v BANK_SPEF build/prach_bank_135/eco/rc/parasitics/$rc_corner.spef]
foreach name [dict keys $files] {
  if {[info exists ::env($name)]} {
    dict set files $name $::env($name)
  }
}
foreach name {TOP_NETLIST BANK_NETLIST} {
  if {![file readable [dict get $files $name]]} {
    miss "cannot read [dict get $files $name]"
  }
}
if {$misses > 0} {
  exit 1
}

# libraries of the corner
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set stdcell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_$stdcell_corner.lib
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}

# netlists: the bank's module first, then the top that instantiates it
read_verilog [dict get $files BANK_NETLIST]
read_verilog [dict get $files TOP_NETLIST]
link_design prach_top

set banks [lsort [lmap cell [get_cells -filter "ref_name == prach_bank" *] {get_full_name $cell}]]
if {[llength $banks] != 4} {
  miss "the top holds [llength $banks] bank copies ($banks), not 4"
}

# parasitics: the top's, then the bank's on every copy
proc read_parasitics {path spef} {
  if {![file readable $spef]} {
    miss "cannot read $spef"
    return
  }
  set command [list read_spef $spef]
  if {$path ne ""} {
    set command [list read_spef -path $path $spef]
  }
  set messages [capture $command]
  set warnings [regexp -all -inline -line {^.*(?:Warning|WARNING|Error|ERROR).*$} $messages]
  if {[llength $warnings] > 0} {
    miss "read_spef $path $spef: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}
read_parasitics "" [dict get $files TOP_SPEF]
foreach bank $banks {
  read_parasitics $bank [dict get $files BANK_SPEF]
}

# constraints of the mode, as sign-off reads them after the tree
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
set messages [capture {read_sdc flow/constraints/prach_top.sdc}]
set warnings [regexp -all -inline -line {^.*(?:Warning|WARNING|Error|ERROR).*$} $messages]
if {[llength $warnings] > 0} {
  miss "prach_top.sdc in $mode: [llength $warnings] warnings, first: [lindex $warnings 0]"
}

# Every net with a driver and a load must carry parasitics. A driver with
# nothing on its net (dummy clock loads, unused RAM outputs, unread input
# bits) has no wire to extract, so it is not counted.
set annotation [capture {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  miss "unparsed report_parasitic_annotation: $annotation"
} else {
  set loaded {}
  set names {}
  foreach line [lrange [split [string trim $annotation] "\n"] 1 end] {
    if {[string match "Found *" [string trim $line]]} {
      break
    }
    lappend names $line
  }
  foreach name $names {
    set name [string trim $name]
    set driver [get_pins -quiet $name]
    if {[llength $driver] == 0} {
      set driver [get_ports -quiet $name]
    }
    if {[llength $driver] == 0} {
      miss "unannotated driver $name not found"
      continue
    }
    if {[llength [get_pins -quiet $name]] > 0} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    if {[llength $net] == 0 || $net eq "NULL"} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $outputs] > 0} {
      lappend loaded $name
    }
  }
  if {[llength $names] != $unannotated} {
    miss "report_parasitic_annotation listed [llength $names] of $unannotated unannotated drivers"
  } elseif {[llength $loaded] > 0} {
    miss "[llength $loaded] loaded drivers without parasitics, first: [lindex $loaded 0]"
  } else {
    puts "note $::check_name $::scene: $unannotated unannotated drivers, none with a load"
  }
}



# Bounded late and early timing models of the top, from its raw model and flat timing
# usage: STEP=drivers|bound CORNER=slow|fast HANDOFF_DIR=build/handoff \
#   sta -threads 3 -no_init -no_splash -exit release/1.3/scripts/handoff_model.tcl

set step $::env(STEP)
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set top_dir $handoff_dir/prach_top
set work_dir $handoff_dir/work
set raw_lib $work_dir/prach_top_${corner}_raw.lib
set drivers_file $work_dir/prach_top_${corner}_drivers.txt
if {$step ni {drivers bound} || $corner ni {slow fast}} {
  error "unknown step $step or corner $corner"
}

source release/1.3/scripts/handoff_common.tcl

# Func constraints and their drivers
set constraints [split [regsub -all {\\\n\s*} [read_text $top_dir/prach_top_func.sdc] { }] \n]
set clock_ports [dict create]
foreach line $constraints {
  if {[regexp {^create_clock -name (\S+) .*\[get_ports \{([^\}]+)\}\]$} $line -> clock port]} {
    dict set clock_ports $clock $port
  }
}
set data_drivers {}
set clock_drivers [dict create]
foreach line [lsearch -all -inline -regexp $constraints {^set_driving_cell}] {
  set line [regsub -- {-library \S+ } $line {}]
  set port ""
  regexp {\[get_ports \{([^\}]+)\}\]$} $line -> port
  set clock ""
  dict for {name clock_port} $clock_ports {
    if {$clock_port eq $port} {
      set clock $name
    }
  }
  if {$clock ne ""} {
    dict set clock_drivers $clock $line
  } else {
    lappend data_drivers $line
  }
}
if {[llength $data_drivers] == 0 || [dict size $clock_drivers] != [dict size $clock_ports]} {
  error "$top_dir/prach_top_func.sdc: no driving cell on the data inputs or on every clock port"
}

# Clock drivers
# Every arc becomes a table over the clock edge at the model's pin. The grid
# holds an ideal edge and each cell below from a sharp input edge. The
# probes, the same cells from slow input edges up to about the library's
# maximum transition (2.507 ns at slow), measure the tables' error between
# grid points.
set clock_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set grid [lmap cell $clock_cells {string cat $cell :0.0}]
set probes {}
foreach transition {1.0 2.5} {
  lappend probes {*}[lmap cell $clock_cells {string cat $cell : $transition}]
}
dict for {clock line} $clock_drivers {
  if {![regexp -- {-lib_cell (\S+) -pin \{?(\w+)\}?} $line -> cell driver_pin]} {
    error "unparsed driving cell: $line"
  }
  set transition 0.0
  regexp -- {-input_transition_rise (\S+)} $line -> transition
  set condition $cell:[format %.1f $transition]
  if {$condition ni $grid} {
    lappend grid $condition
  }
}

proc driver_constraints {condition} {
  lassign [split $condition :] cell transition
  set lines $::data_drivers
  dict for {clock port} $::clock_ports {
    lappend lines "set_driving_cell -lib_cell $cell -pin $::driver_pin -input_transition_rise $transition -input_transition_fall $transition \[get_ports \{$port\}\]"
  }
  return "[join $lines \n]\n"
}

# Clock latency by clock and edge, as {min max}
proc clock_latency {args} {
  sta::redirect_string_begin
  report_clock_latency {*}$args -digits 5
  set text [sta::redirect_string_end]
  set latency [dict create]
  set clock ""
  set edge ""
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
      set edge ""
    } elseif {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
      set edge [expr {$from eq $to ? $from : ""}]
    } elseif {$edge ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> least largest]} {
      dict set latency $clock $edge [list $least $largest]
    }
  }
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    foreach edge {rise fall} {
      if {![dict exists $latency $clock $edge]} {
        error "no $edge latency of $clock in report_clock_latency"
      }
    }
  }
  return $latency
}

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stdcell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_$stdcell_corner.lib

# Driver delays of the model
# A driver sees the model's pin as one lumped capacitance, not the flat net,
# so its delay and edge are measured on a renamed copy of the raw model,
# without derates as the model is timed. A second design cannot be linked
# in one session, so this step runs alone.
if {$step eq "drivers"} {
  set pins_lib $work_dir/prach_top_${corner}_pins.lib
  set text [read_text $raw_lib]
  if {![regsub {cell \("prach_top"\)} $text {cell ("prach_top_pins")} text]} {
    error "$raw_lib: no cell prach_top"
  }
  regsub {^library \(\S+\)} $text "library (prach_top_pins_$corner)" text
  write_text $pins_lib $text
  read_liberty $pins_lib

  set netlist [read_text $top_dir/prach_top.v]
  if {![regexp {module prach_top\s*\(([^;]*)\);} $netlist -> port_list]} {
    error "no module prach_top in $top_dir/prach_top.v"
  }
  set ports [split [regsub -all {\s} $port_list {}] ,]
  set wrapper $work_dir/prach_top_pins_wrapper.v
  set out [open $wrapper w]
  puts $out "module prach_top_pins_wrapper ([join $ports ,]);"
  foreach line [regexp -all -inline -line {^\s*(?:input|output)\s[^;]*;} $netlist] {
    puts $out [string trim $line]
  }
  puts $out "prach_top_pins u_top ([join [lmap port $ports {string cat .$port ( $port )}] {, }]);"
  puts $out endmodule
  close $out
  read_verilog $wrapper
  link_design prach_top_pins_wrapper

  # Every clock gets the same period, so that an arrival across clocks
  # counts from an edge at zero. Only delays are read here.
  set sdc $work_dir/prach_top_${corner}_clocks.sdc
  set out [open $sdc w]
  foreach line $constraints {
    if {[regexp {^create_clock} $line]} {
      if {![regsub -- {-period \S+} $line {-period 10.0} line]} {
        error "unparsed clock: $line"
      }
      puts $out $line
    } elseif {[regexp {^set_propagated_clock} $line]} {
      puts $out $line
    }
  }
  close $out
  read_constraints $sdc
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  set_input_delay 0.0 -clock [lindex $clocks 0] [all_inputs -no_clocks]

  # Input arrivals at the model's pins
  set out [open $drivers_file w]
  puts $out "# generated by release/1.3/scripts/handoff_model.tcl, STEP=drivers CORNER=$corner; ns"
  set sdc $work_dir/prach_top_${corner}_drivers.sdc
  write_text $sdc [driver_constraints [lindex $grid 0]]
  read_constraints $sdc
  foreach port [lsort [lmap port [all_inputs -no_clocks] {get_full_name $port}]] {
    set delays {}
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_to [get_pins u_top/$port] -path_delay max]
      if {[llength $ends] == 0} {
        lappend delays -
        continue
      }
      lappend delays [format %.5f [expr {[[lindex $ends 0] data_arrival_time] * 1e9}]]
    }
    puts $out "input $port [join $delays { }]"
  }

  # Clock delay and edge at the pin, per driver
  foreach condition [concat $grid $probes] {
    write_text $sdc [driver_constraints $condition]
    read_constraints $sdc
    set latency [clock_latency]
    foreach clock $clocks {
      set pin [get_pins u_top/[dict get $clock_ports $clock]]
      set figures {}
      foreach edge {rise fall} {
        lappend figures [lindex [dict get $latency $clock $edge] 1] [get_property $pin slew_max_$edge]
      }
      puts $out [format "clock %s %s %.5f %.5f %.5f %.5f" $clock $condition {*}$figures]
    }
  }
  close $out
  puts "wrote $drivers_file"
  exit
}

# Flat design of the corner
read_flat_top $handoff_dir $corner

set driver_delay [dict create]
set clock_edge [dict create]
foreach line [split [read_text $drivers_file] \n] {
  if {[regexp {^(#|$)} $line]} {
    continue
  }
  if {[regexp {^input (\S+) (\S+) (\S+)$} $line -> port rise fall]} {
    dict set driver_delay $port rise $rise
    dict set driver_delay $port fall $fall
  } elseif {[regexp {^clock (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> clock condition rise rise_slew fall fall_slew]} {
    dict set clock_edge $clock $condition rise [list $rise $rise_slew]
    dict set clock_edge $clock $condition fall [list $fall $fall_slew]
  } else {
    error "$drivers_file: unparsed line: $line"
  }
}

# Characterization constraints
# Port delays go to zero, and uncertainty and drivers are dropped. Derates,
# loads and the resets' maximum delay stay.
set late_derate 1.0
set early_derate 1.0
set port_load [dict create]
set edited $work_dir/prach_top_${corner}_ideal.sdc
set out [open $edited w]
foreach line $constraints {
  if {[regexp {^\s*(#|$)} $line] || [regexp {^(current_design|set_driving_cell|set_clock_uncertainty)} $line]} {
    continue
  }
  if {[regexp {^set_timing_derate} $line]} {
    if {[regexp -- {-late (\S+)} $line -> factor]} {
      set late_derate [expr {max($late_derate, $factor)}]
    }
    if {[regexp -- {-early (\S+)} $line -> factor]} {
      set early_derate [expr {min($early_derate, $factor)}]
    }
  }
  if {[regexp {^set_load} $line]} {
    if {![regexp {^set_load -pin_load (\S+) \[get_ports \{([^\s\}]+)\}\]$} $line -> load port]} {
      error "unparsed load: $line"
    }
    dict set port_load $port $load
  }
  if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) (.*?)(?:-reference_pin \[get_pins \{[^\}]*\}\] )?(\[get_ports .*)$} \
        $line -> direction delay clock side flags ports]} {
    set line [format "set_%s_delay 0.0 -clock \[get_clocks {%s}\] -%s %s%s" $direction $clock $side $flags $ports]
  } elseif {[regexp {^set_(input|output)_delay} $line]} {
    error "unparsed port delay: $line"
  }
  puts $out $line
}
close $out
read_constraints $edited
set sta_recovery_removal_checks_enabled 1

# Flat arcs
# A reset's maximum delay ignores clock latency, so its recovery constraint
# leaves the capture clock out, as flat timing does.
proc worst_end {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

proc input_constraint {port edge clock side} {
  set end [worst_end -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $side]
  if {$end eq ""} {
    return ""
  }
  set arrival [$end data_arrival_time]
  set margin [$end margin]
  set latency [$end target_clk_delay]
  if {$side eq "min"} {
    return [list [expr {($latency + $margin - $arrival) * 1e9}] 0]
  }
  if {[$end is_path_delay]} {
    return [list [expr {($arrival + $margin) * 1e9}] 1]
  }
  return [list [expr {($arrival + $margin - $latency) * 1e9}] 0]
}

proc output_arrival {port edge clock side} {
  set end [worst_end -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $side]
  if {$end eq ""} {
    return ""
  }
  return [expr {[$end data_arrival_time] * 1e9}]
}

# Clock insertion, macros' internal latency included
set insertion(ideal) [clock_latency -include_internal_latency]

# Tables of the raw model
set raw [split [read_text $raw_lib] \n]
set tables {}
set pin ""
set type ""
set related ""
set table ""
set header 0
set indices {}
set capacitance [dict create]
set number 0
foreach line $raw {
  if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin ""
  } elseif {[regexp {^\s*capacitance : (\S+);$} $line -> value] && $pin ne ""} {
    dict set capacitance $pin $value
  } elseif {[regexp {^\s*timing\(\) \{$} $line]} {
    set type ""
    set related ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)";$} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\S+);$} $line -> type]} {
    if {$type ni {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}} {
      error "$raw_lib: $pin has an arc of type $type, which is not bounded here"
    }
  } elseif {[regexp {^\s*timing_sense : (\S+);$} $line -> sense]} {
    if {$sense ne "positive_unate"} {
      error "$raw_lib: $pin has a $sense arc"
    }
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\((\S+)\) \{$} $line -> table]} {
    set header $number
    set indices {}
  } elseif {[regexp {^\s*index_1\("([^"]*)"\);$} $line -> text]} {
    set indices [lmap value [split $text ,] {string trim $value}]
  } elseif {[regexp {^\s*values\("([^"]*)"\);$} $line -> text]} {
    if {$type eq ""} {
      error "$raw_lib: values of $pin outside a known arc"
    }
    if {![regexp {^\s*\}$} [lindex $raw [expr {$number + 1}]]]} {
      error "$raw_lib: table of $pin does not close after its values"
    }
    set values [lmap value [split $text ,] {string trim $value}]
    lappend tables [list $pin $type $related $table $indices $values $header $number]
  }
  incr number
}

# Flat arcs in every condition
proc measure {tables} {
  set figures [dict create]
  foreach entry $tables {
    lassign $entry pin type related table
    set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
    switch -- $type {
      setup_rising -
      hold_rising {
        set side [expr {$type eq "setup_rising" ? "max" : "min"}]
        set found [input_constraint $pin $edge $related $side]
        if {$found eq ""} {
          error "$pin: the raw model has a $type $edge arc to $related, flat timing has no such path"
        }
        dict set figures $pin,$type,$related,$edge $found
      }
      rising_edge {
        if {![string match *transition $table]} {
          set late [output_arrival $pin $edge $related max]
          set early [output_arrival $pin $edge $related min]
          if {$late eq "" || $early eq ""} {
            error "$pin: the raw model has a $edge arc from $related, flat timing has no such path"
          }
          dict set figures $pin,$type,$related,$edge [list $late $early]
        }
      }
    }
  }
  return $figures
}

set measured(ideal) [measure $tables]

# Output slews at the ports, early and late
set port_slew [dict create]
foreach entry $tables {
  lassign $entry pin type related table
  if {$type eq "rising_edge" && [string match *transition $table]} {
    set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
    set port [get_ports $pin]
    dict set port_slew $pin $edge [list [get_property $port slew_min_$edge] [get_property $port slew_max_$edge]]
  }
}
set driven_sdc $work_dir/prach_top_${corner}_driven.sdc
foreach condition [concat $grid $probes] {
  write_text $driven_sdc [driver_constraints $condition]
  read_constraints $driven_sdc
  set measured($condition) [measure $tables]
  set insertion($condition) [clock_latency -include_internal_latency]
}

proc driver_of {port edge} {
  if {![dict exists $::driver_delay $port $edge]} {
    error "$port: no $edge driver delay of the model in $::drivers_file"
  }
  set delay [dict get $::driver_delay $port $edge]
  if {$delay eq "-"} {
    error "$port: the model has no $edge path from its driver"
  }
  return $delay
}

# Edge and driver delay at the model's clock pin
proc clock_edge_of {clock condition {edge rise}} {
  if {$condition eq "ideal"} {
    return {0.0 0.0}
  }
  if {![dict exists $::clock_edge $clock $condition $edge]} {
    error "$clock: no $edge edge of $condition in $::drivers_file"
  }
  lassign [dict get $::clock_edge $clock $condition $edge] delay slew
  return [list $slew $delay]
}

# Grid of one clock, sharpest edge first
proc clock_grid {clock {edge rise}} {
  set points {}
  foreach condition [concat ideal $::grid] {
    lappend points [list [format %.5f [lindex [clock_edge_of $clock $condition $edge] 0]] $condition]
  }
  set points [lsort -real -index 0 $points]
  set previous -1.0
  foreach point $points {
    if {[lindex $point 0] <= $previous} {
      error "$clock: two clock drivers give the same edge at the model's pin"
    }
    set previous [lindex $point 0]
  }
  return $points
}

# Flat figure referred to the model's driver delays
proc referred {type key pin edge related condition} {
  lassign [dict get $::measured($condition) $key] first second
  lassign [clock_edge_of $related $condition] slew clock_delay
  if {$condition eq "ideal"} {
    set data_delay 0.0
  } elseif {$type ne "rising_edge"} {
    set data_delay [driver_of $pin $edge]
  }
  switch -- $type {
    setup_rising {
      return [expr {$first - $data_delay + ($second ? 0.0 : $clock_delay)}]
    }
    hold_rising {
      return [expr {$first + $data_delay - $clock_delay}]
    }
    rising_edge {
      return [list [expr {$first - $clock_delay}] [expr {$second - $clock_delay}]]
    }
  }
}

# Flat insertion referred to the model's driver delay
proc referred_insertion {clock edge condition} {
  lassign [clock_edge_of $clock $condition $edge] slew clock_delay
  return [lmap value [dict get $::insertion($condition) $clock $edge] {expr {$value - $clock_delay}}]
}

proc interpolate {indices values load} {
  set last [expr {[llength $indices] - 1}]
  for {set i 0} {$i < $last - 1 && $load > [lindex $indices [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $indices $i]
  set x1 [lindex $indices [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Figures are rounded away from optimism: up for the late side, down for
# the early one.
proc figures {values side} {
  set step 1e5
  if {$side eq "late"} {
    return [join [lmap value $values {format %.5f [expr {ceil($value * $step - 1e-6) / $step}]}] ,]
  }
  return [join [lmap value $values {format %.5f [expr {floor($value * $step + 1e-6) / $step}]}] ,]
}

# Grid rows and margins
# At every probe edge each row is read as the timer reads it and compared
# with the probe's own figure. The worst shortfall of a clock and side
# becomes its margin.
set port_clock [dict create]
dict for {clock port} $clock_ports {
  dict set port_clock $port $clock
}
set rows [dict create]
set margin [dict create]
foreach entry $tables {
  lassign $entry pin type related table indices values header
  set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
  if {[string match *clock_tree_path $type]} {
    if {![dict exists $port_clock $pin]} {
      error "$raw_lib: clock tree path on $pin, which no clock reaches"
    }
    set clock [dict get $port_clock $pin]
    set side [expr {$type eq "min_clock_tree_path" ? "insertion_min" : "insertion_max"}]
    set index [expr {$side eq "insertion_min" ? 0 : 1}]
    set points [clock_grid $clock $edge]
    set slews [lmap point $points {lindex $point 0}]
    set row [lmap point $points {lindex [referred_insertion $clock $edge [lindex $point 1]] $index}]
    dict set rows $header [list $slews $row]
    foreach condition $probes {
      set slew [lindex [clock_edge_of $clock $condition $edge] 0]
      set figure [lindex [referred_insertion $clock $edge $condition] $index]
      set read [interpolate $slews $row $slew]
      set shortfall [expr {$index == 0 ? $read - $figure : $figure - $read}]
      if {![dict exists $margin $clock $side] || $shortfall > [dict get $margin $clock $side]} {
        dict set margin $clock $side [expr {max(0.0, $shortfall)}]
      }
    }
    continue
  }
  if {$type ni {setup_rising hold_rising} && ($type ne "rising_edge" || [string match *transition $table])} {
    continue
  }
  set key $pin,$type,$related,$edge
  set points [clock_grid $related]
  set slews [lmap point $points {lindex $point 0}]
  set row {}
  foreach point $points {
    lappend row [referred $type $key $pin $edge $related [lindex $point 1]]
  }
  dict set rows $header [list $slews $row]
  foreach side [dict get {setup_rising {setup} hold_rising {hold} rising_edge {late early}} $type] {
    set index [expr {$side eq "early" ? 1 : 0}]
    set sides [lmap figure $row {lindex $figure $index}]
    foreach condition $probes {
      set slew [lindex [clock_edge_of $related $condition] 0]
      set figure [lindex [referred $type $key $pin $edge $related $condition] $index]
      set read [interpolate $slews $sides $slew]
      set shortfall [expr {$side eq "early" ? $read - $figure : $figure - $read}]
      if {![dict exists $margin $related $side] || $shortfall > [dict get $margin $related $side]} {
        dict set margin $related $side [expr {max(0.0, $shortfall)}]
      }
    }
  }
}
set margins_file $work_dir/prach_top_${corner}_margins.txt
set out [open $margins_file w]
puts $out "# generated by release/1.3/scripts/handoff_model.tcl, STEP=bound CORNER=$corner; margin between grid edges, ns"
dict for {clock sides} $margin {
  dict for {side value} $sides {
    puts $out [format "margin %s %s %.5f" $clock $side $value]
    puts [format "margin %s %s %.5f ns" $clock $side $value]
  }
}
close $out

# Late and early tables
# Output rows keep the raw slope over load, scaled by the derate of their
# side, and are anchored at the port's load plus the pin's own capacitance,
# which the model adds to every load.
set late_tables [dict create]
set early_tables [dict create]
set slew_rows {}
set load_row {}
foreach entry $tables {
  lassign $entry pin type related table indices values header
  set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
  if {[dict exists $rows $header]} {
    lassign [dict get $rows $header] slews row
    if {$slew_rows eq ""} {
      set slew_rows $slews
    }
  }
  switch -- $type {
    setup_rising -
    hold_rising {
      set side [expr {$type eq "setup_rising" ? "setup" : "hold"}]
      set row [lmap value $row {expr {$value + [dict get $margin $related $side]}}]
      set lines [list "$table\(clock_slew\) \{" "  index_1(\"[join $slews {, }]\");" "  values(\"[figures $row late]\");"]
      dict set late_tables $header $lines
      dict set early_tables $header $lines
    }
    rising_edge {
      if {![dict exists $port_load $pin]} {
        error "$pin: no load in the func constraints"
      }
      if {[string match *transition $table]} {
        # Slews are moved only where flat timing is the worse: up in the
        # late view, down in the early one.
        set load [expr {[dict get $port_load $pin] + [dict get $capacitance $pin]}]
        set at_load [interpolate $indices $values $load]
        lassign [dict get $port_slew $pin $edge] least largest
        set late [expr {max(0.0, $largest - $at_load)}]
        set early [expr {min(0.0, $least - $at_load)}]
        set late_values [lmap value $values {expr {$value + $late}}]
        set early_values [lmap value $values {expr {max(0.001, $value + $early)}}]
        set head [list [string trim [lindex $raw $header]] "  index_1(\"[join $indices {, }]\");"]
        dict set late_tables $header [concat $head [list "  values(\"[figures $late_values late]\");"]]
        dict set early_tables $header [concat $head [list "  values(\"[figures $early_values early]\");"]]
        continue
      }
      if {$load_row eq ""} {
        set load_row $indices
      }
      set load [expr {[dict get $port_load $pin] + [dict get $capacitance $pin]}]
      set at_load [interpolate $indices $values $load]
      set late_rows {}
      set early_rows {}
      foreach figure $row {
        set late [expr {[lindex $figure 0] + [dict get $margin $related late]}]
        set early [expr {[lindex $figure 1] - [dict get $margin $related early]}]
        lappend late_rows "\"[figures [lmap value $values {expr {$late + $late_derate * ($value - $at_load)}}] late]\""
        lappend early_rows "\"[figures [lmap value $values {expr {$early + $early_derate * ($value - $at_load)}}] early]\""
      }
      set head [list "$table\(clock_slew_load\) \{" "  index_1(\"[join $slews {, }]\");" "  index_2(\"[join $indices {, }]\");"]
      dict set late_tables $header [concat $head [list "  values([join $late_rows {, }]);"]]
      dict set early_tables $header [concat $head [list "  values([join $early_rows {, }]);"]]
    }
    min_clock_tree_path -
    max_clock_tree_path {
      set clock [dict get $port_clock $pin]
      if {$type eq "min_clock_tree_path"} {
        set row [lmap value $row {expr {$value - [dict get $margin $clock insertion_min]}}]
        set side early
      } else {
        set row [lmap value $row {expr {$value + [dict get $margin $clock insertion_max]}}]
        set side late
      }
      set lines [list "$table\(clock_edge\) \{" "  index_1(\"[join $slews {, }]\");" "  values(\"[figures $row $side]\");"]
      dict set late_tables $header $lines
      dict set early_tables $header $lines
    }
  }
}
if {[dict size $late_tables] == 0 || $slew_rows eq ""} {
  error "$raw_lib: no arcs"
}

# Both views
# Table templates go ahead of the first bus type or cell.
set templates [list \
  "  lu_table_template(clock_slew) \{" \
  "    variable_1 : related_pin_transition;" \
  "    index_1(\"[join $slew_rows {, }]\");" \
  "  \}" \
  "  lu_table_template(clock_edge) \{" \
  "    variable_1 : input_net_transition;" \
  "    index_1(\"[join $slew_rows {, }]\");" \
  "  \}"]
if {$load_row ne ""} {
  lappend templates \
    "  lu_table_template(clock_slew_load) \{" \
    "    variable_1 : input_net_transition;" \
    "    variable_2 : total_output_net_capacitance;" \
    "    index_1(\"[join $slew_rows {, }]\");" \
    "    index_2(\"[join $load_row {, }]\");" \
    "  \}"
}
set table_ends [dict create]
foreach entry $tables {
  dict set table_ends [lindex $entry 6] [lindex $entry 7]
}
foreach view {late early} {
  set lines [list "/* generated by release/1.3/scripts/handoff_model.tcl from the raw model and flat timing of prach_top, $view view */"]
  set skip -1
  set number 0
  set placed 0
  foreach line $raw {
    if {$number <= $skip} {
      incr number
      continue
    }
    if {[regexp {^library \((\S+)\) \{$} $line -> name]} {
      if {$name ne "prach_top_$corner"} {
        error "$raw_lib: library $name, expected prach_top_$corner"
      }
      if {$view eq "early"} {
        set line "library (prach_top_${corner}_early) \{"
      }
    } elseif {!$placed && [regexp {^\s*(type|cell) \(} $line]} {
      lappend lines {*}$templates
      set placed 1
    }
    if {[dict exists [set ${view}_tables] $number]} {
      regexp {^(\s*)} $line -> indent
      foreach table_line [dict get [set ${view}_tables] $number] {
        lappend lines "$indent$table_line"
      }
      set skip [dict get $table_ends $number]
    } else {
      lappend lines $line
    }
    incr number
  }
  if {!$placed} {
    error "$raw_lib: no cell"
  }
  set name [expr {$view eq "late" ? "prach_top_$corner.lib" : "prach_top_${corner}_early.lib"}]
  write_text $top_dir/$name "[join $lines \n]"
}
puts "wrote $top_dir/prach_top_$corner.lib and prach_top_${corner}_early.lib, [llength $tables] tables, [llength $slew_rows] clock edges, derates $early_derate and $late_derate"

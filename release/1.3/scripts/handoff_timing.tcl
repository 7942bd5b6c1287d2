# Port timing of the handed-off top, flat or through its own timing model
# usage: VIEW=flat|model CHECK=arcs|budgets CORNER=slow|fast HANDOFF_DIR=build/handoff \
#   sta -threads 4 -no_init -no_splash -exit release/1.3/scripts/handoff_timing.tcl

set view $::env(VIEW)
set check $::env(CHECK)
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set top_dir $handoff_dir/prach_top
set report_dir $handoff_dir/reports
file mkdir $report_dir
if {$view ni {flat model} || $check ni {arcs budgets} || $corner ni {slow fast}} {
  error "unknown view $view, check $check or corner $corner"
}

source release/1.3/scripts/handoff_common.tcl

# libraries of the corner
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stdcell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_$stdcell_corner.lib

# design
if {$view eq "flat"} {
  read_flat_top $handoff_dir $corner
} else {
  # The early view carries the hold side: hold constraints, early
  # clock-to-output and clock insertion. Read alone, the late view is
  # optimistic for hold at the outputs.
  read_liberty -max $top_dir/prach_top_$corner.lib
  read_liberty -min $top_dir/prach_top_${corner}_early.lib

  # The wrapper's ports are those of the top's netlist, each joined to the
  # macro's pin of the same name.
  set netlist [read_text $top_dir/prach_top.v]
  if {![regexp {module prach_top\s*\(([^;]*)\);} $netlist -> port_list]} {
    error "no module prach_top in $top_dir/prach_top.v"
  }
  set ports [regsub -all {\s} $port_list {}]
  set declarations [regexp -all -inline -line {^\s*(?:input|output)\s[^;]*;} $netlist]
  set wrapper $report_dir/prach_top_wrapper.v
  set out [open $wrapper w]
  puts $out "module prach_top_wrapper ($ports);"
  foreach line $declarations {
    puts $out [string trim $line]
  }
  puts $out "prach_top u_top ([join [lmap port [split $ports ,] {string cat .$port ( $port )}] {, }]);"
  puts $out endmodule
  close $out
  read_verilog $wrapper
  link_design prach_top_wrapper
}

# Constraints
# flat with budgets reads the source constraints as sign-off does. Every
# other session reads the handed-off func constraints, edited: the budgets'
# reference registers do not exist in the wrapper, so the model's input and
# output delays count from the clock port, moved by the latency of the
# register that flat timing referred them to. For arcs, every port delay is
# zero and the uncertainty, drivers and budgets are left out.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
if {$view eq "flat" && $check eq "budgets"} {
  read_constraints release/1.3/flow/constraints/prach_top.sdc
} else {
  if {$view eq "model" && $check eq "budgets"} {
    set reference_latency [dict create]
    foreach line [split [read_text $report_dir/flat_budgets_$corner.txt] \n] {
      if {[regexp {^reference (\S+) (\S+) late (\S+) early (\S+)} $line -> clock pin late early]} {
        dict set reference_latency $clock max $late
        dict set reference_latency $clock min $early
      }
    }
  }
  set edited $report_dir/${view}_${check}_$corner.sdc
  set out [open $edited w]
  # write_sdc continues long commands on the next line.
  set constraints [regsub -all {\\\n\s*} [read_text $top_dir/prach_top_func.sdc] { }]
  foreach line [split $constraints \n] {
    if {[regexp {^\s*(#|$)} $line] || [regexp {^current_design} $line]} {
      continue
    }
    if {[regexp {^set_driving_cell} $line]} {
      if {$check eq "arcs"} {
        continue
      }
      # The driver's library is named for the corner of the session.
      regsub -- {-library \S+ } $line {} line
    }
    if {[regexp {^set_clock_uncertainty} $line] && $check eq "arcs"} {
      continue
    }
    if {[regexp {^set_timing_derate} $line] && $view eq "model"} {
      continue
    }
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) (.*?)(?:-reference_pin \[get_pins \{[^\}]*\}\] )?(\[get_ports .*)$} \
          $line -> direction delay clock side flags ports]} {
      if {$check eq "arcs"} {
        set delay 0.0
      } elseif {$view eq "model"} {
        if {![dict exists $reference_latency $clock $side]} {
          error "no reference latency of $clock from flat timing"
        }
        set shift [dict get $reference_latency $clock $side]
        set delay [expr {$direction eq "input" ? $delay + $shift : $delay - $shift}]
      }
      set line [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] -%s %s%s" $direction $delay $clock $side $flags $ports]
    } elseif {[regexp {_delay .*-reference_pin} $line]} {
      error "unparsed port delay: $line"
    }
    # Exceptions on the top's own pins have no counterpart in the wrapper.
    if {$view eq "model" && [regexp {get_pins} $line]} {
      continue
    }
    puts $out $line
  }
  close $out
  read_constraints $edited
}
set sta_recovery_removal_checks_enabled 1

# Worst slack of the paths from an input or to an output port
proc port_slack {port side} {
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
  }
  set worst ""
  set period "-"
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set clock [get_property $end endpoint_clock]
      set period [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_property $clock period]}]
    }
  }
  if {$worst eq ""} {
    return "- -"
  }
  return [format "%.4f %s" $worst $period]
}

# Rise arrival of a clock at a pin, late or early, derates included
proc clock_arrival_at {pin clock side} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> source] || $source ne $clock} {
      continue
    }
    set time [expr {[$path arrival] * 1e9}]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

sta::worst_slack_cmd max
set out [open $report_dir/${view}_${check}_$corner.txt w]
puts $out "# generated by release/1.3/scripts/handoff_timing.tcl, VIEW=$view CHECK=$check CORNER=$corner, from $handoff_dir; ns"

# the registers that the budgets count from
if {$view eq "flat" && $check eq "budgets"} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock label
    set pin $::clock_arrival::chosen($key)
    puts $out [format "reference %s %s late %.4f early %.4f" $clock $label \
      [clock_arrival_at $pin $clock max] [clock_arrival_at $pin $clock min]]
  }
}

# clock insertion
# Flat, the clock arrival at every register and macro clock pin, plus a
# macro's own insertion from its model; through the model, its clock tree
# path arcs as they read at the wrapper.
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 4
set latency_text [sta::redirect_string_end]
puts $out "latency_report [string map {\n { | }} [string trim $latency_text]]"

foreach port [lsort [lmap port [concat [all_inputs -no_clocks] [all_outputs]] {get_full_name $port}]] {
  set object [get_ports $port]
  puts $out "port $port [get_property $object direction] setup [port_slack $object max] hold [port_slack $object min]"
}
close $out
puts "wrote $report_dir/${view}_${check}_$corner.txt"

# Clock arrivals at every register and RAM clock pin, per corner

# Clock sinks: register clock pins (RAM clock pins among them), without the
# clock gates, whose own arrival is not a sink of the tree, and without the
# banks, whose flops are counted by the bank's latency sheet.
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if {[string match *gcp* $cell] || $cell eq "prach_bank"} continue
    lappend sinks $pin
  }
  return $sinks
}

# {corner {pin {early late}}}: the earliest and latest rise arrival of the
# clock at each of its sinks, derates included.
proc clock_arrivals {{clock clk}} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [clock_sinks] {
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner source]} continue
        if {$source ne $clock} continue
        set time [$path arrival]
        set name [get_full_name $pin]
        if {[dict exists $found $corner $name $side]} {
          set time [tcl::mathfunc::$side $time [dict get $found $corner $name $side]]
        }
        dict set found $corner $name $side $time
      }
      $paths finish
    }
  }
  return $found
}

# One line per corner and sink group: count, mean, least and largest late
# arrival in ns, and the spread.
proc clock_arrival_summary {arrivals} {
  set lines [list [format "%-6s %-6s %6s %8s %8s %8s %8s" corner sinks count mean min max spread]]
  dict for {corner pins} $arrivals {
    foreach group {all flops rams} {
      set values {}
      dict for {name times} $pins {
        set is_ram [string match *u_macro/*_CLK $name]
        if {($group eq "flops" && $is_ram) || ($group eq "rams" && !$is_ram)} continue
        lappend values [expr {[dict get $times max] * 1e9}]
      }
      if {[llength $values] == 0} continue
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set least [tcl::mathfunc::min {*}$values]
      set largest [tcl::mathfunc::max {*}$values]
      lappend lines [format "%-6s %-6s %6d %8.3f %8.3f %8.3f %8.3f" $corner $group [llength $values] \
        $mean $least $largest [expr {$largest - $least}]]
    }
  }
  return [join $lines \n]
}

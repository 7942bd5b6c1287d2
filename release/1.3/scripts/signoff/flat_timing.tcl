# Flat setup and hold across both levels with extracted parasitics
# usage: MODE=func CORNER=slow sta -threads 3 -no_init -no_splash -exit release/1.3/scripts/signoff/flat_timing.tcl

set check_name flat_timing
source release/1.3/scripts/signoff/flat_design.tcl

# Recovery and removal count with setup and hold.
set sta_recovery_removal_checks_enabled 1

# worst and total slack on each side
foreach {side check} {max setup min hold} {
  set worst_text [capture [list report_worst_slack -$side -digits 4]]
  set total_text [capture [list report_tns -$side -digits 4]]
  if {![regexp "worst slack $side (\\S+)" $worst_text -> worst] || ![string is double -strict $worst] \
      || ![regexp "tns $side (\\S+)" $total_text -> total] || ![string is double -strict $total]} {
    miss "$check: unparsed slack report: $worst_text $total_text"
    continue
  }
  set line [format "%s: worst slack %.3f ns, total %.3f ns" $check $worst $total]
  if {$worst < 0} {
    miss $line
  } else {
    puts "ok   flat_timing $scene: $line"
  }
}

exit [expr {$misses > 0}]

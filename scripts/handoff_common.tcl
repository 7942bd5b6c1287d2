# Text files and constraints for the hand-off scripts

proc read_text {name} {
  set in [open $name]
  set text [read $in]
  close $in
  return $text
}

proc write_text {name text} {
  set out [open $name w]
  puts -nonewline $out $text
  close $out
}

# Stops on any warning, so that no constraint is lost.
proc read_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} error]
  set messages [sta::redirect_string_end]
  if {$failed} {
    error "read_sdc $sdc: $error"
  }
  set warnings [regexp -all -inline -line {^.*(?:Warning|WARNING|Error|ERROR).*$} $messages]
  if {[llength $warnings] > 0} {
    error "[llength $warnings] warnings in $sdc, first: [lindex $warnings 0]"
  }
}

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

# The top's netlist with its banks and RAMs as Liberty macros, and its SPEF
proc read_flat_top {handoff_dir corner} {
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  read_liberty $sram_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib
  read_liberty $handoff_dir/prach_bank/prach_bank_$corner.lib
  read_verilog $handoff_dir/prach_top/prach_top.v
  link_design prach_top
  sta::redirect_string_begin
  read_spef $handoff_dir/prach_top/prach_top_$corner.spef
  set messages [sta::redirect_string_end]
  if {[regexp -line {^.*(?:Warning|Error).*$} $messages first]} {
    error "read_spef: $first"
  }
}

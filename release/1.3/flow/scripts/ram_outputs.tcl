# Buffers at the read-data pins of RAMs whose loads lie far away
#
# A RAM output may drive 64 fF at the slow corner. With sign-off's maximum
# RC a routed run of 300 um already comes near that, so each output with a
# load more than DISTANCE um away gets a buffer just outside the RAM's pin
# edge, which then drives the long wire.

proc buffer_far_ram_outputs {rams distance cell} {
  set count 0
  foreach ram $rams {
    foreach iterm [$ram getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      lassign [iterm_center $iterm] x y
      set far 0
      foreach load [$net getITerms] {
        lassign [iterm_center $load] load_x load_y
        if {[um [expr {abs($load_x - $x) + abs($load_y - $y)}]] > $distance} {
          set far 1
        }
      }
      if {!$far} continue
      # The pins are on the RAM's bottom edge, or its top edge when mirrored.
      set facing [expr {[$ram getOrient] eq "MX" ? 24.0 : -24.0}]
      insert_buffer -buffer_cell $cell -net [$net getName] -location [list [um $x] [expr {[um $y] + $facing}]] \
        -buffer_name ram_output_buffer -net_name ram_output_net
      incr count
    }
  }
  return $count
}

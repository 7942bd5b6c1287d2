# Scan chains stitched by location
#
# Each clock gets its own chains, in the order of the scan_in bits given in
# scan_chains (clock name, then the scan_in bit of each chain). The flops of
# a clock are walked in a serpentine over bands of rows and cut into equal
# runs, one per chain, so that every chain stays in one part of the block.
# Sourced by a stage that has set scan_chains.

set block [ord::get_db_block]
set band_height 60.48
set max_chain_length 1500

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {insts} {
  set band [[ord::get_db_block] micronsToDbu $::band_height]
  set keyed {}
  foreach inst $insts {
    lassign [inst_center $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

# The scan ports' budgets leave the bank under 2 ns from pin to chain, so
# the flop nearest each scan port takes the chain's end at that port. The
# rest of the chain keeps its serpentine order.
proc port_center {port} {
  set box [$port getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_index {chain port} {
  lassign [port_center $port] px py
  set best 0
  set best_distance inf
  set index 0
  foreach inst $chain {
    lassign [inst_center $inst] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc ends_at_ports {chain in_port out_port} {
  set first [nearest_index $chain $in_port]
  set chain [linsert [lreplace $chain $first $first] 0 [lindex $chain $first]]
  set last [nearest_index [lrange $chain 1 end] $out_port]
  incr last
  return [linsert [lreplace $chain $last $last] end [lindex $chain $last]]
}

# A chain must not end on the first stage of a synchronizer, whose output is
# metastable in shift; such a flop is moved one place up the chain.
proc avoid_synchronizer_end {chain} {
  set last [lindex $chain end]
  if {[string match *.meta* [$last getName]] && [llength $chain] > 1} {
    set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
  }
  if {[string match *.meta* [[lindex $chain end] getName]]} {
    error "scan chain would end on synchronizer stage [[lindex $chain end] getName]"
  }
  return $chain
}

# scan flops by clock
set flops_of {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name==CLK"] clocks]
  if {[llength $clocks] != 1} {
    error "scan flop [$inst getName] has [llength $clocks] clocks"
  }
  dict lappend flops_of [get_full_name [lindex $clocks 0]] $inst
}

set scan_enable [[$block findBTerm scan_en] getNet]
set stitched 0
foreach {clock_name scan_bits} $scan_chains {
  if {![dict exists $flops_of $clock_name]} {
    error "no scan flops on clock $clock_name"
  }
  set ordered [serpentine [dict get $flops_of $clock_name]]
  set chain_count [llength $scan_bits]
  set total [llength $ordered]
  set start 0
  set index 0
  foreach bit $scan_bits {
    incr index
    set end [expr {$index * $total / $chain_count}]
    set chain [lrange $ordered $start [expr {$end - 1}]]
    set chain [ends_at_ports $chain [$block findBTerm "scan_in\[$bit\]"] [$block findBTerm "scan_out\[$bit\]"]]
    set chain [avoid_synchronizer_end $chain]
    set start $end
    if {[llength $chain] > $max_chain_length} {
      error "chain scan_in\[$bit\] holds [llength $chain] flops"
    }

    # scan input port to the first flop, then Q to SCD along the chain
    set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
    foreach inst $chain {
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
      }
      set previous [$q getNet]
    }

    # last Q drives the scan output port in place of the tie from the RTL
    set port [$block findBTerm "scan_out\[$bit\]"]
    set old_net [$port getNet]
    $port disconnect
    $port connect $previous
    if {[llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
          error "scan_out\[$bit\] was driven by [$driver getName], not a tie"
        }
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $old_net
    }
    puts "scan chain scan_in\[$bit\] -> scan_out\[$bit\]: clock $clock_name, [llength $chain] flops"
    incr stitched [llength $chain]
  }
}

set unstitched [expr {[llength [join [dict values $flops_of]]] - $stitched}]
if {$unstitched != 0} {
  error "$unstitched scan flops are on no chain"
}

# BANK_ENABLE on the release 1.2 top: spares connected and routed in metal only
#
# PATCH_BASE names the folder of the release's final top (final.odb) and
# PATCH_OUTPUT the folder that the patched one is written to. No cell is
# added, moved, resized or removed, filler included: the table's spares and
# moved pins are connected, and only the nets whose pins changed lose their
# wires and are routed again.

source release/1.3/flow/scripts/setup.tcl
source release/1.3/flow/scripts/checks.tcl
set ::clock_tree_built 1
set base_dir $::env(PATCH_BASE)
set out_dir $::env(PATCH_OUTPUT)
set table_file [expr {[info exists ::env(PATCH_TABLE)] ? $::env(PATCH_TABLE) : "release/1.3/eco/bank_enable/patch.csv"}]
set report_dir $out_dir/reports
file mkdir $report_dir
load_stage $base_dir/final.odb
set block [ord::get_db_block]

# table rows: kind, instance, cluster, cell, function, signal, connections
set rows {}
set in [open $table_file]
foreach line [split [read $in] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "kind,*" $line]} continue
  if {![regexp {^(spare|move),([^,]+),([^,]*),([^,]+),([^,]*),("[^"]*"|[^,]*),(.+)$} $line \
      -> kind inst_name cluster cell function signal connections]} {
    error "unread line in $table_file: $line"
  }
  lappend rows [list $kind $inst_name $cell $connections]
}
close $in
puts "[llength $rows] rows in $table_file"

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
}

# every connection, checked before anything changes
set edits {}
foreach row $rows {
  lassign $row kind inst_name cell connections
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  if {[[$inst getMaster] getName] ne $cell} {
    error "$inst_name is [[$inst getMaster] getName], not $cell"
  }
  if {$kind eq "spare" && ![string match spare_c* $inst_name]} {
    error "$inst_name is not a spare cell"
  }
  foreach connection [split $connections " "] {
    lassign [split $connection =] pin_name net_name
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "no pin $inst_name/$pin_name"
    }
    if {![string match eco_* $net_name] && [$block findNet $net_name] eq "NULL"} {
      error "no net $net_name for $inst_name/$pin_name"
    }
    lappend edits [list $inst $iterm $net_name]
  }
}

# nets before the edits
set touched {}
foreach edit $edits {
  lassign $edit inst iterm net_name
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] [net_pins $old]
  }
  set new [$block findNet $net_name]
  if {$new ne "NULL"} {
    dict set touched $net_name [net_pins $new]
  }
}

global_route -start_incremental

# connections
# Spare gates and their tie nets are dont_touch, which odb honours on a
# connection: the mark is lifted for the edit and set again after it.
set held {}
foreach edit $edits {
  lassign $edit inst iterm net_name
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    dict set held inst:[$inst getName] $inst
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      dict set held net:[$old getName] $old
    }
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  $iterm connect $net
}
dict for {key object} $held {
  $object setDoNotTouch 1
}

# nets whose pins changed lose their wires
set reroute {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match eco_* $name] || ([dict exists $touched $name] && [dict get $touched $name] ne [net_pins $net])} {
    lappend reroute $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "nets rerouted by the patch: [llength $reroute]"
set out [open $report_dir/rerouted_nets.txt w]
puts $out [join [lsort $reroute] "\n"]
close $out
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion.rpt

# detailed route, on the layers of the release
set top_layer TopMetal1
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
set route_arguments [list -output_drc $report_dir/drt_violations.rpt -verbose 1]
detailed_route {*}$route_arguments

check_antennas -report_file $report_dir/drt_antennas.rpt
check_placement -verbose
check_supply_pins

set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells $filler_cells $out_dir/final.v

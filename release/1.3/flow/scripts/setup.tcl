# Libraries, corners and design loading shared by every stage

set design $::env(DESIGN)
set build_dir build/$design
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(NUM_CORES)

# macros of each level
set macro_masters(prach_bank) {RM_IHPSG13_2P_512x32_c2_bm_bist}
set macro_masters(prach_top) {RM_IHPSG13_1P_512x64_c2_bm_bist prach_bank}

# the bank's views are written by the bank's own flow
proc macro_views {master corner} {
  if {$master eq "prach_bank"} {
    return [list build/prach_bank/views/prach_bank.lef build/prach_bank/views/prach_bank_$corner.lib]
  }
  set lib_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  return [list $::sram_dir/lef/$master.lef $::sram_dir/lib/${master}_$lib_corner.lib]
}

# One corner can be chosen by CORNER, as the timing views need.
if {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER)]
} else {
  set corners {slow fast}
}

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $macro_masters($design) {
  read_lef [lindex [macro_views $master slow] 0]
}

define_corners {*}$corners
foreach corner $corners {
  set stdcell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$stdcell_corner.lib
  foreach master $macro_masters($design) {
    read_liberty -corner $corner [lindex [macro_views $master $corner] 1]
  }
}

# The kit's clock gates are for the RTL's own wrapper only, and the
# double-strength reset flop has no scan twin.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Starts a stage from the database of the one before, or from the netlist.
proc load_stage {input} {
  if {[file extension $input] eq ".v"} {
    read_verilog $input
    link_design $::design
  } else {
    read_db $input
  }
  read_constraints $::env(SDC_FILE)
  set_wire_parasitics
  set_dont_use [get_lib_cells $::dont_use_cells]
}

# Wire parasitics for every estimate, as sign-off extracts them
# The platform's table reads the top's slow-corner paths 0.3 ns better than
# sign-off on average and up to 1.7 ns on its long Metal5 nets: its Metal5
# capacitance is under half the extracted one, its cuts have a tenth of the
# technology LEF's resistance, and one table serves both corners, while
# sign-off extracts maximum RC (capacitance x 1.12) at slow and minimum RC
# (x 0.88) at fast. The layer table is fitted to sign-off's extraction of
# routed levels (wire_rc.tcl). Steiner estimates, which count no cuts, add
# the routed levels' cuts a um to the wire's resistance.
proc set_wire_parasitics {} {
  source $::platform_dir/setRC.tcl
  source release/1.3/flow/scripts/wire_rc.tcl
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance 20.0e-3
  }
  set_layer_rc -via TopVia1 -resistance 4.0e-3
  set_layer_rc -via TopVia2 -resistance 2.2e-3
  set table [dict get $::wire_rc $::design]
  foreach corner $::corners {
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    dict for {layer values} $table {
      if {$layer in {average cuts_per_um}} continue
      lassign $values resistance capacitance
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    lassign [dict get $table average] resistance capacitance
    set resistance [expr {$resistance + [dict get $table cuts_per_um] * 20.0e-3}]
    set_wire_rc -corner $corner -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    set_wire_rc -corner $corner -clock -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}

# A constraint that matches nothing is an error, not a warning.
proc read_constraints {sdc} {
  tee -quiet -variable messages [list read_sdc $sdc]
  set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR) STA-.*$} $messages]
  if {[llength $warnings] > 0} {
    error "[llength $warnings] constraint warnings in $sdc"
  }
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
}

# macro instances by master name, optionally also by instance name pattern
proc macro_insts {master {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Rebuilds the supply pins from their shapes on one layer only.
proc keep_supply_pins {layer} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer} {
          lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin {*}$box
    }
    $bpin setPlacementStatus FIRM
  }
}

# Hand-off views: the top's abstract and timing model, or a level's constraints by mode

set design $::env(DESIGN)
set top_dir $::env(HANDOFF_TOP_DIR)
set bank_dir $::env(HANDOFF_BANK_DIR)
set out_dir $::env(HANDOFF_DIR)/$design
set work_dir $::env(HANDOFF_DIR)/work
file mkdir $out_dir $work_dir
set_thread_count $::env(NUM_CORES)

# libraries of the session's corners
# The bank's views and databases come from the given folders, not from the
# flow's own build folders, so that any signed-off run can be handed off.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
if {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER)]
} else {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  set stdcell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$stdcell_corner.lib
  if {$design eq "prach_top"} {
    read_liberty -corner $corner $sram_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib
    read_liberty -corner $corner $bank_dir/views/prach_bank_$corner.lib
  } else {
    read_liberty -corner $corner $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
  }
}

set layout_dir [dict get [list prach_top $top_dir prach_bank $bank_dir/eco] $design]
read_db $layout_dir/final.odb
foreach corner $corners {
  set rc_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  read_spef -corner $corner $layout_dir/rc/parasitics/$rc_corner.spef
}

# A constraint that matches nothing stops the session.
proc read_constraints {sdc} {
  tee -quiet -variable messages [list read_sdc $sdc]
  set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR) STA-.*$} $messages]
  if {[llength $warnings] > 0} {
    error "[llength $warnings] constraint warnings in $sdc: [lindex $warnings 0]"
  }
}
set ::clock_tree_built 1
set sdc_file flow/constraints/$design.sdc

# Constraints of one mode
# write_sdc resolves the mode, the bridge pins and each budget's reference
# register, so the written file needs neither the mode variable nor the
# sign-off library that the source constraints read.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
  read_constraints $sdc_file
  write_sdc -digits 4 $out_dir/${design}_$mode.sdc
  exit
}

# Timing model and abstract of the top
# The model is written from the func constraints without set_driving_cell,
# since a driver on the clock port would enter every arc of the model. The
# integrator's own constraints give the drivers.
set corner $::env(CORNER)
set in [open $sdc_file]
set constraints [read $in]
close $in
set out [open $work_dir/${design}_model.sdc w]
foreach line [split $constraints \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $out $line
  }
}
close $out
read_constraints $work_dir/${design}_model.sdc

# The raw model goes to the work folder. scripts/handoff_model.tcl bounds it
# with flat timing and writes the handed-off late and early views. Each
# corner is written in a session of its own, because with both corners
# loaded the fast view got slow delays.
write_timing_model -library_name ${design}_$corner -cell_name $design $work_dir/${design}_${corner}_raw.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}

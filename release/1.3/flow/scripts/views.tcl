# Bank abstract and timing model for the top, one corner per session

source release/1.3/flow/scripts/setup.tcl
set corner $::env(CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

# FINAL_DIR holds the final database and sign-off's extraction of it in
# rc/parasitics, one SPEF a corner.
set final_dir $::env(FINAL_DIR)
read_db $final_dir/final.odb

# The model is written from the constraints without set_driving_cell, since
# the driver's delay would otherwise be counted into every arc of the model.
set in [open $::env(SDC_FILE)]
set constraints [read $in]
close $in
set out [open $views_dir/prach_bank_model.sdc w]
foreach line [split $constraints \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $out $line
  }
}
close $out
set ::clock_tree_built 1
read_constraints $views_dir/prach_bank_model.sdc
set rc_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
read_spef $final_dir/rc/parasitics/$rc_corner.spef

write_timing_model -library_name prach_bank_$corner -cell_name prach_bank $views_dir/prach_bank_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/prach_bank.lef
}

# Bank abstract and timing model for the top, one corner per session

source flow/scripts/setup.tcl
set corner $::env(CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

read_db $build_dir/final.odb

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
read_spef $build_dir/final.spef

write_timing_model -library_name prach_bank_$corner -cell_name prach_bank $views_dir/prach_bank_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/prach_bank.lef
}

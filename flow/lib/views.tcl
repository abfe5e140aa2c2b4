source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl

# One corner a session: with several loaded, every view takes the slow corner's clock-to-output.
set corner $::env(CORNER)
set views_dir $build_dir/views
file mkdir $views_dir
read_platform $corner
read_db $build_dir/final.odb

# ABSTRACT
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
}

# VIEW CONSTRAINTS
# A driving cell on the clock port would be counted into every arc of the model, so the views are
# written without any, wherever the SDC sets them; the constraints as read are kept beside the views.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_constraints $sdc 1
write_sdc $views_dir/${level}_$corner.sdc

# TIMING MODEL
read_corner_wires $build_dir/final.spef $corner
write_timing_model -library_name ${level}_$corner $views_dir/${level}_$corner.lib

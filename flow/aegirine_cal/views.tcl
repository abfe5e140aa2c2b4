source flow/lib/common.tcl
source flow/aegirine_cal/setup.tcl

# One corner a session: with several loaded, every view takes the slow corner's clock-to-output.
# Unlike the channel's views, these carry the constraints of every mode at once, so that the models
# hold the scan clock beside the functional clocks.
set corner $::env(CORNER)
set views_dir $build_dir/views
set views_sdc [setting VIEWS_SDC constraints/handoff/aegirine_cal.views.sdc]
file mkdir $views_dir
read_platform $corner
read_db $build_dir/final.odb

# ABSTRACT
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
}

# VIEW CONSTRAINTS
# A driving cell on a clock port would be counted into every arc of the model, so the views are
# written without any; the constraints as read are kept beside the views.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_constraints $views_sdc 1
write_sdc $views_dir/${level}_$corner.sdc
foreach clock [all_clocks] {
    puts "FLOW views: clock [get_name $clock] on [join [lmap source [get_property $clock sources] {get_full_name $source}] { }]"
}

# TIMING MODEL
read_corner_wires $build_dir/final.spef $corner
write_timing_model -library_name ${level}_$corner $views_dir/${level}_$corner.lib

source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl

# EVERY MODE ON THE FINAL LAYOUT
# Each round on the routed layout repairs one mode, and the power recovery, the last of them, times
# the functional mode alone. The final layout is timed here in one mode a session, on the final
# stage's extraction, so that a repair that broke another mode stops the flow before sign-off.
set mode $::env(MODE)
set mode_sdcs [dict create func $sdc shift $shift_sdc capture $capture_sdc]
if {![dict exists $mode_sdcs $mode]} {
    error "no constraints for mode $mode"
}
read_platform $timing_corners
read_db $build_dir/final.odb
read_constraints [setting MODE_SDC [dict get $mode_sdcs $mode]] 1
set_level_layers
read_corner_wires $build_dir/final.spef $timing_corners

set missed 0
foreach scene [sta::scenes] {
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    puts [format "FLOW modes: %s, %s corner: setup slack %.3f ns, hold slack %.3f ns" $mode [$scene name] $setup $hold]
    incr missed [expr {$setup < 0 || $hold < 0}]
}
if {$missed} {
    error "$mode misses timing at $missed corners on the final layout"
}

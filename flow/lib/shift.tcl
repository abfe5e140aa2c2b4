source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl

read_platform $timing_corners
read_db $build_dir/cts.odb
read_constraints $shift_sdc 1
set_level_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
estimate_parasitics -placement
report_stage shift_before_repair

# TREES IN STEP
# In shift mode one clock reaches every tree through its root mux. The trees behind the other roots
# are held back to the mean arrival of the largest tree's registers, so that the chains and the paths
# between functional domains hold without padding; the functional domains are asynchronous, so this
# costs them nothing.
set roots [clock_roots]
if {[llength $roots] > 1} {
    set trees {}
    foreach root $roots {
        set net [[$root getFirstOutput] getNet]
        lappend trees [list $root $net [llength [tree_sinks $net]]]
    }
    set trees [lsort -integer -decreasing -index 2 $trees]
    set target [mean_of [lmap sink [tree_sinks [lindex $trees 0 1]] {late_arrival $sink}]]
    foreach tree [lrange $trees 1 end] {
        lassign $tree root net
        lassign [$root getLocation] x y
        regsub -all {[^A-Za-z0-9]+} [$root getName] _ name
        hold_back $net [clock_loads $net] $target ${name}_delay $x $y
    }
    detailed_placement
    estimate_parasitics -placement
}

# REPAIR
# The functional constraints time neither the scan paths nor the reset pins that test mode hands
# straight to the ports. Setup repair here only adds and enlarges cells: with the slack of the
# scan period it would otherwise shrink and rebuild functional logic. Hold cells added here serve
# shift alone, so they are kept from the functional repairs that follow, which would take them out.
set before [llength [$block getInsts]]
repair_design
repair_timing -setup -skip_size_down -skip_pin_swap -skip_buffer_removal
set cells [$block getInsts]
repair_timing -hold -hold_margin $hold_margin
foreach inst [$block getInsts] {
    if {$inst ni $cells} {
        $inst setDoNotTouch 1
    }
}
detailed_placement
check_placement
puts "FLOW shift: [expr {[llength [$block getInsts]] - $before}] cells added"

estimate_parasitics -placement
report_stage shift
save_stage shift

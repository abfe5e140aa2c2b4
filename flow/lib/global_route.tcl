source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl

read_platform $timing_corners
read_db $build_dir/shift.odb
read_constraints $sdc 1
set_level_layers
set_dont_use $dont_use_cells

# BLOCK PIN DIODES
# A block's abstract carries no antenna areas, so nets across its edge can break the rule in the GDS
# while the check here passes. Each block input gets a diode beside its pin, and each gate that a
# block output drives gets one beside it.
set diode_master [[ord::get_db] findMaster $diode_cell]
set block [ord::get_db_block]
set diodes 0
foreach inst [block_instances] {
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set places {}
        if {[$iterm isInputSignal]} {
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set gaps [list \
                [list [expr {$x - [$outline xMin]}] [expr {[$outline xMin] - 4000}] $y] \
                [list [expr {[$outline xMax] - $x}] [expr {[$outline xMax] + 2000}] $y] \
                [list [expr {$y - [$outline yMin]}] $x [expr {[$outline yMin] - 8000}]] \
                [list [expr {[$outline yMax] - $y}] $x [expr {[$outline yMax] + 2000}]]]
            lappend places [lrange [lindex [lsort -integer -index 0 $gaps] 0] 1 2]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lappend places [[$load getInst] getLocation]
                }
            }
        }
        # A net of a tree that later repairs keep (the scan-enable branches) takes its diode too
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        foreach place $places {
            set diode [odb::dbInst_create $block $diode_master "block_diode_$diodes"]
            [$diode findITerm A] connect $net
            $diode setLocation {*}$place
            $diode setPlacementStatus PLACED
            incr diodes
        }
        $net setDoNotTouch $kept
    }
}
if {$diodes > 0} {
    global_connect
    detailed_placement
    check_placement
    puts "FLOW grt: $diodes diodes at block pins"
}

# GLOBAL ROUTE
global_route -congestion_report_file $build_dir/reports/grt.congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_stage grt_before_repair
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# FINAL GLOBAL ROUTE
# All nets are routed again on the repaired placement. An incremental update gets only a few passes
# against the overflow that the new buffers bring, and stores no congestion markers, so its report
# described the first route rather than the one that detailed routing follows. The first route's
# markers are cleared for the same reason.
file delete -force $build_dir/reports/grt.congestion.rpt
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
}
puts "FLOW grt: final global route"
global_route -congestion_report_file $build_dir/reports/grt.congestion.rpt -verbose

# OVERFLOW
# Counted from the congestion report, which lists every gcell over capacity and is empty or absent
# when none is
set over_gcells 0
set over_tracks 0
if {[file exists $build_dir/reports/grt.congestion.rpt]} {
    set report [open $build_dir/reports/grt.congestion.rpt]
    foreach line [split [read $report] \n] {
        if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage] && $usage > $capacity} {
            incr over_gcells
            incr over_tracks [expr {$usage - $capacity}]
        }
    }
    close $report
}
puts "FLOW grt: overflow of $over_tracks tracks in $over_gcells gcells"

# ANTENNAS
repair_antennas $diode_cell -ratio_margin $antenna_margin
set antenna_nets [check_antennas -report_file $build_dir/reports/grt.antenna.rpt]
puts "FLOW grt: $antenna_nets nets over the antenna rules"

estimate_parasitics -global_routing
report_clock_tree_figures grt
report_clock_plan grt
report_stage grt
save_stage grt

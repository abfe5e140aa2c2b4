source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl
set build_dir [setting LAYOUT_DIR $build_dir]

# SCAN ENABLE'S SWITCH ON THE FINAL LAYOUT
# Every mode holds scan_en by case analysis, so no mode times its tree. Here the final layout is
# timed from the level's switch constraints (constraints/handoff/LEVEL.switch.sdc: scan capture's,
# with scan_en free in the window that the test controller and the top's tree give the pin), one
# corner a session, setup and hold at each. The flow stops when the switch misses the bars of every
# other path (setup +0.20 ns, hold +0.039 ns), when the latest endpoint sees it later after the pin
# than the level's share (enable_arrival_limit), when a channel pin at the top sees it outside the
# window that the channel assumes (enable_block_window), or when a net breaks a slew, load or
# fanout limit with the enable free.
set corner $::env(CORNER)
set setup_bar 0.20
set hold_bar 0.039
read_platform $corner
read_db $build_dir/final.odb
read_constraints [setting SWITCH_SDC constraints/handoff/$level.switch.sdc] 1
set_level_layers
read_corner_wires $build_dir/final.spef $corner

set port [get_ports $enable_tree_port]
set missed {}
set figures {}
foreach {check what bar} [list max setup $setup_bar min hold $hold_bar] {
    set paths [find_timing_paths -from $port -path_delay $check -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "no timed path from $enable_tree_port"
    }
    set worst {}
    set delays {}
    set slew 0.0
    # The port's own arrival (its budget after the mean clock arrival), early or late
    set rise [get_property $port arrival_${check}_rise]
    set fall [get_property $port arrival_${check}_fall]
    set start [expr {$check eq "max" ? max($rise, $fall) : min($rise, $fall)}]
    foreach path $paths {
        set slack [get_property $path slack]
        lappend delays [expr {[get_property $path arrival] - $start}]
        set endpoint [get_property $path endpoint]
        set slew [expr {max($slew, [get_property $endpoint slew_max])}]
        if {$worst eq {} || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name $endpoint]]
        }
    }
    set delays [lsort -real $delays]
    lassign $worst slack endpoint
    # Setup paths give the latest arrival at each endpoint, hold paths the earliest
    set arrival [expr {$check eq "max" ? [lindex $delays end] : [lindex $delays 0]}]
    puts [format "FLOW switch: %s corner, %s slack %.3f ns at %s, %d endpoints, %s arrival %.3f ns after the port, worst endpoint slew %.3f ns" \
        $corner $what $slack $endpoint [llength $paths] [expr {$check eq "max" ? "latest" : "earliest"}] $arrival $slew]
    if {$slack < $bar} {
        lappend missed "$what slack [format %.3f $slack] ns under $bar ns at $endpoint"
    }
    if {$check eq "max" && $arrival > $enable_arrival_limit} {
        lappend missed "latest arrival [format %.3f $arrival] ns over $enable_arrival_limit ns"
    }
    dict set figures $check start $start
}

# The pins of hardened blocks, against the window that their own switch constraints assume
if {[info exists enable_block_window]} {
    lassign $enable_block_window earliest latest
    set block_pins [get_pins -quiet */$enable_tree_port -filter "direction == input"]
    if {![llength $block_pins]} {
        error "no block pin named $enable_tree_port"
    }
    foreach pin $block_pins {
        set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) - [dict get $figures max start]}]
        set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall]) - [dict get $figures min start]}]
        puts [format "FLOW switch: %s corner, %s earliest %.3f ns, latest %.3f ns after the port" $corner [get_full_name $pin] $early $late]
        if {$corner eq "slow" && $late > $latest} {
            lappend missed "[get_full_name $pin] latest [format %.3f $late] ns over $latest ns"
        }
        if {$corner eq "fast" && $early < $earliest} {
            lappend missed "[get_full_name $pin] earliest [format %.3f $early] ns under $earliest ns"
        }
    }
}

# Limits, with the enable's tree switching
set limits [list slew [sta::max_slew_violation_count] load [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
puts "FLOW switch: $corner corner, limits broken: $limits"
foreach {limit count} $limits {
    if {$count > 0} {
        lappend missed "$count $limit limits broken"
    }
}

if {[llength $missed]} {
    error "scan_en's switch at the $corner corner: [join $missed {; }]"
}

source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl

# SCAN CAPTURE
# Scan capture clocks every functional domain from scan_clk, so the paths between the domains, which
# the functional mode bounds only by the crossings' maximum delay, are timed here with setup and hold,
# and so are the resets, which the test controller releases in step with scan_clk. This round repairs
# them after the functional and shift rounds, only where they miss the capture margins on the routed
# wires, and keeps its cells from the power recovery that follows, which times the functional mode
# alone. Setup repair only adds and enlarges cells, as in the shift round.
set eco_stage eco_capture
set eco_input eco_shift
set eco_sdc $capture_sdc
proc eco_repair {} {
    global capture_hold_margin capture_setup_margin
    set block [ord::get_db_block]
    set cells [$block getInsts]
    repair_timing -setup -setup_margin $capture_setup_margin -skip_size_down -skip_pin_swap -skip_buffer_removal
    repair_timing -hold -hold_margin $capture_hold_margin {*}[setting REPAIR_HOLD_OPTIONS {}]

    # Removal at reset pins, which the hold repair leaves alone: each reset pin whose removal slack
    # misses the margin gets a delay cell of its own. The pin's net may be a reset tree's, which the
    # repairs otherwise keep, so it is opened for the insertion alone.
    set padded 0
    foreach end [find_timing_paths -path_delay min -path_group asynchronous -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max $capture_hold_margin] {
        set pin [get_property $end endpoint]
        set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
        if {$iterm eq "NULL"} {
            error "removal end [get_full_name $pin] is no cell pin"
        }
        set net [$iterm getNet]
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list $pin] \
            -buffer_name removal_pad_$padded -net_name removal_pad_${padded}_net
        $net setDoNotTouch $kept
        puts [format "FLOW eco_capture: removal %.3f ns at %s, padded" [expr {[$end slack] * 1e9}] [get_full_name $pin]]
        incr padded
    }

    foreach inst [$block getInsts] {
        if {$inst ni $cells} {
            $inst setDoNotTouch 1
        }
    }
}

source flow/lib/eco.tcl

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
    foreach inst [$block getInsts] {
        if {$inst ni $cells} {
            $inst setDoNotTouch 1
        }
    }
}

source flow/lib/eco.tcl

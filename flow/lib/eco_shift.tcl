source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl

# SHIFT-MODE HOLD
# The shift stage sets the trees in step and repairs hold in shift mode on placement estimates,
# before routing. On the routed wires the trees can drift apart again, and the paths between the
# functional domains, which shift times as one scan clock, fall short of hold: in run 15 the host
# clock's registers came 0.13 ns before the core clock's, and 475 paths into the core's gated banks
# missed a margin of 0.06 ns. This round first holds the early trees back by whole buffers at their
# roots on the extracted wires, repairs setup in shift mode toward its margin (the resets' paths,
# +0.16 ns on the routed top of run 15, where the repair found no change that gained; the reset
# trees of the placement stage then took them to about +2 ns in run 16), then repairs the hold
# misses that remain, with the shift constraints and only where they miss the margin
# (REPAIR_HOLD_OPTIONS, from the tools' settings).
# Its cells sit on clock roots, on paths that the functional mode times only by the asynchronous
# domains' maximum delay, or on scan paths; the power recovery round after it reads the functional
# constraints again and reports that mode's slack before it changes anything.
set eco_stage eco_shift
set eco_input eco
set eco_sdc $shift_sdc
# Its hold cells serve shift alone, so they are kept from the functional repair of the next round.
proc eco_repair {} {
    global shift_hold_margin shift_setup_margin
    set block [ord::get_db_block]
    set cells [$block getInsts]
    step_routed_trees routed
    # Setup in shift mode binds only on the resets, which test mode runs from their ports to the
    # registers within one core period; as in the shift stage, the repair only adds and enlarges cells
    repair_timing -setup -setup_margin $shift_setup_margin -skip_size_down -skip_pin_swap -skip_buffer_removal
    repair_timing -hold -hold_margin $shift_hold_margin {*}[setting REPAIR_HOLD_OPTIONS {}]
    foreach inst [$block getInsts] {
        if {$inst ni $cells} {
            $inst setDoNotTouch 1
        }
    }
}

source flow/lib/eco.tcl

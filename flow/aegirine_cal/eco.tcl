source flow/lib/common.tcl
source flow/aegirine_cal/setup.tcl

# REPAIR
# Setup and hold are repaired to a small margin on the routed wires. No scan lockup latch borrows:
# flat timing gives each at least 0.775 ns of setup slack onward (run 10), so the margin has no
# latch to leave alone.
set eco_stage eco
set eco_input route
set eco_sdc $sdc
set eco_setup_margin 0.02
set eco_hold_margin 0.02
proc eco_repair {} {
    global eco_setup_margin eco_hold_margin
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
}

source flow/lib/eco.tcl

source flow/lib/common.tcl
source flow/cal_channel/setup.tcl

# REPAIR
# The round mends misses rather than adding slack. Sign-off's extraction has read hold up to 4 ps worse
# than the flow's, so the repair aims 20 ps past zero.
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

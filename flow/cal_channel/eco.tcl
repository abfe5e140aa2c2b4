source flow/lib/common.tcl
source flow/cal_channel/setup.tcl

# REPAIR
# The round mends misses rather than adding slack. Sign-off's extraction has read hold up to 4 ps worse
# than the flow's, so the repair aims 20 ps past zero.
set eco_setup_margin 0.02
set eco_hold_margin 0.02

source flow/lib/eco.tcl

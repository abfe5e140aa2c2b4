source flow/lib/common.tcl
source flow/aegirine_cal/setup.tcl

# REPAIR
# The scan lockup latches stand at zero setup slack by borrowing, which setup repair does not count as
# a miss, so the setup margin leaves them alone.
set eco_setup_margin 0.02
set eco_hold_margin 0.02

source flow/lib/eco.tcl

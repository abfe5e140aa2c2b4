set constraints [file dirname [info script]]

# CLOCKS
create_clock -name scan -period 40.0 [get_ports clk]

# MODE
# Shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

source $constraints/cal_channel.common.tcl
source $constraints/cal_channel.drive.tcl

# PORT BUDGETS
# In shift every port faces scan-clocked logic of the top, which gives the test
# controller's ports 20% of the scan period; the channel keeps the same 8 ns.
source /opt/signoff/sdc.tcl
set clock_at [at_mean_arrival scan]

set_input_delay {*}$clock_at -max 8.0 [get_ports * -filter "direction == input && name != clk && name != scan_en"]
set_input_delay {*}$clock_at -min 0.0 [get_ports * -filter "direction == input && name != clk && name != scan_en"]

# The top's scan lockup latches open at the falling edge and drive scan_in in shift as in capture, so
# it gets the capture mode's 24.0 ns here too.
set_input_delay {*}$clock_at -max 24.0 [get_ports scan_in*]
set_output_delay {*}$clock_at -max 8.0 [all_outputs]
set_output_delay {*}$clock_at -min 0.0 [all_outputs]

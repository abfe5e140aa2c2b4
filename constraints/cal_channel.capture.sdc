set constraints [file dirname [info script]]

# CLOCKS
# Scan capture: the top's core root mux passes scan_clk, so the channel's clock is the scan clock
# behind the top's regional gate
create_clock -name scan -period 40.0 [get_ports clk]

# MODE
# Scan capture: every flop takes its functional input and the channel's clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

source $constraints/cal_channel.common.tcl
source $constraints/cal_channel.drive.tcl

# PORT BUDGETS
# In scan capture the channel's inputs come from three kinds of source at the top, each timed from
# the mean clock arrival: registers of the top's core domain (at most 2.4 ns in release 1.3's
# layout), the test controller's core_rst_n port (its 8 ns and 3.0 ns more through the top's reset
# tree and test-mode mux to rst_n) and, at scan_in, the top's scan lockup latches, which open at the
# falling edge (21.3 ns). Its outputs go to top registers, which need at most 2.5 ns as in the
# functional mode, and from scan_out to the top's lockup latches. Each budget covers its source
# with the test controller's 8 ns as the least.
source /opt/signoff/sdc.tcl
set clock_at [at_mean_arrival scan]

set_input_delay {*}$clock_at -max 12.0 [get_ports rst_n]
set_input_delay {*}$clock_at -min 0.0 [get_ports rst_n]
set_input_delay {*}$clock_at -max 24.0 [get_ports scan_in*]
set_input_delay {*}$clock_at -min 0.0 [get_ports scan_in*]
set data_inputs [get_ports * -filter "direction == input && name != clk && name != scan_en && name != rst_n && name !~ scan_in*"]
set_input_delay {*}$clock_at -max 8.0 $data_inputs
set_input_delay {*}$clock_at -min 0.0 $data_inputs
set_output_delay {*}$clock_at -max 8.0 [all_outputs]
set_output_delay {*}$clock_at -min 0.0 [all_outputs]

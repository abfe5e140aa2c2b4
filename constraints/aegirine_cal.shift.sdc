set constraints [file dirname [info script]]

# CLOCKS
create_clock -name scan -period 40.0 [get_ports scan_clk]

# MODE
# Test mode: the root muxes pass scan_clk and every reset follows its port
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input and every regional gate is open
set_case_analysis 1 [get_ports scan_en]

source $constraints/aegirine_cal.common.tcl

# RESETS
# In test mode each reset port drives the clear pins of its domain directly and
# is held inactive by the test controller while the chains shift, so it is
# bounded to one core period with no hold check.
set_max_delay 6.4516 -ignore_clock_latency -from [get_ports {core_rst_n seq_rst_n hresetn}]
set_false_path -hold -from [get_ports {core_rst_n seq_rst_n hresetn}]

# PORT BUDGETS
# Every other port faces the test controller, which takes 20% of the scan period
source /opt/signoff/sdc.tcl
set scan_at [at_mean_arrival scan]
set test_inputs [get_ports * -filter "direction == input && name !~ *clk && name != test_mode && name != scan_en && name !~ *rst_n && name != hresetn"]
set_input_delay {*}$scan_at -max 8.0 $test_inputs
set_input_delay {*}$scan_at -min 0.0 $test_inputs
set_output_delay {*}$scan_at -max 8.0 [all_outputs]
set_output_delay {*}$scan_at -min 0.0 [all_outputs]

set constraints [file dirname [info script]]

# CLOCKS
# Scan capture: the test controller holds core_clk, seq_clk and hclk low while test_mode is high, and
# the three root muxes pass scan_clk to every domain, so core, seq and hclk run as one clock.
create_clock -name scan -period 40.0 [get_ports scan_clk]

# MODE
# Test mode: the root muxes pass scan_clk and every reset follows its port
set_case_analysis 1 [get_ports test_mode]
# Scan capture: every flop takes its functional input and the regional gates follow their enables
set_case_analysis 0 [get_ports scan_en]

source $constraints/aegirine_cal.common.tcl

# PORT BUDGETS
# Every port faces the test controller, which launches and captures on scan_clk and takes 20% of the
# scan period. The controller drives the resets as it drives its other ports: asserted at any time,
# released within 8 ns after a rising edge of scan_clk, so that recovery and removal are timed at
# every clear pin, against the same budget as the data ports.
source /opt/signoff/sdc.tcl
set scan_at [at_mean_arrival scan]
set test_inputs [get_ports * -filter "direction == input && name !~ *clk && name != test_mode && name != scan_en"]
set_input_delay {*}$scan_at -max 8.0 $test_inputs
set_input_delay {*}$scan_at -min 0.0 $test_inputs
set_output_delay {*}$scan_at -max 8.0 [all_outputs]
set_output_delay {*}$scan_at -min 0.0 [all_outputs]

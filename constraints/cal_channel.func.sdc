set constraints [file dirname [info script]]

# CLOCKS
create_clock -name core -period 6.4516 [get_ports clk]

# MODE
# Functional mode: the scan path of every flop is idle
set_case_analysis 0 [get_ports scan_en]

source $constraints/cal_channel.common.tcl
source $constraints/cal_channel.drive.tcl

# PORT BUDGETS
# Every data port faces a top register beside the channel. Of the 6.45 ns core
# period the top takes 2.0 ns to launch an input (clock to output and the wire
# across the arm) and 2.5 ns to capture an output (wire, buffers and setup), so
# the channel has 4.25 ns from an input pin and 3.75 ns to an output pin after
# uncertainty.
source /opt/signoff/sdc.tcl
set clock_at [at_mean_arrival core]
set input_late 2.0
set output_late 2.5

# Reset: asserted asynchronously, released by the top's per-channel register at frame count 0
set_input_delay {*}$clock_at -max $input_late [get_ports rst_n]
set_input_delay {*}$clock_at -min 0.0 [get_ports rst_n]

# ADC sample and released envelope word
set_input_delay {*}$clock_at -max $input_late [get_ports {adc_sample* env_*}]
set_input_delay {*}$clock_at -min 0.0 [get_ports {adc_sample* env_*}]

# Corrected word and residual
set_output_delay {*}$clock_at -max $output_late [get_ports {dds_* res_*}]
set_output_delay {*}$clock_at -min 0.0 [get_ports {dds_* res_*}]

# Active configuration
set_input_delay {*}$clock_at -max $input_late [get_ports cfg_*]
set_input_delay {*}$clock_at -min 0.0 [get_ports cfg_*]

# Host table access, fill and status
set_input_delay {*}$clock_at -max $input_late [get_ports tbl_* -filter "direction == input"]
set_input_delay {*}$clock_at -min 0.0 [get_ports tbl_* -filter "direction == input"]
set_output_delay {*}$clock_at -max $output_late [get_ports {tbl_* stat_*} -filter "direction == output"]
set_output_delay {*}$clock_at -min 0.0 [get_ports {tbl_* stat_*} -filter "direction == output"]

# Scan chain ends: idle in this mode, held to the same budgets as the data ports
set_input_delay {*}$clock_at -max $input_late [get_ports scan_in*]
set_input_delay {*}$clock_at -min 0.0 [get_ports scan_in*]
set_output_delay {*}$clock_at -max $output_late [get_ports scan_out*]
set_output_delay {*}$clock_at -min 0.0 [get_ports scan_out*]

set constraints [file dirname [info script]]

# CLOCKS
create_clock -name core -period 6.4516 [get_ports core_clk]
create_clock -name seq -period 10.0 [get_ports seq_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]

# MODE
# Functional mode: the root muxes pass the functional clocks and the reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every flop takes its functional input and the regional gates follow their enables
set_case_analysis 0 [get_ports scan_en]

source $constraints/aegirine_cal.common.tcl

# CROSSINGS
# core, seq and hclk are asynchronous to each other. Every path between them
# enters a two-flop synchronizer, a Gray pointer or a word held stable by a
# handshake, so each is bounded to one core period and has no hold check.
set_max_delay 6.4516 -ignore_clock_latency -from [get_clocks core] -to [get_clocks seq]
set_false_path -hold -from [get_clocks core] -to [get_clocks seq]
# The FIFO's write pointer and words, read in core behind the pointer synchronizers
set_max_delay 6.4516 -ignore_clock_latency -from [get_clocks seq] -to [get_clocks core]
set_false_path -hold -from [get_clocks seq] -to [get_clocks core]
# Commit and host-access acknowledges and read data, taken in hclk behind the acknowledge synchronizers
set_max_delay 6.4516 -ignore_clock_latency -from [get_clocks core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core] -to [get_clocks hclk]
# Commit and host-access requests, shadow registers and access words, taken in core behind the request synchronizers
set_max_delay 6.4516 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core]

# RESETS
# Each reset port is asserted asynchronously, so it is bounded to one core period
# with no hold check. core_rst_n and seq_rst_n reach only the clear pins of the
# reset synchronizers. hresetn clears the AHB-Lite side directly: the system
# releases it within 4 ns of a rising hclk edge, so with this bound every clear
# pin is released more than 9 ns before the next edge.
set_max_delay 6.4516 -ignore_clock_latency -from [get_ports {core_rst_n seq_rst_n hresetn}]
set_false_path -hold -from [get_ports {core_rst_n seq_rst_n hresetn}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# ADC samples, west edge
set core_at [at_mean_arrival core]
set_input_delay {*}$core_at -max 3.2 [get_ports adc_sample*]
set_input_delay {*}$core_at -min 0.0 [get_ports adc_sample*]

# Corrected words to the DDS cores, east edge
set_output_delay {*}$core_at -max 2.6 [get_ports dds_*]
set_output_delay {*}$core_at -min 0.0 [get_ports dds_*]

# Sequencer envelope port, north edge
set seq_at [at_mean_arrival seq]
set_input_delay {*}$seq_at -max 4.0 [get_ports {seq_valid seq_word*}]
set_input_delay {*}$seq_at -min 0.0 [get_ports {seq_valid seq_word*}]
set_output_delay {*}$seq_at -max 4.0 [get_ports seq_ready]
set_output_delay {*}$seq_at -min 0.0 [get_ports seq_ready]

# AHB-Lite, north edge
set hclk_at [at_mean_arrival hclk]
set_input_delay {*}$hclk_at -max 10.0 [get_ports {hsel haddr* htrans* hwrite hsize* hready hwdata*}]
set_input_delay {*}$hclk_at -min 0.0 [get_ports {hsel haddr* htrans* hwrite hsize* hready hwdata*}]
set_output_delay {*}$hclk_at -max 10.0 [get_ports {hreadyout hresp hrdata*}]
set_output_delay {*}$hclk_at -min 0.0 [get_ports {hreadyout hresp hrdata*}]

# Scan chain ends, south edge: idle in this mode, held to the core clock with
# the ADC and DDS budgets so that no port is left unconstrained
set_input_delay {*}$core_at -max 3.2 [get_ports scan_in*]
set_input_delay {*}$core_at -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_at -max 2.6 [get_ports scan_out*]
set_output_delay {*}$core_at -min 0.0 [get_ports scan_out*]

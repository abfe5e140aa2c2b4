# Constraints for the top's timing views (Liberty models for chip integration), in every mode at
# once: the functional clocks and the scan clock together, with test_mode and scan_en left free, so
# that each model has arcs to core_clk, seq_clk, hclk and scan_clk. The views are written without
# driving cells, which the model writer would count into every arc.
set constraints [file join [file dirname [info script]] ..]

# CLOCKS
create_clock -name core -period 6.4516 [get_ports core_clk]
create_clock -name seq -period 10.0 [get_ports seq_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
create_clock -name scan -period 40.0 [get_ports scan_clk]

# The root muxes pass either the functional clocks (test_mode low) or scan_clk (test_mode high),
# never both, and the functional clocks are asynchronous to each other.
set_clock_groups -physically_exclusive -group scan -group {core seq hclk}
set_clock_groups -asynchronous -group core -group seq -group hclk

source $constraints/aegirine_cal.common.tcl

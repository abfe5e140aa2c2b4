source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl

read_platform $timing_corners
read_db $build_dir/grt.odb
read_constraints $sdc 1
set_level_layers
set_dont_use $dont_use_cells
set route_args [list -bottom_routing_layer Metal2 -top_routing_layer $top_signal_layer -verbose 1]

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/route.drc {*}$route_args
puts "FLOW route: [count_violations $build_dir/reports/route.drc] router violations in the first route"

# REPAIR ON EXTRACTED WIRES
# Extraction reads the logic slower than the estimates did, and the SRAM data pins ask up to 0.9 ns of
# hold at the slow corner: both are repaired again on the routed wires, and the nets that this changes
# are routed anew.
extract_wires $build_dir/route_first.spef
read_corner_wires $build_dir/route_first.spef $timing_corners
set cells_before [[ord::get_db_block] getInsts]
global_route -start_incremental
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/route.drc {*}$route_args
puts "FLOW route: [expr {[llength [[ord::get_db_block] getInsts]] - [llength $cells_before]}] cells added on routed wires"
puts "FLOW route: [count_violations $build_dir/reports/route.drc] router violations"
set antenna_nets [check_antennas -report_file $build_dir/reports/route.antenna.rpt]
puts "FLOW route: $antenna_nets nets over the antenna rules"
save_stage route

# TIMING ON EXTRACTED WIRES
# After the stage is saved: extraction drops the router's patches.
extract_wires $build_dir/route.spef
read_corner_wires $build_dir/route.spef $timing_corners
report_clock_tree_figures route
report_clock_plan route
report_stage route

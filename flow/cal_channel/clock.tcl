source flow/lib/common.tcl
source flow/cal_channel/setup.tcl

read_platform $timing_corners
read_db $build_dir/place.odb
read_constraints $sdc
set_level_layers
set_dont_use $dont_use_cells

# CLOCK TREE
# The port stands at the inner corner, so the tree runs from there to the SRAM column and the logic.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
estimate_parasitics -placement
report_clock_tree_figures cts

# PORT BUDGETS
read_constraints $sdc 1
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_clock_tree_figures cts
report_stage cts
save_stage cts

source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl

read_platform $timing_corners
read_db $build_dir/recover.odb
read_constraints $sdc 1

# FILL
filler_placement $fill_cells
global_connect
check_placement
drt::check_drc -output_file $build_dir/reports/final.drc
puts "FLOW final: [count_violations $build_dir/reports/final.drc] router violations with fill"
save_stage final
write_verilog $build_dir/final.v

# TIMING ON EXTRACTED WIRES
extract_wires $build_dir/final.spef
read_corner_wires $build_dir/final.spef $timing_corners
report_clock_tree_figures final
report_stage final
report_clock_plan final

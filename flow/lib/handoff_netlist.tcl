source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl
# The layout handed off: the flow's own, or an ECO's folder that holds the same files
set build_dir [setting LAYOUT_DIR $build_dir]

read_platform slow
read_db $build_dir/final.odb
write_verilog -remove_cells $fill_cells $::env(HANDOFF_DIR)/$level.v

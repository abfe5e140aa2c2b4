source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl

read_platform slow
read_db $build_dir/final.odb
write_verilog -remove_cells $fill_cells $::env(HANDOFF_DIR)/$level.v

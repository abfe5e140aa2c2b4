# Words: top= out= sdc= files= [blackbox=] [tones=] [threads=]
set blackbox {}
set tones {}
set threads 4
foreach word $argv {
    regexp {^([a-z]+)=(.*)$} $word -> name value
    set $name $value
}
file mkdir $out
set_thread_count $threads

# LIBRARIES
# The slow standard cells come first, since the first Liberty sets the units
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# CELLS
# Pads, physical-only cells and the scan lockup latch are placed by layout alone;
# sg13g2_dfrbp_2 is barred by the platform too.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_sighold sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_dllrq_1 sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Every register of the RTL keeps its name, polarity and twins, so that the
# sign-off comparison with the RTL pairs them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
set options [list -top $top]
if {$tones ne ""} { lappend options -define CAL_TONES=$tones }
foreach module $blackbox { lappend options -blackbox $module }
read_rtl {*}$options {*}$files

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort medium -stages $out/stages

# RESULTS
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 4 > $out/paths.txt

source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl

set handoff_dir $::env(HANDOFF_DIR)
set sdc_file $handoff_dir/$level.$::env(MODE).sdc
read_platform $::env(CORNER)
read_verilog $handoff_dir/$level.v
link_design $level

# READ BACK
# Warnings between the two marker lines fail the handoff check, since a pin that the SDC names
# and the netlist lacks only gives a warning.
puts "HANDOFF reading $sdc_file"
read_sdc $sdc_file
puts "HANDOFF read $sdc_file"

# The sign-off helper must not have come in with the file
if {[info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne ""} {
    puts "HANDOFF error: $sdc_file brought in the port budget helper"
    exit 1
}
puts "HANDOFF clocks [llength [all_clocks]]: [lsort [lmap clock [all_clocks] {get_name $clock}]]"

source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl
# The layout handed off: the flow's own, or an ECO's folder that holds the same files
set build_dir [setting LAYOUT_DIR $build_dir]

set mode $::env(MODE)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
set corners {slow typ fast}
read_platform $corners
read_db $build_dir/final.odb

# SIGN-OFF PARASITICS
foreach corner $corners {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(HANDOFF_SPEF)]
}

# FLAT CONSTRAINTS
# The port budgets come from the sign-off helper, which picks the register nearest the mean clock
# arrival at every corner loaded. With all three corners in one session the written SDC names one
# reference pin that serves them all.
read_constraints $sdc 1
set sdc_file $handoff_dir/$level.$mode.sdc
write_sdc -no_timestamp $sdc_file

# The writer names the first corner's library in every driving cell, which a session of another
# corner lacks, so the name is taken out and the cell found in whichever library is loaded.
set channel [open $sdc_file]
set text [read $channel]
close $channel
set channel [open $sdc_file w]
# The written file starts with the comment that heads the project's constraints of the mode, which
# states what they rely on (the switch's: the test controller's protocol and the window at the pins)
set source [open [lindex $sdc 0]]
foreach line [split [read $source] \n] {
    if {![string match "#*" $line]} {
        break
    }
    puts $channel $line
}
close $source
# The switch's constraints also state the arrivals of scan_en on this layout, as the flow's timing of
# the switch found them at the slow and fast corners (its modes stage)
if {$mode eq "switch"} {
    set log [open $build_dir/modes.log]
    set found 0
    puts $channel "# The switch on this layout, as the flow timed it (arrivals count from the port or pin):"
    foreach line [split [read $log] \n] {
        if {[string match "FLOW switch: *" $line]} {
            puts $channel "#   [string range $line 13 end]"
            incr found
        }
    }
    close $log
    if {!$found} {
        error "no timing of the switch in $build_dir/modes.log"
    }
}
puts -nonewline $channel [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 }]
close $channel

# CLOCK FIGURES
# Only the modes whose constraints set port budgets bring the budget helper with them; the views'
# constraints set none.
if {[info commands mean_clock_arrival] eq ""} {
    puts "FLOW handoff: $level $mode sets no port budgets, so no mean register arrival is printed"
} else {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set means [lmap corner $corners {format %.3f [mean_clock_arrival $name $corner]}]
        set reference [lindex [at_mean_arrival $name] 3]
        puts "FLOW handoff: $level $mode clock $name mean register arrival [join $means /] ns (slow/typ/fast),\
            reference pin [expr {$reference eq {} ? {none} : [get_full_name $reference]}]"
    }
}

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
array set corner_name {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![info exists corner_name($corner)]} {
    puts "FAIL corner: $corner is not slow, typ or fast"
    exit 1
}
set check [expr {$corner eq "slow" ? "max" : "min"}]

# Environment value or default, and the file must exist
proc input_file {name default} {
    set path $default
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set path $::env($name)
    }
    if {![file isfile $path]} {
        puts "FAIL input: $name, $path is missing"
        exit 1
    }
    return $path
}

# Stop at the first command that fails
proc must {what args} {
    if {[catch {uplevel #0 $args} message]} {
        puts "FAIL $what: $message"
        exit 1
    }
    return $message
}

# INPUTS
set signoff_dir build/signoff
# The top's sign-off run whose netlist and parasitics are read
set top_run [expr {[info exists ::env(TOP_RUN)] && $::env(TOP_RUN) ne "" ? $::env(TOP_RUN) : "aegirine_cal"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The flow platform's cell views, which the layout was repaired against and sign-off times with
set cell_lib [input_file CELL_LIB $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner_name($corner).lib]
set sram_lib [input_file SRAM_LIB $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner($corner).lib]
set top_netlist [input_file TOP_NETLIST $signoff_dir/$top_run/layout/final.v]
set channel_netlist [input_file CHANNEL_NETLIST $signoff_dir/cal_channel/layout/final.v]
set sdc [input_file SDC constraints/aegirine_cal.func.sdc]

# Without parasitics only while no extracted layout exists; the result is then a wire-free estimate.
set parasitics [expr {![info exists ::env(PARASITICS)] || $::env(PARASITICS) ne "none"}]
if {$parasitics} {
    set top_spef [input_file TOP_SPEF $signoff_dir/$top_run/parasitics/$corner_name($corner).spef]
    set channel_spef [input_file CHANNEL_SPEF $signoff_dir/cal_channel/parasitics/$corner_name($corner).spef]
}

# LIBRARIES AND NETLISTS
# The channel links as its netlist, so its Liberty view is never read.
must liberty read_liberty $cell_lib
must liberty read_liberty $sram_lib
must netlist read_verilog $channel_netlist
must netlist read_verilog $top_netlist
must link link_design aegirine_cal

set channels [get_cells -quiet -filter "ref_name == cal_channel" *]
set wrong {}
foreach channel $channels {
    if {![get_property $channel is_hierarchical]} {
        lappend wrong [get_full_name $channel]
    }
}
if {[llength $channels] != 4 || [llength $wrong]} {
    puts "FAIL link: [llength $channels] channel instances, not linked as the cal_channel netlist: $wrong"
    exit 1
}

# PARASITICS
# SPEF names carry no hierarchy of their own, so every channel reads the same file under its instance.
proc read_parasitics {} {
    global top_spef channel_spef channels
    must parasitics read_spef $top_spef
    foreach channel $channels {
        must parasitics read_spef -path [get_full_name $channel] $channel_spef
    }
}
if {$parasitics} {
    read_parasitics
}

# CONSTRAINTS
set ::clock_tree_built 1
must constraints read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC's loads on ports reach delay calculation only through parasitics read after them.
if {$parasitics} {
    read_parasitics

    # The timer writes the list of unannotated drivers to a file, never to a variable
    close [file tempfile listing_file]
    must parasitics report_parasitic_annotation -report_unannotated > $listing_file
    set listing_channel [open $listing_file]
    set annotation [read $listing_channel]
    close $listing_channel
    file delete $listing_file

    # A port or pin that drives nothing has no net in the layout, so it is passed over
    set missing {}
    set listing 0
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found \d+ unannotated} $line]} {
            set listing 1
        } elseif {[regexp {^Found} $line]} {
            set listing 0
        } elseif {$listing && [string trim $line] ne ""} {
            set name [string trim $line]
            set pin [get_pins -quiet $name]
            set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
            if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
                lappend missing $name
            }
        }
    }
    if {[llength $missing]} {
        puts "FAIL parasitics: [llength $missing] loaded nets without parasitics, [lrange $missing 0 4]"
        exit 1
    }
    puts "parasitics: every loaded net annotated"
} else {
    puts "NOTE parasitics: none read, wires are not timed"
}

# A measuring script sources this one for the loaded design and stops here
if {[info exists load_only]} {
    return
}

# BOUNDARY PATHS
set into {}
set out_of {}
foreach channel $channels {
    foreach pin [get_pins -of_objects $channel] {
        if {[get_property $pin direction] eq "input"} {
            lappend into $pin
        } else {
            lappend out_of $pin
        }
    }
}
set check_name [expr {$check eq "max" ? "setup" : "hold"}]
set failed 0
proc worst {label judged args} {
    global check check_name failed
    set worst ""
    foreach path [find_timing_paths -path_delay $check -group_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set found $path
        }
    }
    if {$worst eq ""} {
        puts [format "%-4s %-5s %-20s no constrained path" NONE $check_name $label]
        return
    }
    set verdict info
    if {$judged} {
        set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
        incr failed [expr {$worst < 0}]
    }
    puts [format "%-4s %-5s %-20s %8.3f ns  %s -> %s" $verdict $check_name $label $worst \
        [get_full_name [get_property $found startpoint]] [get_full_name [get_property $found endpoint]]]
}

# Paths that stay inside one level are sign-off's; only those across the boundary are judged here
puts "Flat timing, $corner corner, $check_name"
worst "all paths" 0
worst "into the channels" 1 -through $into
worst "out of the channels" 1 -through $out_of

# LOCKUP LATCHES
# A scan lockup latch that borrows time ends its path at zero slack and hides the worst setup path
# behind it. Such ends are passed over for the worst path, and each latch is judged instead by the path
# from its output onward, which must keep positive slack after the borrowed time.
if {$check eq "max"} {
    set latches [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_dllrq_1"]
    if {![llength $latches]} {
        puts "FAIL latches: no lockup latch (sg13g2_dllrq_1) found"
        exit 1
    }

    set borrowed [dict create]
    set rows {}
    set bad {}
    set onward_worst ""
    foreach latch $latches {
        set name [get_full_name $latch]
        with_output_to_variable text {
            report_checks -path_delay max -to [get_pins $name/D] -format full -digits 3
        }
        if {![regexp -line {^\s*actual time borrow\s+(-?[0-9.]+)\s*$} $text -> borrow]} {
            puts "FAIL latches: no time borrowing figure for $name"
            exit 1
        }
        dict set borrowed $name $borrow
        set d_slack [get_property [get_pins $name/D] slack_max]
        set path [lindex [find_timing_paths -path_delay max -through [get_pins $name/Q]] 0]
        if {$path eq ""} {
            lappend bad "$name has no timed path onward"
            continue
        }
        set slack [get_property $path slack]
        set next [get_full_name [get_property $path endpoint]]
        lappend rows [list $name $borrow $d_slack $slack $next]
        if {$slack <= 0 || $d_slack < 0} {
            lappend bad [format "%s borrows %.3f ns, slack %.3f ns onward at %s" $name $borrow $slack $next]
        }
        if {$onward_worst eq "" || $slack < [lindex $onward_worst 1]} {
            set onward_worst [list $name $slack $next]
        }
    }

    # Worst setup path that ends elsewhere than at a latch that borrows, and elsewhere than at any latch
    proc worst_past {label every_latch} {
        global failed borrowed
        set count 100
        while {$count <= 10000} {
            foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count $count -endpoint_path_count 1] {
                set slack [get_property $path slack]
                set latch [file dirname [get_full_name [get_property $path endpoint]]]
                if {[dict exists $borrowed $latch] && ($every_latch || ([dict get $borrowed $latch] > 0 && $slack >= 0))} {
                    continue
                }
                puts [format "%-4s %-5s %-20s %8.3f ns  %s -> %s" [expr {$slack < 0 ? "FAIL" : "PASS"}] setup $label \
                    $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
                incr failed [expr {$slack < 0}]
                return
            }
            set count [expr {$count * 10}]
        }
        puts "FAIL setup $label: no path found"
        incr failed
    }
    worst_past "without borrowing" 0
    worst_past "not at a latch" 1

    puts "Lockup latches, setup (ns)"
    puts [format "%-18s %8s %8s %8s  %s" latch borrowed "D slack" onward "next register"]
    set borrowing {}
    foreach row [lsort -real -index 3 $rows] {
        lassign $row name borrow d_slack slack next
        puts [format "%-18s %8.3f %8.3f %8.3f  %s" $name $borrow $d_slack $slack $next]
        if {$borrow > 0} {
            lappend borrowing [format "info latch %s borrows %.3f ns, slack onward %.3f ns at %s" $name $borrow $slack $next]
        }
    }
    puts [join $borrowing "\n"]
    if {[llength $bad]} {
        foreach line $bad {
            puts "FAIL latch $line"
        }
        puts "FAIL lockup latches: [llength $bad] of [llength $latches] without positive slack onward"
        incr failed
    } else {
        lassign $onward_worst name slack next
        puts [format "PASS lockup latches: %d, %d borrowing at most %.3f ns, worst slack onward %.3f ns (%s -> %s)" \
            [llength $latches] [llength $borrowing] [tcl::mathfunc::max {*}[dict values $borrowed]] $slack $name $next]
    }
}

# SCAN ENABLE
# The test controller switches scan_en within its port budget after a rising edge of scan_clk, from
# the last shift edge to the first capture edge and back. Each mode holds the pin by case analysis,
# so no mode times its tree; its paths to the scan flops and clock gates are timed here, with the
# pin set free in a test mode's constraints (SCAN_ENABLE_BUDGET, ns after the mean clock arrival).
# The switch keeps the bars of every other path (setup +0.20 ns, hold +0.039 ns) in both checks at
# this corner; at the slow corner the latest endpoint sees it at most SCAN_ENABLE_LIMIT ns after
# the port. Arrivals count from the port: the earliest and latest at each level's endpoints, and at
# each channel's pin, read at the first cells inside the channel, which the pin's net reaches with
# no cell between. The slew, load and fanout limits are counted with the tree switching.
if {[info exists ::env(SCAN_ENABLE_BUDGET)] && $::env(SCAN_ENABLE_BUDGET) ne ""} {
    if {![info exists ::scan_at]} {
        puts "FAIL scan enable: the constraints set no scan_at, so they are not a test mode's"
        exit 1
    }
    set enable_limit [expr {[info exists ::env(SCAN_ENABLE_LIMIT)] && $::env(SCAN_ENABLE_LIMIT) ne "" ? $::env(SCAN_ENABLE_LIMIT) : 6.0}]
    set scan_enable [get_ports scan_en]
    must "scan enable" unset_case_analysis $scan_enable
    must "scan enable" set_input_delay {*}$::scan_at -max $::env(SCAN_ENABLE_BUDGET) $scan_enable
    must "scan enable" set_input_delay {*}$::scan_at -min 0.0 $scan_enable
    set port_arrival {}
    foreach {enable_check enable_name bar} {max setup 0.20 min hold 0.039} {
        set ends [find_timing_paths -path_delay $enable_check -from $scan_enable -group_path_count 1000000 -endpoint_path_count 1]
        if {![llength $ends]} {
            puts "FAIL scan enable: no timed $enable_name path from scan_en"
            incr failed
            continue
        }
        set worst {}
        set levels [dict create]
        # The port's own arrival (the budget after the mean clock arrival), early or late
        set rise [get_property $scan_enable arrival_${enable_check}_rise]
        set fall [get_property $scan_enable arrival_${enable_check}_fall]
        set start [expr {$enable_check eq "max" ? max($rise, $fall) : min($rise, $fall)}]
        foreach path $ends {
            set slack [get_property $path slack]
            set delay [expr {[get_property $path arrival] - $start}]
            set endpoint [get_full_name [get_property $path endpoint]]
            set level [expr {[regexp {^(u_ch[0-9]+)/} $endpoint -> instance] ? $instance : "top"}]
            if {![dict exists $levels $level]} {
                dict set levels $level [list $delay $delay 0]
            }
            lassign [dict get $levels $level] early late count
            dict set levels $level [list [expr {min($early, $delay)}] [expr {max($late, $delay)}] [incr count]]
            if {$worst eq {} || $slack < [lindex $worst 0]} {
                set worst [list $slack $endpoint]
            }
        }
        dict set port_arrival $enable_check $start
        lassign $worst slack endpoint
        puts [format "%-4s %-5s %-20s %8.3f ns  scan_en -> %s (%d ends, budget %s ns, bar %.3f ns)" \
            [expr {$slack < $bar ? "FAIL" : "PASS"}] $enable_name "scan enable" $slack \
            $endpoint [llength $ends] $::env(SCAN_ENABLE_BUDGET) $bar]
        incr failed [expr {$slack < $bar}]
        set latest 0.0
        foreach level [lsort [dict keys $levels]] {
            lassign [dict get $levels $level] early late count
            puts [format "info  scan enable %s paths, %s: %d endpoints, arrival %.3f to %.3f ns after the port" \
                $enable_name $level $count $early $late]
            set latest [expr {max($latest, $late)}]
        }
        if {$corner eq "slow" && $enable_check eq "max"} {
            puts [format "%-4s arrival %-20s %8.3f ns  latest endpoint after the port (limit %.1f ns)" \
                [expr {$latest > $enable_limit ? "FAIL" : "PASS"}] "scan enable" $latest $enable_limit]
            incr failed [expr {$latest > $enable_limit}]
        }
    }
    foreach channel $channels {
        set name [get_full_name $channel]
        set firsts {}
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name/scan_en] -filter "direction == input"] {
            if {[string match $name/* [get_full_name $pin]]} {
                lappend firsts $pin
            }
        }
        if {![llength $firsts] || ![dict exists $port_arrival max] || ![dict exists $port_arrival min]} {
            puts "FAIL scan enable: no cell inside $name on its scan_en net, or no timed path"
            incr failed
            continue
        }
        set late [tcl::mathfunc::max {*}[lmap pin $firsts {expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}}]]
        set early [tcl::mathfunc::min {*}[lmap pin $firsts {expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}}]]
        puts [format "info  scan enable at %s/scan_en (%s): %.3f to %.3f ns after the port" $name \
            [join [lmap pin $firsts {get_full_name $pin}] " "] [expr {$early - [dict get $port_arrival min]}] \
            [expr {$late - [dict get $port_arrival max]}]]
    }
    set limits [list slew [sta::max_slew_violation_count] load [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]]
    set broken [tcl::mathop::+ {*}[dict values $limits]]
    puts [format "%-4s limits %-20s %s" [expr {$broken ? "FAIL" : "PASS"}] "scan enable" "broken with the tree switching: $limits"]
    incr failed [expr {$broken > 0}]
}

foreach pins [list $into $out_of] {
    report_checks -path_delay $check -through $pins -format full_clock_expanded -digits 3
}
exit [expr {$failed > 0}]

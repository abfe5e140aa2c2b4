array set mode_clock {func core shift scan}
set insertion_limit 5.1
set skew_limit 0.7
set port_spread_limit 0.3

# ONE SCENE
# Each mode and corner is timed in a session of its own, as sign-off does, and
# reports its measurements as MEASURE lines to the session that started it.
if {[info exists ::env(CLOCK_SCENE)]} {
    lassign $::env(CLOCK_SCENE) mode corner
    set ::env(CORNER) $corner
    set ::env(SDC) [expr {[info exists ::env([string toupper $mode]_SDC)]
        ? $::env([string toupper $mode]_SDC) : "constraints/aegirine_cal.$mode.sdc"}]
    set load_only 1
    source [file join [file dirname [info script]] flat_timing.tcl]
    set clock [get_clocks $mode_clock($mode)]

    # Times beyond a microsecond belong to pins that no path reaches
    proc number {value} {
        if {$value eq "" || abs($value) > 1e3} {
            return untimed
        }
        format %.3f $value
    }

    foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
        set name [get_full_name $gate]
        set clock_pin [get_pins $name/CLK]
        set enable [get_pins $name/GATE]
        puts "MEASURE gate $name [number [get_property $clock_pin arrival_max_rise]]\
            [number [get_property $enable slack_max]] [number [get_property $enable slack_min]]"
    }

    set latest {}
    set earliest {}
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} {
            continue
        }
        incr count
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival [get_full_name $pin]]
        }
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival [get_full_name $pin]]
        }
    }
    if {$count} {
        puts "MEASURE sinks $count [format %.3f [lindex $latest 0]] [lindex $latest 1]\
            [format %.3f [lindex $earliest 0]] [lindex $earliest 1]"
    }

    # The channel's port is timed at the cells that its clock net reaches inside the channel
    foreach channel [get_cells -filter "ref_name == cal_channel" *] {
        set name [get_full_name $channel]
        set arrival ""
        foreach load [get_pins -of_objects [get_nets $name/clk] -filter "direction == input"] {
            if {[string match $name/* [get_full_name $load]]} {
                set time [get_property $load arrival_max_rise]
                if {$time ne "" && ($arrival eq "" || $time > $arrival)} {
                    set arrival $time
                }
            }
        }
        puts "MEASURE port $name [number $arrival]"
    }
    exit 0
}

# ALL SCENES
set sessions {}
foreach mode {func shift} {
    foreach corner {slow fast} {
        set ::env(CLOCK_SCENE) [list $mode $corner]
        set session [open "|[list [info nameofexecutable] -no_splash -exit [info script]] 2>@1" r]
        lappend sessions [list $mode $corner] $session
    }
}
unset ::env(CLOCK_SCENE)

set failed 0
set measured [dict create]
foreach {scene session} $sessions {
    set text [read $session]
    if {[catch {close $session}]} {
        puts "FAIL $scene: the session stopped"
        foreach line [lrange [split [string trim $text] "\n"] end-9 end] {
            puts "    $line"
        }
        set failed 1
        continue
    }
    foreach line [split $text "\n"] {
        if {[regexp {^MEASURE (\S+) (.*)$} $line -> kind values]} {
            dict lappend measured $scene $kind [string trim $values]
        }
    }
}
if {$failed} {
    exit 1
}

proc verdict {ok} {
    if {!$ok} {
        set ::failed 1
        return FAIL
    }
    return PASS
}

# REGIONAL GATES
puts "Regional clock gates (latency at CLK, enable slack at GATE, ns)"
puts [format "%-52s %-6s %-5s %8s %8s %8s  %s" gate mode corner latency setup hold verdict]
foreach {scene kinds} $measured {
    lassign $scene mode corner
    set gates 0
    foreach {kind values} $kinds {
        if {$kind ne "gate"} {
            continue
        }
        lassign $values name latency setup hold
        incr gates
        set ok [expr {[string is double -strict $setup] && [string is double -strict $hold] && $setup >= 0 && $hold >= 0}]
        puts [format "%-52s %-6s %-5s %8s %8s %8s  %s" $name $mode $corner $latency $setup $hold [verdict $ok]]
    }
    if {$gates != 5} {
        puts "FAIL $mode $corner: $gates regional gates found, 5 expected"
        set failed 1
    }
}

# TREE
# Targets hold at the slow corner of the functional mode; the others are printed for the trunk plan.
puts ""
puts "Clock tree at the registers (late arrival, ns)"
puts [format "%-6s %-5s %-5s %7s %9s %6s %9s  %s" mode corner clock sinks insertion skew ports verdict]
foreach {scene kinds} $measured {
    lassign $scene mode corner
    set judged [expr {$mode eq "func" && $corner eq "slow"}]
    set sinks {}
    set ports {}
    foreach {kind values} $kinds {
        switch $kind {
            sinks { set sinks $values }
            port { lappend ports {*}$values }
        }
    }
    if {$sinks eq ""} {
        puts "FAIL $mode $corner: no register is clocked by $mode_clock($mode)"
        set failed 1
        continue
    }
    lassign $sinks count latest latest_pin earliest earliest_pin
    set skew [expr {$latest - $earliest}]
    set times [lmap {name time} $ports { set time }]
    set spread untimed
    if {[llength $ports] == 8 && "untimed" ni $times} {
        set spread [format %.3f [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
    set status "info"
    if {$judged} {
        set status [verdict [expr {$latest <= $insertion_limit && $skew <= $skew_limit
            && $spread ne "untimed" && $spread <= $port_spread_limit}]]
    }
    puts [format "%-6s %-5s %-5s %7d %9.3f %6.3f %9s  %s" $mode $corner $mode_clock($mode) $count $latest $skew $spread $status]
    if {$judged} {
        puts "    latest   $latest_pin"
        puts "    earliest $earliest_pin"
        puts "    ports    $ports"
        puts [format "    targets  insertion <= %.1f, skew <= %.1f, channel ports within %.1f" \
            $insertion_limit $skew_limit $port_spread_limit]
    }
}
exit $failed

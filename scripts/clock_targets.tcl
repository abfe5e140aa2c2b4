array set mode_clock {func core shift scan capture scan}
set insertion_limit 5.1
set skew_limit 0.7
set port_spread_limit 0.3
set modes {func shift capture}
# Modes in which the regional gates follow their enables, the test pin SCE held low
set enable_modes {func capture}
set capture_domains {core seq hclk}
set corners {slow typ fast}
# The top's sign-off run whose layout and parasitics are read, and the folder for the tables and
# figures
set top_run [expr {[info exists ::env(TOP_RUN)] && $::env(TOP_RUN) ne "" ? $::env(TOP_RUN) : "aegirine_cal"}]
set out_dir [expr {[info exists ::env(CLOCK_OUT)] && $::env(CLOCK_OUT) ne "" ? $::env(CLOCK_OUT) : "build/clock-targets"}]
set tables $out_dir/trunk_tables.rst
set figures_file $out_dir/figures.tsv
# The first leg: the input slew of the first trunk buffer at the slow corner may be no higher than
# that of any later trunk buffer. FIRST_LEG=report prints it unjudged.
set trunk_pattern {^core_trunk_(\d+)$}
set first_leg_judged [expr {!([info exists ::env(FIRST_LEG)] && $::env(FIRST_LEG) eq "report")}]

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
    set plan $::env(CLOCK_PLAN)

    # Times beyond a microsecond belong to pins that no path reaches
    proc number {value} {
        if {$value eq "" || abs($value) > 1e3} {
            return untimed
        }
        format %.3f $value
    }

    # A channel's clock port is timed at the cells that its clock net reaches inside the channel
    proc port_arrival {channel} {
        set arrival ""
        foreach load [get_pins -of_objects [get_nets $channel/clk] -filter "direction == input"] {
            if {[string match $channel/* [get_full_name $load]]} {
                set time [get_property $load arrival_max_rise]
                if {$time ne "" && ($arrival eq "" || $time > $arrival)} {
                    set arrival $time
                }
            }
        }
        return $arrival
    }

    proc pin_arrival {name} {
        if {[string first / $name] < 0} {
            return [get_property [get_ports $name] arrival_max_rise]
        }
        set instance [file dirname $name]
        if {[get_property [get_cells $instance] is_hierarchical]} {
            return [port_arrival $instance]
        }
        get_property [get_pins $name] arrival_max_rise
    }

    foreach {input output} [dict get $plan trunk] {
        set before {}
        set slew {}
        if {$input ne ""} {
            set before [number [pin_arrival $input]]
            set slew [number [get_property [get_pins $input] slew_max_rise]]
        }
        puts "MEASURE trunk [list $output $before $slew [number [pin_arrival $output]]]"
    }

    # GATES
    # Pins of an enable path that case analysis holds constant, and the gate's test pin
    set held_path 0
    dict for {gate facts} [dict get $plan gates] {
        set enable [get_pins $gate/GATE]
        set setup [number [get_property $enable slack_max]]
        set hold [number [get_property $enable slack_min]]
        puts "MEASURE gate $gate [number [get_property [get_pins $gate/CLK] arrival_max_rise]] $setup $hold"
        puts "MEASURE launch $gate [number [pin_arrival [dict get $facts enable]/CLK]]"
        foreach pin [dict get $facts feeds] {
            puts "MEASURE feed $gate $pin [number [pin_arrival $pin]]"
        }
        set register [dict get $facts enable]
        foreach pin [list $register/CLK $register/Q $gate/GATE $gate/CLK] {
            set value [sta::pin_sim_logic_value [get_pins $pin]]
            if {$value ne "X"} {
                puts "MEASURE constant $gate $pin $value"
                incr held_path
            }
        }
        puts "MEASURE test_pin $gate [sta::pin_sim_logic_value [get_pins $gate/SCE]]"
    }

    set latest {}
    set earliest {}
    set count 0
    set sink_arrivals [dict create]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        dict set sink_arrivals [get_full_name $pin] $arrival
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

    foreach channel [get_cells -filter "ref_name == cal_channel" *] {
        set name [get_full_name $channel]
        puts "MEASURE port $name [number [port_arrival $name]]"
    }

    # ENABLES WITHOUT EXCEPTIONS
    # Every false path, multicycle and path delay of the mode is taken back from the SDC as the timer
    # wrote it, and the enables are timed again. Case analysis stays, since it sets the mode; it is
    # taken back too only where it holds a pin of an enable path.
    proc take_back {args} {
        set kept {}
        while {[llength $args]} {
            set args [lassign $args word]
            if {[regexp {^-(setup|hold|rise|fall)$} $word]} {
                lappend kept $word
            } elseif {[regexp {^-(rise_|fall_)?(from|through|to)$} $word]} {
                set args [lassign $args objects]
                lappend kept $word $objects
            }
        }
        unset_path_exceptions {*}$kept
    }

    proc written_constraints {} {
        close [file tempfile written]
        write_sdc -no_timestamp $written
        set channel [open $written]
        set text [read $channel]
        close $channel
        file delete $written
        split [regsub -all {\\\n} $text " "] "\n"
    }

    set exceptions {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay)\s+(.*)$}
    set taken 0
    foreach line [written_constraints] {
        if {[regexp $exceptions $line -> command arguments]} {
            incr taken
            if {[catch {eval take_back $arguments} message]} {
                puts "FAIL exceptions: $command $arguments was not taken back, $message"
                exit 1
            }
        }
    }
    set held {}
    foreach line [written_constraints] {
        if {[regexp $exceptions $line]} {
            puts "FAIL exceptions: still in force after the take-back, $line"
            exit 1
        }
        if {[regexp {^set_case_analysis\s+\S+\s+(.*)$} $line -> objects]} {
            lappend held $objects
        }
    }
    puts "MEASURE exceptions $taken"
    if {$held_path} {
        foreach objects $held {
            eval unset_case_analysis $objects
        }
    }
    dict for {gate facts} [dict get $plan gates] {
        set enable [get_pins $gate/GATE]
        puts "MEASURE bare $gate [number [get_property $enable slack_max]] [number [get_property $enable slack_min]]"
    }

    # CAPTURE DOMAINS
    # Each root mux's output gets a generated clock of its own, for this analysis only, so that the
    # registers can be sorted by the mux that passes scan_clk to them. They are made last, so that no
    # measurement above and no SDC written above sees them.
    if {$mode eq "capture"} {
        proc arrival_figures {arrivals} {
            set times {}
            set untimed 0
            foreach arrival $arrivals {
                if {[number $arrival] eq "untimed"} {
                    incr untimed
                } else {
                    lappend times $arrival
                }
            }
            if {![llength $times]} {
                return [list [llength $arrivals] $untimed untimed untimed untimed]
            }
            list [llength $arrivals] $untimed [format %.3f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] \
                [format %.3f [tcl::mathfunc::min {*}$times]] [format %.3f [tcl::mathfunc::max {*}$times]]
        }

        foreach domain $capture_domains {
            set mux u_clock_control.u_${domain}_root_mux.u_cell
            if {[llength [get_pins -quiet $mux/X]] != 1} {
                puts "FAIL capture domains: no root mux output $mux/X"
                exit 1
            }
            create_generated_clock -name scan_$domain -combinational -source [get_ports scan_clk] [get_pins $mux/X]
            set_propagated_clock [get_clocks scan_$domain]
        }

        # Each register's arrival must be what it was on scan alone
        set domain_of [dict create]
        set twice 0
        set foreign 0
        set differing 0
        foreach domain $capture_domains {
            set arrivals {}
            foreach pin [all_registers -rise_clock [get_clocks scan_$domain] -edge_triggered -clock_pins] {
                set name [get_full_name $pin]
                set arrival [get_property $pin arrival_max_rise]
                lappend arrivals $arrival
                if {[dict exists $domain_of $name]} {
                    incr twice
                }
                dict set domain_of $name $domain
                if {![dict exists $sink_arrivals $name]} {
                    incr foreign
                    continue
                }
                set before [dict get $sink_arrivals $name]
                if {"untimed" in [list [number $before] [number $arrival]]} {
                    incr differing [expr {[number $before] ne [number $arrival]}]
                } else {
                    incr differing [expr {abs($before - $arrival) > 1e-4}]
                }
            }
            puts "MEASURE domain $domain [arrival_figures $arrivals]"
        }
        set outside 0
        foreach name [dict keys $sink_arrivals] {
            incr outside [expr {![dict exists $domain_of $name]}]
        }
        puts "MEASURE domain all [arrival_figures [dict values $sink_arrivals]]"
        puts "MEASURE sorting $outside $foreign $twice $differing"
    }
    exit 0
}

# LAYOUT
# The trunk and the gates as the router left them, from the layout that sign-off extracted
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

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
set channel_lef [input_file CHANNEL_LEF build/cal_channel/views/cal_channel.lef]
set top_def [input_file TOP_DEF build/signoff/$top_run/layout/final.def]
set signoff_report [input_file TOP_REPORT build/signoff/$top_run/report.json]
foreach lef [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef $sram_lef $channel_lef] {
    if {![file isfile $lef]} {
        puts "FAIL input: $lef is missing"
        exit 1
    }
    read_lef $lef
}
read_def $top_def

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set gate_master sg13g2_slgcp_1
set regional_gate_pattern {u_clock_control.*}

proc plain {name} {
    string map {\\ {}} $name
}

proc origin {inst} {
    lassign [$inst getLocation] x y
    format "%.2f, %.2f" [expr {$x / $::micron}] [expr {$y / $::micron}]
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc pin_name {iterm} {
    return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Length of routed wire on each layer, longest first
proc layer_lengths {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set lengths [dict create]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
        }
    }
    lsort -integer -decreasing -stride 2 -index 1 $lengths
}

proc net_rule {net} {
    set rule [$net getNonDefaultRule]
    expr {$rule eq "NULL" ? "default" : [$rule getName]}
}

# TRUNK
# From the port, one stage at a time, while a net drives exactly one cell
set port [$block findBTerm core_clk]
if {$port eq "NULL"} {
    puts "FAIL layout: no core_clk port in $top_def"
    exit 1
}
set box [$port getBBox]
set net [$port getNet]
set trunk [list [list core_clk port [format "%.2f, %.2f" [expr {[$box xCenter] / $micron}] [expr {[$box yCenter] / $micron}]] \
    $net "" core_clk]]
while {[llength [set loads [input_loads $net]]] == 1} {
    set inst [[lindex $loads 0] getInst]
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        break
    }
    set net [$output getNet]
    lappend trunk [list [plain [$inst getName]] [[$inst getMaster] getName] [origin $inst] $net \
        [pin_name [lindex $loads 0]] [pin_name $output]]
}
set centre_net $net

# GATES
# What a gate feeds is found through the buffers and inverters behind it, and only the macros are
# kept (a channel's clock port or an SRAM's clock pin).
proc macro_sinks {net} {
    set sinks {}
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        set output [$inst getFirstOutput]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend sinks {*}[macro_sinks [$output getNet]]
        } elseif {[[$inst getMaster] isBlock]} {
            lappend sinks [pin_name $iterm]
        }
    }
    lsort $sinks
}

set gates [dict create]
set failed 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ne $gate_master || ![string match $regional_gate_pattern [plain [$inst getName]]]} {
        continue
    }
    set name [plain [$inst getName]]
    set enable_net [[$inst findITerm GATE] getNet]
    set register [[$enable_net getFirstOutput] getInst]
    set gated_net [[$inst findITerm GCLK] getNet]
    if {[[$inst findITerm CLK] getNet] ne $centre_net} {
        puts "FAIL layout: $name is not clocked from the trunk's end, [$centre_net getName]"
        set failed 1
    }
    dict set gates $name [dict create origin [origin $inst] enable [plain [$register getName]] \
        enable_cell [[$register getMaster] getName] enable_origin [origin $register] feeds [macro_sinks $gated_net] \
        gated_wire [format "%.0f um, %s" [expr {[tcl::mathop::+ 0 {*}[dict values [layer_lengths $gated_net]]] / $micron}] \
            [net_rule $gated_net]]]
}
if {[dict size $gates] != 5} {
    puts "FAIL layout: [dict size $gates] regional gates found, 5 expected"
    exit 1
}
if {$failed} {
    exit 1
}

set timed_trunk {}
foreach stage $trunk {
    lappend timed_trunk [lindex $stage 4] [lindex $stage 5]
}
set plan [dict create trunk $timed_trunk gates [dict map {name facts} $gates {
    dict filter $facts key enable feeds
}]]

# ALL SCENES
# At most as many sessions at a time as this one has threads, each on one thread
set width [sta::thread_count]
set scenes {}
foreach mode $modes {
    foreach corner $corners {
        lappend scenes [list $mode $corner]
    }
}
set ::env(CLOCK_PLAN) $plan
set measured [dict create]
for {set first 0} {$first < [llength $scenes]} {incr first $width} {
    set sessions {}
    foreach scene [lrange $scenes $first [expr {$first + $width - 1}]] {
        set ::env(CLOCK_SCENE) $scene
        set session [open "|[list [info nameofexecutable] -no_init -no_splash -threads 1 -exit [info script]] 2>@1" r]
        lappend sessions $scene $session
    }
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
}
unset ::env(CLOCK_SCENE)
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

# Values of one kind in a scene, as lists
proc measures {scene kind} {
    set found {}
    foreach {name values} [dict get $::measured $scene] {
        if {$name eq $kind} {
            lappend found $values
        }
    }
    return $found
}

proc slack_ok {values} {
    foreach value $values {
        if {![string is double -strict $value] || $value < 0} {
            return 0
        }
    }
    return 1
}

# TRUNK
puts "Core clock trunk, func (late arrival at the stage's output, ns)"
puts [format "%-40s %-14s %-18s %-12s %7s %7s %7s  %s" stage cell origin rule slow typ fast layers]
set trunk_arrivals [dict create]
foreach corner $corners {
    foreach values [measures [list func $corner] trunk] {
        set output [lindex $values 0]
        dict set trunk_arrivals $output $corner [lrange $values 1 end]
    }
}
set trunk_length 0
foreach stage $trunk {
    lassign $stage name cell place net input output
    set layers [layer_lengths $net]
    if {$cell ne "port"} {
        incr trunk_length [tcl::mathop::+ 0 {*}[dict values $layers]]
    }
    set times [lmap corner $corners {lindex [dict get $trunk_arrivals $output $corner] end}]
    puts [format "%-40s %-14s %-18s %-12s %7s %7s %7s  %s" $name $cell $place [net_rule $net] {*}$times \
        [join [lmap {layer length} $layers {format "%s %.0f" $layer [expr {$length / $micron}]}] ", "]]
}

# FIRST LEG
# The slew at the first trunk buffer's input against the later trunk buffers', func mode, slow corner
set first_slew {}
set later_slews {}
foreach stage $trunk {
    lassign $stage name cell place net input output
    if {![regexp $trunk_pattern $name -> number]} {
        continue
    }
    set slew [lindex [dict get $trunk_arrivals $output slow] 1]
    if {$number == 0} {
        puts "NOTE first leg: $name, the buffer beside the root mux, has an input slew of $slew ns"
    } elseif {$number == 1} {
        set first_slew $slew
    } else {
        lappend later_slews $slew
    }
}
if {$first_slew eq "" || [llength $later_slews] == 0 || ![slack_ok [concat $first_slew $later_slews]]} {
    puts "FAIL first leg: no slews for core_trunk_1 and the later trunk buffers ($first_slew; $later_slews)"
    set failed 1
    set first_leg_verdict FAIL
} else {
    set highest [tcl::mathfunc::max {*}$later_slews]
    set first_leg_text [format "core_trunk_1 input slew %.3f ns, later trunk buffers %.3f to %.3f ns (func, slow)" \
        $first_slew [tcl::mathfunc::min {*}$later_slews] $highest]
    if {$first_leg_judged} {
        set first_leg_verdict [verdict [expr {$first_slew <= $highest}]]
        puts "$first_leg_verdict first leg: $first_leg_text"
    } else {
        set first_leg_verdict report
        puts "NOTE first leg, not judged on this layout: $first_leg_text"
    }
}

# REGIONAL GATES
puts ""
puts "Regional clock gates (latency at CLK, enable slack at GATE, ns)"
puts [format "%-52s %-6s %-5s %8s %8s %8s  %s" gate mode corner latency setup hold verdict]
set taken_back [dict create]
set held_pins {}
set gate_failures 0
foreach scene $scenes {
    lassign $scene mode corner
    set bare [dict create]
    foreach values [measures $scene bare] {
        dict set bare [lindex $values 0] [lrange $values 1 end]
    }
    dict set taken_back $scene [lindex [measures $scene exceptions] 0]
    foreach values [measures $scene constant] {
        lappend held_pins "[lindex $values 1] = [lindex $values 2] ($mode)"
    }
    set gate_count 0
    foreach values [measures $scene gate] {
        lassign $values name latency setup hold
        incr gate_count
        lassign [dict get $bare $name] bare_setup bare_hold
        set touched [expr {$setup ne $bare_setup || $hold ne $bare_hold}]
        set ok [expr {[slack_ok [list $setup $hold $bare_setup $bare_hold]] && !$touched}]
        incr gate_failures [expr {!$ok}]
        puts [format "%-52s %-6s %-5s %8s %8s %8s  %s" $name $mode $corner $latency $setup $hold [verdict $ok]]
        if {$touched} {
            puts "    an exception or case analysis of $mode changes it: setup $bare_setup, hold $bare_hold without"
        }
    }
    if {$gate_count != 5} {
        puts "FAIL $mode $corner: $gate_count regional gates timed, 5 expected"
        set failed 1
    }
    # A gate whose SCE is high passes the clock whatever its enable, so the enable slack means nothing
    if {$mode in $enable_modes} {
        foreach values [measures $scene test_pin] {
            lassign $values name value
            if {$value ne "0"} {
                puts "FAIL $mode $corner: $name has SCE at $value, so its enable gates nothing"
                set failed 1
            }
        }
    }
}
set held_pins [lsort -unique $held_pins]
if {$gate_failures} {
    puts "FAIL regional gate enables: $gate_failures rows short of slack or under an exception"
}
if {[llength $held_pins]} {
    puts "FAIL enable paths held by case analysis: [join $held_pins {, }]"
    set failed 1
}

# TREE
# Targets hold at the slow corner of the functional mode; the others are printed for the trunk plan.
puts ""
puts "Clock tree at the registers (late arrival, ns)"
puts [format "%-6s %-5s %-5s %7s %9s %6s %9s  %s" mode corner clock sinks insertion skew ports verdict]
set tree [dict create]
foreach scene $scenes {
    lassign $scene mode corner
    set judged [expr {$mode eq "func" && $corner eq "slow"}]
    set sinks [lindex [measures $scene sinks] 0]
    set ports [concat {*}[measures $scene port]]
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
    dict set tree $scene [list $count $latest $skew $spread $status]
    puts [format "%-6s %-5s %-5s %7d %9.3f %6.3f %9s  %s" $mode $corner $mode_clock($mode) $count $latest $skew $spread $status]
    if {$judged} {
        puts "    latest   $latest_pin"
        puts "    earliest $earliest_pin"
        puts "    ports    $ports"
        puts [format "    targets  insertion <= %.1f, skew <= %.1f, channel ports within %.1f" \
            $insertion_limit $skew_limit $port_spread_limit]
    }
}

# CAPTURE DOMAINS
# Every register on scan_clk must sit behind exactly one root mux and keep its arrival when sorted
puts ""
puts "Capture mode, arrival on scan_clk by domain (late arrival at the registers' clock pins, ns)"
puts [format "%-5s %-6s %9s %7s %7s %8s %7s %7s" corner domain registers untimed mean earliest latest skew]
set domains [dict create]
foreach corner $corners {
    set scene [list capture $corner]
    set found [dict create]
    foreach values [measures $scene domain] {
        dict set found [lindex $values 0] [lrange $values 1 end]
    }
    set problems {}
    foreach domain [concat $capture_domains all] {
        if {![dict exists $found $domain]} {
            lappend problems "no arrivals measured for $domain"
            continue
        }
        lassign [dict get $found $domain] count untimed mean earliest latest
        set skew untimed
        if {[string is double -strict $latest] && [string is double -strict $earliest]} {
            set skew [format %.3f [expr {$latest - $earliest}]]
        }
        dict set domains $corner $domain [list $count $untimed $mean $earliest $latest $skew]
        puts [format "%-5s %-6s %9s %7s %7s %8s %7s %7s" $corner $domain $count $untimed $mean $earliest $latest $skew]
        if {$count == 0 || $skew eq "untimed"} {
            lappend problems "no timed register in $domain"
        } elseif {$untimed} {
            lappend problems "$untimed of $count register clock pins in $domain are untimed"
        }
    }
    if {[dict exists $domains $corner] && [dict size [dict get $domains $corner]] == [llength $capture_domains] + 1} {
        set sorted [tcl::mathop::+ {*}[lmap domain $capture_domains {lindex [dict get $domains $corner $domain] 0}]]
        set total [lindex [dict get $domains $corner all] 0]
        if {$sorted != $total} {
            lappend problems "the domains hold $sorted registers, scan_clk clocks $total"
        }
        lassign [dict get $domains $corner all] total untimed mean all_earliest all_latest
        set earliests [lmap domain $capture_domains {lindex [dict get $domains $corner $domain] 3}]
        set latests [lmap domain $capture_domains {lindex [dict get $domains $corner $domain] 4}]
        if {"untimed" ni [concat $earliests $latests]} {
            set earliest [tcl::mathfunc::min {*}$earliests]
            set latest [tcl::mathfunc::max {*}$latests]
            if {$latest != $all_latest || $earliest != $all_earliest} {
                lappend problems "arrivals $earliest to $latest in the domains, $all_earliest to $all_latest on scan_clk alone"
            }
        }
        lassign [lindex [measures $scene sinks] 0] count latest latest_pin earliest earliest_pin
        if {$latest ne $all_latest || $earliest ne $all_earliest} {
            lappend problems "arrivals $all_earliest to $all_latest on scan_clk, the tree's $earliest to $latest"
        }
    }
    set sorting [lindex [measures $scene sorting] 0]
    if {[llength $sorting] != 4} {
        lappend problems "no count of the registers sorted into domains"
    } else {
        lassign $sorting outside foreign twice differing
        if {$outside} {
            lappend problems "$outside registers on scan_clk behind none of the root muxes"
        }
        if {$foreign} {
            lappend problems "$foreign registers behind a root mux that scan_clk alone did not reach"
        }
        if {$twice} {
            lappend problems "$twice registers behind two root muxes"
        }
        if {$differing} {
            lappend problems "$differing register clock pins whose arrival moves with the domain clocks"
        }
    }
    foreach problem $problems {
        puts "FAIL capture $corner: $problem"
        set failed 1
    }
    if {![llength $problems]} {
        lassign [dict get $domains $corner all] total untimed mean earliest latest skew
        puts "PASS capture $corner: the root muxes clock all $total registers on scan_clk, skew across them $skew ns"
    }
}

# TRUNK TABLES
# Written as RST for the trunk plan, which includes them
proc list_table {title widths header rows} {
    set text [list ".. list-table:: $title" "   :header-rows: 1" "   :widths: $widths" ""]
    foreach row [concat [list $header] $rows] {
        set mark "   * -"
        foreach cell $row {
            lappend text [string trimright "$mark $cell"]
            set mark "     -"
        }
    }
    lappend text ""
    join $text "\n"
}

proc literal {name} {
    return "``$name``"
}

set corner_title {slow slow typ typical fast fast}
set commit unknown
if {[catch {exec git rev-parse --short HEAD} commit]} {
    puts "FAIL provenance: no commit, $commit"
    exit 1
}
if {[exec git status --porcelain -- scripts constraints] ne ""} {
    append commit " with local changes to scripts or constraints"
}
set channel [open $signoff_report]
set report [read $channel]
close $channel
set layout_key [string map {. \\.} "build/$top_run/final.def"]
if {![regexp "\"$layout_key\":\\s*\"(\[0-9a-f\]{12})" $report -> layout_hash]} {
    puts "FAIL provenance: $signoff_report names no build/$top_run/final.def"
    exit 1
}

set rst {}
lappend rst ".. Generated by make trunk-plan (scripts/clock_targets.tcl); edits here are lost at the next run."
lappend rst ""
lappend rst "Generated at commit $commit, from the layout that the top's sign-off run ``$top_run`` judged\
    (``build/$top_run/final.def``, sha256 ``$layout_hash``) and the parasitics that the sign-off runs of both levels extracted\
    at each corner, typical included. Both levels are timed flat, the channels as their routed\
    netlists, so no channel timing view is read. Times are late arrivals and slacks in ns."
lappend rst ""

set rows {}
foreach stage $trunk {
    lassign $stage name cell place net input output
    set layers [join [lmap {layer length} [layer_lengths $net] {format "%s %.0f" $layer [expr {$length / $micron}]}] ", "]
    set arrivals [dict get $trunk_arrivals $output]
    set row [list [literal $name] [expr {$cell eq "port" ? "port" : [literal $cell]}] $place \
        [literal [plain [$net getName]]] [net_rule $net] $layers {*}[lrange [dict get $arrivals slow] 0 1]]
    foreach corner $corners {
        lappend row [lindex [dict get $arrivals $corner] end]
    }
    lappend rows $row
}
lappend rst [list_table "Core clock trunk in func mode, from the port to the centre" "14 9 9 12 8 16 7 7 7 7 7" \
    {Stage Cell {Origin (um)} {Output net} Rule {Output net layers (um)} {Input, slow} {Input slew, slow}
        {Output, slow} {Output, typical} {Output, fast}} $rows]
lappend rst "The trunk's nets from the root mux to the centre hold [format %.0f [expr {$trunk_length / $micron}]] um\
    of wire. The last stage drives the five regional gates and the delay chain of the ungated tree."
lappend rst ""

set rows {}
dict for {gate facts} $gates {
    lappend rows [list [literal $gate] [dict get $facts origin] [literal [dict get $facts enable]] \
        [literal [dict get $facts enable_cell]] [dict get $facts enable_origin] [dict get $facts gated_wire] \
        [join [lmap pin [dict get $facts feeds] {literal $pin}] ", "]]
}
lappend rst [list_table "Regional clock gates" "20 10 22 10 10 10 18" \
    {Gate {Origin (um)} {Enable register} {Register cell} {Register origin (um)} {GCLK net wire and rule}
        {Macro clock pins fed}} $rows]

set rows {}
dict for {gate facts} $gates {
    set latency [dict create]
    set launch [dict create]
    set fed [dict create]
    foreach corner $corners {
        foreach values [measures [list func $corner] gate] {
            if {[lindex $values 0] eq $gate} {
                dict set latency $corner [lindex $values 1]
            }
        }
        foreach values [measures [list func $corner] launch] {
            if {[lindex $values 0] eq $gate} {
                dict set launch $corner [lindex $values 1]
            }
        }
        foreach values [measures [list func $corner] feed] {
            if {[lindex $values 0] eq $gate} {
                dict set fed [lindex $values 1] $corner [lindex $values 2]
            }
        }
    }
    lappend rows [concat [list [literal $gate] [literal CLK]] [lmap corner $corners {dict get $latency $corner}]]
    lappend rows [concat [list "" "[literal [dict get $facts enable]/CLK] (enable register)"] \
        [lmap corner $corners {dict get $launch $corner}]]
    dict for {pin times} $fed {
        lappend rows [concat [list "" [literal $pin]] [lmap corner $corners {dict get $times $corner}]]
    }
}
lappend rst [list_table "Clock latency at each gate and at the macro clock pins it feeds, func mode" "36 34 10 10 10" \
    {Gate Pin Slow Typical Fast} $rows]
lappend rst "A channel's clock port is timed at the first cells that its clock net reaches inside the channel."
lappend rst ""

set rows {}
set changed 0
dict for {gate facts} $gates {
    foreach mode $modes {
        set row [list [literal $gate] $mode]
        set setups {}
        set holds {}
        foreach corner $corners {
            set scene [list $mode $corner]
            foreach values [measures $scene gate] {
                if {[lindex $values 0] eq $gate} {
                    lassign $values name latency setup hold
                }
            }
            foreach values [measures $scene bare] {
                if {[lindex $values 0] eq $gate} {
                    lassign $values name bare_setup bare_hold
                }
            }
            if {$setup ne $bare_setup} {
                set changed 1
                append setup " ($bare_setup)"
            }
            if {$hold ne $bare_hold} {
                set changed 1
                append hold " ($bare_hold)"
            }
            lappend setups $setup
            lappend holds $hold
        }
        lappend rows [concat $row $setups $holds]
    }
}
lappend rst [list_table "Enable slack at each gate's GATE pin" "30 8 10 10 10 10 10 10" \
    {Gate Mode {Setup, slow} {Setup, typical} {Setup, fast} {Hold, slow} {Hold, typical} {Hold, fast}} $rows]
set counts [join [lsort -unique [lmap scene $scenes {format "%s in %s" [dict get $taken_back $scene] [lindex $scene 0]}]] ", "]
set sentence "Each session times the enables once more after taking back every false path, multicycle and\
    path delay of its mode ($counts)."
if {$changed} {
    append sentence " Where that changes a slack, the figure without them follows in parentheses."
} else {
    append sentence " No slack changes, so none of them touches an enable path."
}
if {[llength $held_pins]} {
    append sentence " Case analysis holds [join $held_pins {, }] on an enable path."
} else {
    set levels [dict create]
    foreach scene $scenes {
        dict set levels [lindex [measures $scene test_pin] 0 1] [lindex $scene 0] 1
    }
    set test_pins [lmap {value seen} [lsort -stride 2 $levels] {
        format "%s in %s" $value [join [dict keys $seen] " and "]
    }]
    append sentence " Case analysis holds no pin of an enable path (the register's clock and output, the\
        gate's GATE and CLK). It holds each gate's test pin SCE through ``scan_en``, at [join $test_pins {, }]."
}
lappend rst $sentence
lappend rst ""

set rows {}
foreach scene $scenes {
    lassign $scene mode corner
    lassign [dict get $tree $scene] count latest skew spread status
    lappend rows [list $mode [dict get $corner_title $corner] $mode_clock($mode) $count [format %.3f $latest] \
        [format %.3f $skew] $spread $status]
}
lappend rows [list "" "" "" "" "at most $insertion_limit" "at most $skew_limit" "at most $port_spread_limit" target]
lappend rst [list_table "Clock tree at the registers and macros" "8 10 8 12 14 12 16 10" \
    {Mode Corner Clock {Registers and macros} Insertion Skew {Channel port spread} Verdict} $rows]
lappend rst "The targets are judged in func mode at the slow corner, the other rows are for information."
lappend rst ""

set rows {}
foreach corner $corners {
    if {![dict exists $domains $corner]} {
        continue
    }
    dict for {domain figures} [dict get $domains $corner] {
        lappend rows [concat [list [dict get $corner_title $corner] $domain] $figures]
    }
}
lappend rst "In capture mode ``scan_clk`` reaches every register through one of the three root muxes, so each\
    row takes the registers behind one mux (the channels' behind the core mux) and the row *all* takes\
    every register on ``scan_clk``, whose skew is the skew across the block."
lappend rst ""
lappend rst [list_table "Clock arrival at the registers in capture mode, by root mux" "10 8 12 10 10 10 10 10" \
    {Corner Domain Registers Untimed Mean Earliest Latest Skew} $rows]

# FIGURES
# One figure a line, for the comparison of two layouts (scripts/trunk_compare.py)
set lines [list "# scripts/clock_targets.tcl on the sign-off run $top_run, layout sha256 $layout_hash, commit $commit"]
foreach stage $trunk {
    lassign $stage name cell place net input output
    foreach corner $corners {
        lassign [dict get $trunk_arrivals $output $corner] before slew after
        lappend lines [join [list trunk_output $name $corner $after] "\t"]
        if {$before ne ""} {
            lappend lines [join [list trunk_input $name $corner $before] "\t"]
            lappend lines [join [list trunk_input_slew $name $corner $slew] "\t"]
        }
    }
}
lappend lines [join [list first_leg $first_leg_verdict] "\t"]
foreach scene $scenes {
    lassign $scene mode corner
    foreach values [measures $scene gate] {
        lassign $values name latency setup hold
        lappend lines [join [list gate_latency $name $mode $corner $latency] "\t"]
        lappend lines [join [list gate_setup $name $mode $corner $setup] "\t"]
        lappend lines [join [list gate_hold $name $mode $corner $hold] "\t"]
    }
    foreach {name time} [concat {*}[measures $scene port]] {
        lappend lines [join [list channel_port $name $mode $corner $time] "\t"]
    }
    if {[dict exists $tree $scene]} {
        lassign [dict get $tree $scene] count latest skew spread status
        lappend lines [join [list insertion $mode $corner [format %.3f $latest]] "\t"]
        lappend lines [join [list skew $mode $corner [format %.3f $skew]] "\t"]
        lappend lines [join [list port_spread $mode $corner $spread] "\t"]
        lappend lines [join [list tree_verdict $mode $corner $status] "\t"]
    }
    if {$mode eq "capture" && [dict exists $domains $corner]} {
        dict for {domain figures} [dict get $domains $corner] {
            foreach kind {registers untimed mean_arrival earliest_arrival latest_arrival skew} value $figures {
                lappend lines [join [list domain_$kind $domain $mode $corner $value] "\t"]
            }
        }
    }
}
file mkdir $out_dir
set channel [open $figures_file w]
puts $channel [join $lines "\n"]
close $channel

file mkdir [file dirname $tables]
set channel [open $tables w]
puts $channel [join $rst "\n"]
close $channel
puts ""
puts "NOTE trunk tables: $tables, figures: $figures_file"
exit $failed

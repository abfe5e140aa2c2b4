# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
array set corner_name {
    slow slow_1p08V_125C
    typ  typ_1p20V_25C
    fast fast_1p32V_m40C
}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set diode_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} ;# decap cells break rule M1.b

set threads 8
if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
}
set_thread_count $threads

# Outside settings win over the level's defaults
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# One corner, or several named corners for the steps that repair hold
proc read_platform {corners} {
    global platform_dir sram_dir sram_master corner_name block_views
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    read_lef $sram_dir/lef/$sram_master.lef
    foreach {lef lib} $block_views {
        read_lef $lef
    }
    set scene {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set scene [list -corner $corner]
        }
        set suffix $corner_name($corner)
        read_liberty {*}$scene $platform_dir/lib/sg13g2_stdcell_$suffix.lib
        regsub {_m40C$} $suffix {_m55C} sram_suffix
        read_liberty {*}$scene $sram_dir/lib/${sram_master}_$sram_suffix.lib
        foreach {lef lib} $block_views {
            read_liberty {*}$scene [string map [list CORNER $corner] $lib]
        }
    }
}

# Behind a built tree the port budgets count from the registers' mean clock arrival. Vias keep the
# technology LEF's resistance, which setRC.tcl lowers.
proc read_constraints {sdc {tree_built 0}} {
    global platform_dir
    set ::clock_tree_built $tree_built
    read_sdc $sdc
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $platform_dir/setRC.tcl
    foreach {layer ohms} [lef_cut_resistances] {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
    price_power
}

# POWER IN THE PRICE
# A level that sets power_priced has placement, the clock tree and the repairs weigh power against
# area, registers' clock pins priced by their clocks, with the options that the tools' settings give
# (POWER_PRICE_OPTIONS)
proc price_power {} {
    if {![info exists ::power_priced] || !$::power_priced} {
        return
    }
    set options [setting POWER_PRICE_OPTIONS {}]
    if {$options eq {}} {
        error "power_priced is set, but POWER_PRICE_OPTIONS gives no options"
    }
    set_opt_config {*}$options
}

# TRACKS AND LAYERS
proc make_level_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc set_level_layers {} {
    global signal_layers layer_adjustments
    set_routing_layers -signal $signal_layers
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# AREA
proc instance_area {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * [$master getHeight] / 1e6}
}

proc design_areas {} {
    set cells 0.0
    set srams 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq $::sram_master} {
            set srams [expr {$srams + [instance_area $inst]}]
        } elseif {![$master isBlock]} {
            set cells [expr {$cells + [instance_area $inst]}]
        }
    }
    list $cells $srams
}

# GUIDE REGIONS
# Boxes that steer global placement alone: place.tcl drops them, since a region stays closed to
# the clock and repair buffers and to the diodes at the block pins. Only registers keep their
# module's name, so each box also takes the logic that feeds its registers and nothing else.
proc fanin_logic {registers} {
    set members [dict create]
    foreach register $registers {
        dict set members $register 1
    }
    set front $registers
    while {$front ne {}} {
        set next {}
        foreach member $front {
            foreach input [$member getITerms] {
                set net [$input getNet]
                if {![$input isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
                    || [$net getBTermCount] > 0 || [$net getFirstOutput] eq "NULL"} {
                    continue
                }
                set cell [[$net getFirstOutput] getInst]
                if {[dict exists $members $cell] || [[$cell getMaster] isSequential]
                    || [[$cell getMaster] isBlock] || [$cell getGroup] ne "NULL"} {
                    continue
                }
                set own 1
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
                        set own 0
                        break
                    }
                }
                if {$own} {
                    dict set members $cell 1
                    lappend next $cell
                }
            }
        }
        set front $next
    }
    dict keys $members
}

proc cells_area {cells} {
    tcl::mathop::+ 0.0 {*}[lmap inst $cells {instance_area $inst}]
}

proc registers_named {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    return $found
}

proc guide_region {name boxes cells} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    set room 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
        set room [expr {$room + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "FLOW floorplan: %s, %d cells, %.0f um2 in %.0f um2" $name [llength $cells] [cells_area $cells] $room]
}

# The regional gates of the clock controller, told apart from the register banks' own gates
proc regional_gates {} {
    global gate_master regional_gate_pattern
    set found {}
    foreach gate [instances_of $gate_master] {
        if {[string match $regional_gate_pattern [$gate getName]]} {
            lappend found $gate
        }
    }
    return $found
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    lsort -command compare_names $found
}

# Hardened blocks: macros other than the SRAMs
proc block_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] ne $::sram_master} {
            lappend found $inst
        }
    }
    lsort -command compare_names $found
}

proc compare_names {a b} {
    string compare [$a getName] [$b getName]
}

proc snap {value step} {
    expr {round(ceil($value / $step - 1e-9)) * $step}
}

# STAGE DATABASES
proc save_stage {stage} {
    global build_dir
    file mkdir $build_dir
    file delete -force $build_dir/$stage.def
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}

# Cells and SRAMs, fill left out, over the core less the partitions and the clock strip
proc utilization {} {
    global south_strip
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set free [expr {[$core area] / 1e6}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] ne $::sram_master} {
            set free [expr {$free - [core_overlap [$inst getBBox]]}]
        } elseif {[$master getType] ne "CORE_SPACER"} {
            set used [expr {$used + [instance_area $inst]}]
        }
    }
    if {[info exists south_strip]} {
        set strip [odb::Rect x 0 0 [[$block getDieArea] xMax] [ord::microns_to_dbu $south_strip]]
        set free [expr {$free - [core_overlap $strip]}]
    }
    list [expr {$used / $free}] $free
}

proc core_overlap {box} {
    set core [[ord::get_db_block] getCoreArea]
    set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    expr {max($dx, 0) * max($dy, 0) / 1e6}
}

proc report_stage {stage} {
    global build_dir
    set slow [lindex [sta::scenes] 0]
    foreach scene [sta::scenes] {
        if {[$scene name] eq "slow"} {
            set slow $scene
        }
    }
    set worst [expr {[sta::worst_slack_scene $slow max] * 1e9}]
    set tns [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}]
    lassign [utilization] share free
    puts [format "FLOW %s: worst setup slack %.3f ns, WNS %.3f ns, TNS %.3f ns (slow corner)" \
        $stage $worst [expr {min($worst, 0.0)}] $tns]
    foreach scene [sta::scenes] {
        puts [format "FLOW %s: worst hold slack %.3f ns, TNS %.3f ns (%s corner)" $stage \
            [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}] [$scene name]]
    }
    puts [format "FLOW %s: utilization %.1f%% of %.0f um2" $stage [expr {100 * $share}] $free]
    file mkdir $build_dir/reports
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/reports/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/reports/$stage.hold.rpt
}

proc report_clock_tree_figures {stage} {
    global build_dir
    file mkdir $build_dir/reports
    set scene [expr {"slow" in [lmap scene [sta::scenes] {$scene name}] ? "slow" : [[lindex [sta::scenes] 0] name]}]
    with_output_to_variable latency {report_clock_latency -scenes $scene -include_internal_latency -digits 3}
    with_output_to_variable skew {report_clock_skew -scenes $scene -include_internal_latency -digits 3}
    set report [open $build_dir/reports/$stage.clock.rpt w]
    puts $report $latency
    puts $report $skew
    close $report
    puts $latency
    puts $skew
}

proc count_violations {report} {
    if {![file exists $report]} {
        return 0
    }
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}

# EXTRACTION
# Each corner scales the extracted wire capacitance as sign-off's corners do.
array set corner_capacitance {
    slow 1.12
    typ  1.0
    fast 0.88
}

proc lef_cut_resistances {} {
    global platform_dir
    set channel [open $platform_dir/lef/sg13g2_tech.lef]
    set found {}
    set layer {}
    set cut 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            lappend found $layer $ohms
        }
    }
    close $channel
    return $found
}

proc extract_wires {spef} {
    global platform_dir
    foreach {layer ohms} [lef_cut_resistances] {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
}

proc read_corner_wires {spef corners} {
    global corner_capacitance
    set channel [open $spef]
    set text [read $channel]
    close $channel
    foreach corner $corners {
        set scaled [file rootname $spef]_$corner.spef
        set channel [open $scaled w]
        puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $corner_capacitance($corner) PF"]
        close $channel
        if {[llength $corners] > 1} {
            read_spef -corner $corner $scaled
        } else {
            read_spef $scaled
        }
    }
}

# CLOCK EDITS
# A buffer put on a net takes over the given loads, or all of them, on a net of its own.
proc insert_clock_buffer {net master name x y {loads {}}} {
    set block [ord::get_db_block]
    if {$loads eq {}} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    [$buffer getFirstInput] connect $net
    [$buffer getFirstOutput] connect $output
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $output
}

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# A clock net is held back at the given loads a buffer at a time, until the mean late arrival of the
# registers behind them is within half a buffer of the target.
proc hold_back {net loads target name x y} {
    global delay_buffer
    set sinks {}
    foreach load $loads {
        lappend sinks {*}[tree_sinks [[[$load getInst] getFirstOutput] getNet]]
    }
    set count 0
    set gap [expr {$target - [mean_of [lmap sink $sinks {late_arrival $sink}]]}]
    set step $gap
    while {$gap > $step / 2 && $count < 40} {
        incr count
        set output [insert_clock_buffer $net $delay_buffer ${name}_$count $x $y $loads]
        set loads [list [[[$output getFirstOutput] getInst] getFirstInput]]
        estimate_parasitics -placement
        set left [expr {$target - [mean_of [lmap sink $sinks {late_arrival $sink}]]}]
        set step [expr {$gap - $left}]
        set gap $left
    }
    puts [format "FLOW %s: %d buffers, %.3f ns short of %.3f ns" $name $count $gap $target]
}

# Registers and macro clock pins behind a clock net, through its buffers and inverters and through
# the register banks' own gates (not the regional gates, whose trees are others' concern)
proc tree_registers {net} {
    global gate_master regional_gate_pattern
    set sinks {}
    foreach iterm [tree_sinks $net] {
        set inst [$iterm getInst]
        if {[info exists gate_master] && [[$inst getMaster] getName] eq $gate_master
                && ![string match $regional_gate_pattern [$inst getName]]} {
            lappend sinks {*}[tree_registers [[$inst getFirstOutput] getNet]]
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# The roots of the clocks' trees: the first cells behind each clock source that are no register
proc clock_roots {} {
    set block [ord::get_db_block]
    set roots {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            foreach sink [tree_sinks [[$block findBTerm [get_full_name $source]] getNet]] {
                set cell [$sink getInst]
                if {![[$cell getMaster] isSequential] && ![[$cell getMaster] isBlock] && $cell ni $roots} {
                    lappend roots $cell
                }
            }
        }
    }
    return $roots
}

# On routed wires: each tree but the largest is held back by whole delay buffers at its root, so
# that the mean late arrival of its registers comes within half a buffer of the largest tree's.
# A buffer's delay is read off the tree's own delay chain where it has one. Returns the buffers added.
proc step_routed_trees {suffix} {
    global delay_buffer
    set roots [clock_roots]
    if {[llength $roots] < 2} {
        puts "FLOW trees in step: one tree, nothing to hold back"
        return {}
    }
    set trees {}
    foreach root $roots {
        set net [[$root getFirstOutput] getNet]
        lappend trees [list $root $net [tree_registers $net]]
    }
    set trees [lsort -integer -decreasing -command {apply {{a b} {
        expr {[llength [lindex $a 2]] - [llength [lindex $b 2]]}}}} $trees]
    set target [mean_of [lmap sink [lindex $trees 0 2] {late_arrival $sink}]]
    set added {}
    foreach tree [lrange $trees 1 end] {
        lassign $tree root net sinks
        set mean [mean_of [lmap sink $sinks {late_arrival $sink}]]
        # One delay buffer's late delay, from the first buffer that the root drives
        set step {}
        foreach load [clock_loads $net] {
            set inst [$load getInst]
            if {[[$inst getMaster] getName] eq $delay_buffer} {
                set step [expr {[late_arrival [$inst getFirstOutput]] - [late_arrival $load]}]
                break
            }
        }
        if {$step eq {}} {
            error "step_routed_trees: the tree of [$root getName] has no $delay_buffer at its root"
        }
        set count [expr {max(0, int(round(($target - $mean) / $step)))}]
        lassign [$root getLocation] x y
        regsub -all {[^A-Za-z0-9]+} [$root getName] _ name
        set loads [clock_loads $net]
        for {set i 1} {$i <= $count} {incr i} {
            set output [insert_clock_buffer $net $delay_buffer ${name}_${suffix}_$i $x $y $loads]
            set loads [list [[[$output getFirstOutput] getInst] getFirstInput]]
            lappend added [[$output getFirstOutput] getInst]
        }
        puts [format "FLOW trees in step: %s registers %.3f ns against %.3f ns, %d buffers of %.3f ns added" \
            [$root getName] $mean $target $count $step]
    }
    return $added
}

# Cells between the given ports and the registers, macros and ports that they reach, through
# combinational cells only
proc cells_behind_ports {ports} {
    set block [ord::get_db_block]
    set found {}
    set nets {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            error "cells_behind_ports: no port $port"
        }
        lappend nets [$bterm getNet]
    }
    while {$nets ne {}} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock]
                    || [dict exists $found [$inst getName]]} {
                continue
            }
            dict set found [$inst getName] $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return [dict values $found]
}

# CLOCK PLAN
proc late_arrival {iterm} {
    get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

proc pin_slew {iterm} {
    get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max_rise
}

proc mean_of {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# Clock pins at the leaves of a clock net, through the buffers and inverters of its tree
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst getFirstOutput]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend sinks {*}[tree_sinks [$output getNet]]
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Latency of a block's own tree as its slow view gives it, midway between the shortest and the
# longest, at the slew on its clock pin
proc view_latency {slew} {
    global block_views
    set channel [open [string map {CORNER slow} [lindex $block_views 1]]]
    set text [read $channel]
    close $channel
    regexp {variable_1 : input_net_transition;\s*index_1\("([^"]*)"\)} $text -> index
    set slews [split $index ,]
    set ends {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        regexp "timing_type : $kind;\\s*cell_rise\\(\\w+\\) .\\s*values\\(\"(\[^\"\]*)\"\\)" $text -> values
        set values [split $values ,]
        set at [lindex $values end]
        for {set i 1} {$i < [llength $slews]} {incr i} {
            if {$slew <= [lindex $slews $i]} {
                set low [lindex $slews [expr {$i - 1}]]
                set share [expr {($slew - $low) / ([lindex $slews $i] - $low)}]
                set at [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
                break
            }
        }
        lappend ends $at
    }
    mean_of $ends
}

# Late arrivals at the slow corner: the trunk's end, each block's clock pin and its registers, the
# top's own registers of the gated clock's tree, and each regional gate's enable slacks
proc report_clock_plan {stage} {
    global gate_master block_clock_pin tree_clock
    set blocks [block_instances]
    if {$blocks eq {} || ![info exists gate_master]} {
        return
    }
    set gates [regional_gates]
    set centre_net [[[lindex $gates 0] findITerm CLK] getNet]
    puts [format "FLOW %s: trunk end %.3f ns" $stage [late_arrival [$centre_net getFirstOutput]]]
    set inside {}
    foreach block $blocks {
        set pin [$block findITerm $block_clock_pin]
        set at [late_arrival $pin]
        set within [view_latency [pin_slew $pin]]
        lappend inside [expr {$at + $within}]
        puts [format "FLOW %s: %s clock pin %.3f ns, its registers %.3f ns" $stage [$block getName] $at [expr {$at + $within}]]
    }
    set own {}
    foreach pin [all_registers -clock $tree_clock -edge_triggered -clock_pins] {
        if {![get_property [get_cells -of_objects $pin] is_macro]} {
            lappend own [get_property $pin arrival_max_rise]
        }
    }
    set own [lsort -real $own]
    puts [format "FLOW %s: top registers %.3f to %.3f ns, mean %.3f ns; block registers mean %.3f ns" $stage \
        [lindex $own 0] [lindex $own end] [mean_of $own] [mean_of $inside]]
    foreach gate $gates {
        set enable [get_pins "[$gate getName]/GATE"]
        puts [format "FLOW %s: %s enable slack setup %.3f ns, hold %.3f ns" $stage [$gate getName] \
            [get_property $enable slack_max] [get_property $enable slack_min]]
    }
}

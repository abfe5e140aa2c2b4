# A stage that sources this script names itself, its input and the constraints of the mode that it
# repairs (eco_stage, eco_input, eco_sdc) and defines eco_repair, the changes that it makes; the rest
# of the round is the same for every such stage.
foreach name {eco_stage eco_input eco_sdc} {
    if {![info exists $name]} {
        error "$name is not set by the stage that sources flow/lib/eco.tcl"
    }
}
if {[info procs eco_repair] eq {}} {
    error "eco_repair is not defined by the stage that sources flow/lib/eco.tcl"
}

read_platform $timing_corners
read_db $build_dir/$eco_input.odb
read_constraints $eco_sdc 1
set_level_layers
set_dont_use $dont_use_cells
set route_args [list -bottom_routing_layer Metal2 -top_routing_layer $top_signal_layer -verbose 1]
set block [ord::get_db_block]

# CHECKS
# Slew, capacitance and fanout violators of one corner, counted from the timer's report. The counts of
# all corners must bracket the timer's own totals, so that a report that reads differently stops the
# stage rather than passing as no violation.
proc limit_violations {scene} {
    with_output_to_variable report {
        report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $scene
    }
    set counts {slew 0 capacitance 0 fanout 0}
    set kind {}
    foreach line [split $report \n] {
        if {[regexp {^\s*max (slew|capacitance|fanout)\s*$} $line -> kind]} {
            continue
        }
        if {[string match "*(VIOLATED)*" $line]} {
            if {$kind eq {}} {
                error "limit report of the $scene corner: violation outside a known check: $line"
            }
            dict incr counts $kind
        }
    }
    return $counts
}

proc report_eco_timing {when} {
    global eco_stage
    set found {}
    foreach scene [sta::scenes] {
        dict set found [$scene name] [limit_violations [$scene name]]
    }
    foreach kind {slew capacitance fanout} {
        set total [sta::max_${kind}_violation_count]
        set each [lmap name [dict keys $found] {dict get $found $name $kind}]
        if {$total < [tcl::mathfunc::max 0 {*}$each] || $total > [tcl::mathop::+ 0 {*}$each]} {
            error "$kind violations: the timer counts $total, its report per corner $each"
        }
    }
    foreach scene [sta::scenes] {
        set name [$scene name]
        puts [format "FLOW $eco_stage: %s, %s corner: setup slack %.3f ns, TNS %.3f ns, hold slack %.3f ns, TNS %.3f ns" \
            $when $name \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
        puts [format "FLOW $eco_stage: %s, %s corner: %d slew, %d capacitance and %d fanout violations" $when $name \
            {*}[lmap kind {slew capacitance fanout} {dict get $found $name $kind}]]
    }
    puts [format "FLOW $eco_stage: %s: %d endpoints under zero setup slack, %d under zero hold slack" $when \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

# STATE OF THE LAYOUT
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc net_wires {} {
    set wires {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {![$net isSpecial] && $wire ne "NULL"} {
            dict set wires [$net getName] [list [$wire getLength] [$wire length]]
        }
    }
    return $wires
}

# TIMING ON THE ROUTED WIRES
extract_wires $build_dir/${eco_stage}_before.spef
read_corner_wires $build_dir/${eco_stage}_before.spef $timing_corners
report_eco_timing "before repair"

# REPAIR
set cells_before [cell_states]
set pins_before [net_pins]
set wires_before [net_wires]
global_route -start_incremental
eco_repair

# CHANGED CELLS
set cells_after [cell_states]
set changed {}
set locked {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        dict set changed $name added
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
        dict set changed $name resized
    } elseif {[dict get $cells_before $name] ne $state} {
        dict set changed $name moved
    } elseif {[[$block findInst $name] getPlacementStatus] eq "PLACED"} {
        lappend locked [$block findInst $name]
    }
}
set removed 0
foreach name [dict keys $cells_before] {
    if {![dict exists $cells_after $name]} {
        incr removed
    }
}

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new, resized and moved cells look for sites.
if {[dict size $changed] > 0} {
    foreach inst $locked {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    dict for {name state} [cell_states] {
        if {![dict exists $changed $name] && [dict get $cells_before $name] ne $state} {
            error "legalization moved $name, which the repair had left alone"
        }
    }
}
set kinds [dict values $changed]
puts [format "FLOW $eco_stage: %d cells added, %d resized, %d removed, %d moved" \
    [llength [lsearch -all $kinds added]] [llength [lsearch -all $kinds resized]] $removed \
    [llength [lsearch -all $kinds moved]]]

# TOUCHED NETS
# A net is wired again where its pins changed, or where one of its cells was added, resized or moved.
set touched {}
foreach name [dict keys $changed] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set touched $name [$block findNet $name]
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# The repair itself can take wires off the nets that it changes, so every routed net without a wire counts.
set unwired {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && [$net getWire] eq "NULL"
            && ([dict exists $wires_before $name] || ![dict exists $pins_before $name])} {
        dict set unwired $name 1
    }
}

# ROUTING OF THE TOUCHED NETS
global_route -end_incremental
if {[dict size $changed] + $removed + [dict size $unwired] == 0} {
    puts "FLOW $eco_stage: nothing changed"
} else {
    detailed_route {*}$route_args
    set shifted 0
    dict for {name shape} $wires_before {
        set net [$block findNet $name]
        if {[dict exists $unwired $name] || $net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL" || [list [$wire getLength] [$wire length]] ne $shape} {
            incr shifted
        }
    }
    puts "FLOW $eco_stage: [dict size $unwired] nets rerouted, $shifted other nets' wires changed by the router"
}

# ROUTER CHECK
# The report is written even when it is empty, so a missing one means that the check did not run.
file mkdir $build_dir/reports
file delete -force $build_dir/reports/$eco_stage.drc
drt::check_drc -output_file $build_dir/reports/$eco_stage.drc
if {![file exists $build_dir/reports/$eco_stage.drc]} {
    error "the router check wrote no report"
}
puts "FLOW $eco_stage: [count_violations $build_dir/reports/$eco_stage.drc] router violations"
set antenna_nets [check_antennas -report_file $build_dir/reports/$eco_stage.antenna.rpt]
puts "FLOW $eco_stage: $antenna_nets nets over the antenna rules"
save_stage $eco_stage

# TIMING ON EXTRACTED WIRES
extract_wires $build_dir/$eco_stage.spef
read_corner_wires $build_dir/$eco_stage.spef $timing_corners
report_eco_timing "after repair"
report_clock_tree_figures $eco_stage
if {$eco_sdc eq $sdc} {
    report_clock_plan $eco_stage
}
report_stage $eco_stage

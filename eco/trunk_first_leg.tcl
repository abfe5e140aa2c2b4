# ECO 1 on the released top: a buffer on the core clock trunk's first leg
#
# In release 1.0 the core root mux (an sg13g2_mux2_2) drives the trunk's first leg of about 300 um
# itself, so the clock reaches the first trunk buffer with a slew of about 0.18 ns at the slow
# corner, against about 0.05 ns at every later trunk buffer. This script mends it on the routed
# database of release 1.0 as make builds it, and leaves that database as it is:
#
# - one sg13g2_buf_16, core_trunk_0, goes beside the root mux and drives the first leg, as a trunk
#   buffer drives every other 300 um leg; the mux then drives only the few microns to it;
# - every cell of release 1.0 is locked while the new cell is legalized, and the fill is put back
#   round it;
# - only the nets whose pins changed are routed again, on the trunk rule for the leg;
# - what the rerouting breaks is repaired on extracted wires, functional mode, at the slow and fast
#   corners, with the start cells locked again;
# - the result goes to a folder of its own, with a list of every cell and net that changed.
source flow/lib/common.tcl
source flow/aegirine_cal/setup.tcl

set start_dir $build_dir
set build_dir [setting ECO_DIR build/aegirine_cal-eco1]
file mkdir $build_dir/reports

# SETTINGS
set leg_buffer sg13g2_buf_16          ;# as each trunk stage, for the same load: a 300 um leg on the trunk rule and a buf_16
set leg_buffer_name core_trunk_0
set first_stage core_trunk_1
set trunk_rule clock_trunk
set eco_setup_margin 0.02
set eco_hold_margin 0.02
set route_args [list -bottom_routing_layer Metal2 -top_routing_layer $top_signal_layer -verbose 1]

read_platform $timing_corners
read_db $start_dir/final.odb
read_constraints $sdc 1
set_level_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# REPORTS
proc pin_of {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Slew and late arrival at the input of each trunk stage, slowest corner loaded
proc report_trunk {when} {
    global block
    set stages {}
    foreach inst [$block getInsts] {
        if {[regexp {^core_trunk_(\d+)$} [$inst getName] -> number]} {
            lappend stages [list $number $inst]
        }
    }
    set others {}
    foreach stage [lsort -integer -index 0 $stages] {
        lassign $stage number inst
        set input [pin_of [$inst getFirstInput]]
        set slew [get_property $input slew_max_rise]
        puts [format "FLOW eco1: %s, %s input slew %.3f ns, arrival %.3f ns" $when [$inst getName] \
            $slew [get_property $input arrival_max_rise]]
        if {$number > 1} {
            lappend others $slew
        }
        if {$number == 1} {
            set first $slew
        }
    }
    puts [format "FLOW eco1: %s, first trunk buffer input slew %.3f ns, later trunk buffers %.3f to %.3f ns" \
        $when $first [tcl::mathfunc::min {*}$others] [tcl::mathfunc::max {*}$others]]
}

proc report_slacks {when} {
    foreach scene [sta::scenes] {
        puts [format "FLOW eco1: %s, %s corner: setup slack %.3f ns, hold slack %.3f ns" $when [$scene name] \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
    }
    puts [format "FLOW eco1: %s: %d slew, %d capacitance and %d fanout violations" $when \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# STATE OF THE LAYOUT
proc is_fill {inst} {
    expr {[lsearch -exact $::fill_cells [[$inst getMaster] getName]] >= 0}
}

proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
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

# Start cells other than fill are locked; new and resized cells stay free to find sites
proc lock_start_cells {} {
    global start_cells locked_status
    set locked_status {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name] || [is_fill $inst]} {
            continue
        }
        if {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
            continue
        }
        dict set locked_status $name [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}

proc unlock_start_cells {} {
    global locked_status
    set block [ord::get_db_block]
    dict for {name status} $locked_status {
        [$block findInst $name] setPlacementStatus $status
    }
}

# BEFORE
extract_wires $build_dir/start.spef
read_corner_wires $build_dir/start.spef $timing_corners
report_trunk "release 1.0"
report_slacks "release 1.0"
set start_cells [cell_states]
set start_wires [net_wires]

# THE LEG
set first [$block findInst $first_stage]
set first_input [$first getFirstInput]
set leg_net [$first_input getNet]
set mux [[$leg_net getFirstOutput] getInst]
set loads [clock_loads $leg_net]
if {[llength $loads] != 1 || [lindex $loads 0] ne $first_input} {
    error "the first leg [$leg_net getName] drives [llength $loads] pins, not $first_stage alone"
}
if {[[$mux getMaster] getName] ne "sg13g2_mux2_2"} {
    error "the first leg is driven by [$mux getName], not by the root mux"
}
puts "FLOW eco1: first leg [$leg_net getName], from [$mux getName] to $first_stage"

# FILL OUT, INCREMENTAL ROUTING ON
# The fill is taken out so that new cells find free sites, and put back at the end; fill that
# ends up where it was keeps its name, place and size.
remove_fillers
global_route -start_incremental

# NEW STAGE
# Beside the root mux, in the row above it, its input over the mux's output pin
set mux_output [[$mux getFirstOutput] getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set width [[[ord::get_db] findMaster $leg_buffer] getWidth]
set x [expr {[$mux_output xCenter] - $width / 2}]
lassign [$mux getLocation] mux_x mux_y
set y [expr {$mux_y + $row_height}]
foreach net [list $leg_net] {
    $net setDoNotTouch 0
}
set new_net [insert_clock_buffer $leg_net $leg_buffer $leg_buffer_name $x $y [list $first_input]]
set buffer [$block findInst $leg_buffer_name]
global_connect

# LEGALIZATION
lock_start_cells
detailed_placement
unlock_start_cells
$buffer setPlacementStatus FIRM
lassign [$buffer getLocation] bx by
puts [format "FLOW eco1: %s (%s) at %.2f, %.2f um, %.2f um from where it was asked for" $leg_buffer_name $leg_buffer \
    [expr {$bx / $micron}] [expr {$by / $micron}] [expr {hypot($bx - $x, $by - $y) / $micron}]]

# TRUNK RULE
# The leg keeps the trunk's double width and spacing; the few microns from the mux keep theirs too.
$new_net setSigType CLOCK
assign_ndr -ndr $trunk_rule -net [$new_net getName]
foreach net [list $leg_net $new_net] {
    $net setDoNotTouch 1
}

# ROUTING OF THE TOUCHED NETS
# The leg's old wire ran from the mux to the first trunk buffer; both nets are routed anew.
foreach net [list $leg_net $new_net] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/leg.drc {*}$route_args
puts "FLOW eco1: [count_violations $build_dir/reports/leg.drc] router violations after routing the leg"

# REPAIR ON EXTRACTED WIRES
# Functional mode at the slow and fast corners; the start cells are locked again around the
# legalization of whatever the repair adds or resizes.
extract_wires $build_dir/leg.spef
read_corner_wires $build_dir/leg.spef $timing_corners
report_trunk "after the leg"
report_slacks "after the leg"
set before_repair [cell_states]
set wires_before_repair [net_wires]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -skip_remap -skip_cell_moves
repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
set repaired {}
dict for {name state} [cell_states] {
    if {![dict exists $before_repair $name] || [dict get $before_repair $name] ne $state} {
        lappend repaired $name
    }
}
set after_repair [cell_states]
set repair_removed 0
foreach name [dict keys $before_repair] {
    if {![dict exists $after_repair $name]} {
        incr repair_removed
    }
}
if {[llength $repaired] + $repair_removed > 0} {
    lock_start_cells
    detailed_placement
    unlock_start_cells
    foreach name $repaired {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}
global_route -end_incremental
if {[llength $repaired] + $repair_removed > 0} {
    detailed_route -output_drc $build_dir/reports/repair.drc {*}$route_args
}
puts "FLOW eco1: repair changed [llength $repaired] cells and removed $repair_removed"

# FILL
filler_placement $fill_cells
global_connect
check_placement

# WHAT CHANGED
# Every cell of release 1.0 other than fill must stand where it stood, in its size; fill may give
# way round the new cells.
set end_cells [cell_states]
set added {}
set removed {}
set resized {}
set moved {}
dict for {name state} $end_cells {
    if {![dict exists $start_cells $name]} {
        lappend added $name
    }
}
dict for {name state} $start_cells {
    if {![dict exists $end_cells $name]} {
        lappend removed $name
    } elseif {[lindex [dict get $end_cells $name] 0] ne [lindex $state 0]} {
        lappend resized $name
    } elseif {[dict get $end_cells $name] ne $state} {
        lappend moved $name
    }
}
set report [open $build_dir/reports/changes.txt w]
puts $report "# Cells and nets that ECO 1 changed against release 1.0 (eco/trunk_first_leg.tcl)"
set logic_changes 0
foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
    foreach name [lsort $names] {
        set state [dict get [expr {$kind eq "added" ? $end_cells : $start_cells}] $name]
        lassign $state master place orient
        set fill [expr {[lsearch -exact $fill_cells $master] >= 0}]
        if {!$fill} {
            incr logic_changes
        }
        puts $report [format "cell %-8s %-6s %-40s %-18s %10.2f %10.2f %s" $kind [expr {$fill ? "fill" : "logic"}] \
            $name $master [expr {[lindex $place 0] / $micron}] [expr {[lindex $place 1] / $micron}] $orient]
        if {!$fill && $kind in {removed moved}} {
            error "cell $name of release 1.0 was $kind"
        }
    }
}
set end_wires [net_wires]
set rerouted {}
dict for {name shape} $end_wires {
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $shape} {
        lappend rerouted $name
    }
}
foreach name [dict keys $start_wires] {
    if {![dict exists $end_wires $name]} {
        lappend rerouted $name
    }
}
foreach name [lsort $rerouted] {
    puts $report "net rerouted $name"
}
close $report
foreach kind {added removed resized moved} {
    set names [set $kind]
    set fill [llength [lmap name $names {
        expr {[lsearch -exact $fill_cells [lindex [dict get [expr {$kind eq "added" ? $end_cells : $start_cells}] $name] 0]] >= 0 ? $name : [continue]}
    }]]
    puts [format "FLOW eco1: cells %s: %d, of which fill %d" $kind [llength $names] $fill]
}
puts "FLOW eco1: nets rerouted: [llength $rerouted] ([join [lsort $rerouted] {, }])"

# ROUTER CHECK
file delete -force $build_dir/reports/final.drc
drt::check_drc -output_file $build_dir/reports/final.drc
if {![file exists $build_dir/reports/final.drc]} {
    error "the router check wrote no report"
}
puts "FLOW eco1: [count_violations $build_dir/reports/final.drc] router violations with fill"
set antenna_nets [check_antennas -report_file $build_dir/reports/final.antenna.rpt]
puts "FLOW eco1: $antenna_nets nets over the antenna rules"
save_stage final
write_verilog $build_dir/final.v

# TIMING ON EXTRACTED WIRES
extract_wires $build_dir/final.spef
read_corner_wires $build_dir/final.spef $timing_corners
report_trunk "ECO 1"
report_slacks "ECO 1"
report_clock_tree_figures final
report_clock_plan eco1
report_stage eco1

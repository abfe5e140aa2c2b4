source flow/lib/common.tcl
source flow/aegirine_cal/setup.tcl

read_platform $timing_corners
read_db $build_dir/place.odb
read_constraints $sdc
set_level_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_box [lindex [[$block findRegion centre] getBoundaries] 0]
set centre_x [$centre_box xCenter]
set centre_y [$centre_box yCenter]

# Cells kept as they are, such as the scan lockup latches, still let the clock work move their
# clock pins; they are kept again once the trees stand.
set kept {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend kept $inst
    }
}

# ROOT
# The regional gates share the core root net, whose driver is the root mux; it goes to the
# southwest corner, beside the clock ports.
set gates [regional_gates]
set root_net [[[lindex $gates 0] findITerm CLK] getNet]
set root_mux [[$root_net getFirstOutput] getInst]
set root_x [expr {[$core xMin] + [ord::microns_to_dbu $root_reach]}]
set strip_y [$core yMin]
$root_mux setLocation $root_x $strip_y
$root_mux setPlacementStatus PLACED

# The hclk and sequencer root muxes stand beside it, at the same corner as their ports
set mux_step [ord::microns_to_dbu $root_mux_spacing]
set mux_x $root_x
foreach port {hclk seq_clk} {
    set mux_x [expr {$mux_x + $mux_step}]
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set mux [$iterm getInst]
        $mux setLocation $mux_x $strip_y
        $mux setPlacementStatus PLACED
    }
}

# TRUNK
# A first buffer in the row above the root mux drives the first leg, since the mux itself left the
# first trunk buffer a slew of 0.18 ns. From there east along the south strip to the foot of the
# south arm, then north to the centre, with a buffer at every equal share of the way; the last one
# stands at the centre and drives the gates.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set mux_output [[$root_mux getFirstOutput] getBBox]
set first_x [expr {[$mux_output xCenter] - [[[ord::get_db] findMaster $trunk_buffer] getWidth] / 2}]
set net [insert_clock_buffer $root_net $trunk_buffer core_trunk_0 $first_x [expr {$strip_y + $row_height}]]
set trunk_nets [list $net]
set east [expr {$centre_x - $root_x}]
set north [expr {$centre_y - $strip_y}]
set stages [expr {int(ceil(($east + $north) / double([ord::microns_to_dbu $trunk_spacing])))}]
set step [expr {($east + $north) / double($stages)}]
for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$stage * $step}]
    if {$along <= $east} {
        set x [expr {$root_x + $along}]
        set y $strip_y
    } else {
        set x $centre_x
        set y [expr {$strip_y + $along - $east}]
    }
    set net [insert_clock_buffer $net $trunk_buffer core_trunk_$stage $x $y]
    lappend trunk_nets $net
}
set centre_net $net
puts "FLOW cts: trunk of $stages buffers, [format %.0f [expr {($east + $north) / 1e3}]] um"

# CENTRE
# The gates stand round the centre, each toward the corner of the channel that it clocks, the
# capture gate at the centre itself, and each enable register beside its gate. A buffer at each
# channel's clock pin carries the gated clock across the centre to that pin alone; the scan lockup
# latches that a channel's chains end in get a tree of their own behind the gate, since hung on the
# branch they slowed one channel's clock by 0.35 ns once routed.
set branch_nets {}
set branch_gates {}
set lockup_nets {}
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set target {}
    foreach load [clock_loads $gated] {
        if {[[[$load getInst] getMaster] isBlock] && [[$load getInst] getMaster] ne [[ord::get_db] findMaster $sram_master]} {
            set target $load
        }
    }
    set x $centre_x
    set y $centre_y
    if {$target ne {}} {
        set pin [$target getBBox]
        set dx [expr {[$pin xCenter] > $centre_x ? 1 : -1}]
        set dy [expr {[$pin yCenter] > $centre_y ? 1 : -1}]
        set x [expr {$centre_x + $dx * [ord::microns_to_dbu $gate_offset]}]
        set y [expr {$centre_y + $dy * [ord::microns_to_dbu $gate_offset]}]
        set bx [expr {[$pin xCenter] - $dx * [ord::microns_to_dbu $branch_inset]}]
        set by [expr {[$pin yCenter] - $dy * [ord::microns_to_dbu $branch_inset]}]
        set name [[$target getInst] getName]
        set others [lsearch -all -inline -not -exact [clock_loads $gated] $target]
        lappend branch_nets [insert_clock_buffer $gated $branch_buffer ${name}_clock $bx $by [list $target]]
        lappend branch_gates $gate
        if {$others ne {}} {
            lappend lockup_nets [insert_clock_buffer $gated $branch_buffer ${name}_lockup_clock $x $y $others]
        }
    }
    $gate setLocation [expr {round($x)}] [expr {round($y)}]
    $gate setPlacementStatus PLACED
    set enable [[[[$gate findITerm GATE] getNet] getFirstOutput] getInst]
    $enable setLocation [expr {round($x) + [[$gate getMaster] getWidth]}] [expr {round($y)}]
}

# TREES
# The tree of the registers that no regional gate holds starts at the centre too, behind a buffer of
# its own, and so does the capture branch behind its gate. The other clocks get trees from their
# roots. The register banks' gates get their trees first, so that each parent tree is balanced
# against the delay behind its gates; built together, the banks' registers came 0.8 ns late.
set tree_loads {}
foreach load [clock_loads $centre_net] {
    if {[$load getInst] ni $gates} {
        lappend tree_loads $load
    }
}
set tree_net [insert_clock_buffer $centre_net $trunk_buffer core_tree_root $centre_x $centre_y $tree_loads]
set tree_nets [concat [list [$tree_net getName]] [lmap net $lockup_nets {$net getName}]]
foreach gate $gates {
    if {$gate ni $branch_gates} {
        lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
    }
}
set bank_nets {}
foreach gate [instances_of $gate_master] {
    if {$gate ni $gates} {
        lappend bank_nets [[[$gate findITerm GCLK] getNet] getName]
    }
}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port_net [[$block findBTerm [get_full_name $source]] getNet]
        foreach load [clock_loads $port_net] {
            set root [[[$load getInst] getFirstOutput] getNet]
            if {$root ne $root_net && [$root getName] ni $tree_nets} {
                lappend tree_nets [$root getName]
            }
        }
    }
}
detailed_placement
foreach net $trunk_nets {
    set driver [[$net getFirstOutput] getInst]
    $driver setPlacementStatus FIRM
}
# Liberty's fanout limit binds every level of the trees: the root of the ungated tree, which also
# drives the bank gates of the active words, drove 9 once the scan-enable tree moved cells (run 25)
set_max_fanout $cts_cluster_size [current_design]
clock_tree_synthesis -clk_nets $bank_nets -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
foreach inst $kept {
    $inst setDoNotTouch 1
}
estimate_parasitics -placement
report_clock_tree_figures cts

# BALANCE
# The channels' registers sit behind their gates, branch buffers and the views' own trees. The tree
# of the registers that no gate holds, the capture tree behind its gate and the trees of the scan
# lockup latches are held back at their roots a buffer at a time, until they are within half a
# buffer of the channels' registers. A lockup latch clocked earlier than the channel flop that
# feeds it opened before the bit arrived and borrowed time in functional mode.
set arrivals {}
foreach channel [block_instances] {
    set pin [$channel findITerm $block_clock_pin]
    lappend arrivals [expr {[late_arrival $pin] + [view_latency [pin_slew $pin]]}]
}
set target [mean_of $arrivals]
hold_back $centre_net [list [[$block findInst core_tree_root] getFirstInput]] $target core_tree_delay $centre_x $centre_y
foreach gate $gates {
    if {$gate ni $branch_gates} {
        set gated [[$gate findITerm GCLK] getNet]
        hold_back $gated [clock_loads $gated] $target capture_tree_delay $centre_x $centre_y
    }
}
foreach net $lockup_nets {
    set buffer [[$net getFirstOutput] getInst]
    set input [$buffer getFirstInput]
    lassign [$buffer getLocation] x y
    hold_back [$input getNet] [list $input] $target [$buffer getName]_delay $x $y
}
detailed_placement

# TRUNK RULE
# On the long legs: from the root mux to the first trunk buffer, between trunk buffers, and from
# each gate across the centre to its branch buffer. The branch buffers' few microns to the channel
# clock pins stay on the plain rule, since they lie in gcells that the channels half cover, where
# the router had no room for the double rule and dropped it for two of the four.
set gated_nets [lmap gate $branch_gates {[$gate findITerm GCLK] getNet}]
$root_net setSigType CLOCK
set rule_nets [concat [list $root_net] $trunk_nets $gated_nets]
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $rule_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set_dont_touch [concat [lmap net $rule_nets {$net getName}] [lmap net $branch_nets {$net getName}]]

# PORT BUDGETS
read_constraints $sdc 1
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_clock_tree_figures cts
report_clock_plan cts
report_stage cts
save_stage cts

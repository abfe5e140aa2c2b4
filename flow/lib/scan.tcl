# CELLS
set ::scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set ::scan_lockup_master sg13g2_dllrq_1
set ::scan_tie_high_master sg13g2_tiehi
set ::scan_buffer_master sg13g2_buf_2
set ::scan_tie_pattern {^sg13g2_tie(hi|lo)$}
set ::scan_buffer_pattern {^sg13g2_(buf|dlygate4sd[1-3])_}
set ::scan_inverter_pattern {^sg13g2_inv_}
set ::scan_gate_pattern {^sg13g2_slgcp_}
set ::scan_register_pattern {^sg13g2_(s?df|dl[hl])}

# NETLIST EDITS
proc scan_is_null {object} {
    expr {$object eq "" || $object eq "NULL"}
}

proc scan_port_net {block port_name} {
    set bterm [$block findBTerm $port_name]
    if {[scan_is_null $bterm]} {
        error "scan: no port $port_name"
    }
    set net [$bterm getNet]
    if {[scan_is_null $net]} {
        set net [odb::dbNet_create $block $port_name]
        $bterm connect $net
    }
    return $net
}

proc scan_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[scan_is_null $iterm]} {
        error "scan: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc scan_reconnect {iterm net} {
    set old [$iterm getNet]
    if {![scan_is_null $old]} {
        $iterm disconnect
    }
    $iterm connect $net
    if {![scan_is_null $old] && $old ne $net} {
        scan_prune_constant $old
    }
}

# A net left without loads is removed with the tie cells and buffers that fed it.
proc scan_prune_constant {net} {
    if {[$net getBTermCount] > 0} {
        return
    }
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            return
        }
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        return
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp $::scan_tie_pattern $master_name]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    } elseif {[regexp $::scan_buffer_pattern $master_name] || [regexp $::scan_inverter_pattern $master_name]} {
        set input [[$inst getFirstInput] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        if {![scan_is_null $input]} {
            scan_prune_constant $input
        }
    }
}

# The RTL drives each scan output low; its tie cell and buffers go before the chain takes the port.
proc scan_free_output {block port_name} {
    set bterm [$block findBTerm $port_name]
    if {[scan_is_null $bterm]} {
        error "scan: no port $port_name"
    }
    set net [$bterm getNet]
    if {[scan_is_null $net]} {
        return $bterm
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            error "scan: port $port_name also feeds [[$iterm getInst] getName]"
        }
        if {[$iterm isOutputSignal]} {
            set master_name [[[$iterm getInst] getMaster] getName]
            if {![regexp $::scan_tie_pattern $master_name] && ![regexp $::scan_buffer_pattern $master_name]
                && ![regexp $::scan_inverter_pattern $master_name]} {
                error "scan: port $port_name is driven by [[$iterm getInst] getName] ($master_name), not by a constant"
            }
        }
    }
    $bterm disconnect
    scan_prune_constant $net
    return $bterm
}

proc scan_center {object} {
    set box [$object getBBox]
    if {[string match *dbBox* $box]} {
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list [$box xCenter] [$box yCenter]]
}

proc scan_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Clock trees are told apart by the first cell on the clock path that is no buffer or inverter
# (a root mux, a regional gate, a port); an odd count of inverters makes a tree of its own. A
# register bank's gate is looked through, since the clock tree balances it into its parent tree.
proc scan_clock_tree {net} {
    set inverted 0
    while {![scan_is_null $net]} {
        set driver [$net getFirstOutput]
        if {[scan_is_null $driver]} {
            set bterm [$net get1stBTerm]
            if {[scan_is_null $bterm]} {
                break
            }
            return "port [$bterm getName] $inverted"
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp $::scan_buffer_pattern $master_name]} {
            set net [[$inst getFirstInput] getNet]
        } elseif {[regexp $::scan_inverter_pattern $master_name]} {
            set net [[$inst getFirstInput] getNet]
            set inverted [expr {1 - $inverted}]
        } elseif {[regexp $::scan_gate_pattern $master_name] && !([info exists ::regional_gate_pattern]
                  && [string match $::regional_gate_pattern [$inst getName]])} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return "[$inst getName]/[[$driver getMTerm] getName] $inverted"
        }
    }
    return "none $inverted"
}

# SWAP
# Each flop becomes its scan twin under the same name. SCE joins the enable port; SCD loops
# back to the flop's own output until stitching, which adds no pull to placement.
proc scan_swap_flops {args} {
    sta::parse_key_args scan_swap_flops args keys {-scan_en} flags {}
    set enable_port scan_en
    if {[info exists keys(-scan_en)]} {
        set enable_port $keys(-scan_en)
    }
    set block [ord::get_db_block]
    set db [ord::get_db]
    if {[llength [$block getModInsts]] > 0} {
        error "scan: the swap keeps no module hierarchy; link the design flat"
    }
    set enable_net [scan_port_net $block $enable_port]
    array set twins $::scan_twins
    set scan_masters [dict values $::scan_twins]

    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![info exists twins($master_name)]} {
            if {[regexp $::scan_register_pattern $master_name] && $master_name ni $scan_masters} {
                lappend kept "[$inst getName] ($master_name)"
            }
            continue
        }
        set scan_master [$db findMaster $twins($master_name)]
        if {[scan_is_null $scan_master]} {
            error "scan: no LEF master $twins($master_name)"
        }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![scan_is_null $net]} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        set status [$inst getPlacementStatus]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        odb::dbInst_destroy $inst

        set scan [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            [scan_iterm $scan $pin] connect $net
        }
        set q [scan_iterm $scan Q]
        if {[scan_is_null [$q getNet]]} {
            $q connect [odb::dbNet_create $block "${name}_scan_q"]
        }
        [scan_iterm $scan SCD] connect [$q getNet]
        [scan_iterm $scan SCE] connect $enable_net
        if {$status ne "NONE"} {
            $scan setOrient $orient
            $scan setLocation {*}$location
            $scan setPlacementStatus $status
        }
        incr swapped
    }
    puts [format "SCAN swap: %d flops to scan twins, SCE on %s" $swapped [$enable_net getName]]
    foreach entry $kept {
        puts "SCAN swap: no scan twin for $entry"
    }
    return $swapped
}

# ORDER
# A serpentine over bands of rows keeps the hop between neighbours short. The band height
# that balances band turns against hops within a band is about sqrt(3 A / N).
proc scan_serpentine {flops} {
    set count [llength $flops]
    if {$count == 0} {
        return {}
    }
    set x_low 1e18
    set y_low 1e18
    set x_high -1e18
    set y_high -1e18
    set points {}
    foreach flop $flops {
        lassign [scan_center $flop] x y
        set x_low [expr {min($x_low, $x)}]
        set x_high [expr {max($x_high, $x)}]
        set y_low [expr {min($y_low, $y)}]
        set y_high [expr {max($y_high, $y)}]
        lappend points [list $flop $x $y]
    }
    set area [expr {max(1.0, ($x_high - $x_low + 1.0) * ($y_high - $y_low + 1.0))}]
    set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set band [expr {max([$site getHeight], int(sqrt(3.0 * $area / $count)))}]
    set bands [dict create]
    foreach point $points {
        lassign $point flop x y
        dict lappend bands [expr {int(($y - $y_low) / $band)}] [list $flop $x $y]
    }

    # Empty bands do not count in the turns
    set ordered {}
    set ascending 1
    foreach index [lsort -integer [dict keys $bands]] {
        set members [lsort -real -index 1 [lsort -real -index 2 [dict get $bands $index]]]
        if {!$ascending} {
            set members [lreverse $members]
        }
        foreach member $members {
            lappend ordered [lindex $member 0]
        }
        set ascending [expr {!$ascending}]
    }
    return $ordered
}

# Crossed links within a window of the order are undone by reversing the stretch between them
# (2-opt), until a pass finds nothing or four passes are done.
proc scan_untangle {flops window} {
    set count [llength $flops]
    set xs {}
    set ys {}
    foreach flop $flops {
        lassign [scan_center $flop] x y
        lappend xs $x
        lappend ys $y
    }
    for {set pass 0} {$pass < 4} {incr pass} {
        set changed 0
        for {set i 0} {$i < $count - 2} {incr i} {
            set a [expr {$i + 1}]
            set last [expr {min($count - 1, $i + $window)}]
            for {set j [expr {$i + 2}]} {$j < $last} {incr j} {
                set b [expr {$j + 1}]
                set before [expr {abs([lindex $xs $i] - [lindex $xs $a]) + abs([lindex $ys $i] - [lindex $ys $a])
                    + abs([lindex $xs $j] - [lindex $xs $b]) + abs([lindex $ys $j] - [lindex $ys $b])}]
                set after [expr {abs([lindex $xs $i] - [lindex $xs $j]) + abs([lindex $ys $i] - [lindex $ys $j])
                    + abs([lindex $xs $a] - [lindex $xs $b]) + abs([lindex $ys $a] - [lindex $ys $b])}]
                if {$after < $before} {
                    set flops [lreplace $flops $a $j {*}[lreverse [lrange $flops $a $j]]]
                    set xs [lreplace $xs $a $j {*}[lreverse [lrange $xs $a $j]]]
                    set ys [lreplace $ys $a $j {*}[lreverse [lrange $ys $a $j]]]
                    incr changed
                }
            }
        }
        if {$changed == 0} {
            break
        }
    }
    return $flops
}

# A synchronizer's first stage may feed only its second stage, so it never ends a run of one
# clock tree (a lockup latch, a block or a port would follow it): it moves ahead of the last
# other flop of the run.
proc scan_keep_first_stages_inside {flops trees pattern} {
    set count [llength $flops]
    for {set index 0} {$index < $count} {incr index} {
        set tree [dict get $trees [lindex $flops $index]]
        set last [expr {$index == $count - 1 || $tree ne [dict get $trees [lindex $flops [expr {$index + 1}]]]}]
        if {!$last || ![string match $pattern [[lindex $flops $index] getName]]} {
            continue
        }
        set other $index
        while {$other > 0 && [string match $pattern [[lindex $flops $other] getName]]} {
            incr other -1
            if {[dict get $trees [lindex $flops $other]] ne $tree} {
                set other -1
                break
            }
        }
        if {$other < 0 || [string match $pattern [[lindex $flops $other] getName]]} {
            error "scan: [[lindex $flops $index] getName] ends a run of its clock tree and has no other flop to go behind"
        }
        set moved [lindex $flops $other]
        set flops [lreplace $flops $other $other]
        set flops [linsert $flops $index $moved]
    }
    return $flops
}

# STITCH
# Lengths of a hardened block's chains, from the summary that its own stitch wrote
proc scan_chain_lengths {summary} {
    set channel [open $summary]
    set lengths {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^SCAN chain [0-9]+: length ([0-9]+),} $line -> length]} {
            lappend lengths $length
        }
    }
    close $channel
    return $lengths
}

proc scan_stitch {args} {
    sta::parse_key_args scan_stitch args \
        keys {-chains -scan_in -scan_out -macros -macro_lengths -macro_clock -synchronizer -summary} flags {}
    set chains 8
    set in_port scan_in
    set out_port scan_out
    set macros {}
    set macro_lengths {}
    set macro_clock clk
    set synchronizer {*stage1*}
    foreach {key variable} {-chains chains -scan_in in_port -scan_out out_port -macros macros
                            -macro_lengths macro_lengths -macro_clock macro_clock -synchronizer synchronizer} {
        if {[info exists keys($key)]} {
            set $variable $keys($key)
        }
    }
    if {$macros ne {} && [llength $macro_lengths] != $chains} {
        error "scan: -macro_lengths needs one length a chain"
    }
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set lockup_master [$db findMaster $::scan_lockup_master]
    set tie_master [$db findMaster $::scan_tie_high_master]
    set buffer_master [$db findMaster $::scan_buffer_master]

    # Scan flops and their trees
    set scan_masters [dict values $::scan_twins]
    set flops {}
    set trees [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $scan_masters} {
            lappend flops $inst
            dict set trees $inst [scan_clock_tree [[scan_iterm $inst CLK] getNet]]
        }
    }
    set macro_insts {}
    foreach name $macros {
        set inst [$block findInst $name]
        if {[scan_is_null $inst]} {
            error "scan: no instance $name"
        }
        lappend macro_insts $inst
        dict set trees $inst [scan_clock_tree [[scan_iterm $inst $macro_clock] getNet]]
    }

    # Segment sizes
    set flop_count [llength $flops]
    set total $flop_count
    foreach length $macro_lengths {
        incr total [expr {$length * [llength $macros]}]
    }
    set sizes {}
    set assigned 0
    for {set k 0} {$k < $chains} {incr k} {
        set size [expr {$total / $chains + ($k < $total % $chains ? 1 : 0)}]
        if {$macros ne {}} {
            set size [expr {$size - [lindex $macro_lengths $k] * [llength $macros]}]
        }
        if {$size < 1} {
            error "scan: chain $k has no room for flops of this level"
        }
        lappend sizes $size
        incr assigned $size
    }
    lset sizes end [expr {[lindex $sizes end] + $flop_count - $assigned}]

    # Flops by tree, each tree in a serpentine of its own
    set members [dict create]
    foreach flop $flops {
        dict lappend members [dict get $trees $flop] $flop
    }
    set tree_names [lsort [dict keys $members]]
    set serpentines [dict create]
    foreach tree $tree_names {
        dict set serpentines $tree [scan_untangle [scan_serpentine [dict get $members $tree]] 40]
    }

    # Each chain takes its share of every tree, the largest tree first: every chain then enters at
    # its scan input on the largest tree, whose clock the input port is timed against.
    set by_size [lsort -integer -decreasing -index 1 [lmap tree $tree_names {list $tree [llength [dict get $members $tree]]}]]
    set shares {}
    set before 0
    foreach size $sizes {
        set after [expr {$before + $size}]
        set pieces {}
        foreach entry $by_size {
            lassign $entry tree count
            set first [expr {round(double($before) * $count / $flop_count)}]
            set last [expr {round(double($after) * $count / $flop_count) - 1}]
            if {$last >= $first} {
                lappend pieces [lrange [dict get $serpentines $tree] $first $last]
            }
        }
        lappend shares $pieces
        set before $after
    }

    # Chains
    set total_lockups 0
    set total_wire 0.0
    set lines {}
    set start 0
    for {set k 0} {$k < $chains} {incr k} {
        set in_bterm [$block findBTerm "$in_port\[$k\]"]
        set out_bterm [scan_free_output $block "$out_port\[$k\]"]
        if {[scan_is_null $in_bterm]} {
            error "scan: no port $in_port\[$k\]"
        }

        # Each piece runs from its end nearer to where the chain stands
        set entry [scan_center $in_bterm]
        set segment {}
        set position $entry
        foreach piece [lindex $shares $k] {
            set first [scan_center [lindex $piece 0]]
            set final [scan_center [lindex $piece end]]
            if {[scan_distance $position $final] < [scan_distance $position $first]} {
                set piece [lreverse $piece]
            }
            lappend segment {*}$piece
            set position [scan_center [lindex $segment end]]
        }
        set segment [scan_keep_first_stages_inside $segment $trees $synchronizer]

        # Links
        set net [scan_port_net $block "$in_port\[$k\]"]
        set previous {}
        set position $entry
        set lockups 0
        set wire 0
        set length 0
        foreach element [concat $segment $macro_insts] {
            set is_macro [expr {$element in $macro_insts}]
            if {$is_macro} {
                set input [scan_iterm $element "$in_port\[$k\]"]
                set here [scan_center $input]
            } else {
                set input [scan_iterm $element SCD]
                set here [scan_center $element]
            }
            if {$previous ne "" && [dict get $trees $previous] ne [dict get $trees $element]} {
                if {$previous in $macro_insts} {
                    set launch_clock [[scan_iterm $previous $macro_clock] getNet]
                } else {
                    set launch_clock [[scan_iterm $previous CLK] getNet]
                }
                set name "scan_lockup_${k}_$lockups"
                set latch [odb::dbInst_create $block $lockup_master $name]
                set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
                set reset [odb::dbNet_create $block "${name}_reset_b"]
                set latched [odb::dbNet_create $block "${name}_q"]
                [scan_iterm $tie L_HI] connect $reset
                [scan_iterm $latch RESET_B] connect $reset
                [scan_iterm $latch GATE_N] connect $launch_clock
                [scan_iterm $latch D] connect $net
                [scan_iterm $latch Q] connect $latched
                set x [expr {([lindex $position 0] + [lindex $here 0]) / 2}]
                set y [expr {([lindex $position 1] + [lindex $here 1]) / 2}]
                foreach cell [list $latch $tie] {
                    $cell setLocation $x $y
                    $cell setPlacementStatus PLACED
                    $cell setDoNotTouch 1
                }
                set net $latched
                incr lockups
            }
            scan_reconnect $input $net
            set wire [expr {$wire + [scan_distance $position $here]}]
            if {$is_macro} {
                set output [scan_iterm $element "$out_port\[$k\]"]
                if {[scan_is_null [$output getNet]]} {
                    $output connect [odb::dbNet_create $block "[$element getName]_$out_port\[$k\]"]
                }
                set net [$output getNet]
                set position [scan_center $output]
                incr length [lindex $macro_lengths $k]
            } else {
                set net [[scan_iterm $element Q] getNet]
                set position $here
                incr length
            }
            set previous $element
        }

        # Output port: the last net takes the port's name, unless it has a port already
        set port_name "$out_port\[$k\]"
        if {[$net getBTermCount] > 0} {
            set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
            [$buffer getFirstInput] connect $net
            set net [odb::dbNet_create $block $port_name]
            [$buffer getFirstOutput] connect $net
            $buffer setLocation {*}$position
            $buffer setPlacementStatus PLACED
        } else {
            set taken [$block findNet $port_name]
            if {![scan_is_null $taken]} {
                error "scan: a net named $port_name is left from the tie-off"
            }
            $net rename $port_name
        }
        $out_bterm connect $net
        set wire [expr {$wire + [scan_distance $position [scan_center $out_bterm]]}]

        set wire_um [expr {double($wire) / $dbu}]
        set total_lockups [expr {$total_lockups + $lockups}]
        set total_wire [expr {$total_wire + $wire_um}]
        lappend lines [format "SCAN chain %d: length %d, flops here %d, lockups %d, wire %.0f um" \
            $k $length [llength $segment] $lockups $wire_um]
    }

    # Summary
    set header [format "SCAN stitch: %d chains, %d scan flops here, %d clock trees, %d lockup latches, wire %.0f um" \
        $chains $flop_count [llength $tree_names] $total_lockups $total_wire]
    puts $header
    foreach line $lines {
        puts $line
    }
    foreach tree $tree_names {
        set source [lrange $tree 0 end-1]
        if {[lindex $tree end]} {
            append source " inverted"
        }
        puts [format "SCAN tree %s: %d flops" $source [llength [dict get $members $tree]]]
    }
    if {[info exists keys(-summary)]} {
        set channel [open $keys(-summary) w]
        puts $channel $header
        puts $channel [join $lines \n]
        close $channel
    }
    return $total_lockups
}

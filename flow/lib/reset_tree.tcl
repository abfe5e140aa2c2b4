# RESET TREES
# A reset that reaches many registers is distributed by a balanced tree of its own, built from the
# placed loads: they are split in halves along the longer side of their box until each group holds
# at most the fanout limit, a buffer stands at each group's centre, and those buffers are grouped
# the same way, level by level, up to one buffer beside the driver. The load repair left such nets
# as chains: in run 15 the host reset behind its test-mode bypass reached 952 registers through up
# to 16 buffers (227 in all, most of the smallest size), 4.3 ns of the 6.45 ns that test mode gives
# the reset ports.
#
# The reset ports' own nets are built the same way, and the wire from the port to the first buffer
# gets repeaters at even steps: the core reset ran from its port to its bypass through 19 buffers of
# mixed sizes, 3.2 ns. The buffers and nets of the trees are kept from later repairs, whose buffering
# of nets ahead of reset pins against switching neighbours had strung the chains.
#
# Settings of the level: reset_tree_ports, reset_tree_min_loads (the least count of asynchronous
# reset pins behind one driver that gets a tree), reset_tree_fanout, reset_tree_buffers (the buffer
# of each level, from the registers up; the last serves every level above and the repeaters) and
# reset_tree_spacing (the longest wire, in um, from a port to its tree).

# Buffers pass a reset on; any other cell ends the tree
proc reset_tree_is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

# Walks up from a load through buffers to the cell that drives the reset
proc reset_tree_root {iterm} {
    set net [$iterm getNet]
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list $net {}]
        }
        set inst [$driver getInst]
        if {![reset_tree_is_buffer $inst]} {
            return [list $net $driver]
        }
        set net [[$inst getFirstInput] getNet]
    }
}

# The loads behind a net through its buffers, and those buffers
proc reset_tree_walk {net} {
    set loads {}
    set buffers {}
    set nets [list $net]
    while {$nets ne {}} {
        set next {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[reset_tree_is_buffer $inst]} {
                    lappend buffers $inst
                    lappend next [[$inst getFirstOutput] getNet]
                } else {
                    lappend loads $iterm
                }
            }
        }
        set nets $next
    }
    list $loads $buffers
}

proc reset_tree_point {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Splits nodes ({x y payload}) into groups of at most size, halving along the longer side
proc reset_tree_split {nodes size} {
    if {[llength $nodes] <= $size} {
        return [list $nodes]
    }
    set xs [lmap node $nodes {lindex $node 0}]
    set ys [lmap node $nodes {lindex $node 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $nodes]
    # Halves in whole groups, so that every group but one is full
    set groups [expr {([llength $nodes] + $size - 1) / $size}]
    set half [expr {(($groups + 1) / 2) * $size}]
    if {$half >= [llength $nodes]} {
        set half [expr {[llength $nodes] / 2}]
    }
    concat [reset_tree_split [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [reset_tree_split [lrange $sorted $half end] $size]
}

# Macros and hardened blocks, as boxes
proc reset_tree_blocked {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc reset_tree_inside {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# The place of a group's buffer: the centre of the group's box, or, where that falls inside a macro
# or a hardened block, the member nearest to it. Legalization had moved a buffer centred in a
# channel to the nearest row of the cross: the core reset's two loads, one at the south edge and
# one in the west arm, then hung on a buffer in the west arm, which the port's repeaters reached
# over 1.3 mm of wire and which drove 1.3 mm back to the south edge, 1.7 ns in all (run 25).
proc reset_tree_spot {group boxes} {
    set xs [lmap node $group {lindex $node 0}]
    set ys [lmap node $group {lindex $node 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    if {![reset_tree_inside $x $y $boxes]} {
        return [list $x $y]
    }
    set best {}
    foreach node $group {
        set distance [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance [lindex $node 0] [lindex $node 1]]
        }
    }
    lrange $best 1 2
}

proc reset_tree_buffer {name master x y loads input_net} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_out]
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    [$buffer getFirstInput] connect $input_net
    [$buffer getFirstOutput] connect $output
    set master_cell [$buffer getMaster]
    $buffer setLocation [expr {round($x - [$master_cell getWidth] / 2)}] [expr {round($y - [$master_cell getHeight] / 2)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Rebuilds the tree of one driver's net: its buffers go, and the levels are built from the loads up
proc reset_tree_build {root_net driver name} {
    global reset_tree_fanout reset_tree_buffers reset_tree_spacing
    lassign [reset_tree_walk $root_net] loads buffers
    foreach buffer $buffers {
        set output [[$buffer getFirstOutput] getNet]
        foreach iterm [list {*}[$buffer getITerms]] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                $iterm disconnect
            }
        }
        odb::dbInst_destroy $buffer
        if {[$output getITermCount] == 0 && [$output getBTermCount] == 0} {
            odb::dbNet_destroy $output
        }
    }
    set nodes {}
    foreach load $loads {
        $load disconnect
        $load connect $root_net
        lappend nodes [list {*}[reset_tree_point $load] $load]
    }
    set boxes [reset_tree_blocked]
    set level 0
    set count 0
    set built {}
    while {$level == 0 || [llength $nodes] > 1} {
        set master [lindex $reset_tree_buffers [expr {min($level, [llength $reset_tree_buffers] - 1)}]]
        set next {}
        set index 0
        foreach group [reset_tree_split $nodes $reset_tree_fanout] {
            lassign [reset_tree_spot $group $boxes] x y
            set buffer [reset_tree_buffer ${name}_l${level}_$index $master $x $y \
                [lmap node $group {lindex $node 2}] $root_net]
            lappend next [list {*}[reset_tree_point [$buffer getFirstInput]] [$buffer getFirstInput]]
            lappend built $buffer
            incr index
            incr count
        }
        set nodes $next
        incr level
    }
    # The last buffer stands beside the driver; from a port, repeaters lead to it
    set top [[lindex $nodes 0 2] getInst]
    set repeaters 0
    if {$driver ne {}} {
        lassign [reset_tree_point $driver] x y
        $top setLocation [expr {round($x)}] [expr {round($y)}]
    } elseif {[$root_net getBTermCount] > 0} {
        set pin [[lindex [[lindex [$root_net getBTerms] 0] getBPins] 0] getBBox]
        set from [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
        set to [reset_tree_point [$top getFirstInput]]
        set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        set steps [expr {int(ceil($length / ($reset_tree_spacing * 1000.0)))}]
        set master [lindex $reset_tree_buffers end]
        set load [$top getFirstInput]
        # From the tree back to the port: up or down the arm first, then across
        for {set step 1} {$step < $steps} {incr step} {
            set along [expr {$length * $step / double($steps)}]
            set dy [expr {abs([lindex $to 1] - [lindex $from 1])}]
            if {$along <= $dy} {
                set x [lindex $to 0]
                set y [expr {[lindex $to 1] + ([lindex $from 1] > [lindex $to 1] ? $along : -$along)}]
            } else {
                set y [lindex $from 1]
                set rest [expr {$along - $dy}]
                set x [expr {[lindex $to 0] + ([lindex $from 0] > [lindex $to 0] ? $rest : -$rest)}]
            }
            set repeater [reset_tree_buffer ${name}_r$step $master $x $y [list $load] $root_net]
            lappend built $repeater
            set load [$repeater getFirstInput]
            incr repeaters
        }
    }
    # Later repairs keep the tree as built
    foreach buffer $built {
        $buffer setDoNotTouch 1
        [[$buffer getFirstOutput] getNet] setDoNotTouch 1
    }
    $root_net setDoNotTouch 1
    puts [format "FLOW place: reset tree %s, %d loads, %d buffers before, %d in %d levels, %d repeaters" \
        $name [llength $loads] [llength $buffers] $count $level $repeaters]
}

# A register without a reset has its reset pin tied high. The load repair strung such a tie's pins on
# buffers too (one tie behind 357 buffers held 1,942 pins in run 16's first build); they get a tie cell
# of their own for each group instead, and no buffer.
proc reset_tree_ties {root_net driver name} {
    global reset_tree_fanout
    set block [ord::get_db_block]
    set tie [$driver getInst]
    set master [$tie getMaster]
    lassign [reset_tree_walk $root_net] loads buffers
    foreach buffer $buffers {
        set output [[$buffer getFirstOutput] getNet]
        foreach iterm [list {*}[$buffer getITerms]] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                $iterm disconnect
            }
        }
        odb::dbInst_destroy $buffer
        if {[$output getITermCount] == 0 && [$output getBTermCount] == 0} {
            odb::dbNet_destroy $output
        }
    }
    set nodes {}
    foreach load $loads {
        $load disconnect
        lappend nodes [list {*}[reset_tree_point $load] $load]
    }
    set index 0
    foreach group [reset_tree_split $nodes $reset_tree_fanout] {
        set xs [lmap node $group {lindex $node 0}]
        set ys [lmap node $group {lindex $node 1}]
        set cell [odb::dbInst_create $block $master ${name}_tie_$index]
        set net [odb::dbNet_create $block ${name}_tie_${index}_out]
        [$cell getFirstOutput] connect $net
        foreach node $group {
            [lindex $node 2] connect $net
        }
        $cell setLocation [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] - [$master getWidth]) / 2)}] \
            [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys] - [$master getHeight]) / 2)}]
        $cell setPlacementStatus PLACED
        $cell setDoNotTouch 1
        $net setDoNotTouch 1
        incr index
    }
    if {[$root_net getITermCount] <= 1 && [$root_net getBTermCount] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $root_net
    }
    puts [format "FLOW place: reset ties %s, %d loads, %d buffers before, %d tie cells" \
        $name [llength $loads] [llength $buffers] $index]
}

proc build_reset_trees {} {
    global reset_tree_min_loads reset_tree_ports
    set block [ord::get_db_block]
    set built {}
    foreach port $reset_tree_ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            error "reset tree: no port $port"
        }
        reset_tree_build [$bterm getNet] {} reset_tree_$port
        lappend built [[$bterm getNet] getName]
    }
    set roots [dict create]
    foreach inst [$block getInsts] {
        set iterm [$inst findITerm RESET_B]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [reset_tree_root $iterm] net driver
        dict lappend roots [$net getName] $iterm
    }
    set index 0
    foreach name [lsort [dict keys $roots]] {
        # A port's tree, built above, reaches its reset pins through buffers alone (the channel's
        # reset pin), so its pins lead back to the port's net
        if {[llength [dict get $roots $name]] < $reset_tree_min_loads || $name in $built} {
            continue
        }
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            reset_tree_ties $net $driver reset_tie_$index
        } else {
            if {$driver eq "NULL"} {
                set driver {}
            }
            reset_tree_build $net $driver reset_tree_$index
        }
        incr index
    }
}

# SCAN-ENABLE TREE
# scan_en reaches every scan flop's and clock gate's SCE pin. Each mode holds it by case analysis, so
# no timing repair ever sees it, and the load repair strung it as chains: in release 1.4, 751 buffers
# and inverters up to 26 deep in the channel and 807 up to 53 deep at the top, 19.6 ns from the port
# to the far channel's clock gates at the slow corner (run 23). It is rebuilt here from the placed
# loads as a balanced tree:
# - the endpoints are split in halves along the longer side of their box until each group holds at
#   most the fanout, a buffer stands in each group, and those buffers are grouped the same way,
#   level by level, up to one root buffer (the reset trees' split, flow/lib/reset_tree.tcl);
# - a buffer stands at the centre of its group's box, or, where that falls inside a macro or a
#   hardened block, at the group's member nearest the centre, as the reset trees' buffers do;
# - the pins of hardened blocks (the channels' scan_en at the top) get a hub buffer at the centre of
#   those pins (moved by enable_tree_hub_offset, um, off a crowded centre) and one equal branch
#   each, repeaters along the way and a buffer beside the pin; the registers' tree hangs from a
#   buffer of its own beside the hub;
# - repeaters at most the spacing apart lead from the port to the hub or the root.
# The buffers and nets are kept from later repairs.
#
# Settings of the level: enable_tree_port, enable_tree_fanout, enable_tree_buffers (the buffer of
# each level from the endpoints up; the last serves every level above, the hub, the branches and the
# repeaters), enable_tree_spacing (the longest wire, in um, between repeaters) and
# enable_tree_branch_inset (um, from a block pin to its branch buffer).

source flow/lib/reset_tree.tcl

proc enable_tree_is_repeater {inst} {
    regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]
}

proc enable_tree_is_inverter {inst} {
    string match sg13g2_inv_* [[$inst getMaster] getName]
}

# The loads behind a net through buffers and inverters, and those cells; a load that would take the
# enable inverted stops the build
proc enable_tree_walk {net} {
    set loads {}
    set repeaters {}
    set nets [list [list $net 0]]
    while {$nets ne {}} {
        set next {}
        foreach pair $nets {
            lassign $pair current inverted
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[enable_tree_is_repeater $inst]} {
                    lappend repeaters $inst
                    lappend next [list [[$inst getFirstOutput] getNet] \
                        [expr {$inverted ^ [enable_tree_is_inverter $inst]}]]
                } elseif {$inverted} {
                    error "scan-enable tree: [$inst getName]/[[$iterm getMTerm] getName] takes the enable inverted"
                } else {
                    lappend loads $iterm
                }
            }
        }
        set nets $next
    }
    list $loads $repeaters
}

# The point at a distance along the way from a to b, first along the axis given (x or y)
proc enable_tree_along {a b first along} {
    lassign $a ax ay
    lassign $b bx by
    set legs [expr {$first eq "x" ? [list [expr {$bx - $ax}] [expr {$by - $ay}]] : [list [expr {$by - $ay}] [expr {$bx - $ax}]]}]
    lassign $legs one two
    if {$along <= abs($one)} {
        set step [expr {$one < 0 ? -$along : $along}]
        return [expr {$first eq "x" ? [list [expr {$ax + $step}] $ay] : [list $ax [expr {$ay + $step}]]}]
    }
    set rest [expr {$along - abs($one)}]
    set step [expr {$two < 0 ? -$rest : $rest}]
    expr {$first eq "x" ? [list $bx [expr {$ay + $step}]] : [list [expr {$ax + $step}] $by]}
}

# Repeaters between a driver's point and a load, the load taken off input_net onto the chain
proc enable_tree_chain {from load input_net first name built_var} {
    global enable_tree_buffers enable_tree_spacing
    upvar $built_var built
    set to [reset_tree_point $load]
    set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    set steps [expr {max(1, int(ceil($length / ($enable_tree_spacing * 1000.0))))}]
    set master [lindex $enable_tree_buffers end]
    for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
        lassign [enable_tree_along $from $to $first [expr {$length * $step / double($steps)}]] x y
        set repeater [reset_tree_buffer ${name}_r$step $master $x $y [list $load] $input_net]
        lappend built $repeater
        set load [$repeater getFirstInput]
    }
    list [expr {$steps - 1}] [expr {$length / 1000.0}]
}

# A buffer on a legal site, kept there by legalization: the hub at the crowded centre had moved
# 44 um south, so that the northern branches ran 90 um longer than the southern ones (run 25)
proc enable_tree_hold {inst} {
    lassign [$inst getLocation] x y
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            set site [[$row getSite] getWidth]
            set x [expr {max([$box xMin], [$box xMin] + (($x - [$box xMin]) / $site) * $site)}]
            $inst setOrient [$row getOrient]
            $inst setLocation $x [$box yMin]
            $inst setPlacementStatus FIRM
            return
        }
    }
    error "scan-enable tree: no row under [$inst getName]"
}

proc build_enable_tree {} {
    global enable_tree_port enable_tree_fanout enable_tree_buffers enable_tree_branch_inset enable_tree_hub_offset
    set block [ord::get_db_block]
    set bterm [$block findBTerm $enable_tree_port]
    if {$bterm eq "NULL"} {
        error "scan-enable tree: no port $enable_tree_port"
    }
    set root_net [$bterm getNet]
    lassign [enable_tree_walk $root_net] loads repeaters
    foreach inst $repeaters {
        set output [[$inst getFirstOutput] getNet]
        foreach iterm [list {*}[$inst getITerms]] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                $iterm disconnect
            }
        }
        odb::dbInst_destroy $inst
        if {[$output getITermCount] == 0 && [$output getBTermCount] == 0} {
            odb::dbNet_destroy $output
        }
    }
    set registers {}
    set block_pins {}
    foreach load $loads {
        $load disconnect
        $load connect $root_net
        if {[[[$load getInst] getMaster] isBlock]} {
            lappend block_pins $load
        } else {
            lappend registers [list {*}[reset_tree_point $load] $load]
        }
    }
    set boxes [reset_tree_blocked]
    set name ${enable_tree_port}_tree
    set built {}

    # Levels from the endpoints up
    set nodes $registers
    set level 0
    set counts {}
    while {$level == 0 || [llength $nodes] > 1} {
        set master [lindex $enable_tree_buffers [expr {min($level, [llength $enable_tree_buffers] - 1)}]]
        set next {}
        set index 0
        foreach group [reset_tree_split $nodes $enable_tree_fanout] {
            lassign [reset_tree_spot $group $boxes] x y
            set buffer [reset_tree_buffer ${name}_l${level}_$index $master $x $y \
                [lmap node $group {lindex $node 2}] $root_net]
            lappend next [list {*}[reset_tree_point [$buffer getFirstInput]] [$buffer getFirstInput]]
            lappend built $buffer
            incr index
        }
        lappend counts $index
        set nodes $next
        incr level
    }
    set root [lindex $nodes 0 2]

    # Hub and branches to the blocks' pins
    set master [lindex $enable_tree_buffers end]
    set branches {}
    if {$block_pins ne {}} {
        set xs [lmap pin $block_pins {lindex [reset_tree_point $pin] 0}]
        set ys [lmap pin $block_pins {lindex [reset_tree_point $pin] 1}]
        set hub_point [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
            [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
        if {[info exists enable_tree_hub_offset]} {
            lassign $enable_tree_hub_offset dx dy
            set hub_point [list [expr {[lindex $hub_point 0] + round($dx * 1000)}] [expr {[lindex $hub_point 1] + round($dy * 1000)}]]
        }
        set hub [reset_tree_buffer ${enable_tree_port}_hub $master {*}$hub_point $block_pins $root_net]
        enable_tree_hold $hub
        lappend built $hub
        set hub_net [[$hub getFirstOutput] getNet]
        # The registers' tree hangs from a buffer of its own a row above the hub, so that the hub's
        # net is the four equal branches and a stub: with the registers' root on it, 600 um north,
        # the northern branches came 0.15 ns after the southern ones (run 25)
        set stub_point [list [lindex $hub_point 0] [expr {[lindex $hub_point 1] + [[$hub getMaster] getHeight]}]]
        set stub [reset_tree_buffer ${enable_tree_port}_hub_registers $master {*}$stub_point [list $root] $hub_net]
        enable_tree_hold $stub
        lappend built $stub
        enable_tree_chain $stub_point $root [[$stub getFirstOutput] getNet] y ${enable_tree_port}_hub_registers built
        foreach pin $block_pins {
            # The branch buffer stands outside the block's edge that holds the pin, toward the hub
            lassign [reset_tree_point $pin] x y
            set box [[$pin getInst] getBBox]
            set inset [expr {round($enable_tree_branch_inset * 1000)}]
            set gaps [dict create left [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}] \
                bottom [expr {$y - [$box yMin]}] top [expr {[$box yMax] - $y}]]
            switch [lindex [lsort -stride 2 -index 1 -integer $gaps] 0] {
                left {set x [expr {[$box xMin] - $inset}]}
                right {set x [expr {[$box xMax] + $inset}]}
                bottom {set y [expr {[$box yMin] - $inset}]}
                top {set y [expr {[$box yMax] + $inset}]}
            }
            set label [string map {/ _ . _} [[$pin getInst] getName]]
            set end [reset_tree_buffer ${enable_tree_port}_branch_$label $master $x $y [list $pin] $hub_net]
            lappend built $end
            lassign [enable_tree_chain $hub_point [$end getFirstInput] $hub_net y ${enable_tree_port}_branch_$label built] \
                count length
            lappend branches [format "%s %d repeaters %.1f um" [[$pin getInst] getName] $count $length]
        }
        set feed_load [$hub getFirstInput]
    } else {
        set feed_load $root
    }

    # From the port: across first, then up or down
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set from [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    lassign [enable_tree_chain $from $feed_load $root_net x ${enable_tree_port}_feed built] feed length

    # Later repairs keep the tree as built
    foreach buffer $built {
        $buffer setDoNotTouch 1
        [[$buffer getFirstOutput] getNet] setDoNotTouch 1
    }
    $root_net setDoNotTouch 1
    puts [format "FLOW place: scan-enable tree, %d endpoints and %d block pins, %d repeaters before, levels %s, %d feed repeaters over %.1f um, %d buffers in all" \
        [llength $registers] [llength $block_pins] [llength $repeaters] [join $counts /] $feed $length [llength $built]]
    foreach branch $branches {
        puts "FLOW place: scan-enable branch to $branch"
    }
}

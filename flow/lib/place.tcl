source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/lib/scan.tcl

read_platform slow
read_db $build_dir/floorplan.odb
read_constraints $sdc
set_level_layers
set_dont_use $dont_use_cells

# REGISTERS AT MACRO PINS
# A register joined to a macro pin with nothing between is held beside that pin, just outside the
# edge that the pin lies on, until legalization. The SRAM wrappers register the read data at the
# macro pins: left free, timing-driven placement buffers the macro output where the flop drifts away.
# A register that drives one block input alone (at the top, the sample and envelope registers of a
# channel) is held beside that pin too, with the one register that feeds it next to it.
proc hold_beside {flop iterm {rank 0}} {
    set outline [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    set master [$flop getMaster]
    set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
    set gaps [dict create \
        left [expr {[$pin xMin] - [$outline xMin]}] right [expr {[$outline xMax] - [$pin xMax]}] \
        bottom [expr {[$pin yMin] - [$outline yMin]}] top [expr {[$outline yMax] - [$pin yMax]}]]
    set step [expr {$rank * 16000}]
    switch [lindex [lsort -stride 2 -index 1 -integer $gaps] 0] {
        left {set x [expr {[$outline xMin] - [$master getWidth] - 1000 - $step}]}
        right {set x [expr {[$outline xMax] + 1000 + $step}]}
        bottom {set y [expr {[$outline yMin] - [$master getHeight] - 1000 - $step}]}
        top {set y [expr {[$outline yMax] + 1000 + $step}]}
    }
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
}

# The register, outside any region, whose output goes to this block pin and otherwise only back
# into itself
proc block_register {iterm} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getBTermCount] > 0} {
        return {}
    }
    set register [$driver getInst]
    if {![[$register getMaster] isSequential] || [$register getGroup] ne "NULL"} {
        return {}
    }
    foreach load [$net getITerms] {
        set cell [$load getInst]
        if {$load eq $iterm || $cell eq $register || ![$load isInputSignal]} {
            continue
        }
        set output [$cell getFirstOutput]
        if {[[$cell getMaster] isBlock] || [[$cell getMaster] isSequential] || $output eq "NULL"
            || [$output getNet] eq "NULL" || [lsearch -exact [lmap sink [[$output getNet] getITerms] {$sink getInst}] $register] < 0} {
            return {}
        }
    }
    return $register
}

# The one register of few loads, outside any region, that feeds this one through at most two gates
proc source_register {register} {
    set found {}
    set cells [list [[[$register findITerm D] getNet] getFirstOutput]]
    for {set depth 0} {$depth < 2} {incr depth} {
        set next {}
        foreach driver $cells {
            if {$driver eq "NULL"} {
                continue
            }
            foreach input [[$driver getInst] getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                    continue
                }
                set source [[$input getNet] getFirstOutput]
                if {$source eq "NULL"} {
                    continue
                }
                set candidate [$source getInst]
                if {[[$candidate getMaster] isSequential]} {
                    if {$candidate ne $register && [$candidate getGroup] eq "NULL"
                        && [[$source getNet] getITermCount] <= 6} {
                        lappend found $candidate
                    }
                } elseif {![[$candidate getMaster] isBlock]} {
                    lappend next $source
                }
            }
        }
        set cells $next
    }
    set found [lsort -unique $found]
    if {[llength $found] == 1} {
        return [lindex $found 0]
    }
    return {}
}

set held {}
foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set is_sram [expr {[[$macro getMaster] getName] eq $sram_master}]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {$is_sram && [$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
                    hold_beside [$load getInst] $iterm
                    lappend held [$load getInst]
                }
            }
        } elseif {!$is_sram && [$iterm isInputSignal]} {
            set register [block_register $iterm]
            if {$register ne {}} {
                hold_beside $register $iterm
                lappend held $register
                set source [source_register $register]
                if {$source ne {} && $source ni $held} {
                    hold_beside $source $iterm 1
                    lappend held $source
                }
            }
        }
    }
}
puts "FLOW place: [llength $held] registers held beside macro pins"

# GLOBAL PLACEMENT
set place_options {}
if {[info exists place_routability] && $place_routability} {
    lappend place_options -routability_driven
    if {[info exists place_routability_target]} {
        lappend place_options -routability_target_rc_metric $place_routability_target
    }
}
global_placement -timing_driven -density $place_density {*}$place_options
foreach flop $held {
    $flop setPlacementStatus PLACED
}

# Guide regions end here
if {[info exists guide_regions]} {
    foreach name $guide_regions {
        set region [[ord::get_db_block] findRegion $name]
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                $group removeInst $inst
            }
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
    }
}

# SCAN CHAINS
# Stitched by location; at the top each chain then runs through chain k of every block in name order
set stitch [list -chains $scan_chains -scan_in scan_in -scan_out scan_out -synchronizer $scan_synchronizer \
    -summary $build_dir/scan_chains.txt]
set blocks [lmap inst [block_instances] {$inst getName}]
if {$blocks ne {}} {
    lappend stitch -macros $blocks -macro_lengths [scan_chain_lengths $scan_block_summary] -macro_clock clk
}
scan_stitch {*}$stitch
global_connect

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
if {[info exists reset_tree_min_loads]} {
    source flow/lib/reset_tree.tcl
    build_reset_trees
    estimate_parasitics -placement
}
if {[info exists enable_tree_port]} {
    source flow/lib/enable_tree.tcl
    build_enable_tree
    estimate_parasitics -placement
}
set enable_loads [llength [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]]
puts "FLOW place: scan_en drives $enable_loads pins after repair"
repair_timing -setup

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_stage place
save_stage place

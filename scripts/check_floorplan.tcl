# Usage: LEVEL=cal_channel|aegirine_cal [CHECK_DEF=X.def] openroad -exit scripts/check_floorplan.tcl
source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl
set def [setting CHECK_DEF $build_dir/final.def]

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_master.lef
foreach {lef lib} $block_views {
    read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

set passed 0
set failed 0
proc verdict {ok name detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}
proc um {dbu} {
    format %.2f [expr {$dbu / 1e3}]
}
proc inside {inner outer} {
    expr {[$inner xMin] >= [$outer xMin] && [$inner yMin] >= [$outer yMin]
        && [$inner xMax] <= [$outer xMax] && [$inner yMax] <= [$outer yMax]}
}
proc overlap {a b} {
    expr {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin])
        && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])}
}

# SETTINGS
set targets [dict create cal_channel {Metal5 TopMetal1} aegirine_cal {TopMetal2 TopMetal2}]
lassign [dict get $targets $level] signal_target supply_target
lassign $die_size die_width die_height
verdict [expr {[um [$die xMax]] == [format %.2f $die_width] && [um [$die yMax]] == [format %.2f $die_height]}] \
    outline "die [um [$die xMax]] x [um [$die yMax]] um, the setup's outline $die_width x $die_height um"
verdict [expr {$top_signal_layer eq $signal_target && [string match *-$signal_target $signal_layers]}] \
    settings/signal_layers "$signal_layers, target up to $signal_target"

# UTILIZATION
# A floorplan starts at the specification's 62%, within half a point; repairs, the trees and scan
# add some later, up to the ceiling of a placed layout.
set placed_cells 0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } elseif {[$inst isPlaced]} {
        incr placed_cells
    }
}
lassign [utilization] share free_area
set floor 0.615
set ceiling [expr {$placed_cells ? 0.72 : 0.625}]
verdict [expr {$share >= $floor && $share <= $ceiling}] utilization \
    [format "%.1f%% of %.0f um2 (%s, %.1f%% to %.1f%%)" [expr {100 * $share}] $free_area \
        [expr {$placed_cells ? "placed" : "floorplan"}] [expr {100 * $floor}] [expr {100 * $ceiling}]]

# MACROS
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    verdict [inside $box $die] macro/inside/$name "([um [$box xMin]] [um [$box yMin]]) ([um [$box xMax]] [um [$box yMax]])"
    foreach other $macros {
        if {[string compare $name [$other getName]] < 0 && [overlap $box [$other getBBox]]} {
            verdict 0 macro/overlap/$name "overlaps [$other getName]"
        }
    }
}

# SRAMS
# Unturned, and 30 um beyond the pin edge stay inside the core and clear of other macros.
foreach inst [instances_of $sram_master] {
    set name [$inst getName]
    set orient [$inst getOrient]
    verdict [expr {$orient in {R0 MX}}] sram/orientation/$name $orient
    set box [$inst getBBox]
    set reach [expr {round(30.0 * 1e3)}]
    if {$orient in {MX R180}} {
        set keep [odb::Rect x [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]]
    } else {
        set keep [odb::Rect x [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]]
    }
    set clear [inside $keep $core]
    foreach other $macros {
        if {$other ne $inst && [overlap $keep [$other getBBox]]} {
            set clear 0
        }
    }
    verdict $clear sram/pin_channel/$name "30 um beyond the pin edge"
}

# PINS
proc pin_place {name} {
    set bterm [$::block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    list [expr {([$box xMin] + [$box xMax]) / 2e3}] [expr {([$box yMin] + [$box yMax]) / 2e3}] $layer
}
proc edge_of {x y} {
    set die $::die
    set width [expr {[$die xMax] / 1e3}]
    set height [expr {[$die yMax] / 1e3}]
    set gaps [list left $x right [expr {$width - $x}] bottom $y top [expr {$height - $y}]]
    lindex [lsort -stride 2 -index 1 -real $gaps] 0
}
set width [expr {[$die xMax] / 1e3}]
set height [expr {[$die yMax] / 1e3}]
set wrong {}
set supply_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
        continue
    }
    lassign [pin_place $name] x y layer
    set edge [edge_of $x $y]
    set layer_index [[[$block getTech] findLayer $layer] getRoutingLevel]
    set top_index [[[$block getTech] findLayer $signal_target] getRoutingLevel]
    if {$level eq "cal_channel"} {
        # The clock at the northeast corner itself, the spine side's pins within 240 um of it and the
        # arm side's from 60 to 975 um below it (doc/plan.rst, Floorplan)
        set corner_distance [expr {$width - $x + $height - $y}]
        if {$name eq "clk"} {
            set ok [expr {$corner_distance <= 20.0}]
        } elseif {$edge eq "top"} {
            set ok [expr {$width - $x <= 240.0}]
        } elseif {$edge eq "right"} {
            set ok [expr {$height - $y >= 60.0 && $height - $y <= 975.0}]
        } else {
            set ok 0
        }
    } else {
        set ok 0
        foreach {pattern target} {
            core_clk southwest scan_clk southwest hclk southwest seq_clk southwest
            adc_* left dds_* right seq_* top h* top
            core_rst_n southwest test_mode bottom scan_* bottom
        } {
            if {[string match $pattern $name]} {
                if {$target eq "southwest"} {
                    set ok [expr {$x + $y <= 60.0}]
                } else {
                    set ok [expr {$edge eq $target}]
                }
                break
            }
        }
    }
    if {!$ok || $layer_index > $top_index} {
        lappend wrong "$name ($edge, $layer, [format %.1f $x] [format %.1f $y])"
    }
}
verdict [expr {[llength $wrong] == 0}] pins/sides "[llength $wrong] misplaced [lrange $wrong 0 4]"
set supply_layers [lsort -unique $supply_layers]
verdict [expr {$supply_layers eq $supply_target}] pins/supply "on $supply_layers, target $supply_target"

# CHANNEL ORIENTATIONS
if {$level eq "aegirine_cal"} {
    foreach {name orient} {u_ch0 R0 u_ch1 MX u_ch2 R180 u_ch3 MY} {
        set found {}
        foreach inst $macros {
            if {[regexp "${name}\$" [$inst getName]]} {
                set found [$inst getOrient]
            }
        }
        verdict [expr {$found eq $orient}] channel/orientation/$name "$found, target $orient"
    }
}

# GRID LAYERS
set top_grid_level 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set top_grid_level [expr {max($top_grid_level, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
}
set top_grid [[[$block getTech] findRoutingLayer $top_grid_level] getName]
verdict [expr {$top_grid eq $supply_target}] grid/top_layer "grid up to $top_grid, target $supply_target"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]

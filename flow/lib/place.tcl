source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl

read_platform slow
read_db $build_dir/floorplan.odb
read_constraints $sdc
set_level_layers
set_dont_use $dont_use_cells

# SRAM READ FLOPS
# The wrappers register the read data at the macro pins with nothing between. Each flop is held
# beside its pin, in the channel that the pin edge faces, until legalization: left free, timing-driven
# placement buffers the macro output where the flop drifts away.
set read_flops {}
foreach sram [instances_of $sram_master] {
    set outline [$sram getBBox]
    set pins_up [expr {[$sram getOrient] in {MX R180}}]
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
            continue
        }
        set pin [$iterm getBBox]
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set flop [$load getInst]
            set master [$flop getMaster]
            set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
            if {$pins_up} {
                set y [expr {[$outline yMax] + 1000}]
            } else {
                set y [expr {[$outline yMin] - [$master getHeight] - 1000}]
            }
            $flop setLocation $x $y
            $flop setPlacementStatus FIRM
            lappend read_flops $flop
        }
    }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
foreach flop $read_flops {
    $flop setPlacementStatus PLACED
}

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_stage place
save_stage place

source flow/lib/common.tcl
source flow/aegirine_cal/setup.tcl
source flow/lib/pdn.tcl
source flow/lib/scan.tcl

read_platform slow
read_verilog $netlist
link_design $level

# SCAN FLOPS
scan_swap_flops -scan_en scan_en
read_constraints $sdc

# OUTLINE
# Fixed numbers, which chip integration plans with, sized by release 1.3 at 62% of the cross (the
# plan's Size and outline section, scripts/size_outline.py): four channels 2x2 around a cross of two
# arms, over a strip along the south edge for the clock trunk. The arms take what the channels leave.
lassign $die_size die_width die_height
set channels [instances_of $block_master]
set channel_width [expr {[[[lindex $channels 0] getMaster] getWidth] / 1e3}]
set channel_height [expr {[[[lindex $channels 0] getMaster] getHeight] / 1e3}]
set arm_width [expr {$die_width - 2 * $channel_width}]
set arm_height [expr {$die_height - $south_strip - 2 * $channel_height}]
if {abs($arm_width - [snap $arm_width 0.48]) > 1e-6 || abs($arm_height - [snap $arm_height 3.78]) > 1e-6} {
    error "channel of $channel_width x $channel_height um leaves arms off the site grid"
}
set spine_bottom [expr {$south_strip + $channel_height}]
set spine_top [expr {$spine_bottom + $arm_height}]
set arm_left $channel_width
set arm_right [expr {$channel_width + $arm_width}]
lassign [design_areas] cell_area sram_area
set cross_area [expr {$arm_width * ($die_height - $south_strip) + 2 * $channel_width * $arm_height}]
puts [format "FLOW floorplan: cells %.0f um2, SRAMs %.0f um2, channel %.2f x %.2f um, arms %.2f and %.2f um, die %.2f x %.2f um, %.1f%% of the cross" \
    $cell_area $sram_area $channel_width $channel_height $arm_width $arm_height $die_width $die_height \
    [expr {100 * ($cell_area + $sram_area) / $cross_area}]]
lassign $core_margin margin_y margin_x
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
make_level_tracks
set_level_layers

# CHANNELS
# Each channel is drawn as the southwest one; mirrored copies bring pins and clock to the centre.
# They stand on the die's corners, past the core margin, where place_macro refuses them.
foreach inst $channels {
    if {![regexp {u_ch([0-3])$} [$inst getName] -> index]} {
        error "channel instance [$inst getName] is not one of u_ch0 to u_ch3"
    }
    switch $index {
        0 {set place [list 0 $south_strip R0]}
        1 {set place [list 0 $spine_top MX]}
        2 {set place [list $arm_right $spine_top R180]}
        3 {set place [list $arm_right $south_strip MY]}
    }
    lassign $place x y orientation
    $inst setOrient $orientation
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
}

# CAPTURE SRAMS
# Two in each stretch of the spine, in name order from west to east, on its south side with the
# pins up, out at the ends. The stretch beside each inner corner holds the dispatcher's words.
set srams [instances_of $sram_master]
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / 1e3}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / 1e3}]
if {$arm_height - $sram_height < $sram_channel} {
    error "spine of $arm_height um leaves less than $sram_channel um at the capture SRAM pins"
}
set west_edge [expr {$arm_left - $channel_pin_clearance}]
set east_edge [expr {$arm_right + $channel_pin_clearance}]
set sites {}
lappend sites [snap [expr {$west_edge - 2 * $sram_width}] 0.48]
lappend sites [snap [expr {$west_edge - $sram_width}] 0.48]
lappend sites [snap $east_edge 0.48]
lappend sites [snap [expr {$east_edge + $sram_width}] 0.48]
if {[lindex $sites 0] < 0 || [lindex $sites 3] + $sram_width > $die_width} {
    error "capture SRAMs do not fit in the spine beside the channel pins"
}
foreach inst $srams x $sites {
    place_macro -macro_name [$inst getName] -location [list $x $spine_bottom] -orientation MX -exact
    $inst setPlacementStatus FIRM
}
cut_rows

# CLOCK STRIP
# Logic stays out of the south strip in global placement; the trunk's buffers take it later.
create_blockage -region [list 0 0 $die_width $south_strip] -soft

# INNER CORNERS
# Each channel's north and east pins meet at its inner corner, where its bank's configuration wires
# turn into the east pins and the envelope and table wires leave the north ones. Logic there is kept
# thin, so that both turns find tracks.
foreach x [list $arm_left $arm_right] {
    foreach y [list $spine_bottom $spine_top] {
        set inward [expr {$x == $arm_left ? $corner_size : -$corner_size}]
        set outward [expr {$y == $spine_top ? -$corner_size : $corner_size}]
        set arm_side [list $x [expr {$y - $corner_size}] [expr {$x + $inward}] [expr {$y + $corner_size}]]
        set spine_side [list [expr {$x - $inward}] $y $x [expr {$y + $outward}]]
        foreach box [list $arm_side $spine_side] {
            lassign $box x0 y0 x1 y1
            create_blockage -region [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]] -max_density $corner_density
        }
    }
}

# CENTRE
# The regional clock gates, the registers that drive their enables and the registers whose loads
# spread over the whole cross (frame count, core reset release, commit apply) stay in a small box at
# the centre of the cross. Left at the southwest corner, the reset release and apply registers drew
# the configuration banks of the north arm down into the south one. A region is closed to other cells: drawn over the whole
# centre, it left the dispatcher, which feeds the envelope pins at the four inner corners, spread
# along the spine, where its wires overflowed.
set block [ord::get_db_block]
set centre_x [expr {($arm_left + $arm_right) / 2}]
set centre_y [expr {($spine_bottom + $spine_top) / 2}]
set centre [odb::dbRegion_create $block centre]
odb::dbBox_create $centre [ord::microns_to_dbu [expr {$centre_x - $centre_size / 2}]] \
    [ord::microns_to_dbu [expr {$centre_y - $centre_size / 2}]] \
    [ord::microns_to_dbu [expr {$centre_x + $centre_size / 2}]] \
    [ord::microns_to_dbu [expr {$centre_y + $centre_size / 2}]]
set centre_group [odb::dbGroup_create $centre centre]
foreach gate [regional_gates] {
    $centre_group addInst $gate
    set enable [[$gate findITerm GATE] getNet]
    foreach iterm [$enable getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            $centre_group addInst [$iterm getInst]
        }
    }
}
foreach inst [$block getInsts] {
    foreach pattern $centre_patterns {
        if {[string match $pattern [$inst getName]]} {
            $centre_group addInst $inst
        }
    }
}
puts "FLOW floorplan: [llength [$centre_group getInsts]] instances kept in the centre"

# GUIDE REGIONS
# The dispatcher's held words and envelope registers take one box for each channel, in the half of
# the spine beside its envelope pins. Left free, they spread along the capture SRAMs, where their
# wires filled the strip above them.
set registers [registers_named u_dispatcher.held_]
foreach channel [block_instances] {
    foreach iterm [$channel getITerms] {
        set net [$iterm getNet]
        if {[string match env_* [[$iterm getMTerm] getName]] && [$net getFirstOutput] ne "NULL"} {
            set driver [[$net getFirstOutput] getInst]
            if {[[$driver getMaster] isSequential] && [$driver getGroup] eq "NULL"} {
                lappend registers $driver
            }
        }
    }
}
set members [fanin_logic $registers]
set half_spine [expr {$arm_height / 2}]
set width [expr {[cells_area $members] / (4 * $guide_fill * $half_spine)}]
set boxes {}
foreach channel [block_instances] {
    set pin [[$channel findITerm env_valid] getBBox]
    if {[ord::dbu_to_microns [$pin xMin]] < $arm_left} {
        set x0 [expr {$arm_left - $width}]
    } else {
        set x0 $arm_right
    }
    if {[ord::dbu_to_microns [$pin yMin]] > $centre_y} {
        set y0 [expr {$spine_top - $half_spine}]
    } else {
        set y0 $spine_bottom
    }
    lappend boxes [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $half_spine}]]
}
guide_region dispatcher $boxes $members

# The FIFO, with its head register and read mux, fills the top of the north arm.
set members [fanin_logic [registers_named u_seq_fifo.]]
set core_top [expr {$die_height - $margin_y}]
set depth [expr {[cells_area $members] / ($guide_fill * $arm_width)}]
guide_region fifo [list [list $arm_left [expr {$core_top - $depth}] $arm_right $core_top]] $members

# PINS
# ADC and DDS pins enter the spine above the capture SRAMs, which may reach the ends.
set pin_band_bottom [expr {$spine_bottom + $sram_height}]
# Every clock port is at the southwest corner, so that in shift mode the scan clock reaches each
# root mux there and the trees behind them can be held in step with the core trunk.
set edges [list \
    {core_clk scan_clk hclk seq_clk core_rst_n} bottom:0-[expr {2 * $south_strip}] \
    {adc_*} left:$pin_band_bottom-$spine_top \
    {dds_*} right:$pin_band_bottom-$spine_top \
    {seq_* h*} top:$arm_left-$arm_right \
    {test_mode scan_*} bottom:$arm_left-$arm_right]
set placed {}
foreach {patterns region} $edges {
    set names {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $placed} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                lappend placed $name
                break
            }
        }
    }
    set_io_pin_constraint -pin_names $names -region $region
}
set loose [lmap port [get_ports *] {
    if {[get_full_name $port] in $placed} continue
    get_full_name $port
}]
if {[llength $loose]} {
    error "ports without an edge: $loose"
}
# A release after the first keeps its pins where the first release put them (frozen_pins, generated
# from that layout), so that the block drops into the chip floorplan unchanged; the constraints above
# then only check that every port has an edge.
if {[info exists frozen_pins]} {
    source $frozen_pins
} else {
    place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -corner_avoidance 0
}

# POWER GRID
# TopMetal2 straps cross the channels' TopMetal1 supply pins, which a macro grid joins with
# vias alone.
connect_supplies
core_grid $supply_pin_layer $supply_strap_pitch $supply_strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
sram_grid
define_pdn_grid -macro -name channel -cells $block_master -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid channel -layers {TopMetal1 TopMetal2}
pdngen

# STRIP ENTRIES
# Every TopMetal1 strap reaches the rails below it through a stack of vias from Metal1 to TopMetal1,
# one at each rail of its supply, every 7.56 um. In the strips over the capture SRAMs each stack
# takes Metal3 and Metal5 tracks from its gcell column, and where a strip meets the centre, all the
# DDS words (east) or ADC samples (west), the far SRAM's capture nets and the residual words enter it
# together and it has no tracks to spare: the gcells over capacity in runs 25 and 26 stood in the
# columns of the straps at x 1529.4 and 1605.0 um (doc/plan.rst, East arm wiring), and with the
# channels' arm pins spread (run 32) the west strip's went over in the column of the strap at
# x 773.4 um at density 0.45. The rails there take no stacks from the straps over each strip's first
# strip_entry_length um from its inner end; they draw from the straps on either side.
set entry_boxes [list \
    [list [lindex $sites 2] [expr {[lindex $sites 2] + $strip_entry_length}]] \
    [list [expr {[lindex $sites 1] + $sram_width - $strip_entry_length}] [expr {[lindex $sites 1] + $sram_width}]]]
set entry_y0 [ord::microns_to_dbu [expr {$spine_bottom + $sram_height}]]
set entry_y1 [ord::microns_to_dbu $spine_top]
foreach entry $entry_boxes {
    set entry_x0 [ord::microns_to_dbu [lindex $entry 0]]
    set entry_x1 [ord::microns_to_dbu [lindex $entry 1]]
    set entry_stacks 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$x < $entry_x0 || $x > $entry_x1 || $y < $entry_y0 || $y > $entry_y1} {
                    continue
                }
                # the stack's vias up to TopVia1, and the pads that the grid draws between them
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set layer [[$via getBottomLayer] getName]
                } else {
                    set layer [[$box getTechLayer] getName]
                    if {$layer eq "Metal1"} {
                        continue
                    }
                }
                if {$layer in {Metal1 Metal2 Metal3 Metal4 Metal5}} {
                    odb::dbSBox_destroy $box
                    incr entry_stacks
                }
            }
        }
    }
    if {$entry_stacks == 0} {
        error "no rail stacks found at the strip entry [lindex $entry 0] to [lindex $entry 1] um"
    }
    puts "FLOW floorplan: $entry_stacks vias and pads of rail stacks left out at the strip entry [lindex $entry 0] to [lindex $entry 1] um"
}

save_stage floorplan

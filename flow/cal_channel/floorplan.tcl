source flow/lib/common.tcl
source flow/cal_channel/setup.tcl
source flow/lib/pdn.tcl
source flow/lib/scan.tcl

read_platform slow
read_verilog $netlist
link_design $level

# SCAN FLOPS
scan_swap_flops -scan_en scan_en
read_constraints $sdc

# OUTLINE
# Fixed numbers, which chip integration plans with: release 1.3 sized them at 62% of the core from
# the netlist of release 1.2 (the plan's Size and outline section, scripts/size_outline.py)
lassign $die_size die_width die_height
lassign $core_margin margin_y margin_x
set core_right [expr {$die_width - $margin_x}]
set core_top [expr {$die_height - $margin_y}]
lassign [design_areas] cell_area sram_area
set core_area [expr {($core_right - $margin_x) * ($core_top - $margin_y)}]
puts [format "FLOW floorplan: cells %.0f um2, SRAMs %.0f um2, die %.2f x %.2f um, %.1f%% of the core" \
    $cell_area $sram_area $die_width $die_height [expr {100 * ($cell_area + $sram_area) / $core_area}]]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y $core_right $core_top]
make_level_tracks
set_level_layers

# SRAM COLUMN
# Drawn as the southwest channel: the tables stand along the west edge in pairs, the lower one
# mirrored so that both pin edges face one channel that opens east to the logic. A soft blockage
# keeps other logic out of that channel while the read data flops are put there by hand.
set srams [instances_of $sram_master]
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / 1e3}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / 1e3}]
set y $margin_y
set index 0
foreach inst $srams {
    if {$index % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list $margin_x $y] -orientation MX -exact
        set channel_bottom [expr {$y + $sram_height}]
        set y [expr {$margin_y + [snap [expr {$channel_bottom + $sram_channel - $margin_y}] 3.78]}]
        create_blockage -region [list $margin_x $channel_bottom [expr {$margin_x + $sram_width}] $y] -soft
    } else {
        place_macro -macro_name [$inst getName] -location [list $margin_x $y] -orientation R0 -exact
        set y [expr {$margin_y + [snap [expr {$y + $sram_height - $margin_y}] 3.78]}]
    }
    $inst setPlacementStatus FIRM
    incr index
}
cut_rows

# The column's east edge carries the table wires between the two pin channels and into each mouth,
# on the only vertical layers that the SRAMs leave there, so the logic along it is kept thin.
set column_right [expr {$margin_x + $sram_width}]
create_blockage -region [list $column_right $margin_y [expr {$column_right + $edge_width}] $y] \
    -max_density $edge_density

# TABLE PORTS
# The table ports' registers and the logic that feeds them take a box beside the column's thin
# edge, between the SRAM pins and the logic that reads the tables. Left free once the reference
# delay lost its hold muxes, they drifted north of the column and the table read wires ran round
# the SRAMs' far side, 1.7 mm each.
set registers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^g_tone\\?\[[0-9]+\\?\]\.u_table_port\.} [$inst getName]]} {
        lappend registers $inst
    }
}
set members [fanin_logic $registers]
set table_left [expr {$column_right + $edge_width}]
set table_width [expr {[cells_area $members] / ($guide_fill * ($y - $margin_y))}]
guide_region table_ports [list [list $table_left $margin_y [expr {$table_left + $table_width}] $y]] $members

# PINS
# Interface pins on the two sides that face the arms, near the northeast corner, and the clock
# at the corner itself; mirrored copies at the top bring them to their own inner corners.
# Samples, words, residuals and table access face the spine, configuration the arm. Table access
# comes from the top's centre, and on the arm side its wires crossed the foot of the arm, which the
# configuration banks, the AHB slave and the FIFO already fill.
set north_ports {}
set east_ports {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} {
        continue
    }
    if {[regexp {^(adc_sample|env_|dds_|res_|tbl_)} $name]} {
        lappend north_ports $name
    } else {
        lappend east_ports $name
    }
}
set_io_pin_constraint -pin_names clk \
    -region top:[expr {$die_width - $clock_pin_reach}]-$die_width
set_io_pin_constraint -pin_names $north_ports \
    -region top:[expr {$die_width - $north_pin_reach}]-[expr {$die_width - $clock_pin_reach}]

# The arm side is shared out in stretches, from the corner down, one for each pattern of
# east_pin_order in turn, each as long as its share of the pins; a bus keeps its bits in order
# within its stretch. The top's registers of one configuration word, which share their write and
# read wiring, can then stand together beside their pins.
set top [expr {$die_height - $east_pin_start}]
set pitch [expr {($east_pin_reach - $east_pin_start) / [llength $east_ports]}]
set left $east_ports
foreach pattern $east_pin_order {
    set names [lsearch -all -inline -glob $left $pattern]
    set left [lsearch -all -inline -not -glob $left $pattern]
    if {$names eq {}} {
        continue
    }
    set bottom [expr {$top - $pitch * [llength $names]}]
    set_io_pin_constraint -pin_names $names -region right:$bottom-$top
    set buses [dict create]
    foreach name $names {
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
            dict lappend buses $bus [list $bit $name]
        }
    }
    dict for {bus bits} $buses {
        set_io_pin_constraint -group -order -pin_names [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
    }
    set top $bottom
}
if {$left ne {}} {
    error "east ports in no stretch: $left"
}

# A release after the first keeps its pins where the first release put them (frozen_pins, generated
# from that layout), so that the block drops into the chip floorplan unchanged; the constraints above
# then only check that every port has an edge.
if {[info exists frozen_pins]} {
    source $frozen_pins
} else {
    place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -corner_avoidance 0 \
        -min_distance 3 -min_distance_in_tracks
}

# POWER GRID
connect_supplies
core_grid $supply_pin_layer $supply_strap_pitch $supply_strap_offset
sram_grid
pdngen

save_stage floorplan

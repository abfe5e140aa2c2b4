source flow/lib/common.tcl
source flow/aegirine_cal/setup.tcl

# REPAIR
# Setup and hold are repaired to a small margin on the routed wires. No scan lockup latch borrows:
# flat timing gives each at least 0.775 ns of setup slack onward (run 10), so the margin has no
# latch to leave alone.
set eco_stage eco
set eco_input route
set eco_sdc $sdc
set eco_setup_margin 0.02
set eco_hold_margin 0.02
# BLOCK PIN BUFFERS
# A block input whose net runs far on the top side breaks the antenna rule at the block's pin even
# with the diode beside it, since the abstract's pin counts the top's whole wire on its layer. Each
# pin listed gets a buffer beside it, which leaves the pin a short net of its own. Run 15's sign-off
# found u_ch3/cfg_frequency[43] at a ratio of 257.84 on Metal3 (limit 200): its net also carries the
# scan chain from bank 3 to bank 0 across the south stretch.
set eco_block_pin_buffers {u_ch3/cfg_frequency[43]}
set eco_block_pin_buffer sg13g2_buf_2

proc buffer_block_pins {pins master} {
    set block [ord::get_db_block]
    set count 0
    foreach pin $pins {
        lassign [split $pin /] name port
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [set iterm [$inst findITerm $port]] eq "NULL"} {
            error "buffer_block_pins: no pin $pin"
        }
        set net [$iterm getNet]
        set box [$iterm getBBox]
        set outline [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        # Beside the pin, just outside the block's nearest edge
        set gaps [list \
            [list [expr {$x - [$outline xMin]}] [expr {[$outline xMin] - 4000}] $y] \
            [list [expr {[$outline xMax] - $x}] [expr {[$outline xMax] + 2000}] $y] \
            [list [expr {$y - [$outline yMin]}] $x [expr {[$outline yMin] - 8000}]] \
            [list [expr {[$outline yMax] - $y}] $x [expr {[$outline yMax] + 2000}]]]
        lassign [lrange [lindex [lsort -integer -index 0 $gaps] 0] 1 2] bx by
        regsub -all {[^A-Za-z0-9]+} $pin _ tag
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] pin_buffer_$tag]
        set output [odb::dbNet_create $block pin_buffer_${tag}_out]
        $iterm disconnect
        $iterm connect $output
        [$buffer getFirstInput] connect $net
        [$buffer getFirstOutput] connect $output
        $buffer setLocation $bx $by
        $buffer setPlacementStatus PLACED
        incr count
    }
    global_connect
    puts "FLOW eco: $count buffers at block pins"
}

# INPUT PORT HOLD
# The port budgets count from the mean clock arrival at the registers. Timed alone, the top sees only
# its own registers, which the tree brings later than the channels'; flat timing of the whole block
# counts the channels' registers too, so its inputs arrive earlier against the same clocks: the ADC
# inputs read +0.089 ns of hold at the fast corner here and +0.035 ns flat (run 16). The inputs are
# held to the margin with their early arrival brought forward by that gap, and the cells added for
# it are kept from the power recovery, which times the top alone.
proc repair_port_hold {} {
    global port_hold_inputs port_hold_offset port_hold_margin
    set block [ord::get_db_block]
    set cells [$block getInsts]
    foreach {reference ports} $port_hold_inputs {
        if {![info exists ::$reference]} {
            error "repair_port_hold: the constraints set no $reference"
        }
        set_input_delay {*}[set ::$reference] -min [expr {-$port_hold_offset}] [get_ports $ports]
    }
    repair_timing -hold -hold_margin $port_hold_margin {*}[setting REPAIR_HOLD_OPTIONS {}]
    foreach {reference ports} $port_hold_inputs {
        set_input_delay {*}[set ::$reference] -min 0.0 [get_ports $ports]
    }
    set added 0
    foreach inst [$block getInsts] {
        if {$inst ni $cells} {
            $inst setDoNotTouch 1
            incr added
        }
    }
    puts "FLOW eco: $added cells for input port hold"
}

proc eco_repair {} {
    global eco_setup_margin eco_hold_margin eco_block_pin_buffers eco_block_pin_buffer
    buffer_block_pins $eco_block_pin_buffers $eco_block_pin_buffer
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    repair_port_hold
}

source flow/lib/eco.tcl

source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl

# POWER RECOVERY
# The last round on the routed layout, with the functional constraints: the repair's power recovery
# sizes cells down on paths with slack, as far as the setup margin allows, and takes its whole change
# back if it leaves the worst slack under that margin; hold is then mended where it misses its
# margin (REPAIR_HOLD_OPTIONS, from the tools' settings, keeps the repair from padding ends that meet
# it). Only the changed cells' nets are routed again. The margins are each level's
# (recover_setup_margin, recover_hold_margin in its setup). The cells that the shift and capture
# rounds added are kept out of it, and so are the cells behind the ports that test mode
# times more tightly than the functional mode (recover_kept_ports): in test mode the resets run from
# their ports straight to the registers' reset pins within one core period, and a first recovery
# that sized those cells down on functional slack broke that bound by up to 1.67 ns (run 15).
set eco_stage recover
set eco_input eco_capture
set eco_sdc $sdc
proc eco_repair {} {
    global recover_setup_margin recover_hold_margin recover_kept_ports
    set kept {}
    foreach inst [cells_behind_ports $recover_kept_ports] {
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend kept $inst
        }
    }
    puts "FLOW recover: [llength $kept] cells behind [join $recover_kept_ports {, }] kept as they are"
    repair_timing -recover_power 100 -setup_margin $recover_setup_margin
    repair_timing -hold -hold_margin $recover_hold_margin {*}[setting REPAIR_HOLD_OPTIONS {}]
    foreach inst $kept {
        $inst setDoNotTouch 0
    }
}

source flow/lib/eco.tcl

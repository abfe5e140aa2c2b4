# SUPPLY NETS
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS
}

# STANDARD CELL RAILS AND TOPMETAL1 STRAPS
# Each rail meets a strap through a via stack of two cut columns. A rail carries microamps there, and
# a stack as wide as the strap took about five vertical tracks on each of Metal2 and Metal4 along
# every strap.
proc core_grid {pin_layer strap_pitch strap_offset} {
    define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer
    add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
    add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $strap_pitch -offset $strap_offset
    add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
}

# SRAM GRID
# The SRAM supplies are upright Metal4 bars, so only horizontal Metal5 straps can join them.
# A pitch of 12.6 um puts three VDD straps over the 38.8 um periphery part of the VDD! bars.
proc sram_grid {} {
    define_pdn_grid -macro -name sram -cells $::sram_master -halo {0 0 0 0} -grid_over_boundary
    add_pdn_stripe -grid sram -layer Metal5 -width 2.4 -pitch 12.6 -offset 3.0
    add_pdn_connect -grid sram -layers {Metal4 Metal5}
    add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
}

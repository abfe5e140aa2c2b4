set level aegirine_cal
set build_dir build/$level
set netlist [setting NETLIST build/$level/synth/$level.v]
set sdc [setting SDC constraints/$level.func.sdc]
set block_views {build/cal_channel/views/cal_channel.lef build/cal_channel/views/cal_channel_CORNER.lib}
set block_master cal_channel

# FLOORPLAN
set utilization 0.62
set core_margin {3.78 3.84}                  ;# y, x: keeps the rails off the die edge, rows in step with the channels
set south_strip 22.68                        ;# room for the clock trunk's first leg, six rows
set sram_channel 30.24                       ;# capture SRAM pin edge to the spine's far side, at least
set channel_pin_clearance 160.0              ;# spine length beside each channel's inner corner kept free of SRAMs
set centre_masters {sg13g2_slgcp_1}          ;# regional clock gates; their enable registers follow them
set centre_patterns {u_clock_control.frame_count*}

# LAYERS
# The top is wires more than cells: the channel's heavier layer adjustments left it 23,000
# tracks over at global route, these about 1,100.
set signal_layers Metal2-TopMetal2
set top_signal_layer TopMetal2
set supply_pin_layer TopMetal2
set layer_adjustments {Metal2 0.15 Metal3 0.15 Metal4 0.1 Metal5 0.1 TopMetal1 0.1 TopMetal2 0.1}

# PLACEMENT
set place_density 0.70

set level cal_channel
set build_dir build/$level
set netlist [setting NETLIST build/$level/synth/$level.v]
set sdc [setting SDC constraints/$level.func.sdc]
set block_views {}

# FLOORPLAN
set utilization 0.62
set core_margin {7.56 7.68}                  ;# y, x: two rows and sixteen sites
set sram_channel 60.48                       ;# between facing pin edges, 16 rows
set north_pin_reach 150.0                    ;# clear of the top's capture SRAMs beside the spine
set east_pin_reach 600.0                     ;# 340 pins at three tracks; packed closer, the top's arm overflowed
set clock_pin_reach 12.0

# LAYERS
set signal_layers Metal2-Metal5
set top_signal_layer Metal5
set supply_pin_layer TopMetal1
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# PLACEMENT
set place_density 0.70

set level cal_channel
set build_dir build/$level
set netlist [setting NETLIST build/$level/synth/$level.v]
set sdc [setting SDC constraints/$level.func.sdc]
set shift_sdc constraints/$level.shift.sdc
set capture_sdc constraints/$level.capture.sdc
set block_views {}

# FLOORPLAN
set die_size {1081.92 1035.72}               ;# release 1.3: 62% at the floorplan (scripts/size_outline.py)
set core_margin {7.56 7.68}                  ;# y, x: two rows and sixteen sites
set sram_channel 68.04                       ;# between facing pin edges, 18 rows
set edge_width 28.8                          ;# beside the SRAM column's east edge
set edge_density 25                          ;# percent
set north_pin_reach 240.0                    ;# clear of the top's capture SRAMs beside the spine
set east_pin_reach 975.0                     ;# 257 pins over the whole side: at 600 um the two configuration banks of a top arm
                                             ;# outgrew the room beside their pins and the shadow words below them crossed the
                                             ;# pins' foot, 15 Metal4 edges over at the top's global route (runs 30 and 32)
set clock_pin_reach 12.0
set east_pin_start 60.0                      ;# from the inner corner, clear of the foot of the top's arm
set east_pin_order {stat_* rst_n cfg_loop_delay* cfg_lms_enable* cfg_gain_step* cfg_phase_step* cfg_scale* cfg_frequency* scan_*}

# PINS
# Release 1.2's pins, each at its distance from the inner corner on the outline of release 1.3, and
# from release 1.8 the east pins spread from 600 to east_pin_reach um (scripts/pin_move.py)
set frozen_pins flow/$level/pins.tcl

# LAYERS
set signal_layers Metal2-Metal5
set top_signal_layer Metal5
set supply_pin_layer TopMetal1
set supply_strap_pitch 75.6
set supply_strap_offset 33.6                 ;# the strap nearest the SRAM column lies over the SRAMs' edge, not beside it
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# PLACEMENT
set place_density 0.70
set place_routability 1                      ;# cells swell where global routes crowd, as at the top: with power priced (below), the
set place_routability_target 0.85            ;# final global route left one gcell of the table read data one track over (run 26)
set guide_fill 0.5                           ;# cell area over box area, for the table ports' box; 0.55 left one track over with release 1.1's pins (run 15)
set guide_regions {table_ports}              ;# dropped after global placement

# SCAN
set scan_chains 8
set scan_synchronizer {*stage1*}

# RESET TREES
# The reset pin, and each driver with this many asynchronous reset pins behind it, get balanced trees
# (flow/lib/reset_tree.tcl), as at the top. Until release 1.4 the load repair strung the pin's net
# as chains, up to 15 buffers and 3.2 ns deep, and the core reset met test mode's one core period
# across the hierarchy by +0.075 ns; on the first layouts with the scan-enable tree it missed it by
# 0.426 ns (flat shift timing, run 25). The smallest buffer serves the registers: with sg13g2_buf_2
# or sg13g2_buf_4 there, the tree's leaf buffers pushed the multiplier logic apart and func setup
# fell to +0.100 and +0.124 ns in the flow (run 25).
set reset_tree_ports {rst_n}
set reset_tree_min_loads 64
set reset_tree_fanout 8
set reset_tree_buffers {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_tree_spacing 300.0

# SCAN-ENABLE TREE (flow/lib/enable_tree.tcl)
# Built from the placed endpoints at a fanout of 8, Liberty's limit; one repeater from the pin on
# the east edge to the root near the middle of the registers
set enable_tree_port scan_en
set enable_tree_fanout 8
set enable_tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set enable_tree_spacing 300.0
set enable_arrival_limit 4.0                  ;# ns from the pin to the latest endpoint at the slow corner, of the block's 6.0

# TIMING CORNERS
# Hold is repaired at both ends of the range
set timing_corners {slow fast}

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree's leaves too
set cts_cluster_size 8
set cts_max_skew 0.15

# REPAIR
# Hold into the SRAMs needs this margin to stand after routing
set hold_margin 0.1

# POWER
# Placement, the clock tree and the repairs weigh power against area, the registers' clock pins
# priced by their clock (common.tcl, price_power). The reset and scan-enable trees, built among the
# registers, had split the clock tree's leaves: 822 clock buffers, 6.42 mW of 35.14 mW in the
# sustained workload at sign-off (run 25; release 1.4: 761 buffers, 5.92 mW of 34.56 mW). Priced, and
# with routability-driven placement (above), the tree has 768 buffers and the channel draws 34.76 mW
# (run 26)
set power_priced 1

# ROUTING
set antenna_margin 10
set routed_hold_margin 0.05
set routed_setup_margin 0.1

# ROUNDS ON THE ROUTED LAYOUT
# Shift-mode hold is repaired on the routed wires to 20 ps above the hold bar of +0.039 ns, and
# shift-mode setup and the power recovery keep 50 ps above the setup bar of +0.20 ns on the flow's
# own extraction.
set shift_hold_margin 0.06
set shift_setup_margin 0.25
set capture_hold_margin 0.06                 ;# as in shift mode
set capture_setup_margin 0.25
set recover_setup_margin 0.25
set recover_hold_margin 0.02
set recover_kept_ports {}                    ;# shift mode bounds no port more tightly

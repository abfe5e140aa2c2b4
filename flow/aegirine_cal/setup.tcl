set level aegirine_cal
set build_dir [setting STAGE_DIR build/$level]     ;# another folder for the route-density runs (flow/densities.mk)
set netlist [setting NETLIST build/$level/synth/$level.v]
set sdc [setting SDC constraints/$level.func.sdc]
set shift_sdc constraints/$level.shift.sdc
set capture_sdc constraints/$level.capture.sdc
set block_views {build/cal_channel/views/cal_channel.lef build/cal_channel/views/cal_channel_CORNER.lib}
set block_master cal_channel

# FLOORPLAN
set die_size {2355.84 2286.90}               ;# release 1.3: 62% of the cross at the floorplan (scripts/size_outline.py)
set core_margin {3.78 3.84}                  ;# y, x: keeps the rails off the die edge, rows in step with the channels
set south_strip 26.46                        ;# room for the clock trunk's first leg, seven rows: with six, the capture
                                             ;# SRAMs' pin edge stood 3.58 um into a 7.2 um gcell of the router, whose
                                             ;# pin gcells then went over capacity (run 20); with seven, 0.16 um
set sram_channel 30.24                       ;# capture SRAM pin edge to the spine's far side, at least
set channel_pin_clearance 244.0              ;# spine length beside each channel's inner corner kept free of SRAMs; the SRAMs then reach the ends
set centre_patterns {u_clock_control.frame_count* u_clock_control.frame_serial* u_clock_control.u_core_rst_sync.* u_clock_control.u_host_up_sync.* u_commit.apply_pulse*}
set centre_size 45.36                        ;# side of the box that holds them, twelve rows
set corner_size 28.8                         ;# thin logic beside each channel's inner corner
set corner_density 50                        ;# percent
set guide_fill 0.72                          ;# cell area over box area, for the dispatcher and FIFO boxes

# PINS
# Release 1.2's pins, each band moved onto the same band of the outline of release 1.3, in order
# (scripts/pin_move.py)
set frozen_pins flow/$level/pins.tcl

# LAYERS
# The top is wires more than cells: the channel's heavier layer adjustments left it 23,000
# tracks over at global route, these about 1,100.
set signal_layers Metal2-TopMetal2
set top_signal_layer TopMetal2
set supply_pin_layer TopMetal2
# TopMetal1 and TopMetal2 hold 3.2 and 1.8 tracks in a 7.2 um gcell, which an adjustment of 10%
# rounded down to 2 and 1: with none, the strip over the east capture SRAMs has 14 TopMetal2 tracks
# instead of 5, and the SRAMs 3 TopMetal1 tracks a gcell to reach it (doc/plan.rst, East arm wiring).
# They carry no pins and few wires.
set layer_adjustments {Metal2 0.15 Metal3 0.15 Metal4 0.1 Metal5 0.1 TopMetal1 0 TopMetal2 0}
set supply_strap_pitch 151.2                 ;# TopMetal1, one strap of each supply across the vertical arm
set supply_strap_offset 13.6
set strip_entry_length 122.0                 ;# from the east SRAMs' west end, rails without stacks from the TopMetal1 straps
                                             ;# above them: the two straps there (x 1529.4 and 1605.0 um) took the Metal3 and
                                             ;# Metal5 tracks that the strip's entry lacked (flow/aegirine_cal/floorplan.tcl)

# PLACEMENT
set place_density [setting PLACE_DENSITY 0.55] ;# of the cells that global placement spreads outside the guide boxes, for
                                             ;# timing: with the east arm planned for its wires (release 1.6) the final global
                                             ;# route closes at 0.45 and 0.55 (0.50 and 0.60 leave 5 and 4 Metal4 edges over in
                                             ;# the vertical arms, run 28); the routed layout reads setup +0.297 ns at 0.55
                                             ;# against +0.108 ns at 0.45 before the rounds on it (+0.290 and +0.285 ns after),
                                             ;# and the global route at 0.45 needs the router's closer upper-layer tracks.
                                             ;# 0.68 packed the north arm and left the foot of the south one
                                             ;# empty, an even spread (0.33) sent the banks' shadow words to that foot, away from
                                             ;# their active words at the channels' pins (run 20)
set place_routability 1                      ;# cells swell where global routes crowd: without, the final global route left 14 gcell edges of the north arm over capacity in run 15 and 5 with the reset trees (run 16)
set place_routability_target 0.85            ;# routes aimed at 85% of capacity as cells swell; at the default of 1.0, 9 gcell edges stayed over (run 20);
                                             ;# at 0.9 the scan-enable tree, built after placement and never seen by it, left 4 edges
                                             ;# over at the final global route (run 25)
set guide_regions {dispatcher fifo}          ;# dropped after global placement

# RESET TREES
# The reset ports, and each driver with this many asynchronous reset pins behind it, get balanced
# trees (flow/lib/reset_tree.tcl): test mode gives a port's path to its registers one core period
set reset_tree_ports {core_rst_n seq_rst_n hresetn}
set reset_tree_min_loads 64
set reset_tree_fanout 8
set reset_tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_tree_spacing 300.0

# SCAN-ENABLE TREE (flow/lib/enable_tree.tcl)
# Built from the placed endpoints at a fanout of 8, Liberty's limit; repeaters up the south arm from
# the port to a hub at the centre, and from there one equal branch to each channel's pin
set enable_tree_port scan_en
set enable_tree_fanout 8
set enable_tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set enable_tree_spacing 300.0
set enable_tree_branch_inset 6.0
set enable_tree_hub_offset {-24.0 0.0}          ;# west of the centre, clear of the trunk's end and the regional gates there
set enable_arrival_limit 6.0                  ;# ns from the port to the latest endpoint at the slow corner
set enable_block_window {0.4 2.0}            ;# ns from the port to the channel pins, fast and slow corner, as the channel's switch constraints assume

# TIMING CORNERS
# Hold is repaired at both ends of the range
set timing_corners {slow fast}

# CLOCK TREE
# The core trunk: root mux at the southwest corner, buffers along the south strip and up the south
# arm to the centre, where the regional gates stand
set tree_clock core
set gate_master sg13g2_slgcp_1
set regional_gate_pattern {u_clock_control.*} ;# the register banks' gates stand with their registers
set block_clock_pin clk
set root_reach 40.0                          ;# root mux from the core's southwest corner, beside the clock ports
set root_mux_spacing 12.0                    ;# hclk and sequencer root muxes east of it
set trunk_buffer sg13g2_buf_16
set trunk_spacing 300.0                      ;# between trunk buffers
set gate_offset 10.0                         ;# of each channel gate from the centre, toward its channel
set branch_buffer sg13g2_buf_8
set branch_inset 6.0                         ;# of each branch buffer from its channel's clock pin
set cts_cluster_size 8                       ;# Liberty's fanout limit binds the tree's leaves too
set cts_max_skew 0.3
set delay_buffer sg13g2_buf_2                ;# of the chains that hold the top's trees back to the channels' registers

# REPAIR
set hold_margin 0.1

# POWER
# Power is not priced here as it is in the channel: the top draws about a tenth of the block's power,
# and priced, its final global route went from 23 to 45 gcell edges over capacity (run 26)
set power_priced 0

# SCAN
# Chain k of the top runs on through chain k of each channel, whose lengths its own stitch wrote
set scan_chains 8
set scan_synchronizer {*stage1*}
set scan_block_summary build/cal_channel/scan_chains.txt

# INPUT PORT HOLD (flow/aegirine_cal/eco.tcl)
# Input ports and the variables of the functional constraints that hold their clock reference
set port_hold_inputs {core_at {adc_sample*} seq_at {seq_valid seq_word*} hclk_at {hsel haddr* htrans* hwrite hsize* hready hwdata*}}
set port_hold_offset 0.06                     ;# flat timing's inputs against the top's, 0.054 ns earlier at the fast corner (run 16)
set port_hold_margin 0.1

# ROUTING
set antenna_margin 10
set routed_setup_margin 0.1
set routed_hold_margin 0.05

# ROUNDS ON THE ROUTED LAYOUT
# Shift-mode hold is repaired on the routed wires to 20 ps above the hold bar of +0.039 ns, and
# shift-mode setup and the power recovery keep 50 ps above the setup bar of +0.20 ns on the flow's
# own extraction.
set shift_hold_margin 0.10                   ;# at 0.06, sign-off read +0.017 ns where the flow read +0.06 (run 15)
set shift_setup_margin 0.25
set capture_hold_margin 0.10                 ;# as in shift mode
set capture_setup_margin 0.25
set recover_setup_margin 0.25
set recover_hold_margin 0.02
set recover_kept_ports {core_rst_n seq_rst_n hresetn}  ;# test mode bounds them to one core period

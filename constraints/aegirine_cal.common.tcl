# UNCERTAINTY
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# CHANNEL RESIDUALS
# With four tones every channel ties the top bit of its residual tone low, so its
# timing view has no arc to that pin; the constant leaves the capture flop untimed.
set_case_analysis 0 [get_pins {u_ch*/res_tone[2]}]

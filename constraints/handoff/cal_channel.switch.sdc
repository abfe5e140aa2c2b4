# Constraints of scan_en's switch in the channel: scan capture's, with scan_en free. The test
# controller switches scan_en within 8 ns after a rising edge of scan_clk, or while scan_clk stands
# low (interface specification, section Modes). The top's scan-enable tree brings the switch to this
# pin at least 0.4 ns (fast corner) and at most 2.0 ns (slow corner) after the top's port, so the pin
# switches from 0.4 ns to 10.0 ns after the mean clock arrival. The channel's own tree has 4.0 ns of
# the 6.0 ns that the block gives the slowest endpoint. No exception is set, and scan_en is no clock.
source [file join [file dirname [info script]] .. cal_channel.capture.sdc]

unset_case_analysis [get_ports scan_en]
set_input_delay {*}$clock_at -max 10.0 [get_ports scan_en]
set_input_delay {*}$clock_at -min 0.4 [get_ports scan_en]

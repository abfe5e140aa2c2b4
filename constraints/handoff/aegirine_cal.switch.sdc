# Constraints of scan_en's switch at the top: scan capture's, with scan_en free. The test controller
# switches scan_en within 8 ns after a rising edge of scan_clk, or while scan_clk stands low
# (interface specification, section Modes), so the port switches from 0 ns to 8.0 ns after the mean
# clock arrival. The top's tree brings it to the four channels' scan_en pins within the window that
# their own switch constraints assume, 0.4 ns (fast corner) to 2.0 ns (slow corner) after the port.
# No exception is set, and scan_en is no clock.
source [file join [file dirname [info script]] .. aegirine_cal.capture.sdc]

unset_case_analysis [get_ports scan_en]
set_input_delay {*}$scan_at -max 8.0 [get_ports scan_en]
set_input_delay {*}$scan_at -min 0.0 [get_ports scan_en]

include = "signoff/aegirine_cal.limits.toml"
design = "design.json"

[files]
synth = "build/aegirine_cal/synth/aegirine_cal.v"
def = "build/aegirine_cal/final.def"
gds = "build/aegirine_cal/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aegirine_cal.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aegirine_cal.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/aegirine_cal.capture.sdc"]

# Scan chain ends in functional mode, idle there, held to the ADC and DDS budgets as the SDC writes them
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 2.6]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "cal_channel"
lef = "build/cal_channel/views/cal_channel.lef"
gds = "build/cal_channel/final.gds"
lib = { slow = "build/cal_channel/views/cal_channel_slow.lib", typical = "build/cal_channel/views/cal_channel_typ.lib", fast = "build/cal_channel/views/cal_channel_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_ch*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and lockup latches are added after the floorplan and stitched after the first global placement; each chain then enters the channels' scan_in pins, which the RTL ties low, and with scan_en low a channel never reads them (its own equivalence proves that), so they are held low for the comparison"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1, reset tied high) where a scan chain moves to another clock tree; transparent while their clock is low, so the next flop takes its bit half a cycle later"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "seq_rst_n"]
modes = ["func"]
reason = "each of these reset ports is asserted asynchronously and released through two-flop synchronizers in every domain that it clears"

[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["func"]
reason = "AHB-Lite requires the system to release hresetn in step with hclk, so it clears the slave without a synchronizer and a transfer in the first cycle after it is taken; it reaches core only through the synchronizer of u_clock_control.host_up, and the shadow registers through two hclk flops"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "seq_rst_n", "hresetn"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the test controller holds the resets inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_seq_fifo.write_gray", "u_seq_fifo.read_gray_core", "u_seq_fifo.port_open", "u_commit.request", "u_commit.acknowledge", "u_core_access.request", "u_core_access.acknowledge", "u_clock_control.host_up"]
reason = "Gray pointers of the envelope FIFO and its flush request, which a sequencer reset raises, the four-phase commit and host-access handshakes, and the hclk side's out-of-reset flag"

[[crossing]]
scheme = "qualified"
from = ["u_seq_fifo.storage"]
to = ["u_seq_fifo.head_word"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_bank_global.*shadow*", "g_bank[*].u_bank.*shadow*"]
to = ["u_bank_global.active", "g_bank[*].u_bank.active"]
reason = "shadow registers, held while a commit is pending and copied by the apply pulse of the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core_access.address", "u_core_access.write", "u_core_access.write_data"]
reason = "host access words, held stable from the request until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_core_access.result_data", "u_core_access.result_error"]
to = ["u_ahb_slave.hrdata", "u_ahb_slave.hreadyout", "u_ahb_slave.hresp", "u_ahb_slave.state"]
reason = "access results, loaded before the acknowledge rises and, having no reset, held through a core reset too until the synchronized acknowledge has been taken in hclk"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "only htrans[1] tells NONSEQ and SEQ from IDLE and BUSY, which both end OKAY with no effect"

# Release 1.4 (scan capture timed): release 1.3's 154.1 mW in the sustained workload plus 1%, the
# whole block with each channel at its own run's power. Release 1.3's goal was 161.5 mW, release
# 1.2's 158.3 mW plus 2%.
[[goal]]
figure = "power_mw"
max = 155.6

include = "signoff/cal_channel.limits.toml"
design = "designs/cal_channel.json"

[files]
synth = "build/cal_channel/synth/cal_channel.v"
def = "build/cal_channel/final.def"
gds = "build/cal_channel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cal_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cal_channel.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cal_channel.capture.sdc"]

# Port budgets against the top's registers beside the channel, as the SDC derives them
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Scan capture: against the top's registers and the test controller's ports, as the SDC derives them
[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"


include = ["signoff/aegirine_cal.limits.toml", "signoff/aegirine_cal.design.toml"]
design = "design.json"

# Release 1.0, as the flow builds it
[files]
synth = "build/aegirine_cal/synth/aegirine_cal.v"
def = "build/aegirine_cal/final.def"
gds = "build/aegirine_cal/final.gds"

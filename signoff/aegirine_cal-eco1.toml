include = ["signoff/aegirine_cal.limits.toml", "signoff/aegirine_cal.design.toml"]
design = "design.json"

# ECO 1 (release 1.1): a buffer on the core clock trunk's first leg, put into the routed top of
# release 1.0 by eco/trunk_first_leg.tcl. The netlist of synthesis is the same: the new buffer is
# a clock buffer, which equivalence passes through.
[files]
synth = "build/aegirine_cal/synth/aegirine_cal.v"
def = "build/aegirine_cal-eco1/final.def"
gds = "build/aegirine_cal-eco1/final.gds"

# Start: the routed top of release 1.0 as make builds it. Ports, logic (the buffer aside), pins, pin
# order, outline and placement stay as they were.
[frozen]
start = "build/aegirine_cal/final.def"
keep = ["ports", "logic", "pins", "pin_order", "outline", "placement"]

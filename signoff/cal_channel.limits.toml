kind = "block"
kit = "ihp-sg13g2"
cells = 58000                  # twice the channel partition's estimate of 29,000 cells

[limits]
ir_drop_pct = 2.0              # the channel's share of the 3% static drop per rail; the top has the other 1%

[routing]
top_layer = "Metal5"           # partitions route on Metal1 to Metal5
top_supply_layer = "TopMetal1" # and use TopMetal1 for the grid

[timing]
max_delay_ns = 6.4516          # no crossing or asynchronous input may take longer than one core period

[[timing.clock]]
name = "core"
modes = ["func"]
period_ns = 6.4516             # 155 MHz

[[timing.clock]]
name = "scan"
modes = ["shift", "capture"]
period_ns = 40.0               # 25 MHz from the test controller, in scan shift and in scan capture

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.2]   # hold, setup

# Outline: 62% starting utilization of the cells after the scan swap and the four SRAMs, sized over
# the netlists of release 1.2

[[goal]]
figure = "die_area_um2"        # 1081.92 x 1035.72 um
max = 1120567

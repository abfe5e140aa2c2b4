kind = "block"
kit = "ihp-sg13g2"
cells = 40000                  # twice the top level's own estimate of 20,000 cells; the channels count at their level

[limits]
ir_drop_pct = 1.0              # the top's share of the 3% static drop per rail; each channel has the other 2%

[routing]
top_layer = "TopMetal2"        # the top routes up to TopMetal2
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 6.4516          # no crossing or asynchronous input may take longer than one core period

[[timing.clock]]
name = "core"
modes = ["func"]
period_ns = 6.4516             # 155 MHz, entering at the southwest corner

[[timing.clock]]
name = "seq"
modes = ["func"]
period_ns = 10.0               # 100 MHz sequencer envelope port

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0               # 50 MHz AHB-Lite fabric clock

[[timing.clock]]
name = "scan"
modes = ["shift", "capture"]
period_ns = 40.0               # 25 MHz from the test controller, in scan shift and in scan capture

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.2]   # hold, setup

# Port budgets, each against its own clock

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 3.2]          # ADC samples on the west edge

[[timing.port]]
name = "dds_*"
modes = ["func"]
output_ns = [0.0, 2.6]         # corrected words to the DDS cores on the east edge

[[timing.port]]
name = "seq_*"
modes = ["func"]
input_ns = [0.0, 4.0]          # sequencer envelope port on the north edge
output_ns = [0.0, 4.0]

[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 10.0]         # AHB-Lite on the north edge
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 8.0]          # test controller ports, 20% of the scan period, in scan shift and in scan capture
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput and latency from the sustained workload and the latency run of the testbench

[[goal]]
figure = "bench_word_interval_cycles"    # longest gap between two corrected words of one tone
max = 32

[[goal]]
figure = "bench_update_interval_cycles"  # core cycles per table update of the slowest tone
max = 32

[[goal]]
figure = "bench_latency_cycles"          # envelope word into its channel to corrected word out, no contention
max = 9

# Outline: four channels and the cross at 62% starting utilization of the top's cells and SRAMs,
# sized over the netlists of release 1.2

[[goal]]
figure = "die_area_um2"        # 2355.84 x 2286.90 um
max = 5387571

# Aegirine-CAL

Aegirine-CAL is the amplitude and phase calibration engine of a four-channel
AOM controller, implemented in IHP SG13G2 with a 155 MHz core clock. Each
channel demodulates the photodiode beat of its four tones, predistorts the
envelope words of the sequencer through per-tone gain and phase tables, and
adapts those tables by LMS. The top level `aegirine_cal` holds the AHB-Lite
slave, the configuration banks, the envelope FIFO and dispatcher, the clock
controller and four residual-capture SRAMs, and places the hardened channel
`cal_channel` four times.

![Top level after routing (run 02)](runs/pictures/02-aegirine_cal-final.png)

**Status: not signed off.** Both levels are synthesized, scan-inserted,
clock-tree built, routed with no router violation and written to GDS, and
the flow rebuilds them bit for bit from a clean checkout. The channel's
whole sign-off run passes its timing, layout, LVS, equivalence and crossing
checks. Still open: one testbench run (`test=resets`, a write in the first
cycle after `hresetn` is lost), and with it coverage, mutants and gate-level
simulation; the top's global-route overflow; and a whole sign-off run of the
top. Both levels' routed netlists prove equal to the RTL. RTL freeze has not been declared. Every
open item is listed in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 155 MHz at the slow corner, 5% OCV | channel +0.142 ns (sign-off), top 0.000 ns (flow; lockup latches, worst register path +0.21 ns) | 02 |
| Hold | no negative slack, slow and fast | channel +0.098 ns (sign-off), top +0.105 ns fast (flow) | 02 |
| Starting utilization | 62% | 61.8% channel, 62.1% of the top's cross | 02 |
| Size | about 136,000 cells, 20 SRAMs | 131,949 cells, 20 SRAMs at first synthesis | 01 |
| Latency, envelope word to DDS word | at most 9 core cycles | 8 (`FIGURE latency_cycles`) | bench |
| Corrected word per tone | every 32 core cycles | 32 (`FIGURE word_interval_cycles`) | bench |
| Table update per tone | every 32 core cycles | 32 (`FIGURE update_interval_cycles`) | bench |
| Core insertion delay | at most 5.1 ns | at most 3.03 ns (flow, not yet flat) | 02 |
| Core skew across the block | at most 0.7 ns | 0.39 ns over the top's registers (flow, not yet flat) | 02 |
| Arrivals at the four channel clock ports | within 0.3 ns | 0.088 ns apart | 02 |
| Regional gate enables | setup and hold met, no exception | worst setup +3.840 ns, hold +0.687 ns | 02 |
| Static IR drop | 2% per rail in a channel, 1% at the top | channel passes in sign-off; top not run | 02 |
| Router DRC | none | 0 at both levels | 02 |
| Sign-off | SIGNOFF PASS at both levels | not reached, see below | |

Figures come from the run records in `runs/`, each of which names its
commit.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file, with wrappers for the SRAMs, clock gates, clock muxes and synchronizers |
| `tb/` | self-checking top-level testbench, reference model, behavioural AOM, scan shift bench |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | place-and-route scripts: a small library in `flow/lib/` and setup, floorplan and clock files per level |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | plan, interface specification, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks and generators |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools, with their versions |

## Building and testing

The tools are listed in `tools/README.rst`. The sign-off command `signoff`
must be installed, and it is the project's sign-off: only `SIGNOFF PASS`
counts.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks at both levels, the flow at full size through GDS, the route, scan-shift and floorplan checks, the early constraint check and equivalence |
| `make synth` | synthesis of both levels |
| `make route gds views` | floorplan, power grid, scan, placement, clock trees, routing and GDS of both levels, and the channel's abstract and timing views from its routed layout |
| `make equiv` | equivalence of each level's routed netlist with the RTL |
| `make scan-shift` | shift simulation through every scan chain of the routed netlists |
| `make bench-4state` | four-state reset run: no control output unknown after reset |
| `make bench` | every testbench run in the simulator |
| `make signoff` | the whole sign-off of the channel, then the top |

`build/` holds all results and is never committed.

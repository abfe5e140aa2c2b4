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

**Status: not signed off.** Both levels are synthesized and placed at full
size. Routing, the clock trees and a whole sign-off run are still open, and
every open item is listed in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 155 MHz at the slow corner, 5% OCV | placed: +0.522 ns (channel), +0.146 ns (top), ideal clocks | 01 |
| Starting utilization | 62% | 61.9% channel, 61.8% of the top's cross | 01 |
| Size | about 136,000 cells, 20 SRAMs | 131,949 cells, 20 SRAMs at first synthesis | 01 |
| Latency, envelope word to DDS word | at most 9 core cycles | not measured yet | |
| Corrected word and table update per tone | every 32 core cycles | not measured yet | |
| Core insertion delay | at most 5.1 ns | no clock tree yet | |
| Core skew across the block | at most 0.7 ns | no clock tree yet | |
| Arrivals at the four channel clock ports | within 0.3 ns | no clock tree yet | |
| Regional gate enables | setup and hold met, no exception | no clock tree yet | |
| Static IR drop | 2% per rail in a channel, 1% at the top | not run | |
| Sign-off | SIGNOFF PASS at both levels | not run | |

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
| `make ci` | the test command: function checks at both levels, the flow at full size as far as it goes, the floorplan check and the early constraint check |
| `make synth` | synthesis of both levels |
| `make place views` | floorplan, power grid and placement of both levels, and the channel's abstract and timing views |
| `make bench` | every testbench run in the simulator |
| `make signoff` | the whole sign-off of the channel, then the top |

`build/` holds all results and is never committed.

# Aegirine-CAL

Aegirine-CAL is the amplitude and phase calibration engine of a four-channel
AOM controller, implemented in IHP SG13G2 with a 155 MHz core clock. Each
channel demodulates the photodiode beat of its four tones, predistorts the
envelope words of the sequencer through per-tone gain and phase tables, and
adapts those tables by LMS. The top level `aegirine_cal` holds the AHB-Lite
slave, the configuration banks, the envelope FIFO and dispatcher, the clock
controller and four residual-capture SRAMs, and places the hardened channel
`cal_channel` four times.

![Top level after routing (run 08)](runs/pictures/08-aegirine_cal-final.png)

**Status: both levels pass their whole sign-off run.** The channel gave
`SIGNOFF PASS` at commit d3a99e8 (run 07) and the top, with the channel as a
hardened block, at commit fb8896c (run 08), in both modes. The project's own
scripts pass on the routed layouts: flat timing across the hierarchy, the
clock targets, the scan shift through every chain and the four-state reset
run. One target is still missed and listed in `signoff/pending`: the global
route of both levels ends over capacity (the top by 986 tracks in 553 gcells,
design review R10; the channel by 42 tracks), although detailed routing
finishes with no violation at both levels. The channel passed again at commit
3bf9b39 on the final testbench (run 07).

**RTL freeze.** The RTL is frozen at commit dbd1a09 (run 06), after the
changes of the second review of the plan (design review R15 and R18 to R24).
The outline comes from 62% utilization of cells after the scan swap and
macros (`doc/plan.rst`, Sizing): the channel die is 1081.92 x 1084.86 um
(1,173,732 um2) and the top die 2369.76 x 2400.30 um (5,688,135 um2). From
here on an RTL change needs a reason from a report, a review or a failing
test, named in its commit.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 155 MHz at the slow corner, 5% OCV | channel +0.199 ns, top 0.000 ns (a scan lockup latch; sign-off) | 07, 08 |
| Hold | no negative slack, slow and fast | channel +0.097 ns, top +0.095 ns func and +0.046 ns shift (fast, sign-off) | 07, 08 |
| Flat timing across the hierarchy | no negative slack | setup into / out of the channels +0.641 / 0.000 ns, hold +0.223 / +0.255 ns | 08 |
| Starting utilization | 62% | outline computed at 62% of cells and macros; 65.8% channel and 68.2% of the top's cross after routing | 06 |
| Size | about 136,000 cells, 20 SRAMs | 134,556 cells at synthesis (4 x 29,567 + 16,288), 20 SRAMs | 06 |
| Latency, envelope word to DDS word | at most 9 core cycles | 8 (`FIGURE latency_cycles`) | 08 |
| Corrected word per tone | every 32 core cycles | 32 (`FIGURE word_interval_cycles`) | 08 |
| Table update per tone | every 32 core cycles | 32 (`FIGURE update_interval_cycles`) | 08 |
| Core insertion delay | at most 5.1 ns | 3.017 ns (flat, sign-off parasitics) | 08 |
| Core skew across the block | at most 0.7 ns | 0.401 ns over registers and macros (flat) | 08 |
| Arrivals at the four channel clock ports | within 0.3 ns | 0.072 ns apart (flat) | 08 |
| Regional gate enables | setup and hold met, no exception | setup at least +3.782 ns, hold at least +0.722 ns, every mode and corner | 08 |
| Static IR drop | 2% per rail in a channel, 1% at the top | channel 0.24%, top 0.19% | 07, 08 |
| Power in the sustained workload | measured | 262.3 mW, 57.5 mW a channel | 07, 08 |
| Coverage | 90% of lines and branches | channel 99.7% / 99.5%, top 99.3% / 98.6% | 07, 08 |
| Mutants | every survivor answered | channel 28 of 30 killed, top 27 of 30; survivors below | 09 |
| Router DRC, DRC deck, LVS | clean | 0, clean, clean at both levels | 07, 08 |
| Global route | no overflow | miss: top 986 tracks over in 553 gcells, channel 42 in 27 | 06 |
| Sign-off | SIGNOFF PASS at both levels | reached at both levels | 07, 08 |

Figures come from the run records in `runs/`, each of which names its
commit, and the sign-off figures also stand in `runs/signoff.csv`.

## Known weaknesses

- Surviving mutants, each shown to have no effect at the ports: the LMS
  update-wait paths (an update never waits past its first cycle, 118,245
  updates probed), the request synchronizer's first stage without reset (a
  reset of at least 100 ns clears the request before release), the scan
  clock's sense at the core root mux (test mode only, covered by the scan
  shift simulation), a regional gate left open while its channel is held in
  reset (power only), the reference-valid flag's sense in the channel (one
  extra rotation of zero sums in the preload frame, masked at the top) and
  two terms of the predistortion busy flag (a stop may assert the channel
  reset a few cycles early, on words already masked).
- The simulator never re-evaluates a gate whose inputs only class code of
  the testbench writes. The sign-off mutant model places such a gate
  (`core_rst_n` or the mutant select) before the reset pin of the core
  reset synchronizer's hclk stage, so with the pin written by class code
  that flop took its reset only at the next hclk edge, even with no mutant
  on. The testbench therefore drives the reset and test pins from a module
  process. A COMMIT in the first hclk cycle after `core_rst_n` falls now
  kills that survivor (`test=resets`), and the mutant runs of both levels
  pass on this testbench (run 09).
- The frame number wraps after 2^27 frames (about 28 s); no run reaches the
  wrap.
- A channel takes `FREQUENCY_t` and `LOOP_DELAY` only at its start, so
  retuning a tone means stopping and starting its channel
  (`doc/interface.rst`, Demodulation).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file, with wrappers for the SRAMs, clock gates, clock muxes and synchronizers |
| `tb/` | self-checking top-level testbench, reference model, behavioural AOM, scan shift bench |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | place-and-route scripts: a small library in `flow/lib/` and setup, floorplan and clock files per level |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | plan, interface specification, design review, chip integration note with its generated pin tables |
| `runs/` | table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks and generators |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools, with their versions |

## Building and testing

The tools are listed in `tools/README.rst`. The sign-off command `signoff`
must be installed, and it is the project's sign-off: only `SIGNOFF PASS`
counts.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants at both levels, the flow at full size through GDS, the route, global-route, scan-shift and floorplan checks, the early constraint check and equivalence |
| `make synth` | synthesis of both levels |
| `make route gds views` | floorplan, power grid, scan, placement, clock trees, routing, the ECO round and GDS of both levels, and the channel's abstract and timing views from its routed layout |
| `make eco` | one repair round on each routed layout, on extracted wires at the slow and fast corners, with only the touched nets routed again; its log (`FLOW eco:` lines) lists what changed |
| `make equiv` | equivalence of each level's routed netlist with the RTL |
| `make scan-shift` | shift simulation through every scan chain of the routed netlists |
| `make bench-4state` | four-state reset run: no control output unknown after reset |
| `make bench` | every testbench run in the simulator |
| `make signoff` | the whole sign-off of the channel, then the top, then flat timing, clock targets, scan shift and the four-state run |
| `make flat-timing clock-targets` | the project's hierarchy scripts on the sign-off runs' netlists and parasitics |
| `make handoff` | the integration views of both levels in `build/handoff/`: GDS, abstract, Liberty and sign-off parasitics at three corners, routed netlist and a flat SDC per mode, checked by `scripts/check_handoff.sh` |

`build/` holds all results and is never committed.

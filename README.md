# Aegirine-CAL

Aegirine-CAL is the amplitude and phase calibration engine of a four-channel
AOM controller, implemented in IHP SG13G2 with a 155 MHz core clock. Each
channel demodulates the photodiode beat of its four tones, predistorts the
envelope words of the sequencer through per-tone gain and phase tables, and
adapts those tables by LMS. The top level `aegirine_cal` holds the AHB-Lite
slave, the configuration banks, the envelope FIFO and dispatcher, the clock
controller and four residual-capture SRAMs, and places the hardened channel
`cal_channel` four times.

![Top level after routing (run 10)](runs/pictures/10-aegirine_cal-small.png)

**Status: signed off.** Release 1.0 is the commit tagged `v1.0`
(b20195c). Its release run, `make signoff` from a clean checkout of that
commit, gives `SIGNOFF PASS` at `cal_channel` and at `aegirine_cal` in both
modes, and the project's own scripts pass on that layout: flat timing across
the hierarchy, the clock targets, the scan shift through every chain and the
four-state reset run (run 11). `signoff run --release` passes at both levels
too. Nothing is listed in `signoff/pending`.

**RTL freeze.** The RTL froze at commit dbd1a09 (run 06). One change
followed, with its reason named: commit 7e6b983 keeps each configuration
bank's read word inside the bank, after the top's congestion report of run
08, and changes no port, register or wait state.

## Targets and results

Every figure comes from the release run of `v1.0` (run 11): the sign-off
runs of both levels, flat timing and the clock targets on their netlists and
parasitics, and the flow's logs. Its figures are the same as those of run 10
at commit 104a9d5, which has the same design and flow files and made the
trunk and pin tables. Slack is at the slow corner for setup and the fast
corner for hold, with 5% OCV.

| Target | Specification | Measured |
|---|---|---|
| Core clock, setup | 155 MHz at the slow corner, 5% OCV | channel +0.301 ns, top +0.376 ns func and +0.315 ns shift |
| Hold | no negative slack, slow and fast | channel +0.095 ns, top +0.085 ns func and +0.045 ns shift |
| Flat timing across the hierarchy | no negative slack | setup into / out of the channels +0.775 / +0.382 ns, hold +0.209 / +0.246 ns; no lockup latch borrows |
| Starting utilization | 62% | 61.8% of the channel's core and 61.6% of the top's cross at the floorplan; 65.6% and 67.5% after routing |
| Outline | held at RTL freeze | 1081.92 x 1084.86 um and 2369.76 x 2400.30 um (goals pass) |
| Size | about 136,000 cells, 20 SRAMs | 134,634 cells at synthesis (4 x 29,563 + 16,382), 20 SRAMs |
| Latency, envelope word to DDS word | at most 9 core cycles | 8 |
| Corrected word and table update per tone | every 32 core cycles | 32 and 32 |
| Core insertion delay | at most 5.1 ns | 2.952 ns (flat, sign-off parasitics) |
| Core skew across the block | at most 0.7 ns | 0.416 ns over registers and macros (flat) |
| Arrivals at the four channel clock ports | within 0.3 ns | 0.111 ns apart (flat) |
| Regional gate enables | setup and hold met, no exception | setup at least +3.818 ns, hold at least +0.697 ns, both modes, three corners |
| Static IR drop | 2% per rail in a channel, 1% at the top | channel 0.23%, top 0.60% |
| Power in the sustained workload | measured | 256.1 mW, 56.2 mW a channel |
| Global route | no overflow | 0 at both levels, by the congestion report and the router |
| Coverage | 90% of lines and branches | channel 99.7% / 99.5%, top 99.3% / 98.6% |
| Mutants | every survivor answered | channel 28 of 30 and 18 of 20, top 27 of 30 and 18 of 20; survivors below |
| Router DRC, DRC deck, LVS | clean | 0, clean, clean at both levels |
| Sign-off | SIGNOFF PASS at both levels | reached at both levels |

The sign-off figures also stand in `runs/signoff.csv`. The trunk as built is
in `doc/trunk_plan.rst` and what chip integration needs in
`doc/integration.rst`; `make handoff` builds the views.

## Closed and open

Closed in this release:

- Global route within capacity at both levels (design review R10). Each
  configuration bank keeps its read-back, the dispatcher and FIFO are placed
  by data flow, and the TopMetal1 grid was sized from the top's IR share
  (run 10).
- An ECO stage on the routed database at both levels, run by make and CI. It
  had nothing to change on the closed layouts.
- The scan lockup latches no longer borrow time. The worst functional path
  is +0.301 ns inside a channel.
- The stricter antenna deck of the sign-off help finds no marker in the
  top's merged GDS (run 11).
- The surviving mutant of the core reset synchronizer's hclk stage is
  killed by a COMMIT in the first hclk cycle after `core_rst_n` falls (run
  09).

Open, and not sign-off items:

- The root mux drives the trunk's first leg of about 300 um itself, so the
  slew at the first trunk buffer is 0.18 ns against about 50 ps at the
  others (`doc/trunk_plan.rst`, Open points).
- Scan capture mode has no constraints and was never timed, and no test
  patterns exist.
- The views of the top carry no scan clock, and the model writer leaves out
  the exceptions between clocks (`doc/integration.rst`, What was not
  checked).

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
  process. Any later testbench code that drives a port from class code
  alone could be misjudged the same way.
- The top's final global route is within capacity with little to spare at
  the north channels' inner corners. Before the channels' east pins moved
  off the corner, a small change of the channel alone took the top from 0 to
  10 tracks over (run 10).
- The frame number wraps after 2^27 frames (about 28 s); no run reaches the
  wrap.
- A channel takes `FREQUENCY_t` and `LOOP_DELAY` only at its start, so
  retuning a tone means stopping and starting its channel
  (`doc/interface.rst`, Demodulation).
- A fill or table access to a channel that is not running ends with ERROR,
  so after a core reset software commits the start of a channel first and
  fills its tables before the sequencer sends it words
  (`doc/integration.rst`, Software bring-up).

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
| `make trunk-plan` | the clock-target script's trunk, gate and enable tables into `doc/trunk_tables.rst`, from the latest sign-off layout |
| `make pin-tables` | the pin, supply and clock tables of `doc/integration_pins.rst`, from the final layouts and the handoff views |
| `make handoff` | the integration views of both levels in `build/handoff/`: GDS, abstract, Liberty and sign-off parasitics at three corners, routed netlist and a flat SDC per mode, checked by `scripts/check_handoff.sh` |

`build/` holds all results and is never committed.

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

**Status: signed off.** Release 1.1 is the channel of release 1.0 and the
top of release 1.0 with ECO 1, one clock buffer on the core trunk's first
leg. Its sign-off runs give `SIGNOFF PASS` at `cal_channel`, at
`aegirine_cal` (release 1.0's top, from which the ECO starts) and at
`aegirine_cal-eco1` (the ECO's top), in both modes, and the project's own
scripts pass on the ECO's layout: flat timing across the hierarchy in both
modes, the clock targets, the scan shift through every chain and the
four-state reset run on the RTL and on the routed netlists. Its release run,
`make signoff` from a clean checkout of commit e3e453f, passed all of these,
and `signoff run --release` passed on all three configurations (run 13).
Nothing is listed in `signoff/pending`.

**RTL freeze.** The RTL froze at commit dbd1a09 (run 06). One change
followed, with its reason named: commit 7e6b983 keeps each configuration
bank's read word inside the bank, after the top's congestion report of run
08, and changes no port, register or wait state. ECO 1 changes no RTL.

## Releases

Each release is a commit; `make signoff THREADS=8` on a clean checkout of it
rebuilds every result from the committed files and signs it off. The flow's
results repeat exactly at a fixed thread count, and both releases were built
at 8.

| Release | Commit | Contents | Release run |
|---|---|---|---|
| 1.0 | b20195c | both levels as the flow builds them | run 11 |
| 1.1 | e3e453f | the channel of 1.0; the top of 1.0 with ECO 1 (`eco/trunk_first_leg.tcl`), a buffer on the core trunk's first leg | run 13 |

A checkout of 1.1 still builds the databases of 1.0 exactly, since the ECO
starts from them: `make route eco final gds` gives release 1.0's layouts,
`make eco1` the top of 1.1, and `make handoff` the views of 1.1.

## Targets and results

Every figure comes from the release run of 1.1 (run 13, commit e3e453f):
the sign-off runs of the channel, of release 1.0's top and of the ECO's top,
flat timing and the clock targets on their netlists and parasitics, and the
flow's and the ECO's logs. Run 12, at a266f68, gave the same figures.
Slack is at the slow corner for setup and the fast corner for hold, with 5%
OCV. The top's figures are those of the ECO's layout.

| Target | Specification | Measured |
|---|---|---|
| Core clock, setup | 155 MHz at the slow corner, 5% OCV | channel +0.301 ns, top +0.377 ns func and +0.315 ns shift |
| Hold | no negative slack, slow and fast | channel +0.095 ns, top +0.084 ns func and +0.039 ns shift |
| Flat timing across the hierarchy | no negative slack | func: setup into / out of the channels +0.774 / +0.383 ns, hold +0.209 / +0.246 ns; shift: setup +0.111 ns, hold +0.040 ns; no lockup latch borrows |
| Starting utilization | 62% | 61.8% of the channel's core and 61.6% of the top's cross at the floorplan; 65.6% and 67.5% after routing |
| Outline | held at RTL freeze | 1081.92 x 1084.86 um and 2369.76 x 2400.30 um (goals pass) |
| Size | about 136,000 cells, 20 SRAMs | 134,634 cells at synthesis (4 x 29,563 + 16,382), 20 SRAMs |
| Latency, envelope word to DDS word | at most 9 core cycles | 8 |
| Corrected word and table update per tone | every 32 core cycles | 32 and 32 |
| Core insertion delay | at most 5.1 ns | 2.931 ns (flat, sign-off parasitics) |
| Core skew across the block | at most 0.7 ns | 0.416 ns over registers and macros (flat) |
| Arrivals at the four channel clock ports | within 0.3 ns | 0.111 ns apart (flat) |
| Regional gate enables | setup and hold met, no exception | setup at least +3.818 ns, hold at least +0.697 ns, both modes, three corners |
| First leg of the core trunk (ECO 1) | slew at the first trunk buffer no higher than at the later ones, slow | 0.046 ns, against 0.039 to 0.053 ns (0.181 ns in release 1.0) |
| ECO 1 on release 1.0's top | ports, logic, pins, pin order, outline and placement kept | 1 cell added, 0 removed, resized or moved, 2 nets rerouted (`[frozen]`) |
| Static IR drop | 2% per rail in a channel, 1% at the top | channel 0.23%, top 0.60% |
| Power in the sustained workload | measured | 256.1 mW, 56.2 mW a channel |
| Global route | no overflow | 0 at both levels, by the congestion report and the router |
| Coverage | 90% of lines and branches | channel 99.7% / 99.5%, top 99.3% / 98.6% |
| Mutants | every survivor answered | channel 28 of 30 and 18 of 20, top 27 of 30 and 18 of 20; survivors below |
| Router DRC, DRC deck, LVS | clean | 0, clean, clean at both levels and on the ECO's top |
| Sign-off | SIGNOFF PASS | at `cal_channel`, `aegirine_cal` and `aegirine_cal-eco1` |

The sign-off figures also stand in `runs/signoff.csv`. The trunk as built,
with ECO 1 before and after, is in `doc/trunk_plan.rst`, and what chip
integration needs in `doc/integration.rst`; `make handoff` builds the views.

## Closed and open

Closed in release 1.1:

- The first leg of the core trunk has its own `sg13g2_buf_16`, put into the
  routed top as ECO 1 with its own sign-off configuration
  (`signoff/aegirine_cal-eco1.toml`, whose `[frozen]` table starts from
  release 1.0's top). The slew at the first trunk buffer is that of the
  others (run 12).
- The top's timing views carry the scan clock beside the functional clocks,
  one corner a session, and `doc/integration.rst` lists the relations
  between clocks that a Liberty model cannot carry and the handoff SDCs
  that give them.
- The four-state reset run also runs on the routed netlists, and flat timing
  covers shift mode.

Open, and not sign-off items:

- Scan capture mode has no constraints and was never timed, and no test
  patterns exist.
- The new buffer's own input slew is 0.080 ns at the slow corner, set by the
  `sg13g2_mux2_2` root mux driving a 16 fF input; the library has no
  stronger two-input mux.
- The least timing margin of the top is shift-mode hold at the fast corner,
  +0.039 ns, on the FIFO's write pointer into its synchronizer (a functional
  `D` pin that sign-off times in shift mode too); ECO 1 took 6 ps of it.
- `signoff run --release` leaves out the kit's extra DRC rules above 10,000
  cells and metal density, since the layouts have no metal fill.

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
- In a routed netlist, `scan_out` in functional mode carries the last flop
  of each chain, and `scan_out[2]` (chain 2 ends on
  `u_ch3/u_lms.u_reference_sine.minus_sine[8]`) is unknown after a reset in
  four-state simulation until that flop takes known data. The RTL ties
  `scan_out` low; the four-state run on the netlists leaves it out (run 12).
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
| `constraints/` | SDC per level and mode (`func`, `shift`), and in `handoff/` the constraints of the top's timing views |
| `flow/` | place-and-route scripts: a small library in `flow/lib/` and setup, floorplan and clock files per level |
| `eco/` | ECOs on released layouts: ECO 1 on the top (`trunk_first_leg.tcl`), the views of its layout, and their make rules |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | plan, interface specification, design review, chip integration note with its generated pin tables |
| `runs/` | table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks and generators |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools, with their versions |

## Building and testing

The tools are listed in `tools/README.rst`. The sign-off command `signoff`
must be installed, and it is the project's sign-off: only `SIGNOFF PASS`
counts. `HOME` must name a folder (an empty one serves): with `HOME` unset,
the layout extractor that sign-off runs for LVS crashes (run 13). `.ci/run`
sets one when it is missing.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants at both levels, the flow at full size through GDS with ECO 1, the route (ECO included), global-route, scan-shift and floorplan checks, the early constraint check and equivalence (ECO included) |
| `make synth` | synthesis of both levels |
| `make route gds views` | floorplan, power grid, scan, placement, clock trees, routing, the ECO round and GDS of both levels (release 1.0), and the channel's abstract and timing views from its routed layout |
| `make eco1` | ECO 1 on release 1.0's routed top, into `build/aegirine_cal-eco1/` with its GDS; `reports/changes.txt` lists every cell and net it changed |
| `make eco` | one repair round on each routed layout, on extracted wires at the slow and fast corners, with only the touched nets routed again; its log (`FLOW eco:` lines) lists what changed |
| `make equiv` | equivalence of each level's routed netlist with the RTL; `make equiv-aegirine_cal-eco1` for the ECO's top |
| `make scan-shift` | shift simulation through every scan chain of the routed netlists: the channel, release 1.0's top and the ECO's top |
| `make bench-4state` | four-state reset run on the RTL: no control output unknown after reset |
| `make bench-4state-netlist` | the same on the ECO's top and the channel as routed netlists, `scan_out` left out |
| `make bench` | every testbench run in the simulator |
| `make signoff` | the whole sign-off of the channel, of release 1.0's top and of the ECO's top, then on the ECO's layout flat timing, clock targets, scan shift and the four-state runs |
| `make flat-timing clock-targets` | the project's hierarchy scripts on the sign-off runs' netlists and parasitics of the released top (`RELEASE_TOP_RUN`, the ECO's) |
| `make trunk-plan` | the clock-target tables of the released top into `doc/trunk_tables.rst`, and the comparison with release 1.0 into `doc/trunk_eco1.rst` |
| `make pin-tables` | the pin, supply and clock tables of `doc/integration_pins.rst`, from the final layouts and the handoff views |
| `make handoff` | the integration views of release 1.1 in `build/handoff/`: for the channel and for the ECO's top, GDS, abstract, Liberty and sign-off parasitics at three corners, routed netlist and a flat SDC per mode (at the top also the views' SDC), checked by `scripts/check_handoff.sh` |

`build/` holds all results and is never committed.

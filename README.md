# Aegirine-CAL

Aegirine-CAL is the amplitude and phase calibration engine of a four-channel
AOM controller, implemented in IHP SG13G2 with a 155 MHz core clock. Each
channel demodulates the photodiode beat of its four tones, predistorts the
envelope words of the sequencer through per-tone gain and phase tables, and
adapts those tables by LMS. The top level `aegirine_cal` holds the AHB-Lite
slave, the configuration banks, the envelope FIFO and dispatcher, the clock
controller and four residual-capture SRAMs, and places the hardened channel
`cal_channel` four times.

![Top level of release 1.2 after routing (run 16)](runs/pictures/16-aegirine_cal-final.png)

**Status: release 1.2, open at the top on one sign-off item that the sign-off command cannot judge for this design, and on one check of the project's own.** Release 1.2 is the
power recovery of release 1.1: the rarely loaded register banks of both
levels are clocked through clock gates instead of holding through muxes,
the clock trees are built through those gates, and the block draws
158.3 mW in the sustained workload against 256.1 mW (38.2% less; the
goal is at most 217.7 mW). Pins, outlines, ports, function and latency are
those of release 1.1. Its release run (run 19: `make signoff` on a clean
checkout of commit dc2ee06, with the testbench revised in run 18) gives
`SIGNOFF PASS` at `cal_channel`, with `--release`, and `SIGNOFF OPEN` at
`aegirine_cal`: every check of the top passes but `mutants`, which catches
23 of 30 mutants of its draw against a bar of 26. The seven survivors show at
no port, and the sign-off's prover, which replaces such mutants in the
channel's draw, cannot model the top's memories whose words have clock gates
of their own, so it tried none of them. That row of `signoff/pending` starts
with `tool:`. The project's stand-in, `make mutants-stand-in`, proves a copy of
the RTL with those memories written as vectors equal to the routed top and
runs the same draw on it, which then catches 28 of 30. Release 1.2 is
therefore not signed off at the top. The project's own floorplan check also
stands open (below). `signoff run --release` allows nothing open, so `make
signoff` gives it to the channel only.

**RTL changes since the freeze.** The RTL froze at commit dbd1a09 (run 06).
Commit 7e6b983 keeps each configuration bank's read word inside the bank,
after the top's congestion report of run 08. Commit 5fb8432 gates the banks
that the power table of run 14 names (doc/power_table.rst), with the table's
bank labels in its message; it changes no port, register or wait state.

## Releases

Each release is a commit; `make signoff THREADS=8` on a clean checkout of it
rebuilds every result from the committed files and signs it off. The flow's
results repeat exactly at a fixed thread count, and every release was built
at 8.

| Release | Commit | Contents | Runs |
|---|---|---|---|
| 1.0 | b20195c | both levels as the flow builds them | run 11 (release run) |
| 1.1 | e3e453f | the channel of 1.0; the top of 1.0 with ECO 1, a buffer on the core trunk's first leg | run 13 (release run) |
| 1.2 | dc2ee06 | power recovery: clock gates for the rarely loaded banks, trees through them, rounds for shift-mode timing and power on the routed layouts, pins frozen at 1.1's, balanced reset trees at the top; testbench revised for the top's mutant draw | run 19 (release run; channel PASS, top OPEN on its mutant draw, a `tool:` row), after runs 15 to 18; run 17 is the release run of 4175aa5, with release 1.1's testbench |

A checkout of 1.1 rebuilds release 1.0's layouts, ECO 1 and the views of
1.1 (`make route eco final gds`, `make eco1`, `make handoff`), and was used
so for the figures of 1.1 in runs 15 and 16.

## Targets and results

Every figure of 1.2 comes from the release run, run 19 at commit dc2ee06:
the sign-off runs of the channel and of the top, flat timing and the clock
targets on their netlists and parasitics, the mutant stand-in, and the
flow's logs. Runs 16 and 17 made the same layouts (the final DEFs are equal)
and gave the same physical figures, and run 16's record explains them; the
channel's layout is run 15's, byte for byte. Run 18's record explains the
testbench, coverage and mutant figures. Slack is at the slow corner for setup and
the fast corner for hold, with 5% OCV. Release 1.1's figures are those of run
13.

| Target | Specification | Release 1.2 (run 19) | Release 1.1 (run 13) |
|---|---|---|---|
| Power in the sustained workload | at most 217.7 mW (goal of this release) | 158.3 mW, 35.75 mW a channel, 15.26 mW in the top's own logic | 256.1 mW, 56.2 mW a channel, 31.2 mW |
| Core clock, setup | 155 MHz at the slow corner, at least +0.20 ns kept | channel +0.298 ns, top +0.435 ns func and +2.159 ns shift | channel +0.301 ns, top +0.377 / +0.315 ns |
| Hold | no lower than +0.039 ns | channel +0.097 ns, top +0.092 ns func and +0.085 ns shift | +0.095, +0.084 / +0.039 ns |
| Flat timing across the hierarchy | no negative slack | func setup +0.298 ns (into / out of the channels +0.651 / +0.439 ns), hold +0.085 ns; shift setup +0.938 ns, hold +0.083 ns; no lockup latch borrows | func +0.383 / +0.774 ns, shift +0.111 ns; hold +0.209, shift +0.040 ns |
| Outline | held at RTL freeze | 1081.92 x 1084.86 um and 2369.76 x 2400.30 um (goals pass) | the same |
| Pins | those of release 1.1 | every signal pin at 1.1's centre, layer and size at both levels; pin tables equal to 1.1's | |
| Size | about 136,000 cells, 20 SRAMs | 115,456 cells at synthesis (4 x 26,580 + 9,136), 141,225 (4 x 31,187 + 16,477) placed without fill, 20 SRAMs | 134,634 at synthesis, 156,416 placed |
| Cell area | does not grow | channel 525,057 um2, top 402,057 um2 | 550,725 and 434,578 um2 |
| Latency, envelope word to DDS word | at most 9 core cycles | 8 | 8 |
| Corrected word and table update per tone | every 32 core cycles | 32 and 32 | 32 and 32 |
| Core insertion delay | at most 5.1 ns | 3.489 ns (flat) | 2.931 ns |
| Core skew across the block | at most 0.7 ns, gated registers included | 0.508 ns (flat) | 0.416 ns |
| Arrivals at the four channel clock ports | within 0.3 ns | 0.079 ns apart (flat) | 0.111 ns |
| Regional gate enables | setup and hold met, no exception | setup at least +3.326 ns, hold at least +0.916 ns, both modes, three corners | +3.818 / +0.697 ns |
| First leg of the core trunk | slew no higher than the later trunk buffers' | 0.045 ns at `core_trunk_1`, against 0.039 to 0.051 ns | 0.046 against 0.039 to 0.053 ns |
| Static IR drop | 2% per rail in a channel, 1% at the top | channel 0.22%, top 0.56% | 0.23%, 0.60% |
| Global route | no overflow | 0 at both levels, congestion report and router's count (run 15's top had 14 edges over by the router's count) | 0 |
| Coverage | 90% of lines and branches | channel 99.7% / 99.6%, top 99.4% / 98.8% (revised testbench) | 99.7 / 99.5%, 99.3 / 98.6% |
| Mutants | at least 85% (all) and 70% (control) | channel 29 of 30 and 18 of 20; top 23 of 30 and 18 of 20 (open, `tool:`: the prover cannot model the top); stand-in on a copy with vector memories, 28 of 30 and 18 of 20 | 28 of 30, 27 of 30 |
| Scan shift, four-state runs | pass | every chain of both levels shifts (8 and 8); four-state runs pass on the RTL and the routed netlists | pass |
| Router DRC, DRC deck, LVS | clean | 0, clean, clean at both levels | clean |
| Floorplan utilization | starts at 62% | 59.2% of the channel's core and 55.5% of the top's cross at the floorplan (run 16's layouts, unchanged), under the check's 60% (open: release 1.1's outlines held) | about 62% |
| Sign-off | SIGNOFF PASS | channel PASS with `--release`, top SIGNOFF OPEN (mutants, `tool:`) | PASS at all three |

The sign-off figures also stand in `runs/signoff.csv`, the power by level,
group, unit and bank before and after in `doc/power_table.rst`, the trunk as
built in `doc/trunk_plan.rst`, and what chip integration needs in
`doc/integration.rst`; `make handoff` builds the views.

## Closed and open

Closed in release 1.2:

- Power: the gates, their enables and their assertions, as the plan's Power
  recovery section lists them (runs 15 and 16 for the figures).
- The first-leg buffer of ECO 1 is built by the top's clock stage.
- Shift-mode timing is repaired on the routed layouts (`eco_shift` round),
  and power is recovered by cell sizing where functional slack allows
  (`recover` round).
- Shift-mode setup at the top: balanced reset trees built after placement
  take it from +0.148 ns (run 15) to +2.159 ns (run 16).
- The top's final global route ends with no gcell edge over capacity by the
  router's own count (routability-driven placement, run 16).
- Hold at the top's input ports is repaired for flat timing of the whole
  block too (+0.085 ns flat, run 16).
- The testbench has a case for each survivor of the top's draw in run 17:
  capture mode, every output judged in every cycle after a reset, a second
  core reset in mid-traffic, host writes at a release slot, full-size LMS
  updates and stops across the release slots (run 18). It passes on release
  1.1's RTL and on this release's. The capture-mode case catches the
  test-clock leg of the core root mux.

Open:

- The top's mutant draw (`signoff/pending`, a `tool:` row): 23 of 30 against
  a bar of 26. The seven survivors show at no port (run 18 gives each
  reason), and the sign-off's prover cannot model the envelope FIFO's words
  and the dispatcher's held words, which have clock gates of their own, so
  it tried none of them. The stand-in, `make mutants-stand-in` (in `make
  signoff` and CI), proves a copy of the RTL with those memories written as
  vectors equal to the routed top and takes the same draw on it: the prover
  then proves five survivors equivalent and the copy catches 28 of 30. The
  item closes in the sign-off itself with a prover that maps such memories,
  or with those nine lines in the RTL, which this release's RTL freeze does
  not allow.
- The floorplan utilization, the project's own check (`signoff/pending`, row
  `floorplan-check`): 59.2% of the channel's core and 55.5% of the top's
  cross at the floorplan stage (run 16's layouts, which runs 17 to 19
  rebuild unchanged), under the check's floor of 60%, where the
  specification starts at 62%. Release 1.2 keeps release 1.1's outlines,
  which the die-area goals lock and chip integration relies on, over
  netlists without the hold muxes (115,456 cells at synthesis against
  134,634). The placed and routed layouts pass every floorplan target. A
  release that may change the outline closes it by sizing both outlines at
  62% again.
- `signoff run --release` on the top, which the open mutant row prevents;
  the release run gave it to the channel, which passed (run 19).
- Scan capture mode has no constraints and was never timed, and no test
  patterns exist.
- The repair's power recovery sized down a few hundred gates at the top and
  none in the channel (each attempt there was taken back); the saving of
  cell sizing is therefore small (run 15).
- `signoff run --release` leaves out the kit's extra DRC rules above 10,000
  cells and metal density, since the layouts have no metal fill.

## Known weaknesses

- Surviving mutants of the channel (16, 90, 92) and of the top (the seven
  of `signoff/pending`). The top's reasons come from reading the RTL and
  from bench cases that show no difference; five of them are proved
  equivalent only on the stand-in's copy, and 8 and 15 are not proved.
- The sign-off's DRC of the top took from 20 minutes to over two hours on
  layouts of this release that differ by a few hundred cells (run 15, whose
  logs were not kept); every whole run since took 10 to 12 minutes in it
  (run 18 lists them). The cause is not known.
- The specification states no bound in cycles for how long a channel's stop
  lasts, nor which cycle is a stop's first relative to a commit's apply, and
  the capture-mode paragraph leaves open whether the functional clocks may
  run and how `test_mode` is switched; the testbench holds the functional
  clocks low in capture mode and switches `test_mode` with every clock low.
- The core skew across the block grew from 0.379 ns (run 15) to 0.508 ns
  (run 16) with the routability-driven placement, within the 0.7 ns target.
- Flat timing of the whole block reads the top's input ports about 0.054 ns
  earlier at the fast corner than the top's own sign-off, since the port
  budgets count from the mean register arrival and the channels' registers
  are clocked earlier than the top's. The ECO round allows 0.06 ns for it
  (run 16); the gap follows the trees and is not measured by the flow.
- The simulator never re-evaluates a gate whose inputs only class code of
  the testbench writes. The sign-off mutant model places such a gate
  (`core_rst_n` or the mutant select) before the reset pin of the core
  reset synchronizer's hclk stage, so with the pin written by class code
  that flop took its reset only at the next hclk edge, even with no mutant
  on. The testbench therefore drives the reset and test pins from a module
  process. Any later testbench code that drives a port from class code
  alone could be misjudged the same way.
- In a routed netlist, `scan_out` in functional mode carries the last flop
  of each chain and is unknown after a reset in four-state simulation until
  that flop takes known data. The RTL ties `scan_out` low; the four-state
  run on the netlists leaves it out.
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
| `flow/` | place-and-route scripts: a small library in `flow/lib/` and setup, floorplan, clock and frozen-pin files per level |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | plan, interface specification, design review, chip integration note with its generated pin tables |
| `runs/` | table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks and generators |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools, with their versions |

## Building and testing

The tools are listed in `tools/README.rst`. The sign-off command `signoff`
must be installed, and it is the project's sign-off: only `SIGNOFF PASS`
counts. Where the command cannot judge the design, the row in
`signoff/pending` starts with `tool:` and the project's stand-in is named
there (today the top's mutant draw, with `make mutants-stand-in`). `HOME` must name a folder (an empty one serves): with `HOME` unset,
the layout extractor that sign-off runs for LVS crashes (run 13). `.ci/run`
sets one when it is missing.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants at both levels, the flow at full size through GDS, the route, global-route, scan-shift and floorplan checks, the early constraint check, equivalence and the mutant stand-in |
| `make synth` | synthesis of both levels |
| `make route gds views` | floorplan (pins where release 1.1 has them), power grid, scan, placement, clock trees, routing, the three rounds on the routed layout (ECO, shift-mode hold, power recovery) and GDS of both levels, and the channel's abstract and timing views from its routed layout |
| `make eco eco_shift recover` | the rounds on each routed layout, on extracted wires at the slow and fast corners, each with only its touched nets routed again; their logs (`FLOW eco:`, `FLOW eco_shift:`, `FLOW recover:` lines) list what changed |
| `make equiv` | equivalence of each level's routed netlist with the RTL |
| `make scan-shift` | shift simulation through every scan chain of the routed netlists of both levels |
| `make bench-4state` | four-state reset run on the RTL: no control output unknown after reset |
| `make bench-4state-netlist` | the same on the routed netlists of both levels, `scan_out` left out |
| `make gate-check` | shows two of the clock-gate assertions failing on an enable that misses loads |
| `make bench` | every testbench run in the simulator |
| `make signoff` | the whole sign-off of the channel and of the top, each with `--release` when `signoff/pending` holds no row of its level, then flat timing, clock targets, the mutant stand-in, scan shift and the four-state runs |
| `make mutants-stand-in` | stands in for the top's mutant proofs, which the sign-off's prover cannot make (`signoff/pending`): a copy of the RTL with the FIFO's and dispatcher's gated memories written as vectors (`scripts/prover_arrays.patch`) is proved equal to the routed top, and the sign-off's mutant check runs on it |
| `make flat-timing clock-targets` | the project's hierarchy scripts on the sign-off runs' netlists and parasitics |
| `make trunk-plan` | the clock-target tables of the signed-off top into `doc/trunk_tables.rst` |
| `make path-pictures` | each level's worst setup and hold path drawn on its final layout |
| `make power-loads` | register bank loads in the sustained workload from an RTL run (`POWER_COMMIT=` for another commit's RTL), for `scripts/power_table.py` |
| `make pin-tables` | the pin, supply and clock tables of `doc/integration_pins.rst`, from the final layouts and the handoff views |
| `make handoff` | the integration views in `build/handoff/`: for the channel and the top, GDS, abstract, Liberty and sign-off parasitics at three corners, routed netlist and a flat SDC per mode (at the top also the views' SDC), checked by `scripts/check_handoff.sh` |

`build/` holds all results and is never committed.

# Aegirine-CAL

Aegirine-CAL is the amplitude and phase calibration engine of a four-channel
AOM controller, implemented in IHP SG13G2 with a 155 MHz core clock. Each
channel demodulates the photodiode beat of its four tones, predistorts the
envelope words of the sequencer through per-tone gain and phase tables, and
adapts those tables by LMS. The top level `aegirine_cal` holds the AHB-Lite
slave, the configuration banks, the envelope FIFO and dispatcher, the clock
controller and four residual-capture SRAMs, and places the hardened channel
`cal_channel` four times.

![Top level of release 1.8 after routing (runs 32 and 33)](runs/pictures/32-aegirine_cal-final.png)

**Status: release 1.8, open at the top on one sign-off item that the sign-off command cannot judge for this design.** Release
1.8 spreads the channels' arm-side pins over 915 um of the side, from 60 to
975 um below the inner corner (600 before), so that the configuration banks
of each vertical arm stand beside their pins, and gives the west strip's
entry the east one's rule on rail stacks (run 32). The top's final global
route now has no overflow at the kept density, where release 1.7 left 15
Metal4 edges, and `make route-densities` closes at all four densities from
0.45 to 0.60 (87, 8, 15 and 5 edges before), so both global-route rows are
gone from `signoff/pending`. The channel was laid out again with its new
pins, the change was reviewed against the requirements and the plan
(`doc/design_review.rst`, rows R25 to R27), and the channel's shift
constraints give `scan_in` the 24.0 ns of the top's lockup latches. The
release run of 1.8 (run 33: `make signoff THREADS=8` on a clean checkout of
commit e9c7d08, beside the locked files, with an empty build folder and an
empty `HOME`, 1,998 s) gives `SIGNOFF PASS` at `cal_channel`, with
`--release`, and `SIGNOFF OPEN` at `aegirine_cal`: every check of the top
passes, the power goal (154.90 mW against 155.6 mW) included, but
`mutants`, which catches 23 of 30 mutants of its draw against a bar of 26.
The seven survivors show at no port, and the sign-off's prover, which
replaces such mutants in the channel's draw, cannot model the top's
memories whose words have clock gates of their own, so it tried none of
them (tried again in run 32). That row of `signoff/pending` starts with
`tool:`. The project's stand-in, `make mutants-stand-in`, proves a copy of
the RTL with those memories written as vectors equal to the routed top and
runs the same draw on it, which then catches 28 of 30 (run 33). The
design's RTL is not changed to suit the prover. The top of release 1.8 is
therefore not signed off, and `make signoff` gives `--release` to the
channel only.

In release 1.8, flat timing on the sign-off parasitics reads func setup
+0.263 ns and hold +0.091 ns, shift setup +0.298 ns and hold +0.086 ns, and
the switch of `scan_en` reaches the latest endpoint 3.320 ns after the
port, with setup +27.033 ns and hold +0.695 ns at the fast corner. The
worst func setup is now a scan path from a lockup latch at the centre to a
channel's `scan_in`, which moved with the arm pins to the far end of the
side. `.ci/run` passes on a clean checkout of e9c7d08 with an empty `HOME`
(16 steps passed, none failed and none open; run 33).

**RTL changes since the freeze.** The RTL froze at commit dbd1a09 (run 06).
Commit 7e6b983 keeps each configuration bank's read word inside the bank,
after the top's congestion report of run 08. Commit 5fb8432 gates the banks
that the power table of run 14 names (doc/power_table_1.2.rst), with the table's
bank labels in its message; it changes no port, register or wait state.
Releases 1.3 to 1.6 change no RTL. Release 1.7 mends three defects against
the interface specification (run 30): a core reset no longer clears the
host-access results that `hclk` may be taking (commit 3648c04), a sequencer
reset reaches `core` only through the FIFO's flush, so that the head that
the dispatcher samples changes only at `core_clk` edges (676128f), and the
top and the channels take the tone count from one header (71f7c67). The
ports and the register map are unchanged; the bounds that the specification
now states are those of the design (d888375). Release 1.8 changes no RTL.

## Releases

Each release is a commit; `make signoff THREADS=8` on a clean checkout of it
rebuilds every result from the committed files and signs it off. The flow's
results repeat exactly at a fixed thread count, and every release was built
at 8. A checkout of an earlier release's commit still rebuilds that release,
since every setting, outline and pin file is committed with it: dc2ee06
rebuilds release 1.2 on its own outlines (its release run, run 19, did so;
it was not run again for releases 1.3 to 1.8). A checkout of ba28680 still
rebuilds release 1.7: run 33 rebuilt its flow from a clean checkout at 8
threads and got release 1.7's final DEFs byte for byte (md5 `2834b577...`
for the top and `84843066...` for the channel). A checkout of ea7765c still
rebuilds release 1.6: run 31 rebuilt its flow from a clean checkout at 8
threads and got release 1.6's final DEFs byte for byte (md5 `ad475984...`
for the top and `84843066...` for the channel, which release 1.7 keeps).
A checkout of 5fc1375 still
rebuilds release 1.5: run 28 rebuilt its flow from a clean checkout at 8
threads and got release 1.5's final DEFs byte for byte (md5 `67552091...`
for the top and `84843066...` for the channel, which release 1.6 keeps).
A checkout of 8714eb4 still rebuilds release 1.4: run 27
rebuilt its flow from a clean checkout at 8 threads and got release 1.4's
final DEFs byte for byte (md5 `2f64654d...` for the top and `a469e977...`
for the channel). A checkout of f38c15a still
rebuilds release 1.3, whose layouts equal release 1.4's (its flow was not run again
from f38c15a; run 24's release run and run 27's rebuild of 8714eb4 made
the same layouts), but its `signoff lock` now
fails: the two limits files of release 1.4 bind the scan clock
and the test controller's budgets in capture mode, which that checkout has
no constraints for, and hold the die area goals at release 1.3's outlines.

| Release | Commit | Contents | Runs |
|---|---|---|---|
| 1.0 | b20195c | both levels as the flow builds them | run 11 (release run) |
| 1.1 | e3e453f | the channel of 1.0; the top of 1.0 with ECO 1, a buffer on the core trunk's first leg | run 13 (release run) |
| 1.2 | dc2ee06 | power recovery: clock gates for the rarely loaded banks, trees through them, rounds for shift-mode timing and power on the routed layouts, pins frozen at 1.1's, balanced reset trees at the top; testbench revised for the top's mutant draw | run 19 (release run; channel PASS, top OPEN on its mutant draw, a `tool:` row), after runs 15 to 18; run 17 is the release run of 4175aa5, with release 1.1's testbench |
| 1.3 | f38c15a | area recovery: both outlines sized at 62% over release 1.2's netlists (channel 1081.92 x 1035.72 um, top 2355.84 x 2286.90 um), release 1.2's pins moved onto the new edges in their order, the top's floorplan and placement set for the smaller cross, the floorplan check at 62% within half a point | run 22 (release run; channel PASS, top OPEN on its mutant draw, a `tool:` row), after runs 20 and 21 |
| 1.4 | 8714eb4 | scan capture specified, constrained and signed off at both levels on release 1.3's layouts: the test controller's protocol, capture SDCs, capture as a sign-off mode, the flow's capture round and its timing of every mode on the final layout, flat timing, clock targets and handoff in capture mode | run 24 (release run; channel PASS, top OPEN on its mutant draw, a `tool:` row), after run 23 |
| 1.5 | 5fc1375 | scan-enable trees at both levels and a balanced tree for the channel's reset pin, the switch of `scan_en` timed by the flow, flat timing and the hand-off's switch constraints; the channel's placement, clock tree and repairs priced for power, with routability-driven placement; the top's free cells at a density of 0.55 | run 27 (release run; channel PASS, top OPEN on its mutant draw, a `tool:` row), after runs 25 and 26 |
| 1.6 | ea7765c | the top's east arm planned for its wires: no rail via stacks under the two TopMetal1 straps at the entry of the strip over the east capture SRAMs, the top metals without layer adjustment; `make route-densities` (the top's global route at densities 0.45 to 0.60, open: 0.50 and 0.60 over in the vertical arms); the channel's layout of 1.5 | run 29 (release run; channel PASS, top OPEN on its mutant draw, a `tool:` row, and the project's four-density target open), after run 28 |
| 1.7 | ba28680 | RTL mends against the interface specification (a core reset keeps the host-access results that `hclk` may take, a sequencer reset empties the FIFO through a synchronized flush, one tone-count header for both levels), the project's reset, tone-count and bound tests, the specification's bounds, removal pads in the capture round; the top laid out again, the channel's layout of 1.5 | run 31 (release run; channel PASS, top OPEN on its mutant draw, a `tool:` row, and the project's two global-route targets open), after run 30 |
| 1.8 | e9c7d08 | the channels' arm-side pins spread from 60-600 to 60-975 um below the inner corner and the channel laid out again, the west strip's entry without rail stacks, `scan_in` at 24.0 ns in the channel's shift constraints, the floorplan check's pin bands from the plan; the top's global route closes at the kept density and at all four densities | run 33 (release run; channel PASS, top OPEN on its mutant draw, a `tool:` row), after run 32 |

A checkout of 1.1 rebuilds release 1.0's layouts, ECO 1 and the views of
1.1 (`make route eco final gds`, `make eco1`, `make handoff`), and was used
so for the figures of 1.1 in runs 15 and 16.

## Targets and results

Every figure of 1.8 comes from the release run, run 33 at commit e9c7d08:
the sign-off runs of the channel and of the top, flat timing and the clock
targets on their netlists and parasitics, the mutant stand-in, scan shift,
the four-state runs, the project's RTL tests, the four-density global
routes and the flow's logs. Run 32 read the same layouts first with
`--record`. Every figure of 1.7 comes from its release run, run 31 at
commit ba28680. Slack is at the slow
corner for setup and the fast corner for hold, with 5% OCV.

| Target | Specification | Release 1.8 (run 33, e9c7d08) | Release 1.7 (run 31, ba28680) |
|---|---|---|---|
| Power in the sustained workload | at most 155.6 mW (release 1.3's 154.1 mW and 1%) | 154.90 mW, 34.82 mW a channel, 15.61 mW in the top's own logic | 154.57 mW, 34.76 mW a channel, 15.52 mW in the top's own logic |
| Core clock, setup | 155 MHz at the slow corner, at least +0.20 ns kept | channel +0.429 ns, top +0.290 ns func and +1.275 ns shift | channel +0.327 ns, top +0.289 ns func and +1.668 ns shift |
| Hold | no lower than +0.039 ns | channel +0.100 ns, top +0.091 ns func and +0.084 ns shift | channel +0.095 ns, top +0.098 ns func and +0.070 ns shift |
| Scan capture, setup and hold at each level | at least +0.20 ns, no lower than +0.039 ns, every corner | channel +14.056 / +0.100 ns, top +17.084 / +0.084 ns | channel +14.387 / +0.095 ns, top +17.044 / +0.070 ns |
| Flat timing across the hierarchy | at least +0.20 ns setup and +0.039 ns hold in every mode | func setup +0.263 ns (into / out of the channels +0.263 / +0.359 ns), hold +0.091 ns; shift setup +0.298 ns, hold +0.086 ns; capture setup +17.057 ns, hold +0.086 ns; no lockup latch borrows | func setup +0.287 ns (into / out of the channels +0.428 / +0.287 ns), hold +0.098 ns; shift setup +1.485 ns, hold +0.081 ns; capture setup +17.043 ns, hold +0.081 ns; no lockup latch borrows |
| Switch of `scan_en` (flat, 8 ns after a rising edge of `scan_clk`) | setup at least +0.20 ns, hold at least +0.039 ns, slow and fast corners | setup +27.033 ns; hold +1.714 ns slow, +0.695 ns fast | setup +26.982 ns; hold +1.711 ns slow, +0.707 ns fast |
| Scan-enable network (flat, from the port) | latest endpoint at most 6.0 ns at the slow corner; arrivals recorded; no slew, load or fanout limit broken | release 1.5's trees, built on the channels' new pins; latest endpoint 3.320 ns; endpoints 1.833 to 3.320 ns slow, 0.794 to 1.396 ns fast; channel pins 1.164 to 1.325 ns slow, 0.515 to 0.596 ns fast; limits 0 at both corners | release 1.5's trees; latest endpoint 3.127 ns; endpoints 1.765 to 3.127 ns slow, 0.769 to 1.323 ns fast; channel pins 1.083 to 1.238 ns slow, 0.474 to 0.558 ns fast; limits 0 at both corners |
| Outline | 62% starting utilization; about 5.5 mm2 in all | the same | channel 1081.92 x 1035.72 um, top 2355.84 x 2286.90 um, 5.39 mm2 (die-area goals pass) |
| Floorplan utilization | starts at 62% | 62.1% of the channel's core and 62.0% of the top's cross at the floorplan; 66.2% and 71.4% placed and routed | 62.1% of the channel's core and 62.0% of the top's cross at the floorplan; 66.2% and 71.9% placed and routed |
| Pins | each interface on its edge, in its order | release 1.3's, with the channels' arm-side pins stretched from 60-600 to 60-975 um below the inner corner | release 1.3's |
| Size | about 136,000 cells, 20 SRAMs | 115,504 cells at synthesis (4 x 26,580 + 9,184), 140,136 (4 x 30,984 + 16,200) placed without fill, 20 SRAMs | 115,504 cells at synthesis (4 x 26,580 + 9,184), 140,720 (4 x 31,043 + 16,548) placed without fill, 20 SRAMs |
| Cell area | the top at most 1% above release 1.5's 405,388 um2 | channel 522,368 um2, top 402,296 um2 (-0.76%) | channel 522,908 um2 (release 1.5's layout), top 406,433 um2 (+0.26%) |
| Latency, envelope word to DDS word | at most 9 core cycles | 8 | 8 |
| Corrected word and table update per tone | every 32 core cycles | 32 and 32 | 32 and 32 |
| Core insertion delay | at most 5.1 ns | 3.199 ns (flat) | 3.207 ns (flat) |
| Core skew across the block | at most 0.7 ns, gated registers included | 0.300 ns (flat) | 0.365 ns (flat) |
| Arrivals at the four channel clock ports | within 0.3 ns | 0.030 ns apart (flat) | 0.062 ns apart (flat) |
| Arrival on `scan_clk` in capture, by domain (flat, slow) | recorded | mean core 3.284 ns, `seq` 3.295 ns, `hclk` 3.288 ns; skew across all 21,139 registers 0.300 ns (0.196 typical, 0.145 fast) | mean core 3.283 ns, `seq` 3.166 ns, `hclk` 3.240 ns; skew across all 21,139 registers 0.365 ns (0.227 typical, 0.157 fast) |
| Regional gate enables | setup and hold met, no exception, three corners | func: setup at least +3.566 ns; shift and capture: at least +37.114 ns; hold at least +0.779 ns in each | func: setup at least +3.521 ns; shift and capture: at least +37.069 ns; hold at least +0.763 ns in each |
| First leg of the core trunk | slew no higher than the later trunk buffers' | 0.043 ns at `core_trunk_1`, against 0.039 to 0.049 ns | 0.045 ns at `core_trunk_1`, against 0.039 to 0.057 ns |
| Static IR drop | 2% per rail in a channel, 1% at the top | channel 0.19%, top 0.45% | channel 0.21%, top 0.43% |
| Global route of the final layouts | no overflow | 0 at both levels, congestion report and router's count (the top at density 0.55) | channel 0; top open (`signoff/pending`): 15 Metal4 gcell edges over by the router's count, 5 gcells of the congestion report, in the south arm's bank stretch (density 0.55); detailed routing clean |
| The top's global route at densities 0.45 / 0.50 / 0.55 / 0.60 (`make route-densities`) | no overflow at any of them | router 0 / 0 / 0 / 0 gcell edges over, report 0 / 0 / 0 / 0 gcells, none on the closer upper-layer tracks | open (`signoff/pending`): router 87 / 8 / 15 / 5 gcell edges over, report 37 / 3 / 5 / 0 gcells, in the vertical arms |
| Busiest gcell edge of the east arm at the kept density, by layer (estimate, usage / capacity) | recorded | Metal2 11/12, Metal3 14/13, Metal4 10/11, Metal5 15/15, TopMetal1 2/4, TopMetal2 1/2 | Metal2 10/11, Metal3 14/14, Metal4 11/11, Metal5 13/12, TopMetal1 2/4, TopMetal2 1/1 |
| Coverage | 90% of lines and branches | channel 99.7% / 99.6%, top 99.4% / 98.8% | channel 99.7% / 99.6%, top 99.4% / 98.8% |
| Mutants | at least 85% (all) and 70% (control) | channel 29 of 30 and 18 of 20; top 23 of 30 and 18 of 20 (open, `tool:`: the prover cannot model the top); stand-in on a copy with vector memories, 28 of 30 and 19 of 20 | channel 29 of 30 and 18 of 20; top 23 of 30 and 18 of 20 (open, `tool:`: the prover cannot model the top); stand-in on a copy with vector memories, 28 of 30 and 19 of 20 |
| Scan chains, scan shift, four-state runs | 8 chains a level, lengths as planned; pass | 8 chains of 523 to 524 in the channel and 2,639 to 2,642 at the top, every chain shifts; four-state runs pass on the RTL and the routed netlists | 8 chains of 523 to 524 in the channel and 2,639 to 2,642 at the top, every chain shifts; four-state runs pass on the RTL and the routed netlists |
| The project's RTL tests (`make bench-resets`, `make bench-bounds`) | pass; each seen to fail on a bad input | 5 and 14 runs pass | 5 and 14 runs pass; they fail on release 1.6's RTL, on the FIFO of 3648c04 and on copies with a bound broken (run 30) |
| Router DRC, DRC deck, LVS | clean | 0, clean, clean at both levels | 0, clean, clean at both levels |
| Sign-off | SIGNOFF PASS | channel PASS with `--release`, top SIGNOFF OPEN (mutants, `tool:`) | channel PASS with `--release`, top SIGNOFF OPEN (mutants, `tool:`) |
| Continuous integration | `.ci/run` passes | 16 passed, 0 failed, none open, on a clean checkout of e9c7d08 with an empty `HOME` (1,022 s) | 14 passed, 0 failed, the top's two global-route steps open as listed, on a clean checkout of ba28680 with an empty `HOME` (1,158 s) |

The sign-off figures also stand in `runs/signoff.csv`, the power by level,
group, unit and bank against release 1.2 in `doc/power_table.rst` (release
1.2 against 1.1 in `doc/power_table_1.2.rst`), the trunk as built in
`doc/trunk_plan.rst`, and what chip integration needs, with the test
controller's protocol and budgets in capture mode and the outline and pins
of release 1.3 against 1.2, in `doc/integration.rst`; `make handoff` builds
the views. Release 1.4's power is release 1.3's, on the same layouts; the
power table by group predates the scan-enable trees, and run 26 gives
release 1.5's channel by kind of cell.

## Closed and open

Closed in release 1.8:

- The top's final global route at the kept density (15 Metal4 edges over
  in release 1.7) and at the four densities of `make route-densities` (87,
  8, 15 and 5): none is over capacity by the router's count or the
  congestion report (run 32). The cause was the room beside the channels'
  configuration pins, which could not hold the two banks of an arm, so
  their shadow words stood below the pins and crossed the pins' foot: 279
  such wires before, 43 now. The channels' arm-side pins are spread over the
  side by `scripts/pin_move.py` (implementation plan, Floorplan).
- The channel's shift constraints gave `scan_in` 8.0 ns, while the top's
  lockup latches drive it at about 21.3 ns; it has the capture mode's
  24.0 ns now (design review R27).
- The interface specification gives the wait states of a core access in
  capture mode (11) beside those of `func` (7), and the bound of a stop no
  longer gives a reason that the design does not follow.

Closed in release 1.7:

- A core reset in the last `hclk` cycle of a core access no longer ends it
  OKAY with a cleared answer: the access results have no reset and load
  only while the answer is not out, so the access ends with ERROR or with
  the answer that `core` gave (run 30). `make bench-resets` sweeps
  `core_rst_n` across four kinds of core access in 2 ns steps.
- A sequencer reset alone no longer changes the FIFO head between
  `core_clk` edges: it reaches `core` only as a flush request through a
  synchronizer, and the write pointers keep their count through it. The
  test watches the head at every edge through resets at 16 offsets and
  checks that no word refused at the port reaches the DDS outputs.
- The top and the channels take the tone count from one header, so the
  design elaborated at 2, 3 or 5 tones gives every tone its residuals and
  table updates; the test runs all three.
- The two crossing entries of those registers name only what their reasons
  cover: the results' entry lists the slave registers that it reaches, and
  the read-side reset synchronizer's entry is gone with the synchronizer.
- The interface specification states the bounds that a reader verifying
  from it had to guess (a stop's first cycle and length, the LMS write and
  the residual, wait states, the fill's end, `seq_ready` after the resets),
  each the design's own, and `make bench-bounds` holds the RTL to them.
- Removal at reset pins in scan capture: the flow's capture round pads the
  pins under its margin, which the hold repair had left at +0.035 ns on the
  new netlist (run 30).

Closed in release 1.6:

- The east arm's routability: the strip over the east capture SRAMs, which
  took 6 to 16 of release 1.5's gcell edges over capacity at densities 0.45
  and 0.50, stays within capacity at every density from 0.45 to 0.60 (run
  28). The plan counts its nets by group against its tracks by layer, and
  the rail stacks that the floorplan leaves out at its entry gave back the
  tracks it lacked there (`doc/plan.rst`, East arm wiring).
- A make target that reruns the top's placement and global route at the
  four densities and fails on any overflow (`make route-densities`, in CI
  and `make signoff`); it failed on release 1.5's floorplan.
- Flat shift-mode setup, +0.211 ns in release 1.5 (0.011 ns over its bar),
  is +0.804 ns on the layout of release 1.6 (run 29); the path from
  `core_rst_n` into the channels is the worst as before.

Closed in release 1.5:

- The scan-enable network: a planned tree at each level (implementation
  plan, Scan-enable tree), built by the flow's placement stage from
  committed files; the flow times the switch of `scan_en` on each final
  layout and stops on a miss (`make modes`), flat timing holds it to +0.20
  ns setup, +0.039 ns hold and 6.0 ns from the port, and the hand-off's
  `LEVEL.switch.sdc` states the protocol and the arrivals. The latest
  endpoint sees the switch 3.126 ns after the port, against 19.6 ns in
  release 1.4, and the hold slack is +0.646 ns at the fast corner, against
  +0.028 ns (runs 25 and 27). The weakness of release 1.4 is closed.
- The channel's reset pin is a balanced tree (581 buffers in 4 levels)
  rather than the load repair's chains, which had left flat shift-mode setup
  at -0.426 ns on the first layouts with the scan-enable tree (run 25); it
  is +0.211 ns (run 27).
- The power goal with the trees: the channel's placement, clock tree and
  repairs price power, and the block draws 154.62 mW against 155.6 mW (run
  25's layouts drew 156.72 mW; runs 26 and 27).
- The top's global route with the trees: at a density of 0.55 neither the
  congestion report nor the router's count has an overflow (run 26).

Closed in release 1.4:

- Scan capture mode: the test controller's protocol is specified (the
  functional clocks held low and `test_mode` switched with every clock low,
  `scan_en` within 8 ns after a rising edge of `scan_clk`, the resets driven
  with `scan_clk` in capture and held in shift, one capture pulse or more),
  both levels have capture constraints with no exception, and the sign-off,
  flat timing, the clock targets and the handoff time the mode. No path
  needed a repair: the domains' trees were already in step on `scan_clk`
  for shift mode (run 23).
- The flow sees the capture mode: a round on the routed layout repairs it
  after the shift round, and every mode is timed on the final layout before
  sign-off (`make modes`).

Closed in release 1.3:

- The floorplan utilization: both outlines are sized at 62% from release
  1.2's netlists (`scripts/size_outline.py`, the plan's Size and outline
  section), and the project's floorplan check holds each floorplan to 62%
  within half a point (it fails on release 1.2's floorplans at 59.2% and
  55.5%, run 20). Its `signoff/pending` row is gone.
- The top's floorplan for the smaller cross: the vertical arm and the trunk
  strip set against the router's gcells and the capture SRAMs' pin edge, and
  global placement of the top's free cells at a density of 0.50; the final
  global route has no overflow (run 20, twenty attempts).
- Pins, trunk, reset trees, regional gates and the power grid planned again
  for the new sizes by the flow's scripts, with the trunk, pin, supply and
  clock tables generated again.

Closed in release 1.2: power recovery by clock gates for the rarely loaded
banks, the first-leg buffer built by the clock stage, the rounds on the
routed layouts, balanced reset trees, routability-driven placement, input
hold for flat timing, and the testbench cases for the top's mutant draw
(runs 15 to 19).

Open:

- The top's mutant draw (`signoff/pending`, a `tool:` row): 23 of 30 against
  a bar of 26. The seven survivors show at no port (run 18 gives each
  reason), and the sign-off's prover cannot model the envelope FIFO's words
  and the dispatcher's held words, which have clock gates of their own, so
  it tried none of them (tried again in runs 20, 30 and 32, signoff 1.6d,
  with the same result). The stand-in, `make mutants-stand-in` (in `make signoff` and CI),
  proves a copy of the RTL with those memories written as vectors equal to
  the routed top and takes the same draw on it: the prover then proves five
  survivors equivalent and the copy catches 28 of 30. The design is not
  changed to remove a survivor or to fit a check, so the row stays open
  until the sign-off's prover maps memories whose words have clock gates of
  their own.
- `signoff run --release` on the top, which the open mutant row prevents;
  the release run gave it to the channel, which passed (run 33).
- No scan test patterns exist, so the fault coverage of the chains and of
  capture mode is not known.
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
  layouts of release 1.2 that differ by a few hundred cells (run 15, whose
  logs were not kept); every whole run since took 10 to 12 minutes in it
  (runs 18 and 22 list them). The channel's DRC took 839 s in run 21,
  366 s in run 22 and 935 s in run 23 on the same layout, the last beside
  other runs. The cause of the variation is not known.
- Capture runs at the scan period of 40 ns, so no functional path is tested
  at speed, and the bench's capture-mode case runs in zero-delay simulation
  only.
- The core skew across the block grew from 0.379 ns (run 15) to 0.508 ns
  (run 16) with the routability-driven placement, and is 0.415 ns on release
  1.3's smaller cross (run 21), within the 0.7 ns target.
- Until release 1.7, where the vertical arms' last edges over capacity
  fell followed the placement's draw (runs 28 and 30). Release 1.8 closes at
  all four densities, but its margin is not measured by the router: the
  estimate of `scripts/route_usage.py` puts the busiest Metal4 edge of the
  south arm at 13 of 13 tracks at every density (run 32).
- A sequencer reset stops the write side's pointers in step with
  `seq_clk`, up to three edges after the port falls, while `seq_ready` falls
  at once: a word offered in those edges is written and then emptied by the
  flush, which `core` sees through a synchronizer before that word's
  pointer. The flush request stands for the whole reset, so this rests on
  the specified 100 ns minimum; `make bench-bounds` finds none of some
  30,000 refused offers at the outputs.
- The 4 wait states of a core register access rest on three core cycles
  (19.35 ns) fitting in one `hclk` period (20 ns) across two synchronizers,
  so at some clock phases silicon can take one more; the specification's 7
  covers it. Every stated bound but the fill's end is met with no cycle to
  spare (`make bench-bounds`), so any change that adds a cycle on one of
  those paths fails that test.
- The capture-mode bound of 11 wait states for a core access is not held
  by `make bench-bounds`, which runs in `func` only. It is the count of the
  handshake's stages when an access follows another at once (the four
  stages of the previous handshake's return, then the seven of its own),
  and a simulation of release 1.7's RTL in capture mode that is not kept
  in the project found no more over some 69,000 core register accesses.
- A stop can end before the windows of the words released before it have
  ended, and those windows give no update (the specification says so); a
  word released in the cycle after a `FILL` write reaches `core` gives no
  corrected word (also specified).
- The reset tests cover four kinds of core access (a table read of a
  stopped channel, of a filled bin, `STATUS` and `FILL`); table writes,
  capture reads and `COMMIT` under a core reset are not swept. The
  tone-count test holds the ADC input at zero, so it checks rates, tones
  and table updates but not the phase correction or the NCO frequencies at
  2, 3 and 5 tones.
- The rails at the entry of the strip over the east capture SRAMs (the
  first 122 um) draw from TopMetal1 straps 302 um apart instead of 151.2 um;
  the top's static drop grew from 0.42% to 0.49% of its 1% share (run 28).
  Release 1.8 does the same for the `VSS` rails of the west strip's entry,
  and the drop is 0.45% (run 32). The west entry's rule was added for the
  first stretch of the channels' pins; with the kept pins the global route
  also closes at all four densities without it (run 34).
- The capacities of `scripts/route_usage.py` are an estimate: its totals
  come within 0.4 to 1.5% of the router's on Metal2 to Metal5 and 66% over
  on TopMetal1, and it puts an edge of the strip at 14 against 13 where the
  router's count, which decides, finds none (run 28).
- Clock-tree power follows small changes of placement: the trees' leaf
  buffers among the channel's registers added 61 clock buffers and 0.5 mW a
  channel (run 25), and pricing power took 0.4 mW of it back (run 26). The
  block keeps 0.70 mW of its goal (run 33).
- The flow's own timing of the channel's func setup is +0.360 ns on release
  1.8's layout, where sign-off reads +0.429 ns (run 32); the flow stays the
  more pessimistic of the two.
- The top's routed layout fills 71.4% of its cross (run 32), against the
  floorplan check's ceiling of 72% for a placed layout.
- The top's worst hold path (+0.084 ns, shift mode, fast corner) runs from
  a `shadow_frequency` word of bank 2 to its active word 43 um away, 0.045
  ns over the bar (run 32).
- The test-mode path from `core_rst_n` to the channels' `rst_n` muxes
  depends on where placement puts the first gate after the port: on release
  1.8's layout that gate stands beside the port, so the reset tree built no
  repeaters (four before) and the repair strung 18 buffers along the wire
  instead. Flat shift setup, whose worst path this is, went from +1.485 to
  +0.298 ns, 0.098 ns over its bar (run 32). Placing that inverter beside
  its loads gave +1.362 ns, but on the new placement the shift-mode round
  padded 766 hold cells and the top filled 72.5% of its cross, over the
  72% ceiling, so it was taken back (run 34).
- The channels' scan pins moved with the arm-side pins to the far end of
  the side, some 900 um from the lockup latches at the centre: the top's
  worst func setup (+0.290 ns in sign-off, +0.263 ns flat) is the path from
  a lockup latch to `u_ch3`'s `scan_in`, and the latest `scan_en` endpoint
  moved from 3.127 to 3.320 ns after the port (run 32). The arrivals at the
  channels' `rst_n` and `scan_in` in capture were not measured alone again;
  flat timing covers those paths end to end.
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
| `tb/` | self-checking top-level testbench, reference model, behavioural AOM, scan shift bench, the project's own reset, tone-count and interface-bound tests |
| `constraints/` | SDC per level and mode (`func`, `shift`, `capture`), and in `handoff/` the constraints of the top's timing views |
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
| `make ci` | the test command: testbench, coverage and mutants at both levels, the project's reset, tone-count and bound tests, the flow at full size through GDS, the route and global-route checks, the top's global route at four densities, the scan-shift and floorplan checks, the early constraint check, equivalence and the mutant stand-in |
| `make synth` | synthesis of both levels |
| `make route gds views` | floorplan (the frozen pins of release 1.3, moved in order from release 1.2's by `scripts/pin_move.py`, which also spread the channel's arm-side pins in release 1.8), power grid, scan, placement, clock trees, routing, the four rounds on the routed layout (ECO, shift-mode hold, scan capture, power recovery) and GDS of both levels, and the channel's abstract and timing views from its routed layout |
| `make eco eco_shift eco_capture recover` | the rounds on each routed layout, on extracted wires at the slow and fast corners, each with only its touched nets routed again; their logs (`FLOW eco:`, `FLOW eco_shift:`, `FLOW eco_capture:`, `FLOW recover:` lines) list what changed |
| `make modes` | every mode (`func`, `shift`, `capture`) timed on each final layout, one session a mode, stopping where one misses; `make signoff` and CI run it first |
| `make equiv` | equivalence of each level's routed netlist with the RTL |
| `make scan-shift` | shift simulation through every scan chain of the routed netlists of both levels |
| `make bench-4state` | four-state reset run on the RTL: no control output unknown after reset |
| `make bench-resets` | the project's own RTL tests: `core_rst_n` alone swept across core accesses, `seq_rst_n` alone during traffic with the FIFO head watched at every core edge, and the whole design at 2, 3 and 5 tones (`CAL_TONES`) |
| `make bench-bounds` | the timing bounds that the interface specification states (stop, LMS write and residual, wait states, fill, `seq_ready` after the resets, refused words) measured with random clock phases in the RTL; fails where a bound is exceeded or a measurement cannot be made |
| `make bench-4state-netlist` | the same on the routed netlists of both levels, `scan_out` left out |
| `make gate-check` | shows two of the clock-gate assertions failing on an enable that misses loads |
| `make bench` | every testbench run in the simulator |
| `make signoff` | the whole sign-off of the channel and of the top, each with `--release` when `signoff/pending` holds no row of its level, then flat timing, clock targets, the mutant stand-in, scan shift, the four-state runs and the top's global route at four densities (a miss listed in `signoff/pending` is reported as open) |
| `make route-densities` | the top's placement, clock tree, shift repair and global route again at densities 0.45, 0.50, 0.55 and 0.60 in `build/densities/`, each with the router's and the congestion report's overflow, setup at global route and the busiest gcell edge of the east and south arms by layer (`scripts/route_usage.py`); fails on any overflow |
| `make mutants-stand-in` | stands in for the top's mutant proofs, which the sign-off's prover cannot make (`signoff/pending`): a copy of the RTL with the FIFO's and dispatcher's gated memories written as vectors (`scripts/prover_arrays.patch`) is proved equal to the routed top, and the sign-off's mutant check runs on it |
| `make flat-timing clock-targets` | the project's hierarchy scripts on the sign-off runs' netlists and parasitics, in every mode, with the switch of `scan_en` timed in capture mode |
| `make trunk-plan` | the clock-target tables of the signed-off top into `doc/trunk_tables.rst` |
| `make path-pictures` | each level's worst setup and hold path drawn on its final layout |
| `make power-loads` | register bank loads in the sustained workload from an RTL run (`POWER_COMMIT=` for another commit's RTL), for `scripts/power_table.py` |
| `make pin-tables` | the pin, supply and clock tables of `doc/integration_pins.rst`, from the final layouts and the handoff views |
| `make handoff` | the integration views in `build/handoff/`: for the channel and the top, GDS, abstract, Liberty and sign-off parasitics at three corners, routed netlist and a flat SDC per mode (at the top also the views' SDC), checked by `scripts/check_handoff.sh` |

`build/` holds all results and is never committed.

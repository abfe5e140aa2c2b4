Aegirine-CAL implementation plan
================================

Aegirine-CAL is the amplitude and phase calibration engine of a four-channel
AOM controller, built in IHP SG13G2 with a 155 MHz core clock. The photodiode
pickoff of each AOM beats the diffracted beam against an unshifted reference,
so each tone of a channel shows up at its own offset frequency. Each channel
demodulates those beats, predistorts the envelope words that the sequencer
sends for its tones, and keeps one correction table per tone up to date by
LMS. The ports, registers and arithmetic are given in the interface
specification, and the main sizes and margins are derived here.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
   * - ``aegirine_cal`` (top)
     - AHB-Lite slave, commit and host-access handshakes, five configuration
       banks, envelope FIFO and dispatcher, clock controller with five
       regional gates, ADC and DDS registers, four residual-capture SRAMs
   * - ``cal_channel`` (hardened, four instances ``u_ch0`` to ``u_ch3``)
     - NCOs, sine tables, mixers, integrate-and-dump, reference delay lines,
       shared ``cmac``, LMS, table port and fill, ``TONES`` table SRAMs

The channel is hardened once and placed four times, which keeps the top's
run short and gives four copies of one timing-closed layout.

Size and outline
----------------

``TONES`` was chosen at the first synthesis of both levels (slow corner,
6.4516 ns, commit 3cbbbb8 RTL with the top of a2ab2ea) as the value with the
smallest sum of relative errors against the planned 136,000 cells and 20
SRAMs. Each count includes buffers and ties. The top's counts at other tone
counts were made with the channel's ports at four tones, so they are
approximate.

.. list-table::
   :header-rows: 1

   * - ``TONES``
     - Channel cells
     - Top cells
     - Total cells
     - SRAMs
     - Sum of relative errors
   * - 2
     - 18,637
     - 11,184
     - 85,732
     - 12
     - 77%
   * - 3
     - 24,156
     - 13,619
     - 110,243
     - 16
     - 39%
   * - 4
     - 28,970
     - 16,069
     - 131,949
     - 20
     - 3.0%
   * - 5
     - 34,059
     - 17,651
     - 153,887
     - 24
     - 33%

``TONES`` is 4. The design comes in 3% under the estimate of 136,000
cells, mostly because the top has 16,000 cells against the 20,000 planned.
The top holds 4,298 flops against the estimated 2,400, since the five banks
keep a shadow and an active copy of 237 bits each per channel and the FIFO
array has 576. Nothing was added or removed to move the count.

The RTL changes that followed the second review of the plan (the NCO start
phase, frequencies held while a channel runs, the hclk reset scheme) bring
synthesis to 29,567 cells a channel and 16,288 at the top, 134,556 in all
(1.1% under the estimate).

The outline was sized at 62% utilization of cells and macros, with the
cell area taken after the scan swap, since scan flops are larger (the
first outline, sized before the swap, came out 9% small). These are the
figures of the RTL at freeze (run 06):

.. list-table::
   :header-rows: 1

   * - Level
     - Cell area after scan swap (um2)
     - Macro area (um2)
     - Core at 62% (um2)
     - Core and die
   * - ``cal_channel``
     - 507,099
     - 197,954 (4 SRAMs)
     - 1,137,182, rounded up to 1,140,942 on rows and sites
     - core 1066.56 x 1069.74 um, die 1081.92 x 1084.86 um (1,173,732 um2)
   * - ``aegirine_cal``
     - 380,311
     - 197,954 (4 SRAMs)
     - 932,685 over the cross
     - arms 205.92 um (vertical) and 207.90 um (spine), die 2369.76 x 2400.30 um (5,688,135 um2)

The channel margin is two rows and sixteen sites. The top die is the four
channels, the two arms, 22.68 um for the trunk's strip along the south edge
and the core margins, 5.69 mm2 against the 5.5 mm2 estimate. Each SRAM is
416.64 x 118.78 um (0.0495 mm2). Before the RTL changes of the second review
the outline was 1078.08 x 1081.08 um for the channel and 2360.64 x 2388.96 um
for the top.

Chip integration plans with the outline, so the floorplans hold it as fixed
numbers (``die_size`` in each level's setup) rather than computing it from
the netlist. From RTL freeze to release 1.2 the channel's core was the die
less two rows and sixteen sites on each side, 1066.56 x 1069.74 um, and the
top's arms took what the channels left (205.92 um for the vertical arm and
207.90 um for the spine). After the read-back change of run 09 the top had
381,124 um2 of cells after the scan swap, 61.6% of the cross with the
capture SRAMs, and the channel 61.8% of its core. Release 1.2's clock gates
took the hold multiplexers out of both netlists, which left those outlines
at 59.2% and 55.5%.

Release 1.3 outline
~~~~~~~~~~~~~~~~~~~

Release 1.3 sizes both outlines at 62% again, from the floorplan figures of
release 1.2's netlists (run 19: cells after the scan swap 477,693 um2 in a
channel and 322,305 um2 at the top, four SRAMs of 49,488 um2 at each level).
``scripts/size_outline.py`` reads the same figures from the two floorplan
logs and prints the calculation, so a later netlist is sized the same way:

1. The channel keeps its width, 1081.92 um, since the top's spine needs it:
   the stretch beside each channel holds the two capture SRAMs (833.28 um)
   and the 244 um kept free beside the channel's inner corner for its north
   pins, 1081.12 um with the top's core margin.
2. The channel's core height is the whole number of rows that brings its
   cells and SRAMs closest to 62%: 675,647 / (0.62 x 1066.56) = 1021.8 um,
   270 rows of 3.78 um, 1020.60 um (62.07%). The die is 1081.92 x
   1035.72 um, 1,120,566 um2.
3. The top's free area over its core, less the channels and the trunk
   strip, is 2 (W - mx) s + a (2 H + s - my) for a vertical arm a and a
   spine s, with W x H the channel's die and mx = 3.84, my = 3.78 the top's
   core margins. For 62% it must be 520,259 / 0.62 = 839,127 um2. Equal
   arms give 190.11 um; the spine is rounded to 50 rows, 189.00 um, which
   leaves 70.2 um above the capture SRAMs for the 72 DDS pins of each
   layer, and the vertical arm solved for 62% is 191.26 um.
4. The router counts capacity in gcells of 7.2 um from the die's origin.
   The vertical arm is set to 192.00 um (61.88%), so that its east edge
   stands 6.72 um into its gcell; at 195.36 um it stood 2.88 um in, and the
   gcells that hold the channels' Metal3 pins there had one track (run 20).
   The trunk strip along the south edge grows from six rows to seven,
   26.46 um, so that the capture SRAMs' pin edge stands 0.16 um into its
   gcell rather than 3.58 um, where their pin gcells went over capacity.
5. The top's die is 2 x 1081.92 + 192.00 = 2355.84 um wide and 26.46 + 2 x
   1035.72 + 189.00 = 2286.90 um high, 5,387,570 um2.

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.2 (die, um; area, um2)
     - Release 1.3 (die, um; area, um2)
     - Utilization at the floorplan, 1.2 / 1.3
   * - ``cal_channel``
     - 1081.92 x 1084.86; 1,173,732
     - 1081.92 x 1035.72; 1,120,566
     - 59.2% / 62.1% of the core
   * - ``aegirine_cal``
     - 2369.76 x 2400.30; 5,688,135
     - 2355.84 x 2286.90; 5,387,570
     - 55.5% / 61.9% of the cross

The die falls by 5.3% to 5.39 mm2, against the specification's total of
about 5.5 mm2. The floorplan check holds each level to 62% within half a
point at the floorplan stage.

Schedule
--------

Frame and slots
~~~~~~~~~~~~~~~

All channels share one 32-cycle frame. The rate follows from the
integrate-and-dump: 32 samples give one window, so each tone gets one
corrected word and one table update every 32 cycles. Tone ``t`` is released at
cycle ``t·(32 div TONES)`` of the frame. The slots are spread evenly, so the
LMS work of one tone never has to queue behind two predistortions.

The shared ``cmac`` takes one operation per cycle. Per frame it does ``TONES``
predistortions and ``2·TONES`` LMS operations (a rotation and an amplitude
error per window), 12 of 32 cycles at four tones and 15 at five, so the LMS
always finds free cycles between the release slots and no word waits inside
a channel. The update itself (gain clamp, correction wrap) has its own adder.

The table SRAM port is used by one predistortion read, one LMS read and one
LMS write per tone and frame, 12 cycles of 32 at four tones. Host accesses
take one cycle each and arrive at most once per handshake round trip, so the
LMS is delayed by at most a few cycles.

Latency budget
~~~~~~~~~~~~~~

Latency is counted from the cycle in which a word is valid at the channel's
``env_*`` input to the first cycle in which its corrected word is valid on
``dds_*``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 1
     - word registered at the channel input
   * - 2
     - table SRAM latches the bin address
   * - 3
     - SRAM output registered next to the macro
   * - 4 to 6
     - ``cmac`` stages and the shift by 15
   * - 7
     - channel output register
   * - 8
     - top output register drives ``dds_*``

That is 8 cycles against the 9 allowed, leaving one spare stage for a later
timing fix. Predistortion always wins the ``cmac`` and the table port, so the
latency never varies.

SRAM read margin
~~~~~~~~~~~~~~~~

The slow-corner Liberty of ``RM_IHPSG13_1P_256x32_c2_bm_bist`` gives 5.13 ns
from ``A_CLK`` to ``A_DOUT`` at a light load and 5.26 ns at 64 fF. With the
5% late derate that is 5.39 to 5.52 ns, so of the 6.45 ns period, after
0.2 ns of uncertainty and about 0.08 ns of flop setup, 0.65 to 0.78 ns remain
for the wire to the capture flop and the clock skew between macro and flop.
The wrapper therefore registers ``A_DOUT`` in flops placed at the pins with
no logic between, and every use of the read data starts from those flops.
The address, write data and enables have about 5 ns to spare.

Channel port budgets
~~~~~~~~~~~~~~~~~~~~

The channel's inputs come from top registers placed in the arm beside its
pins, and its outputs go to top registers there too. We give the top 2.0 ns
from the mean clock arrival to a channel input pin (clock to output of about
0.4 ns at the slow corner, the wire across the arm and its buffers), and
2.5 ns from a channel output pin to the top's capture edge (wire, buffers,
setup and the 0.2 ns uncertainty). That leaves the channel 4.25 ns from an
input pin and 3.75 ns to an output pin, within which every channel port
path has one register and at most a mux or a mask. Minimum delays are 0.
In shift mode every channel port gets 8.0 ns, as at the top, except
``scan_in``, which the top's lockup latches drive in shift as in capture and
which gets their 24.0 ns (below) in both modes.

In scan capture the channel's inputs come from three kinds of source at the
top, and each budget covers its own with the test controller's 8.0 ns as the
least. Top registers reach a channel input pin at most 2.4 ns after the
mean arrival. ``core_rst_n`` reaches ``rst_n`` 11.0 ns after it (the
controller's 8.0 ns and 3.0 ns of reset tree and test-mode mux), so ``rst_n``
gets 12.0 ns. The top's lockup latches open at the falling edge and reach
``scan_in`` at 21.3 ns, so ``scan_in`` gets 24.0 ns. Every output gets
8.0 ns, against the 2.5 ns that a top register needs. These arrivals come
from flat timing of release 1.3's layouts in capture mode (run 23).
Release 1.8 moved the channels' arm-side pins (Floorplan): ``rst_n`` by
3 um, ``scan_en`` by 351 um and ``scan_in`` by 368 to 375 um, away from the
centre. The arrivals at ``rst_n`` and ``scan_in`` were not measured
again; flat timing of release 1.8's layouts times those paths end to end
and passes in shift (setup +0.298 ns) and capture (+17.057 ns), and
``scan_en`` reaches the channel pins 1.164 to 1.325 ns after the port at
the slow corner (run 32).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Sinks
   * - ``core``
     - 6.4516 ns
     - ``core_clk``, southwest corner
     - top core logic, four regional channel gates, capture gate
   * - ``seq``
     - 10 ns
     - ``seq_clk``, southwest corner
     - FIFO write side
   * - ``hclk``
     - 20 ns
     - ``hclk``, southwest corner
     - AHB slave, shadows
   * - ``scan``
     - 40 ns
     - ``scan_clk``, southwest corner
     - every flop in ``shift`` and ``capture``

``func``, ``shift`` and ``capture`` are the modes, in every SDC and sign-off
configuration. Setup uncertainty is 0.2 ns and hold uncertainty 50 ps, with
5% OCV derates, early and late. In ``func`` every crossing between the
asynchronous clocks is bounded by a maximum delay of one core period and has
no hold check. In ``capture`` the same paths run on the one scan clock and
are timed with setup and hold, with no exception, and the resets are timed
as inputs of the test controller with recovery and removal. The test
controller's protocol for capture mode is in the interface specification
(section Modes).

Clock trunk
~~~~~~~~~~~

A mux at the root of each functional tree selects ``scan_clk`` in test mode.
The three root muxes stand together at the southwest corner beside the clock
ports. In shift mode the scan clock then reaches every tree from one point,
and the smaller hclk and sequencer trees are held back by delay buffers to
the core trunk's arrival. A root mux left where the placer puts it (near the
centre, among its sinks) received the scan clock 2.9 ns late, which no delay
can align, and shift-mode hold repair then padded functional paths.
The core trunk runs from the southwest corner east along the south edge to
the foot of the south stretch, then north to the centre of the cross, about
2.3 mm in all. At the centre sit five regional gates (``sg13g2_slgcp_1``
behind a wrapper, test override on ``scan_en``): one for each channel's
``clk`` port and one for the capture SRAMs. Each gate's enable comes from a
register beside it, with no logic between, so the enable path is one short
hop. The targets are an insertion delay of at most 5.1 ns and a skew of at
most 0.7 ns across the block, and the four channel clock ports must see
arrivals within 0.3 ns of each other. The gates sit together at the centre
and the channels are mirror images around it, so the four branches are equal
by construction.

The enable registers launch at the full insertion delay of the ungated tree
at the centre, while the gate captures on the same trunk point, so the path
is short in both time and distance and is timed with no exception.

The trunk is built by script: the root mux at the southwest corner, then
``core_trunk_0``, an ``sg13g2_buf_16`` in the row above the mux that drives
the first leg (ECO 1 of release 1.1, built by the clock stage since release
1.2), and eight more ``sg13g2_buf_16`` at equal shares of the way along the
strip at the south edge and up the south arm, on a double-width rule. In
release 1.2 the way was 2,349 um (buffers about 294 um apart, a strip of
22.68 um); in release 1.3's smaller die it is 2,287 um (about 286 um apart,
a strip of 26.46 um), and the trunk reaches the centre at 1.37 ns at the slow
corner in both (the clock stage's figures). The trunk, the regional gates at
the centre and the balanced reset trees are built by script from the
outline, so release 1.3 planned them again with the same rules: the
trunk's buffers at equal shares of its new length, the gates at the centre
of the new cross, and the reset trees from their loads' new places
(``doc/trunk_plan.rst`` and its tables give the trunk as built). Since release 1.2 the tree builder first grows the trees behind the
register banks' own gates, leaves sized from their load, and then each
regional branch and the ungated tree above them, so that the banks' trees
count in the balance of their parent. The channels' own
trees add about 0.8 ns behind their clock ports, so the top's ungated tree
is held back by five buffers and the capture branch by two to meet them.

Floorplan
---------

The floorplan follows the data flow. ADC samples enter on the west edge and
corrected words leave on the east edge, the sequencer and AHB ports are on
the north edge, and all four clocks enter at the southwest corner. The channels
sit 2x2 around a cross-shaped top region: ``u_ch0`` southwest in R0,
``u_ch1`` northwest in MX, ``u_ch2`` northeast in R180 and ``u_ch3``
southeast in MY. The horizontal arm (the spine) holds the capture SRAMs, two
at each end with their pins up, so that the stretch of spine beside each
channel's inner corner stays free for the envelope, table and residual wires
that leave the channels' north pins. The capture path runs from the centre to
the SRAMs, about 700 um, and meets its period with room to spare, while the
144 DDS wires run in the strip above the east pair. The ADC registers sit at
the spine's west end and the DDS registers at its east end. The north stretch
holds the AHB slave, the FIFO and the banks of ``u_ch1`` and ``u_ch2``, and
the south stretch the clock root, the reset and test logic and the banks of
``u_ch0`` and ``u_ch3``.

Logic is placed by data flow with a few boxes that the floorplan draws:

- A 45 um region at the centre holds the regional gates, their enable
  registers, the frame counter, the core reset synchronizer and the commit's
  apply register.
- The dispatcher's held words and envelope registers go into four guide
  boxes, one per channel, in the half of the spine beside that channel's
  envelope pins. The FIFO, with its head register and read mux, fills a guide
  box at the top of the north arm beside the sequencer pins. Guide boxes hold
  cells only in global placement and are dropped after it, since a region
  stays closed to the tree's and the repair's buffers.
- Beside each channel's inner corner, 28.8 um boxes on the arm and spine
  sides keep the cell density at half, because the bank's configuration wires
  turn into the east pins there while the table and envelope wires leave the
  north pins.

Global placement is routability-driven. Until release 1.2 its target density
was 0.68 to 0.72, so that the north stretch could hold its logic; at 0.62
the banks of ``u_ch1`` and ``u_ch2`` slid through the centre into the south
arm and pulled their wires across both feet of the vertical arm. In release
1.3's smaller cross that target packed the north arm over its routing
capacity and left the foot of the south arm empty, while an even spread sent
the banks' shadow words to that foot, away from their active words at the
channels' pins, and some 380 of their wires across the arm. The cells that
global placement moves (about 148,000 um2 outside the guide boxes, in 32% of
the room left to them) were spread to a density of 0.50, with routes
aimed at 90% of capacity as cells swell (run 20). With the scan-enable tree
the aim became 85% (run 25), and with the power-priced channel of release
1.5 the density 0.55: the strip over the east capture SRAMs, 70 um between
their pin edge and ``u_ch2``, carries all 128 bits of the DDS output words
to the output pins on the die's east edge, and only at 0.55 did the final
global route keep it within capacity (0.45, 0.50 and 0.60 left 16, 16 and
100 gcell edges over, run 26).

Release 1.6 plans the east arm for its wires (next section) and keeps the
density at 0.55 for the reason given there.

Macros in release 1.3. The outlines shrank in height only where nothing
needs the room, so each macro keeps its place relative to the data flow:

- The channel's four table SRAMs stay in their column along the west edge,
  from the core's southwest corner up (y 7.56, 196.56, 317.52 and
  506.52 um, in MX, R0, MX and R0), since the column of 618 um is far
  shorter than the new core (1020.60 um) and its pin channels face the
  table ports' box and the logic to the east. The 13 rows that the channel
  lost came off its north end, where the interface pins are, so the pins
  moved down with the edge and the column stayed where it was.
- The top's capture SRAMs stay in the spine on its south side, pins up (MX),
  two in each stretch out at the die's ends (x 4.80 and 421.44 um in the
  west, 1518.24 and 1934.88 um in the east), 244 um clear of each channel's
  inner corner for the channel's north pins, since the residual words come
  from those pins and the ADC and DDS pins enter the spine above them. The
  spine starts at y 1062.18 um, on the seventh row of the trunk strip, which
  puts the SRAMs' pin edge 0.16 um into a gcell of the router.

The configuration banks' read-back stays in each bank: each bank's read word
is a kept net built from its own shadows, and the two banks of each arm are
gathered there, so one 32-bit word from each arm reaches the slave. Merged
across the banks by synthesis, the read-back put about 170 wires through each
foot of the arm.

The channels' east pins (toward the vertical arm) are laid in ordered
stretches by bus over 915 um of the side, from 60 to 975 um below the inner
corner, for status, reset, configuration and scan. Their north pins
(samples, envelope words, residuals, DDS words and table access) stay within
240 um of the inner corner, clear of the capture SRAMs in the spine. Table
access comes from the top's centre, so its pins face the spine rather than
the arm, whose feet the banks, the slave and the FIFO already fill.

In a channel the table SRAMs form a column along the side that faces the die
edge, unturned, in R0 or MX so that each pin edge faces a channel of 68 um
(18 rows) that opens toward the logic. The SRAM strips block Metal1 to
Metal4, so the interface pins go on the two sides that face the arms, near
the inner corner, and the clock port sits at the inner corner itself. No SRAM
is turned by 90 degrees, because its Metal4 supply bars would then run
parallel to the horizontal Metal5 straps and could not be joined. The
column's east edge carries the table wires between the two pin channels and
into each mouth on Metal2 and Metal4 alone, so a 28.8 um strip along it is
kept at a quarter of full cell density, and the TopMetal1 strap nearest the
column lies over the SRAMs' edge rather than beside it.

East arm wiring
---------------

The east arm is the spine between ``u_ch2`` and ``u_ch3``, from the vertical
arm (x 1273.92 um) to the die's east edge (x 2355.84 um), 189 um high (y
1062.18 to 1251.18 um). Its first 244 um hold the two channels' north pins,
which reach x 1513.1 um on both of its edges. The two east capture SRAMs
(416.64 x 118.78 um, pins up) fill the rest of its south side from x 1518.24
um to 4.32 um short of the east edge, and leave above them the strip: 70.22 um
high, from their pin edge (y 1180.96 um) to ``u_ch2``. The counts below come
from the final global route (``scripts/route_usage.py``, which reads the
router's routes and estimates each gcell edge's capacity from the tracks, the
macros' obstructions and pins and the supply straps; its totals on Metal2 to
Metal5 lie within 3% of the router's own).

Nets across the east arm in release 1.5 (run 27's layout), by group and layer,
at three columns: the strip's entry over the west end of the first SRAM (x
1522 um), its middle (x 2000 um) and its east end (x 2300 um):

.. list-table::
   :header-rows: 1

   * - Group
     - Entry, strip
     - Entry, over the SRAM
     - Middle, strip
     - East end, strip
   * - DDS words (all four channels, 144 bits with tones and valids)
     - 129 (Metal3 55, Metal5 71, TopMetal2 3)
     - 15 (Metal5)
     - 140
     - 144
   * - Capture logic and SRAM nets (both east SRAMs)
     - 36
     - 20
     - 56
     - 12
   * - Residual words of ``u_ch2`` and ``u_ch3``
     - 33
     - 1
     - 0
     - 0
   * - Read-back and other logic
     - 23
     - 15
     - 1
     - 0
   * - Clock, reset, ``scan_en`` and scan
     - 16
     - 0
     - 14
     - 4
   * - Configuration banks
     - 2
     - 0
     - 0
     - 0
   * - All
     - 239
     - 51
     - 211
     - 160

Tracks that the strip offers across one column, by layer (horizontal layers;
the vertical ones only take nets into and out of it):

.. list-table::
   :header-rows: 1

   * - Layer
     - Tracks in 70.22 um
     - Taken by
     - Left at the router's adjustment
   * - Metal3
     - 167 at 0.42 um
     - nothing along the strip
     - 137 at 15%, rounded down in each 7.2 um gcell
   * - Metal5
     - 167 at 0.42 um
     - nothing along the strip
     - 147 at 10%, rounded down in each gcell
   * - TopMetal2
     - 17 at 4.0 um
     - the top's two straps in the strip (``VDD`` at y 1189.18, ``VSS`` at
       1226.98 um), 2 tracks each with their spacing
     - 5 at 10%: 1.8 tracks to a 7.2 um gcell, which the adjustment rounds
       down to 1
   * - All
     - 351
     -
     - 289

Three more things take tracks from the strip:

- The pin edge. The 144 DDS output pins lie on the east edge between y
  1181.46 and 1249.50 um, 72 on Metal3 and 72 on Metal5, which is the
  strip's band; east of the SRAMs there are 4.32 um. So every DDS word runs
  the strip's whole length, and the SRAMs' 118.78 um below it, where Metal5
  is three-quarters free (186 tracks at the entry after the SRAM grid's
  straps, 2.4 um every 12.6 um of each supply, and 47 used), can be reached
  and left only on TopMetal1, 1 or 2 tracks a gcell at 10%: the router takes
  about 50 nets over the SRAMs at the entry and 14 in the middle.
- The rail stacks. Every TopMetal1 strap (one every 75.6 um, ``VDD`` and
  ``VSS`` in turn) reaches the Metal1 rails below it through a stack of vias
  at each rail of its supply, 9 in the strip. A stack's pads on Metal3 (0.70 x
  0.20 um) and Metal5 (1.46 x 0.62 um) take 2 and 3 tracks with their
  spacing, so that in the gcell column of each strap the strip offers 128
  Metal3 and 120 Metal5 tracks instead of 137 and 147. (Counted with the
  pads, the estimate's totals come within 0.4% of the router's on Metal3 and
  Metal5 and 1.5% on Metal2 and Metal4.) The straps at x 1529.4 and 1605.0
  um cross the entry: in the second one's column the strip held 235 nets
  against 254 tracks.
- The entry itself. At x 1522 um the strip holds 239 nets against 289 tracks
  before the stacks, and all of them arrive there together: the DDS words
  from the clearance stretch, the residual words from the channels' pins and
  the far SRAM's capture nets. The gcells over capacity of runs 25 and 26
  (x 1519 to 1605 um, y 1188 to 1252 um) stood in the two straps' columns.
  Further east the strip's load falls (211 nets in the middle, 160 at the
  east end), as the capture nets end at their SRAM pins.

Changes that the counts allow, and what each gives:

- The DDS words cannot leave the strip: their pins are in its band, and
  neither the SRAMs (which block Metal1 to Metal4) nor the channels (which
  block up to TopMetal1, so that TopMetal2 over them has no way down) offer
  them another way to the east edge. Holding them to Metal5 and TopMetal2 left
  Metal3 to the rest but crowded Metal5 (run 28: 5, 7, 2 and 64 gcell edges
  over at densities 0.45 to 0.60).
- The capture SRAMs cannot move west, where the channels' north pins end 5.2
  um from the first SRAM; flush with the east edge they gain 4.32 um of
  entry and no track (run 28: 13, 27, 5 and 31). Two SRAM heights (237.6 um)
  exceed the spine, and a turned SRAM (416.64 um) too.
- The residual words meet their capture registers wherever these stand: the
  32 bits of each channel cross the entry either as residual words or as the
  SRAM's write data.
- A lane kept clear of cells over the strip's upper 35 um packed the capture
  logic into the lower half, whose own wires then overflowed (run 28: 18, 62,
  1 and 4).
- TopMetal2 straps taken off the spine give the strip 9 more TopMetal2 tracks
  (run 28: 1, 3, 1 and 2), at the cost of feeding the spine's TopMetal1 straps
  from TopMetal2 over the channels only.

The kept changes, with the top's other settings:

- No layer adjustment on TopMetal1 and TopMetal2 (was 10%). Their gcells
  hold 3.2 and 1.8 tracks, which 10% rounded down to 2 and 1: TopMetal2 in
  the strip goes from 5 to 14 tracks and TopMetal1 over the SRAMs from 2 to 3
  a gcell. These layers have no pins, and their wires are few; the router
  left no violation on them (run 28).
- No rail stacks under the TopMetal1 straps over the strip's first 122 um
  (``strip_entry_length`` in ``flow/aegirine_cal/setup.tcl``): the two straps
  at x 1529.4 and 1605.0 um keep their joints to TopMetal2 and the SRAM grid,
  and the rails there draw from the straps on either side (``VDD`` at x
  1453.84 and 1756.24 um, ``VSS`` at 1378.24 and 1680.64 um), 302 um apart
  instead of 151.2. That gives back 9 Metal3 and 27 Metal5 tracks in each of
  the two columns where the entry lacked them; with TopMetal2's, the column
  at x 1605 um offers 298 tracks for its 240 nets (run 28).
  Since release 1.8 the west strip's entry, from x 716.1 to 838.1 um over
  the east end of the inner west SRAM, follows the same rule: with the first
  stretch of the channels' arm pins, global route at density 0.45 went 14
  edges over there in the column of the ``VSS`` strap at x 773.4 um. Its
  rails now draw from the ``VSS`` straps at x 622.2 and 924.6 um, 302 um
  apart, and the ``VDD`` straps at x 697.8 and 849.0 um keep their stacks.
  The top's static drop on release 1.8's layout is 0.45% of its 1% share
  (run 32). With the kept pins the global route also closes at all four
  densities without this rule (run 34); it stays for the tracks it leaves
  at the entry.

What they cost, on the final layout of run 28 against release 1.5 (run 26's
record of the same layout as run 27): power 154.69 mW (154.62), the top's
static drop 0.49% (0.42%, its share 1%), setup +0.334 ns and hold +0.074 ns
at sign-off (+0.296 and +0.079), cell area 403,370 um2 (405,388), wire
1,830,850 um (1,842,780), 16,225 cells without fill (16,235). The trunk,
the trees, the TopMetal1 and TopMetal2 straps and the SRAM grid are those of
release 1.5.

The east arm then routes within capacity at every density from 0.45 to 0.60
(run 28, ``make route-densities``). The top as a whole does not: at 0.50 and
0.60 the router leaves 5 and 4 Metal4 edges over capacity in the vertical
arms, at the foot of the configuration pins of ``u_ch0`` and ``u_ch3`` (y 576
to 612 um) and once in the north arm. Counted across the south arm at y 620
um at 0.50, 603 nets ask for the vertical tracks (Metal2 251 of 321, Metal4
330 of 346, TopMetal1 26 of 76), and the gcell columns of the band from y
560 to 680 um run 75 to 92% full on Metal2 and Metal4 (86% on average). The
cause is the banks:
each channel has 250 configuration pins on that side at 1.25 um, each driven
by an active register with its shadow beside it, so that the two banks of an
arm put 2 x 30,400 um2 of registers beside 382 um of pins where the arm offers
73,300 um2; they reach below the pins, and their wires come back up through
that band. A wider arm, channel pins spread further, or smaller banks would
remove it; release 1.6 held the outline, the channel's layout and the RTL. Guide boxes that held each bank beside its pins made it far worse (run
28: over 1,000 edges at each density). The miss is listed in
``signoff/pending``.

With release 1.6's netlist the final global route closed at densities 0.45
and 0.55. The kept density is 0.55, for timing: the routed layout reads
setup +0.297 ns there against +0.108 ns at 0.45 before the rounds on the
routed layout (+0.290 and +0.285 ns after them), and at 0.45 the global
route closed only on the closer upper-layer tracks that the router gives an
overfull die (run 28). With release 1.7's netlist, whose RTL mends move some
fifty cells elsewhere in the top, it closes at none of the four (87, 8, 15
and 5 edges at 0.45 to 0.60), again in the vertical arms' bank stretches.
There, 353 of the 634 nets across the south arm at the pins' foot are the
gated banks' shadow words, whose registers settle below the pins while
their active registers are held beside them; holding the shadows beside
them too, or leaving the actives free, made it worse (run 30).

Release 1.8 spreads the channels' arm pins over the side instead, and lays
the channel out again with them (its sign-off passes, run 32): the east
band runs from 60 to 975 um below the inner corner (was 600), every space
between pins stretched by one factor from release 1.7's pins
(``scripts/pin_move.py``), so that the configuration pins, and the banks
beside them, span 1.69 times as much of the arm (y 332 to 979 um in the south
arm, against 607 to 988). Across the south arm at y 640 um, 144 nets now run
from below y 610 um to above 680 um, 43 of them shadow words, against 400 and
279 before. The final global route closes at all four densities, and setup
at global route at the kept density reads +0.195 ns (+0.152 in release 1.7)
(run 32). A first stretch that kept each bus at its old pitch and widened
only the gaps between buses gave the banks 1.54 times their room and left a
233 um stretch without pins below the frequency pins; it closed at 0.50,
0.55 and 0.60 and left one edge at 0.45 (run 32).

Power
-----

Channels route signals on Metal1 to Metal5 and put their grid on Metal5 and
TopMetal1, with Metal5 straps crossing each SRAM's Metal4 supply bars. Their
supply pins are on TopMetal1. The top routes up to TopMetal2 and joins each
channel from TopMetal2. The static drop of 3% per rail is split into 2% in a
channel and 1% at the top, because the drops of the two levels add.

The top's TopMetal2 straps are its supply pins, so the top's own drop lies
between them and the cells: down a TopMetal1 strap for at most half the
TopMetal2 pitch, through the via stack onto a Metal1 rail and along the rail.
The rail and strap segments are short (at 151.2 um between straps of one net
a rail carries about 16 uA to its stack), so the drop follows the current
that each via stack carries, that is the strap pitch over the number of cut
columns in the stack. We size the TopMetal1 grid from the top's 1% share
(12 mV) with these measurements:

.. list-table::
   :header-rows: 1

   * - TopMetal1 straps
     - Rail via stacks
     - Top's drop (sign-off IR check)
     - Global route at the foot of the north arm
   * - 2.2 um every 75.6 um
     - as wide as the strap
     - 0.19%, 2.2 mV (run 08)
     - 986 tracks over (stacks took 11 of 28 vertical tracks in their column)
   * - 2.2 um every 75.6 um
     - two cut columns
     - not run
     - 16 tracks over (run 09 layout, before the channel's east pins moved)
   * - 2.2 um every 151.2 um
     - two cut columns
     - 0.59%, 7.0 mV (run 09 layout, partial run)
     - within capacity

We use straps of 2.2 um every 151.2 um, one of each net across the vertical
arm, with stacks of two cut columns. That leaves 5 mV of the top's share, so
the drop can grow by 70% (a busier workload than the sustained bench run)
before the share is used. A rail stack carries a few tens of microamps against the
0.4 mA that one cut of each via level may carry. The channel keeps its
TopMetal1 straps every 75.6 um, since its SRAM grid needs them, and takes
the same two-column stacks; its drop was 0.21% of its 2% share in the same
partial run.

Release 1.3 keeps the grids' widths, pitches and offsets, which count from
each die's southwest corner, so the grids planned themselves again over the
new outlines: the top's vertical arm of 192 um still has TopMetal1 straps of
both nets across it (``VDD`` at x 1151.44 and 1269.14 um, ``VSS`` at
1227.04 um), the TopMetal2 straps span the narrower die, and the channel's
TopMetal1 straps and SRAM grid are unchanged in x over a core 13 rows
lower. Sign-off measured 0.47% at the top and 0.22% in a channel (run 21).

Power recovery
--------------

Release 1.1 draws 256.1 mW in the sustained workload (sign-off run 13, typical
corner, functional mode), 56.2 mW in each channel and 31.2 mW in the top's own
logic. The power table (doc/power_table_1.2.rst, generated from run 13's sign-off
folders and an RTL run of the same workload, run 14) splits it by level, group,
unit and register bank; the labels below are its bank labels. Most of the
power is in registers that hold their value through a mux and in the clock
tree that feeds them:

- A channel spends 28.1 mW in flops and 15.7 mW in its clock tree, of which
  12.3 mW in the leaf buffers. Combinational logic takes 10.7 mW and the four
  SRAMs 1.8 mW.
- The hold muxes themselves draw almost nothing (0.017 mW over all entries of
  B1), because their inputs rarely change. What a rarely loaded bank costs is
  its flops' clock pins and the leaves that drive them.
- Each reference delay entry (B1, 18 x 26 bits a tone) loads once in 18
  frames, and its flops draw 9.5 mW a channel, 37.9 mW over the block.
- The top's active configuration copies (B3, 237 bits a channel) load once
  per commit, 0.001 times a frame, and draw 6.3 mW. Their shadow frequency and
  scale fields (B19, B35) load on their own AHB writes and draw 1.7 mW.
- The channel's frequencies and loop delay (B8) load once after reset and
  draw 3.4 mW over the block.
- The dispatcher's held words (B11) and the FIFO's storage words (B12) load
  0.95 times a frame each and draw 2.6 and 2.1 mW. The envelope registers
  (B24) load at the four release slots of their channel, 3.9 times a frame.
- The host access words of the channel (B28) and of the top (B54, B63, B65)
  load only on host accesses, none in the workload.
- The cmac issues in 36.9% of the cycles, and in 34.5% of the idle cycles its
  operands still change. Its registers load every cycle (B14 to B17, B23, B27,
  B29 to B34) and draw 10.9 mW over the block.
- Each table SRAM is enabled in 10.1% of the cycles, exactly its reads and
  writes, so the SRAMs need no change.
- Registers that load every cycle with new data (NCO phase B2, mixers,
  integrators, input and output registers) are left as they are.

We gate each bank of useful size that loads rarely, with one
``cal_clock_gate`` a bank, and take out its hold mux: B1 (one gate an entry),
B3, B8, B11, B12, B19, B24, B28, B35, B54, B63 and B65. The FIFO's head word
(B46) loads in 47% of the cycles and keeps its hold mux. The cmac's three
stages get a gate each, opened by the valid bit of the operation entering the
stage, which also holds the multiplier operands in idle cycles. Every new gate
takes ``scan_en`` on its test input, and every gated bank asserts in the RTL
that its gate is open whenever it loaded before, so the testbench
checks the gating in each run. Its enable is timed by the gate's
clock-gating check in both modes at the three corners.

Planned savings, from the table:

.. list-table::
   :header-rows: 1

   * - Cause
     - Banks
     - Release 1.1 (mW)
     - Planned saving (mW)
   * - Reference delay entries
     - B1
     - 37.9 flops, plus their share of the leaves
     - 35 in the flops, about 20 in the leaves
   * - Configuration banks
     - B3, B19, B35
     - 8.0
     - 7
   * - Frequencies and loop delay
     - B8
     - 3.4
     - 3
   * - Held words, FIFO words, envelope registers
     - B11, B12, B24
     - 5.5
     - 5
   * - Host access words
     - B28, B54, B63, B65
     - 1.2
     - 1
   * - cmac stages, idle operands
     - B14 to B17, B23, B27, B29 to B34
     - 10.9 flops
     - 6 in the flops, and the multipliers' idle switching
   * - Total
     -
     - 256.1 for the block
     - about 77, to about 179

The goal is 217.7 mW, 15% below release 1.1, as a goal of the top's own
sign-off configuration. The gates add a sub-tree behind each gate, so the
clock stages must balance the gated branches against the rest of each tree.

Measured in run 16, whose channel is run 15's layout (the power table
compares both releases by level, group, unit and bank):

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Release 1.1 (run 13)
     - Release 1.2 (run 16)
   * - Whole block
     - 256.1
     - 158.3
   * - One channel
     - 56.2
     - 35.75
   * - Top's own logic
     - 31.2
     - 15.26
   * - Clock, whole block
     - 70.8
     - 32.8
   * - Sequential, whole block
     - 133.2
     - 76.1
   * - Combinational, whole block
     - 45.0
     - 42.2

The saving is 97.9 mW, 38.2%, against the 77 mW planned: the reference
delay entries (B1) fell from 37.9 to 2.9 mW of flops, the active copies (B3)
from 6.3 mW to almost nothing, and the clock trees from 70.8 to 32.8 mW, as
their leaves now drive gates and gated banks sized from their load. The
sign-off's power goal of the top (at most 217.7 mW) passes.

Two more causes were found on the way and are mended in the flow rather than
the RTL: in shift mode the gated banks' trees came late against the host
clock's, which the ``eco_shift`` round sets in step again on the routed
wires, and the pin placer moved the pins with the new netlist, which the
floorplans now prevent by placing each pin from release 1.1's layout. The
planned cell-sizing recovery runs as the ``recover`` round; it kept about
200 gates sized down at the top and none in the channel, where the repair
took each attempt back. In test mode the resets run from their ports to the
registers within one core period; the load repair had strung the host
reset's 952 pins on chains up to 16 buffers deep (+0.148 ns of shift-mode
setup at sign-off in run 15), and the top now builds balanced reset trees
after placement (run 16, +2.159 ns).

In release 1.5 the scan-enable tree and the channel's reset tree put some
1,200 buffers among the channel's registers, and the clock tree then
gathered fewer registers under each leaf: 822 buffers instead of 761, and
6.42 mW instead of 5.92 mW a channel at sign-off (run 25). The channel's
placement, clock tree and repairs therefore price power against area, with
the registers' clock pins priced by their clock, so that placement lines
registers up for their clock; routability-driven placement at an aim of
85%, as at the top, keeps the table read data within the router's
capacity. The tree has 768 buffers and the channel draws 34.76 mW (run
26). The top's own logic is not priced, since its global route crowded
under the price.

Scan
----

Flops are swapped for scan flops after the floorplan and stitched by location
after a first global placement. A channel has eight chains. At the top, chain
``k`` runs through the top's own segment ``k`` and then chain ``k`` of each
channel in turn, with a lockup latch (``sg13g2_dllrq_1``) wherever a chain
moves to another clock tree. No chain ends on a synchronizer's first stage.
In test mode the reset synchronizers and the per-channel reset registers are
bypassed, so that every reset pin follows ``core_rst_n`` and no scan flop
drives a reset during shift.

Scan-enable tree
~~~~~~~~~~~~~~~~

``scan_en`` drives the scan-enable pin (SCE) of every scan flop and the test
pin (SCE) of every clock gate. Each mode holds it by case analysis, so no
mode times its network; the test controller switches it within 8 ns after a
rising edge of ``scan_clk``, or while ``scan_clk`` stands low (interface
specification, section Modes), and the switch is timed against the scan
clock at every endpoint with setup and hold. Up to release 1.4 the load
repair strung the net as it had strung the resets: 751 buffers and
inverters up to 26 deep in the channel and 807 up to 53 deep at the top,
which reached the far channel's clock gates 19.6 ns after the port at the
slow corner, and the top's frame counter flops with a hold slack of only
+0.028 ns (run 23). From release 1.5 both levels distribute it as a
planned tree, built after placement beside the reset trees.

Endpoints, counted on release 1.4's routed netlists:

.. list-table::
   :header-rows: 1

   * - Level
     - Scan flops (SCE)
     - Clock gates (SCE)
     - Channel pins
     - Endpoints
   * - ``cal_channel``
     - 4,188
     - 77
     - 
     - 4,265
   * - ``aegirine_cal``
     - 4,358
     - 79
     - 4
     - 4,441

Levels. The endpoints are split in halves along the longer side of their
box until each group holds at most 8 (Liberty's fanout limit), as the reset
trees are, and each group gets a buffer; those buffers are grouped the same
way, level by level, up to one root buffer. The cells, from the endpoints
up: ``sg13g2_buf_2``, ``sg13g2_buf_4``, ``sg13g2_buf_8``, then
``sg13g2_buf_16`` for every higher level and every repeater. With a fanout
of 8 the channel has five levels of 534, 67, 9, 2 and 1 buffers (613), and
the top's own registers five levels of 555, 70, 9, 2 and 1 (637).

Places. A buffer stands at the centre of its group's box, among the
registers it feeds. Where that centre falls inside a macro or a channel
(a group that spans two arms of the cross, or both sides of an SRAM), it
stands at the group's member nearest the centre instead. From the port,
repeaters at most 300 um apart lead to the tree, along the way in, then up
or down to it, as from the reset ports.

The channel's tree hangs from its ``scan_en`` pin on the east edge, one
repeater from the root near the middle of its registers. It is built once,
inside the hardened partition, so the four instances share it.

The top's port stands at the middle of the south edge. Repeaters lead up the
south arm to a hub buffer at the centre of the cross, beside the regional
gates. The hub drives the root of the top's own tree and four branches, one
for each channel: along the arm to the height of the channel's pin, then
across to a branch buffer beside the pin. The channels are mirror images
around the centre, so the four branches are equal by construction and
``scan_en`` reaches the four channel pins in step, as the clock does.

Budgets. The slowest endpoint may see the switch at most 6.0 ns after the
port at the slow corner, against the clock trees' 3.3 ns to the same
registers. The top's branches may take 2.0 ns to the channel pins at the
slow corner and must take at least 0.4 ns at the fast one; the channel's
tree is timed with that window at its pin (input delays of 10.0 ns and
0.4 ns after the mean clock arrival), and has the rest, 4.0 ns, to its own
endpoints. The window's early end was first 0.5 ns; the branches as built
reach the pins 0.44 to 0.45 ns after the port at the fast corner (run 25), and the
channel's hold at 0.4 ns keeps more than +0.7 ns, so the window was widened
rather than slowing the branches with delay cells. The switch must keep
setup of +0.20 ns and hold of +0.039 ns at the slow and fast corners, the
bars of every other path.

Timing. No constraint declares ``scan_en`` a clock and none adds an
exception for it. The flow times the switch on the final layout of each
level, one corner a session, from constraints of its own beside the
hand-off constraints (``LEVEL.switch.sdc``): scan capture's, with
``scan_en`` free and given the window above. It stops on a miss of either
bar or of the level's share of the arrival. Flat timing times it across the
hierarchy from the port with the test controller's 8 ns, and reports the
arrivals at the four channel pins and the earliest and latest arrival at
each level's endpoints.

The tree's buffers and nets are kept from later repairs, which would
otherwise buffer it again.

As built (run 25, the flow's logs and final layouts):

.. list-table::
   :header-rows: 1

   * - Level
     - Levels, endpoints up
     - Other buffers
     - Buffers in all
     - Repair's buffers removed
   * - ``cal_channel``
     - 534 ``buf_2``, 67 ``buf_4``, 9 ``buf_8``, 2 and 1 ``buf_16``
     - 1 repeater over 566 um from the pin
     - 614
     - 770
   * - ``aegirine_cal``
     - 555 ``buf_2``, 70 ``buf_4``, 9 ``buf_8``, 2 and 1 ``buf_16``
     - 3 repeaters over 1,170 um from the port, the hub, the registers'
       stub and its repeaters, 3 a branch (721 to 779 um)
     - 656
     - 888

At the top, 180 of the buffers stand in the south arm, 251 in the north
arm, 95 in the west spine, 105 in the east spine and 25 in the centre. The
flow's timing of the switch on the final layouts (its own extraction) gives
these arrivals after the level's port or pin, in ns:

.. list-table::
   :header-rows: 1

   * - Level
     - Endpoints, slow: earliest / latest
     - Endpoints, fast: earliest / latest
     - Channel pins, slow: latest
     - Channel pins, fast: earliest
   * - ``cal_channel`` (from its pin)
     - 0.875 / 1.748
     - 0.368 / 0.735
     -
     -
   * - ``aegirine_cal`` (its own registers)
     - 1.740 / 3.260
     - 0.750 / 1.378
     - 1.135 to 1.152
     - 0.443 to 0.452

The four channel pins see the switch within 0.017 ns of each other at the
slow corner and 0.009 ns at the fast one, well inside the window that the
channel assumes (0.4 to 2.0 ns). Flat timing's figures across the hierarchy
stand in the README and in the record of run 25.

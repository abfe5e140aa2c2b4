Chip integration of Aegirine-CAL
================================

``aegirine_cal`` is delivered as one hardened block for the AOM controller
chip. It holds four hardened copies of ``cal_channel`` (``u_ch0`` southwest
in R0, ``u_ch1`` northwest in MX, ``u_ch2`` northeast in R180, ``u_ch3``
southeast in MY) around a cross of top-level logic. It has one supply pair,
``VDD`` and ``VSS``, and was timed at three corners (1.08 V and 125 C,
1.20 V and 25 C, 1.32 V and -40 C). This note describes release 1.8, on
the outlines of release 1.3, which laid out release 1.2 again at the
specification's starting utilization of 62% (runs 20 and 21). The views
described here are made from the final layouts of both levels by ``make
handoff``, and the pin tables below were generated from those layouts
(release 1.8's: ``make handoff`` and ``make pin-tables`` ran on the final
layouts of the release run, run 33, which are run 32's byte for byte).

Release 1.4 keeps release 1.3's layouts, views and figures. It specifies
the test controller's protocol for scan capture and times that mode at both
levels (Test controller, below), so what chip integration takes up from it
is the protocol and the capture-mode budgets, with no change to the
footprint, pins or views. The flat constraints of each level now come in a
third mode, ``capture``.

Release 1.8 against release 1.7:

- Unchanged: the outlines, every pin of the block and its position, the
  supply pins and straps, the port budgets, the modes, the test
  controller's protocol, the scan chains' ports, the register map and the
  RTL.
- Changed: inside the block, each channel's pins on the side facing the
  vertical arm (status, reset, configuration and scan) now run from 60 to
  975 um below its inner corner instead of 60 to 600 um, so that the
  configuration banks stand beside them, and the channel is laid out again
  (implementation plan, Floorplan; run 32). The top's floorplan leaves the
  rail stacks out under the ``VSS`` strap over the first 122 um of the
  strip above the west capture SRAMs, as over the east ones. The netlists,
  layouts, timing views, parasitics and GDS of both levels therefore
  change, and the mean register arrivals under Clocks moved 0.03 to 0.13
  ns later at the slow corner.
- What chip integration must take up: the new views and GDS and the mean
  arrivals under Clocks. The channel is delivered only inside the top, so
  its pins' move stays inside the block. The top's static drop is 0.45% of
  its 1% share.

Release 1.7 against release 1.6:

- Unchanged: the outlines, every pin and its position, the supply pins and
  straps, the port budgets, the modes, the test controller's protocol, the
  scan chains' ports, the register map, and the channel's layout and views,
  byte for byte.
- Changed: the RTL of the top, in three mends against the interface
  specification (run 30). A core reset no longer clears the host-access
  results that ``hclk`` may be taking, so a core access that it interrupts
  ends with ERROR or with the answer that ``core`` gave. A sequencer reset
  empties the envelope FIFO through a flush that ``core`` sees through a
  synchronizer, so the FIFO head changes only at ``core_clk`` edges;
  ``seq_ready`` still rises within 4 ``seq_clk`` cycles after the later
  reset release. The tone count comes from one header for the top and the
  channels. The top's netlist, layout, timing views, parasitics and GDS
  therefore change, and its mean register arrivals under Clocks moved 0.03
  to 0.17 ns earlier at the slow corner.
- What chip integration must take up: the top's new views and GDS, the mean
  arrivals under Clocks, and the bounds that the interface specification
  now states (a stop's length, wait states, the fill's end, ``seq_ready``
  after the resets). The top's static drop is 0.43% of its 1% share.

Release 1.6 against release 1.5:

- Unchanged: the outlines, every pin and its position, the supply pins and
  straps, the port budgets, the modes, the test controller's protocol, the
  scan chains' ports, the RTL, and the channel's layout and views, byte for
  byte.
- Changed: the top's layout. Its floorplan leaves the rail via stacks out
  under the two TopMetal1 straps over the first 122 um of the strip above
  the east capture SRAMs, and its global route takes the top metals without
  adjustment (implementation plan, East arm wiring; run 28). The top's
  netlist, timing views, parasitics and GDS therefore change, and its mean
  register arrivals under Clocks moved 0.02 to 0.05 ns earlier at the slow
  corner.
- What chip integration must take up: the top's new views and GDS, and the
  mean arrivals under Clocks, from which the port budgets count as before.
  The top's static drop is 0.49% of its 1% share (0.42% in release 1.5).

Release 1.5 against release 1.4:

- Unchanged: the outlines, every pin and its position, the supply pins,
  the port budgets, the modes, the test controller's protocol, the scan
  chains' ports, and the RTL.
- Changed: the layouts of both levels. ``scan_en`` is distributed by a
  planned tree at each level and the channel's reset pin by a balanced tree
  (Test controller, Scan-enable network); the channel's placement weighs
  power, and the top's free cells are spread at a density of 0.55 (runs 25
  and 26). The netlists, timing views, parasitics and GDS therefore change,
  and the mean register arrivals under Clocks moved by 0.05 ns at most.
- What chip integration must take up: the new views and GDS, and the mean
  arrivals under Clocks, from which the port budgets count as before. The
  switch of ``scan_en`` stays within the protocol (8 ns after a rising edge
  of ``scan_clk``); each level's ``LEVEL.switch.sdc`` states it with the
  arrivals of ``scan_en`` on the layout in its heading.

Release 1.3 against release 1.2:

- Unchanged: function and latency, every port and its edge, the order of the
  pins along each edge, the pin layers and sizes, the supply pins' layers,
  widths and pitches, the port budgets, the modes and the scan chains'
  ports. The RTL is release 1.2's.
- Changed: the outlines of both levels (below), and so the pin positions,
  the supply straps' lengths, the timing views (Liberty models and SPEF of
  both levels), the routed netlists and the GDS. The mean register arrivals
  under Clocks moved, and the port budgets count from them as before.

What chip integration must take up:

- The block's footprint: 2355.84 x 2286.90 um in place of 2369.76 x
  2400.30 um, 13.92 um narrower and 113.40 um lower, with its origin at the
  southwest corner as before.
- New pin positions on every edge, in the same order (the pin tables below).
  The clock ports and ``core_rst_n`` keep their positions at the southwest
  corner. The ADC pins on the west edge now lie 1186.50 to 1244.46 um from
  the south edge (release 1.2: 1233.54 to 1306.62 um) and the DDS pins on
  the east edge 1181.46 to 1249.50 um (1226.82 to 1312.50 um), closer
  together; the sequencer and AHB-Lite pins on the north edge lie 1082.40 to
  1253.28 um from the west edge (1082.40 to 1264.80 um) and the test pins on
  the south edge 1082.40 to 1271.04 um (1082.40 to 1284.96 um), over the
  vertical arm.
- The top's TopMetal2 supply straps, where the chip grid joins the block,
  end at the new east edge and stand at the new heights (pin tables,
  Supplies).
- New timing views and mean clock arrivals (Clocks, below), against which
  the chip's registers on each interface are clocked.
- A channel is 1081.92 x 1035.72 um (1084.86 um high before); its pins keep
  their distance from its inner corner. The channel is delivered only inside
  the top.

Outline and pins
----------------

The outlines are those of release 1.3, sized in the implementation plan
(Size and outline, Release 1.3 outline) at 62% of each level's core or cross
at the floorplan stage.

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.2 die (um)
     - Release 1.2 area (um2)
     - Release 1.3 die (um)
     - Release 1.3 area (um2)
     - Layers obstructed in the abstract
   * - ``aegirine_cal``
     - 2369.76 x 2400.30
     - 5,688,135
     - 2355.84 x 2286.90
     - 5,387,570 (-5.3%)
     - Metal1 to TopMetal2, whole die
   * - ``cal_channel``
     - 1081.92 x 1084.86
     - 1,173,732
     - 1081.92 x 1035.72
     - 1,120,566 (-4.5%)
     - Metal1 to TopMetal1, whole die

The top routes on every layer up to TopMetal2, so the chip can route nothing
across it. Data enters where it flows: ADC samples on the west edge, DDS
words on the east edge, the sequencer and AHB-Lite ports on the north edge,
and every clock, ``core_rst_n`` and the test ports on the south edge, the
clocks at the southwest corner. A channel has its north pins within 240 um
of its northeast corner and its east pins from 60 to 975 um below that
corner, as drawn for ``u_ch0``, and the other copies are mirrored toward the
centre.

Pins and supply straps may still move a little in the final layout, so the
tables below are generated from each level's final DEF and the handoff
Liberty by ``make pin-tables``. Positions are the pin centres along the edge
in um, counted from the west end of a north or south edge and from the south
end of an east or west edge.

.. include:: integration_pins.rst

Power
-----

The supply pins are the straps of the top metal of each level's grid. The
top's ``VDD`` and ``VSS`` are horizontal TopMetal2 straps, 2.2 um wide at a
pitch of 75.6 um, running from 3.84 um inside the west edge to 3.84 um inside
the east edge. One extra ``VDD`` strap, in two pieces, lies along the south
edge. TopMetal2 is the top metal of SG13G2, so the chip grid cannot pass
over the block and must join the straps on TopMetal2 where they end at the
east and west edges. Below TopMetal2 the top has vertical TopMetal1 straps
and Metal1 rails. Each channel has its supply pins on vertical TopMetal1
straps, which the top's TopMetal2 straps cross and join by vias alone.

The static drop of 3% per rail is shared out as 2% in a channel and 1% at
the top, because the drops of the two levels add (implementation plan,
Power). Sign-off measured the drop with every supply pin shape held ideal at
its rail, so the figures below leave out whatever the chip grid drops before
the straps:

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - Measured (sign-off)
     - Power in the sustained workload
   * - ``aegirine_cal``
     - 1%
     - 0.45% (5.35 mV), run 33
     - 154.90 mW, the four channels included (release 1.7: 154.57 mW)
   * - ``cal_channel``
     - 2%
     - 0.19% (2.33 mV), run 33
     - 34.82 mW (release 1.7: 34.76 mW)

The block as a whole therefore uses 0.64% of its 3% share (release 1.7:
0.64%, release 1.6: 0.70%, release 1.5: 0.63%, release 1.2: 0.78%). The top's
TopMetal1 straps stand every 151.2 um, which the top's 1% share allows
(implementation plan, Power).

Clocks
------

Every clock enters at the southwest corner and passes a root mux that selects
``scan_clk`` in test mode. The core trunk runs along the south edge and up
the south arm to five regional gates at the centre. Port budgets count from
the mean clock arrival at the block's registers, so the chip must clock its
own registers on these interfaces at about the same time. Mean arrivals are
printed by the SDC sessions of ``make handoff`` (``FLOW handoff`` lines,
sign-off parasitics, macros left out):

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Period (ns)
     - Mean register arrival, slow / typical / fast (ns)
   * - ``core_clk``
     - ``core``
     - 6.4516 (155 MHz)
     - 2.938 / 1.873 / 1.285
   * - ``seq_clk``
     - ``seq``
     - 10.0
     - 2.969 / 1.889 / 1.297
   * - ``hclk``
     - ``hclk``
     - 20.0
     - 2.960 / 1.888 / 1.304
   * - ``scan_clk``
     - ``scan``
     - 40.0
     - 3.121 / 1.983 / 1.361 (shift and capture)
   * - channel ``clk``
     - ``core``, gated
     - 6.4516
     - 1.233 / 0.789 / 0.538

These are release 1.8's (``make handoff`` on run 33's final layouts), and
flat timing of release 1.8 (run 33) gives a core insertion delay of 3.199
ns, a skew of 0.300 ns across the registers and macros, and arrivals at the
four channel clock pins 0.030 ns apart. Release 1.7's were 2.905 / 1.858 /
1.279 ns (core), 2.838 / 1.813 / 1.247 ns (seq), 2.906 / 1.820 / 1.223 ns
(hclk), 3.078 / 1.952 / 1.332 ns (scan) and 1.208 / 0.769 / 0.525 ns
(channel), with a flat insertion delay of 3.207 ns, a skew of 0.365 ns and
channel clock pins 0.062 ns apart (run 31). Release 1.6's were 2.933 / 1.872 /
1.287 ns (core), 3.006 / 1.917 / 1.318 ns (seq), 2.929 / 1.854 / 1.269 ns
(hclk), 3.112 / 1.976 / 1.355 ns (scan) and the same channel figures, with
a flat insertion delay of 3.211 ns, a skew of 0.400 ns and channel clock
pins 0.072 ns apart (run 28). Release 1.5's were 2.985 / 1.903 / 1.306 ns
(core), 3.023 / 1.942 / 1.342 ns (seq), 2.968 / 1.891 / 1.300 ns (hclk),
3.157 / 2.009 / 1.378 ns (scan) and the same channel figures.
Release 1.3's and 1.4's were 3.021 / 1.927 / 1.322 ns (core),
3.034 / 1.928 / 1.320 ns (seq), 3.016 / 1.923 / 1.326 ns (hclk), 3.191 /
2.029 / 1.391 ns (scan) and 1.238 / 0.788 / 0.535 ns (channel): release 1.5
clocks its registers 0.01 to 0.05 ns earlier at the slow corner. Flat
timing of release 1.5 (run 27) gave a core insertion delay of 3.226 ns, a
skew of 0.379 ns across the registers and macros, and arrivals at the four
channel clock pins 0.057 ns apart.

The three functional clocks are asynchronous to each other. In release 1.2
the mean arrivals were 3.242 / 2.057 / 1.405 ns (core), 3.299 / 2.106 /
1.449 ns (seq), 3.274 / 2.088 / 1.436 ns (hclk), 3.500 / 2.216 / 1.509 ns
(scan) and 1.361 / 0.855 / 0.571 ns (channel): release 1.3 clocks its
registers 0.22 to 0.31 ns earlier at the slow corner, on the shorter trunk
and trees of the smaller cross and channel. The port budgets keep their
figures and count from these arrivals, so the chip's registers on each
interface must be clocked that much earlier than for release 1.2, or the
budgets re-derived. Flat timing of run 21 gives a core insertion delay of
3.266 ns against a target of 5.1 ns, a skew of 0.415 ns across the
registers and macros, those behind the bank gates included (target 0.7 ns),
and arrivals at the four channel clock pins 0.029 ns apart (release 1.2:
3.489, 0.508 and 0.079 ns). The registers inside the channels are clocked behind the
channel's own tree and in step with the top's registers, so the mean arrival
above is the figure to balance the chip's tree against.

Port budgets
------------

Each budget is a delay outside the block, counted from the mean register
arrival of its clock. Minimum delays are 0 ns throughout. Inputs are driven
by ``sg13g2_buf_4`` and outputs load 20 fF in every mode. The sign-off
configuration holds the same figures.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Clock
     - Input (ns)
     - Output (ns)
   * - ADC samples
     - ``adc_sample``
     - west
     - ``core``
     - 3.2
     -
   * - DDS words
     - ``dds_valid``, ``dds_tone``, ``dds_word``
     - east
     - ``core``
     -
     - 2.6
   * - Sequencer
     - ``seq_valid``, ``seq_word``, ``seq_ready``
     - north
     - ``seq``
     - 4.0
     - 4.0
   * - AHB-Lite
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hready``,
       ``hwdata`` in, ``hreadyout``, ``hresp``, ``hrdata`` out
     - north
     - ``hclk``
     - 10.0
     - 10.0
   * - Scan ends in ``func`` (idle)
     - ``scan_in``, ``scan_out``
     - south
     - ``core``
     - 3.2
     - 2.6
   * - Every port in ``shift``
     - all but clocks, ``test_mode``, ``scan_en`` and resets
     -
     - ``scan``
     - 8.0
     - 8.0
   * - Every port in ``capture``
     - all but clocks, ``test_mode`` and ``scan_en``, the resets included
     -
     - ``scan``
     - 8.0
     - 8.0

In ``func`` and ``shift`` the resets are asynchronous inputs, bounded by a
maximum delay of one core period (6.4516 ns) with no hold check. In
``capture`` they are timed against ``scan`` like the controller's other
inputs, with recovery and removal. ``test_mode`` is static and ``scan_en``
is held by case analysis in each mode.

Inside the top, a channel's port budget leaves the top 2.0 ns to launch an
input and 2.5 ns to capture an output, and the channel gets 8.0 ns in shift
mode. In capture mode ``rst_n`` gets 12.0 ns, ``scan_in`` 24.0 ns and every
other port 8.0 ns (implementation plan, Channel port budgets).

Resets
------

Each domain has its own active-low reset, asserted asynchronously. Each
reset must be held low for at least 100 ns with every clock running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Edge
     - Release
   * - ``core_rst_n``
     - south
     - through a two-flop synchronizer, out of reset at the second rising
       ``core_clk`` edge after the port rises, with frame count 0 in the
       cycle that starts there
   * - ``seq_rst_n``
     - north
     - through a two-flop synchronizer in ``seq``; ``core`` empties the
       FIFO's read side through a synchronizer of the flush that the reset
       raises, and ``seq_ready`` rises within 4 ``seq_clk`` cycles after the
       later of ``core_rst_n`` and ``seq_rst_n`` rises
   * - ``hresetn``
     - north
     - synchronous, at most 4 ns after a rising ``hclk`` edge, with the
       slave out of reset at the next edge and the shadow registers at the
       second

At power-up, all three resets are held low together for at least 100 ns
with the clocks running, and then released. No order is required, but a
transfer that needs the core (commit, table, capture, core registers) ends
with ERROR while the core is in reset, so software starts after
``core_rst_n`` has been released. ``hreadyout`` is high during ``hresetn``
from the first ``hclk`` edge after it falls, and ``seq_ready`` stays low
until both sides of the FIFO are out of reset.

Test mode and scan
------------------

In functional use ``test_mode`` and ``scan_en`` are tied low, and
``scan_clk`` and ``scan_in`` are unused. In test mode
(``test_mode`` high) the root muxes pass ``scan_clk``, every reset
synchronizer is bypassed and each channel reset follows ``core_rst_n``.
``scan_en`` high selects the scan path of every flop and opens every
regional gate. The test controller must hold the three resets inactive
while the chains shift. Scan capture and the test controller's protocol are
described in the next section.

There are eight chains, ``scan_in[k]`` to ``scan_out[k]``. Chain ``k`` runs
through the top's segment ``k`` and then chain ``k`` of channels 0 to 3, with
a lockup latch (``sg13g2_dllrq_1``) wherever it moves to another clock tree.
The lengths below are those that the scan stitch of each level's placement
stage prints (``scan_chains.txt`` beside the layout). A lockup latch adds no
shift cycle.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops a chain
     - Scan flops
     - Lockup latches
   * - ``aegirine_cal``
     - 8
     - 2,639 to 2,642 (543 to 549 in the top)
     - 4,367 in the top, 21,119 in all
     - 56, seven a chain
   * - ``cal_channel``
     - 8
     - 523 to 524
     - 4,188
     - none

The scan clock runs at up to 25 MHz (40 ns), and the test controller gets
8.0 ns of each period on every port. Sign-off gave the top +1.275 ns
of setup slack and +0.084 ns of hold slack in shift mode (run 33), and
``make scan-shift`` shifts through every chain of the routed netlists.

Test controller
---------------

The test controller drives ``scan_clk``, ``test_mode``, ``scan_en``, the
resets and every data port in test mode. Its protocol for scan capture is
part of the interface specification (section Modes) and is timed by the
sign-off's ``capture`` mode at both levels and by flat timing of the whole
block (run 23).

- The functional clocks stay low while ``test_mode`` is high.
  ``test_mode`` switches only while ``scan_clk`` and the three functional
  clocks are low, with no clock rising within 5 ns of the switch, since
  the root muxes are plain muxes.
- ``scan_en`` switches within 8 ns after a rising edge of ``scan_clk``, or
  while ``scan_clk`` stands low between bursts, after the last shift edge
  and after the last capture edge. From release 1.5 it reaches every scan
  flop and clock gate through a planned tree at both levels (Scan-enable
  network, below).
- During scan shift the resets are held high. During scan capture they are
  driven like the other inputs: asserted at any time and released within
  8 ns after a rising edge of ``scan_clk``, with each domain out of reset at
  the next rising edge.
- A pattern may take one capture pulse or several, each one scan period
  (40 ns) after the last shift pulse or the previous capture pulse. A
  channel or the capture memories get a pulse only if their regional gate's
  enable register holds 1.

The budgets are those of the port budgets table: 8.0 ns in and out on every
port but the clocks, ``test_mode`` and ``scan_en``, counted from the mean
arrival of ``scan_clk`` at the registers, in shift and capture alike. In
capture the reset ports count among them.

In test mode ``scan_clk`` reaches every register through one of the three
root muxes. The flat timing of release 1.8's layouts (run 33, the clock
targets) gives these late arrivals at the registers' clock pins, the
channels' registers counted behind the core mux:

.. list-table::
   :header-rows: 1

   * - Domain
     - Registers
     - Mean arrival, slow / typical / fast (ns)
     - Earliest to latest, slow (ns)
   * - ``core``, through the core root mux
     - 19,423
     - 3.284 / 2.087 / 1.422
     - 3.083 to 3.383
   * - ``seq``, through the sequencer root mux
     - 605
     - 3.295 / 2.090 / 1.433
     - 3.257 to 3.333
   * - ``hclk``, through the hclk root mux
     - 1,111
     - 3.288 / 2.090 / 1.441
     - 3.212 to 3.332

The skew across all 21,139 registers on ``scan_clk`` is 0.300 / 0.196 /
0.145 ns (release 1.7: 0.365 / 0.227 / 0.157 ns, release 1.6: 0.399 / 0.262
/ 0.179 ns). The port budgets count from the mean arrival over the top's own
registers, 3.121 / 1.983 / 1.361 ns in capture as in shift (Clocks, above).

Scan-enable network
~~~~~~~~~~~~~~~~~~~

Every mode holds ``scan_en`` by case analysis, so its switch is timed on
its own: from the constraints ``LEVEL.switch.sdc`` of the hand-off views
(scan capture's, with ``scan_en`` free), by the flow on each level's final
layout and by flat timing across the hierarchy. They rely on the protocol
above: the port switches 0 to 8 ns after the mean arrival of ``scan_clk``
at the registers. Release 1.4's network was the load repair's chains,
which reached the far channel's clock gates 19.6 ns after the port at the
slow corner with a hold slack of +0.028 ns at the fast corner (run 23).

Release 1.5 builds a tree at each level (implementation plan, Scan-enable
tree): in each channel 614 buffers from its pin on the east edge, at the top
656 buffers from the port at the middle of the south edge up the south arm
to a hub at the centre, from which four equal branches reach the channel
pins and a fifth the top's own registers. Each channel's tree assumes the
switch at its pin 0.4 to 2.0 ns after the top's port (fast and slow corner),
which ``cal_channel.switch.sdc`` states as 0.4 to 10.0 ns after the mean
clock arrival. Arrivals after the port or pin, in ns, from the flow's timing
of the switch on release 1.8's final layouts (``make modes``, run 33):

.. list-table::
   :header-rows: 1

   * - Where
     - Slow corner
     - Fast corner
   * - The four channel pins
     - 1.143 to 1.301
     - 0.502 to 0.580
   * - The top's own scan flops and clock gates, earliest to latest
     - 1.813 to 3.156
     - 0.783 to 1.267
   * - A channel's endpoints after its pin, earliest to latest
     - 1.091 to 2.105
     - 0.460 to 0.848

Flat timing of the whole block from the port, on the sign-off netlists and
parasitics of run 33, reads the channel pins 1.164 to 1.325 ns after the
port at the slow corner and 0.515 to 0.596 ns at the fast one, every
endpoint of the top and the four channels between 1.833 and 3.320 ns (slow)
and 0.794 and 1.396 ns (fast), setup slack +27.033 ns, and hold slack
+1.714 ns (slow) and +0.695 ns (fast), with no slew, load or
fanout limit broken. The setup slack is what a controller may spend by
switching ``scan_en`` later than the protocol's 8 ns; the hold figures count
the earliest switch at the rising edge of ``scan_clk`` itself. A switch
while ``scan_clk`` stands low is safe when the next rising edge comes at
least the latest arrival and the flops' setup time after it. Release 1.4's
chains gave 19.6 ns and +0.028 ns on the same measure (run 23).

Software bring-up
-----------------

After a core reset every channel is stopped with its gate closed, and the
table and capture SRAMs hold undefined data. A fill or a table access to a
channel that is not running ends with ERROR, so the commit that starts a
channel comes first and its tables are filled before the sequencer sends it
a word. Register names are those of the interface specification (Register
map).

#. Release the resets as above.
#. Write the shadow registers of each channel that will run:
   ``LOOP_DELAY_c``, ``FREQUENCY_c_t``, ``SCALE_c_t``, ``STEP_c_t``,
   ``LMS_ENABLE_c``, and then ``CHANNEL_ENABLE``.
#. Write ``COMMIT``. Later transfers wait until the set is applied, and
   ``COMMIT_STATUS[0]`` reads 1 while it is pending.
#. Poll ``STATUS[3:0]`` until each started channel reads running. The channel
   leaves reset at frame count 0 of the first frame that begins at least two
   cycles after the start, spends that frame preloading its NCOs and runs
   from the next, which takes under three frames of 32 core cycles after the
   commit is applied.
#. Write ``FILL`` with the mask of those channels, and poll ``STATUS[7:4]``
   until the fill ends (256 core cycles). Tables with other starting values
   are written entry by entry instead, every bin of every tone, while the
   channel runs.
#. Let the sequencer send words for the channel.

``LMS_ENABLE_c`` can be set in the first commit, because no window ends in
an update before the channel's first word, nor during the fill.
``FREQUENCY_c_t`` and ``LOOP_DELAY_c`` are taken only when a channel starts,
so a change needs a commit that stops the channel and another that starts
it. A stopped channel keeps its tables, except across a core reset.

Views
-----

``make handoff`` writes the set of each level to ``build/handoff/LEVEL`` and
ends with ``scripts/check_handoff.sh``, which fails on a missing or empty
view, a view without the level's name, an SDC that sources a file, and an SDC
that does not read back without warnings into a session of each corner. The
top's views need the channel's alongside, since its netlist, Liberty and
SPEF stop at the channel instances. Only the GDS holds the channels in full.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it was made
   * - Layout
     - ``LEVEL.gds``
     - the final DEF merged with the kit's cell and SRAM layouts (and, at the
       top, the channel's GDS) by KLayout, as signed off
   * - Abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database,
       in the slow-corner view session
   * - Timing models
     - ``LEVEL_slow.lib``, ``_typ``, ``_fast``
     - ``write_timing_model``, one corner a session on the flow's extraction
       of the final layout, without driving cells; the channel's from its
       ``func`` constraints, the top's from its final layout with every clock
       at once (``constraints/handoff/aegirine_cal.views.sdc``, below) and the
       channel's models as its blocks
   * - Netlist
     - ``LEVEL.v``
     - ``write_verilog`` of the final database with the fill cells left out,
       giving the same connections as the netlist that sign-off read
   * - Parasitics
     - ``LEVEL_slow.spef``, ``_typ``, ``_fast``
     - copied from the level's sign-off run, which extracted them from the
       final DEF and scaled the capacitance by 1.12, 1.0 and 0.88
   * - Constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``, ``LEVEL.capture.sdc``,
       ``LEVEL.switch.sdc`` (scan capture with ``scan_en`` free, for the
       switch of ``scan_en``), and at the top ``aegirine_cal.views.sdc``
     - ``write_sdc`` after reading the project's constraints on the final
       database with the three SPEF files loaded, so that port delays name
       one register clock pin near the mean arrival at all three corners
       (``-reference_pin``); the views' constraints set no port delay

Sizes on the signed-off layouts (``make handoff`` in run 21, bytes):

.. list-table::
   :header-rows: 1

   * - Level
     - GDS
     - LEF
     - Netlist
     - Liberty, each corner
     - SPEF, each corner
     - SDC, each mode
   * - ``aegirine_cal``
     - 67,484,922
     - 172,502
     - 2,688,523
     - 2.02 to 2.11 M
     - 21.86 M
     - 150,081 / 140,945 / 33,980 (views)
   * - ``cal_channel``
     - 40,743,392
     - 223,953
     - 3,884,494
     - 1.58 M
     - 33.75 M
     - 213,303 / 213,304

Clocks in the top's timing models
---------------------------------

The top's models are written from ``aegirine_cal.views.sdc``, which defines
``core``, ``seq``, ``hclk`` and ``scan`` at once and leaves ``test_mode`` and
``scan_en`` free. Each model therefore has a clock pin for ``core_clk``,
``seq_clk``, ``hclk`` and ``scan_clk``, with the minimum and maximum clock
tree paths of each, and the setup, hold and clock-to-output arcs of every port
against each clock that reaches it: the functional ports against their own
clock and against ``scan_clk``, and ``scan_in`` and ``scan_out`` against
``scan_clk`` and ``core_clk``. The chip can time the scan clock from the models
with its own budgets for the test controller.

A Liberty model holds arcs for each clock pin; it cannot say how the clocks
relate, nor hold an exception on a port. What it leaves out, and where the
handoff SDCs give it:

.. list-table::
   :header-rows: 1

   * - Relation
     - In the models
     - Where it is given
   * - ``scan_clk`` never runs with the functional clocks: the root muxes
       pass one or the other, by ``test_mode``
     - arcs to all four clock pins, as if all could run
     - ``aegirine_cal.views.sdc`` (``set_clock_groups -physically_exclusive``);
       ``func.sdc`` and ``shift.sdc`` define only their mode's clocks and hold
       ``test_mode`` by case analysis
   * - ``core``, ``seq`` and ``hclk`` are asynchronous
     - none; every crossing lies inside the block and was signed off there
     - ``aegirine_cal.views.sdc`` (``-asynchronous``); ``func.sdc`` bounds each
       crossing to one core period without clock latency and with no hold
       check (``set_max_delay -ignore_clock_latency``, ``set_false_path
       -hold``), for timing with the netlist and SPEF
   * - The reset ports are asynchronous: one core period at most, no hold
       check
     - plain setup and hold arcs from ``core_rst_n``, ``seq_rst_n`` and
       ``hresetn`` to the clocks
     - ``func.sdc`` and ``shift.sdc`` (``set_max_delay 6.4516
       -ignore_clock_latency``, ``set_false_path -hold``); the chip gives the
       same to the nets that drive these ports
   * - ``test_mode`` and ``scan_en`` are static in each mode
     - setup and hold arcs to the clocks, since they were left free
     - ``func.sdc`` (both 0) and ``shift.sdc`` (both 1), by
       ``set_case_analysis``
   * - Port budgets, counted from the mean register arrival
     - none; the arcs they are checked against
     - ``func.sdc`` and ``shift.sdc`` (``-reference_pin``)

What was not checked
--------------------

- The handoff SDCs were read back but not used for timing. Sign-off chose
  its reference pin for each corner in a session of its own, whereas these
  files name one pin for all three, so a slack timed with them can differ
  slightly from sign-off's.
- The top's models were not used to time anything here. Their arcs against
  ``scan_clk`` with ``scan_en`` low belong to capture mode, which is timed
  inside the block (run 23).
- The channel's models are written in ``func`` mode only; the channel shifts
  and captures on its one clock ``clk``, so they need no other clock. A
  model written from the capture constraints gave the same arcs and values,
  to within 0.00001 ns (run 23).
- The clock tree paths of the top's models were not compared with the flat
  arrivals at the channels' registers.
- No scan test patterns exist, so the chains' fault coverage is not known.
  Capture mode is timed, and the testbench runs register accesses in it
  with a 40 ns scan clock, in zero-delay simulation only.
- The chip grid's drop up to the TopMetal2 straps, and electromigration in
  the joins, are for chip integration to check.
- Antenna effects of chip nets that end on the block's pins were not
  checked at chip level; the abstracts carry the pins' antenna areas.

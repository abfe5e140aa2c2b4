Run 30: release 1.7, resets of one domain and the tone count
============================================================

Three defects of the RTL against the interface specification, mended in one
layout change, with a test of the project's own for each, and the bounds
that the specification now states for a reader who verifies from it. The
channel's layout is release 1.6's, byte for byte; the top was laid out again
by the flow from its new netlist.

Core reset during a core access
-------------------------------

``u_core_access.result_error`` and ``result_data`` were cleared by the core
reset and go straight to the AHB-Lite slave, which takes them in the cycle
of the synchronized acknowledge, one ``hclk`` edge before its own
``core_ready`` flop sees the reset. A core reset in that cycle ended a
refused table read, a FILL naming a stopped channel and a STATUS read OKAY
with zero, and a read of a filled bin OKAY with zero where the entry held
0x80000000.

The results now have no reset and load only while ``results_open`` is
high. That flag falls with the answer and is cleared by the core reset, so
its AND with the load conditions stays low through a reset that comes while
``hclk`` can see the answer, and a reset in any other cycle leaves no
acknowledge for ``hclk`` to take. The crossing entry of the two registers
now names the slave registers that it covers (``hrdata``, ``hreadyout``,
``hresp``, ``state``).

Sequencer reset and the FIFO head
---------------------------------

The read side of the envelope FIFO was cleared by a reset synchronizer of
``seq_rst_n`` in ``core`` that asserts asynchronously, so ``head_valid``,
which the dispatcher samples, could change between ``core_clk`` edges, and
the held word's clock gate could close on a changing enable. Clearing the
head alone in step with ``core_clk`` would not do: its load enable follows
the pointers, which the same reset cleared, and a write pointer that jumps
to zero reaches ``core`` through its synchronizer as a false count.

The write pointers now keep their count through a sequencer reset (the core
reset alone clears them). The reset stops the write side in step with
``seq_clk``, through a chain of three flops of which only the first is
cleared by the port (``u_clock_control.seq_live_stage1`` to ``3``). The
flop that drops ``seq_ready`` with the reset, ``u_seq_fifo.port_open``, is
also the flush request: ``core`` sees it through a two-flop synchronizer,
and while it stands the read pointer follows the write pointer and the head
empties at ``core_clk`` edges. The write pointer takes one flop more into
``core`` than the request, so a word taken after the reset began is seen
only once the flush runs.

The first version of this mend (commit 3648c04) raised the flush by a
four-phase handshake once the reset had passed the chain. The new
sequencer-reset test failed on it: words offered in the first edges of the
reset were still taken, reached the head before the request reached
``core``, and 4 of 64 trials delivered a word that the port had refused.
Commit 676128f replaced the handshake by the scheme above. The reset entry
of ``signoff/aegirine_cal.toml`` for the read side's synchronizer is gone,
since no crossing of it is left, and the synchronizer entry lists
``port_open`` as the flush request.

Tone count of the channels
--------------------------

``aegirine_cal`` instantiated ``cal_channel`` four times without passing
``TONES``, so a top elaborated at another count kept four-tone channels. The
first mend passed ``#(.TONES(TONES))`` to the instances. The channel's
sign-off then failed two checks: its design check counts the parameter as
the testbench overriding the channel's parameters, since the top's RTL is
the channel's testbench there, and its mutant build, which writes the
mutated channel without parameters, stopped on it::

    fail bench/parameters: 4 overrides of the design's parameters: rtl/aegirine_cal.v:388 cal_channel #, ...
    error run: the bench does not build: %Error-PINNOTFOUND: rtl/aegirine_cal.v:389:10: Parameter not found: 'TONES'

The channel is a hardened block, built at one count, so both levels now take
``CAL_TONES`` from one header, ``rtl/cal_tones.vh`` (4 unless defined). The
top's ``TONES`` is a local parameter, so no top can be built at a count its
channels lack, and the channel's parameter defaults to the same define. The
sizing study sets the define for both levels; ``make synth-size TONES=2``
synthesized both at two tones (17,769 cells a channel, 7,083 at the top).

Tests
-----

``make bench-resets`` (``tb/reset_domain_tb.sv``, ``tb/tones_tb.sv``), in CI
and ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Test
     - RTL of 7c7543f (release 1.6)
     - Commit 3648c04
     - This release
   * - ``core_reset``: ``core_rst_n`` alone from 0 to 160 ns after the
       address phase in 2 ns steps, four accesses (324 transfers)
     - FAIL, 40 misjudged
     - PASS
     - PASS
   * - ``seq_reset``: ``seq_rst_n`` alone at 16 offsets, 4 passes, during
       traffic (64 trials)
     - FAIL, the head changed off a core edge in 64
     - FAIL, 4 refused words delivered
     - PASS
   * - ``tones_2``, ``tones_3``, ``tones_5``
     - FAIL, 55, 100 and 159 errors (three blocks side by side, the top's
       parameter set)
     - PASS (with the parameter)
     - PASS (with the define); with the channel's default written as a
       literal 4 in a copy of the RTL, FAIL with 55, 100 and 159 errors

The locked testbench passes all twelve runs on the new RTL, the four-state
reset check passes, and ``make gate-check`` still sees both clock-gate
assertions fail on their bad enables.

Bounds for a reader of the specification
----------------------------------------

The interface specification now states the figures that a model or a
testbench built from it had to guess: when a stop begins and how long it
lasts, when the LMS write and the residual land, the wait states of a decode
error and of a core access, when a fill ends and releases resume, and when
``seq_ready`` rises after the resets. Each was worked out from the RTL
(the registers and states that set it, over the phases of the three clocks)
and measured with random clock phases; ``make bench-bounds``
(``tb/bounds_tb.sv``, 14 runs, 14 s) now holds the design to them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stated bound
     - Worst measured
   * - A stop's last release after the new active set; ``running`` falls
     - in that cycle; the next
     - 0; 1
   * - A stop's end after ``running`` falls, past ``LOOP_DELAY``; after a
       fill it waits for
     - 57; 6
     - 57; 6
   * - LMS table write after the window's last sample; residual into the
       capture memory
     - L + 18; 17 cycles
     - 18; 17
   * - Wait states before a decode error's ERROR; of a core access
     - 0; 7
     - 0; 7
   * - Fill's end and first release after the ``FILL`` write reaches core
     - 260
     - 258 and 260
   * - ``seq_ready`` after the later reset release
     - 4 ``seq_clk`` cycles
     - 4
   * - Words offered while ``seq_ready`` is low that reach the DDS outputs
     - none
     - 0 of about 30,000 refused offers

The test fails on the FIFO of 3648c04 (136 and 164 refused words
delivered), with one more flop after the core access acknowledge's
synchronizer (9 wait states) and with a fill that writes its last bin twice
(a resume at 261 cycles). Two things the measurement found went into the
specification rather than the RTL: the LMS write lands 6 cycles earlier than
the 24 the text gave, and a word released in the cycle after the ``FILL``
write reaches core meets the fill at the predistortion and gives no
corrected word, where the text said that it waits. The figure of 4 wait
states for a register access rests on three core cycles (19.35 ns) against
one ``hclk`` period (20 ns), so in silicon an access at some phases can take
one more; the stated 7 covers it.

Layout
------

The channel's netlist is unchanged, and the flow rebuilt its final DEF byte
for byte (md5 ``84843066...``, release 1.5's and 1.6's). The top's netlist
has 9,184 cells at synthesis against 9,136, and the flow laid it out with
every setting of release 1.6 but one: the scan capture round now pads reset
pins whose removal slack misses its hold margin. The first layout of the new
netlist read removal of +0.035 ns at sign-off, capture mode, fast corner,
from ``seq_rst_n`` to ``u_clock_control.seq_live_stage1``, under the
project's hold bar of +0.039 ns (the flow counted +0.029 ns there and at
both stages of ``u_seq_rst_sync``, whose port net has more loads now). The
hold repair pads data pins only; the round now put a delay cell before four
reset pins (three at +0.029 ns, ``u_seq_fifo.port_open`` at +0.094 ns), and
sign-off reads that removal at +0.113 ns.

The top's global route is worse than release 1.6's. The router leaves 15
Metal4 gcell edges over capacity at the kept density of 0.55 (16 tracks;
the congestion report 5 gcells, 6 tracks), all in the south arm's bank
stretch, and ``make route-densities`` gives 87, 8, 15 and 5 edges at 0.45,
0.50, 0.55 and 0.60 against 0, 5, 0 and 4. Detailed routing leaves no
violation, and sign-off's routing, DRC and LVS pass. Across the arm at y 620
um, 634 nets ask for 743 vertical tracks (Metal2 321, Metal4 346, TopMetal1
76, after the adjustments); 225 of them are ``shadow_frequency`` and 128
``shadow_scale`` words. The gated banks' active registers are held beside
the channels' configuration pins (y 606 to 988 um) through global
placement, and their shadows, which the hold does not reach, settle below
the pins' foot (y 300 to 600 um), so each shadow's wire to its active
register crosses the band. The arm below y 300 um holds almost no cells.
Two placement changes were tried at the kept density, each judged at global
route and taken back:

.. list-table::
   :header-rows: 1

   * - Change
     - Registers held
     - Router edges over
     - Setup at global route
   * - None (kept)
     - 1,177
     - 15
     - +0.152 ns
   * - Every gated shadow held beside its active register, as the ungated
       ones are
     - 2,125
     - 376
     - +0.126 ns
   * - The configuration banks' active registers left unheld
     - 229
     - 52
     - +0.239 ns

Holding the shadows too packs the pin stretch (which already runs at about
90% of its rows) past what the router can serve; leaving the actives free
spreads the banks but lengthens their wires across the whole arm. The miss
stays listed in ``signoff/pending`` (``global-route-aegirine_cal`` for the
kept density, ``route-densities`` for the four). Congestion of the final
global route over the south arm (yellow above 90%, red over capacity):

.. image:: pictures/30-aegirine_cal-grt-south.png

Sign-off
--------

Both levels signed off on these layouts, the channel with ``--release``,
the top with ``--record`` (its figures are now those of ``runs/signoff.csv``)::

    SIGNOFF PASS cal_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN aegirine_cal (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The top's mutant row is the ``tool:`` row, tried again here: the draw is the
same 30, 23 caught, and the prover again tried no survivor ("the design has
a loop or a cell that the prover cannot model"). Top figures against release
1.6 (run 29):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - This run
   * - Setup func / shift / capture (slow)
     - +0.334 / +1.868 / +16.992 ns
     - +0.289 / +1.668 / +17.044 ns
   * - Hold func / shift / capture (fast)
     - +0.097 / +0.074 / +0.074 ns
     - +0.098 / +0.070 / +0.070 ns
   * - Power in the workload (block)
     - 154.69 mW
     - 154.57 mW
   * - Cell area, wire
     - 403,370 um2, 1,830,851 um
     - 406,433 um2, 1,893,533 um
   * - Static drop
     - 0.49%
     - 0.43%
   * - DRC time in sign-off
     - 1,451 s
     - 746 s

The worst hold in shift and capture is a ``shadow_frequency`` word of bank 1
to its active register, as before in bank 0. The layout fills 71.9% of the
cross, under the floorplan check's ceiling of 72.0%.

.. image:: pictures/30-aegirine_cal-final.png

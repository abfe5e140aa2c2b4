Run 18: release 1.2, testbench revision for the top's mutant draw
==================================================================

Run 17 left the top's mutant draw at 22 of 30 against a bar of 26, with the
testbench held equal to release 1.1's. This run grows the testbench with a
case for each of the eight survivors, runs both draws at the same seed, and
finds why seven survivors stay: they show at no port, and the sign-off's
prover, which replaces such mutants in the channel's draw, cannot model the
top since release 1.2. The RTL, the flow and the layouts are unchanged; the
final DEFs rebuilt on this machine are byte for byte run 16's (md5).

Specification first
-------------------

Two behaviours that the new cases test were not stated, and were written
into ``doc/interface.rst`` before any case was written (commit 7928d92):

- Capture mode (``test_mode`` 1, ``scan_en`` 0), section Modes: every domain
  runs on ``scan_clk``, the resets act without their synchronizers, the
  AHB-Lite slave, the shadow and core registers and the commit work as in
  ``func``, and the channels' data path is not specified.
- The level of ``seq_ready`` out of reset, section Sequencer words and the
  dispatcher: low only while the FIFO is full as its write side sees it, so
  high from the end of a reset at least until the 16th word is taken.

What was added
--------------

Every case is a new phase of an existing run, or a monitor that judges every
run; the twelve runs keep their plusargs. No line of an existing check was
removed or loosened. Against release 1.1's bench (``git diff e3e453f --
tb/aegirine_cal_tb.sv``) the bench gains 761 lines and loses 3: the three
clock generator loops, which now keep their phase while a case holds the
functional clocks low for capture mode, and otherwise toggle as before. The
model package is unchanged.

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - Specification section
     - Survivor
   * - ``seq_ready`` high at every ``seq_clk`` edge from the end of a FIFO
       reset until 16 words are taken
     - every run
     - Sequencer words and the dispatcher
     - 15
   * - no corrected word for a tone until a word for it has been taken after
       the first commit since the core reset; ``hrdata`` and ``hresp`` zero
       during ``hresetn``
     - every run
     - Clocks and resets, Top-level ports
     - 0, 9, 14
   * - a second core reset in mid-traffic at four frame counts and both
       halves of the core cycle, with words streaming, core accesses in
       flight and LMS on; after it the shadows are kept, ``STATUS``,
       ``COMMIT_STATUS`` and every ``CAPTURE_COUNT`` read 0, ``DROP_COUNT``
       counts the words for the stopped channels, writes cut by the reset act
       in neither, and every channel restarts, fills and captures its first
       residuals as the model has them
     - resets
     - Clocks and resets, Host access to core state, Capture
     - 0, 9, 14, 15
   * - capture mode with the functional clocks held and the three resets
       pulsed on ``scan_clk``: ``ID``, shadow write and read-back,
       ``STATUS``, ``DROP_COUNT``, ``CAPTURE_COUNT_1`` through the core
       handshake, ``COMMIT`` back to idle, two-cycle ERRORs, a ``STATUS``
       read in a core reset ends ERROR; bus rules and zero ``dds_*`` at every
       ``scan_clk`` edge
     - resets
     - Modes
     - 28
   * - host writes and reads of the bin that each tone's held word reads,
       at all 32 frame offsets of its release slot (144 writes); every
       corrected word equals the model's with the entry before or after the
       write, every read-back equals the value written
     - table
     - Table port order, Predistortion, Ordering where requests meet
     - 3
   * - full-size LMS updates: open-loop beats with ``SCALE`` 0 and steps of 0
       and 1, the word's phase turned a third of a turn every three frames;
       corrections up to 31,857 an update, beyond 16,384 in 71 and 40
       updates, read back during and after against the model, final entry
       equal to the model's one value
     - gain
     - LMS update and residual
     - 8
   * - 32 stop commits of channel 0 applied across every frame offset, some
       in the cycle of a release, each followed by a restart: words every 8
       cycles up to the apply window and none after, ``STATUS`` stopped, the
       restart's running status at its stated frame, words after it as the
       model has them, kept bins as the model holds them
     - stop_start
     - Clock controller and channel start and stop
     - 13

Each new check was seen to fail once, on a temporary copy of the bench with
its expectation inverted or its bound moved, and the capture-mode case fails
on mutant 28 ("AHB on scan_clk: read of 00010 hung").

The revised bench passes every run on main's RTL and on release 1.1's RTL
(commit e3e453f, same ports), with the simulator of the sign-off and the
bench's own build. No case failed on either, so there is no RTL finding and
the RTL stays as frozen.

Results
-------

From ``signoff run signoff/NAME.toml -j 6 --only
lock,design,bench,coverage,mutants,gatesim`` at commit f07c635 (merged bench):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17 (bench of 1.1)
     - Run 18
   * - Top mutants, all
     - 22 of 30
     - 23 of 30 (bar 26; open)
   * - Top mutants, control
     - 18 of 20
     - 18 of 20
   * - Channel mutants
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Top coverage, lines / branches
     - 99.4% / 98.6%
     - 99.375% / 98.755%
   * - Channel coverage
     - 99.7% / 99.6%
     - 99.726% / 99.553%
   * - Gate-level runs
     - pass
     - pass, 24 of 24 at each level
   * - Twelve runs together (``make bench``, quiet machine)
     - 14.7 s
     - 16.1 s (table 1.4, stop_start 1.3, resets 1.7 s)

::

    signoff run signoff/aegirine_cal.toml -j 6 --only lock,design,bench,coverage,mutants,gatesim
    PASS  bench        18 of 18 items passed, 55 s
    PASS  coverage     3 of 3 items passed, 73 s
    PASS  gatesim      24 of 24 items passed, 139 s
    OPEN  mutants      1 of 2 items passed, 190 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
            note: survivors were not tried for equivalence: the design has a loop or a cell that the prover cannot model
            note: survivors were not tried for differences that no output uses: the design has a cell that cannot be modelled, $mem_v2

Why seven survivors stay
------------------------

Each was read from the RTL, and the bench case added for it shows no
difference: with the mutant on, every run's output equals the run without
it, apart from the simulator's time line.

- 0, 9 and 14, lost resets: a predistortion tone tag, an NCO's cosine sign
  and the cmac's imaginary result. Each is loaded in every cycle (or at every
  result) before any use, and each use is qualified by a valid flag that the
  reset clears, so the value held over a reset reaches no output.
- 3, a table port's write enable with the predistortion read taken out: the
  channel's host access is blocked in any cycle in which the predistortion
  reads the same table, so a host write never meets that read.
- 8, bit 14 of an LMS phase update while it is held: the update is written
  in the cycle after it is loaded unless the entry's read has been delayed.
  A probe of the table run (a monitor on the table port, not committed) saw
  every one of 300 updates find its entry read three cycles early. The held
  value is used only if the read is delayed by five cycles, and the port
  delays it by two at most (a predistortion read and a host access; a fill
  cancels the write).
- 13, the term of a channel's busy flag for a word at its input: it matters
  only when that word arrives in the first cycle of a stop with nothing else
  in flight, and then asserts the channel reset about 8 cycles earlier. Its
  corrected word is masked by the running status, its window is left open by
  the specification, and a restart cannot be applied within those 8 cycles,
  since a second commit waits for the first handshake.
- 15, the first stage of the host request synchronizer without reset: the
  host request falls at the first ``hclk`` edge after ``core_rst_n`` falls
  and the stage follows a core cycle later, within 27 ns of a reset that
  lasts at least 100 ns with every clock running.

The sign-off replaces a mutant that a proof shows to change no output, and
does so in the channel's draw (3 proved equivalent there). At the top its
prover stops before any proof: its memory mapping refuses the envelope FIFO's
storage and the dispatcher's held amplitude and phase, whose words each
have their own clock gate since release 1.2 (``Not mapping memory
\u_seq_fifo.storage ... (write clock 1 is incompatible with other clocks)``),
and the model it writes for the proof then has a memory cell that it cannot
read. Run 17's pending row had named the sine ROM as the cause; that was
wrong, since the ROMs are mapped.

This is a limit of the sign-off command for this design, so the row in
``signoff/pending`` now starts with ``tool:``. The stand-in is ``make
mutants-stand-in`` (also in ``make signoff``). It copies the RTL, writes those
three arrays as vectors (``scripts/prover_arrays.patch``, nine lines in two
files), proves the copy equal to the top's routed netlist with the project's
equivalence job, and runs the same mutant check on the copy with the same
testbench and seed:

::

    make mutants-stand-in THREADS=8
    EQUIV aegirine_cal: exit 0, 23 s          (copy against build/aegirine_cal/final.v)
    PASS  mutants      2 of 2 items passed, 382 s
      all: 93.333 % (at least 85), 28 of 30 caught (5 others proved equivalent)
      control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)
      survivors 8 and 15 (all), 110 and 111 (control)

Survivors 0, 3, 9, 13 and 14 are proved equivalent there and redrawn, and
the redrawn mutants are caught; 8 and 15 stay, as read above. The control
draw's 92 is set aside and 99 proved, and two redrawn control mutants
survive, within that bar.

With a patch that reads the wrong FIFO word the equivalence step ends
without a proof (exit 2) and the target fails.

The way to close the item in the sign-off itself is either a prover that
maps such memories, or the same nine lines in the RTL. That is an RTL change
with no failing case behind it, which this release's freeze does not allow,
so it is left to the block's owner.

Specification points found silent
---------------------------------

Writing the cases from the specification showed these points, which the
bench now handles as stated and which stay for the next revision of the
specification:

- No bound in cycles for a channel's stop, nor which cycle is a stop's
  first relative to a commit's apply or to the end of a fill it waited for;
  the bench allows 60 ``hclk`` cycles.
- When a host table access reaches the table port is given only as about
  two ``hclk`` and three core cycles, so the bench accepts the entry before
  or after a write for a word read during the transfer.
- Im is given as 19 bits, although by the stated arithmetic 17 bits hold it.
- The end of a FIFO reset has no bound for ``seq_ready``'s rise; the bench
  allows 40 ns after the later reset port rises.
- In capture mode, whether the functional clocks may run and how
  ``test_mode`` is switched; the bench holds them low and switches with
  every clock low.
- The level of ``hreadyout`` outside transfers, when ``hsel`` is low.

DRC time of the top
-------------------

.. list-table::
   :header-rows: 1

   * - Sign-off run
     - DRC (s)
     - Load average during it
   * - run 15, several runs
     - about 1,200 to over 7,200
     - not recorded (logs not kept)
   * - run 16, three runs
     - 684, 715, 643
     - not recorded
   * - run 17 (release run)
     - 656
     - not recorded
   * - run 18, whole top at commit 7928d92
     - 654
     - 4.6 to 7.8
   * - run 19 (release run)
     - 607
     - 4.9 to 7.4 (last four minutes only)

The DRC check runs the kit's main deck in a front-end and a back-end part,
the wells, and six parts of the extra rules, at most eight at a time. In run
18's log the longest part took 336 s and the others 53 to 195 s; in run 19's
330 s and 49 to 191 s. Every run since run 16 took 10 to 12 minutes with
the machine's other work running beside it. The logs of run 15's long runs
were not kept, so the cause of the variation is not known.

Not done
--------

- ``signoff run --release`` on the top: the mutant row stays open.

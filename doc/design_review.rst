Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below has
its failing case, its severity, the fix or the reason for none, and the test
or run that covers it. Rows R14 to R18 are faults found while the
specification and RTL were written, and rows R19 to R24 come from a second
reading of the plan against the requirements. Rows R25 to R27 come from the
review of release 1.8's change to the channels' arm-side pins, which moved
them beyond the inner corner's neighbourhood that the plan had given them. The status column says whether the
covering test or run has been run and what it gave.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Status
   * - R1
     - Unity gain 0x8000 read as -1.0 by a 16-bit signed ``cmac``. After the
       fill, amplitude 0x4000 came out as 0xC000, and gains above 1.0
       flipped sign.
     - serious
     - ``cmac`` operands are 18-bit signed with the unsigned fields
       zero-extended. Gain saturates to 0 to 0xFFFF, and the corrected
       amplitude is at most 0xFFFD.
     - Reference model, and bench run ``test=gain``: gains 0x7FFF,
       0x8000 and 0xFFFF with amplitudes 0x7FFF and 0x0001.
     - passes (bench on the RTL)
   * - R2
     - The LMS window was not aligned with the word it is compared to. A
       ramp left gains 8% high or 19% low, and drifting arrival phase
       sampled some words twice and others never.
     - serious
     - One shared frame. The dispatcher holds one word per tone and releases
       it at a fixed slot. The loop delay counts core cycles, each window
       covers exactly one word, and the delay line returns the word that
       produced it.
     - Bench run ``test=closed_loop``: a behavioural AOM feeds the DDS words
       back to ``adc_sample``. Tables converge for ramps and steady pulses,
       and every released word is measured once.
     - passes (bench on the RTL)
   * - R3
     - Latency was not fixed. Words arriving on reserved LMS slots waited a
       cycle, and using both planned spares gave 10 cycles against 9.
     - serious
     - Static schedule in which predistortion always wins the ``cmac`` and
       the table. Latency is 8 cycles with one spare stage.
     - Bench run ``test=latency`` prints ``FIGURE latency_cycles`` and
       asserts one constant latency of at most 9.
     - passes: ``FIGURE latency_cycles 8``
   * - R4
     - Host and fill writes were lost in the LMS read-modify-write, and the
       fill left active bins at power-up contents.
     - serious
     - Per-tone LMS enable. A host or fill write to the bin of an LMS update
       in flight cancels that update's write. The fill runs first in the
       port order and holds off LMS and releases.
     - Bench run ``test=table``: host write to an active bin at every
       frame offset, read back. A fill from X-initialized SRAMs with LMS
       running, then no table word unknown.
     - passes (``test=table``)
   * - R5
     - Capture entries could not be attributed to a tone, and free-running
       capture shifted the tone at every wrap.
     - serious
     - Single-shot capture from the next tone-0 residual, 256 words, done
       flag and count. Each word carries its tone.
     - Bench run ``test=capture``: all 256 words read back over AHB and
       checked against the reference model.
     - passes (``test=capture``)
   * - R6
     - The commit toggle misfired on single-domain resets, a commit during a
       core reset hung the bus, and an ``hclk`` reset during the copy could
       tear the active set.
     - serious
     - Four-phase request and acknowledge. Apply only on a request seen
       rising while neither domain is in reset. ``hresetn`` alone never
       changes the active set. A commit during a core reset ends with ERROR.
     - Bench run ``test=resets``: each domain reset alone after odd and even
       commit counts, and a commit during a core reset.
     - passes (bench on the RTL at commit f074c04, and with no mutant on in the sign-off mutant runs of run 09): ``test=resets``, where all 18 COMMITs in the first ``hclk`` cycle after ``core_rst_n`` falls end with ERROR, ``test=commit`` and ``test=reset_sweep``
   * - R7
     - A host access could meet a stopped clock and hang, and a start let
       words reach a channel still in reset.
     - serious
     - Running status per channel. Accesses outside it end with ERROR. A
       stop waits for the table port to be idle, and the capture gate opens
       for a pending capture access.
     - Bench run ``test=stop_start``: host access in every cycle from a
       stop commit to the gate closing, and from one cycle before the gate
       opens to four after.
     - passes (``test=stop_start``)
   * - R8
     - The per-channel reset registers were scan flops that drove channel
       resets during shift, corrupting every chain through ``u_ch2``.
     - serious
     - In test mode each channel reset follows ``core_rst_n``. The top masks
       channel outputs with the running status.
     - Scan shift simulation through every chain. Four-state run in which no
       control output is unknown after reset.
     - scan shift passes on all 8 top chains of the routed netlists (runs 02 and 06); the four-state run passes (no control output unknown)
   * - R9
     - The cross could not hold the top at 62% with 170 um arms, and the
       stacked outline came out taller than the die.
     - serious
     - Arms and outline derived from the first synthesis, utilization taken
       over the cross.
     - First placement of both levels, and the floorplan check in CI.
     - passes: both levels placed (runs 01 and 02), floorplan check in CI
   * - R10
     - The centre could not hold 840 active flops, nor take an 876-bit bus
       through its north face.
     - serious
     - One configuration bank per channel in the arm beside its pins, plus
       a global bank, a registered write bus and one apply pulse.
     - Top global route with no overflow, recorded in runs/.
     - pass: the final global route is within capacity at both levels, by its congestion report and by the router's own count of gcell edges (run 10; the top was 986 tracks over in 553 gcells in run 06, the channel 42 in 27). Each bank's read word is kept inside the bank, the dispatcher and FIFO are placed by guide boxes, and the TopMetal1 grid was sized from the top's IR share
   * - R11
     - SRAMs turned by 90 degrees cannot join the grid, so 10 of the 20
       macros would float.
     - serious
     - No SRAM is turned. Table SRAMs in a column along the outer side in R0
       or MX, capture SRAMs unturned in the spine.
     - Sign-off grid, macros and lvs checks at both levels. The floorplan
       check holds orientations in CI.
     - passes: grid, macros and lvs in the whole sign-off runs of both levels (runs 07 and 08)
   * - R12
     - The sizing rule could pick five tones on a small undershoot, giving
       24 SRAMs and a 7.3 mm2 outline.
     - serious
     - ``TONES`` chosen by the smallest sum of relative errors in cells and
       SRAMs.
     - First-synthesis record in the plan, with the counts at each ``TONES``.
     - done: the plan records 2 to 5 tones and picks 4
   * - R13
     - The 2.6 ns output delay was read as a cap on the DDS register's
       insertion delay.
     - no fault
     - None needed. Port budgets count from the mean clock arrival at the
       port registers, which must lie within 300 ps (500 ps with macros) of
       that mean.
     - Sign-off clocks and sdc checks at the top.
     - passes: clocks and sdc at both levels (runs 07 and 08)
   * - R14
     - One-sided FIFO reset. Resetting only the write side left the read
       pointer ahead, so the FIFO showed 27 words of garbage.
     - serious
     - Each side of the FIFO is also reset by the other domain's reset
       through a reset synchronizer, so either reset empties it.
     - ``test=resets`` and ``test=reset_sweep`` (``seq_rst_n`` and
       ``core_rst_n`` alone in mid-traffic).
     - passes (``test=resets`` and ``test=reset_sweep``, bench on the RTL at commit f074c04)
   * - R15
     - ``hresetn`` during a commit. The apply copied the freshly reset
       shadows into the active set. A first fix gated the apply with a
       reset synchronizer of ``hresetn`` in ``core``, which clears at once,
       so a fall within a setup time of the copy edge could still copy part
       of the set.
     - serious
     - The core side gates the apply with a two-flop synchronizer of an
       hclk-side flag that ``hresetn`` clears, and the shadows clear two
       hclk edges after ``hresetn`` falls, which is after that synchronizer
       has stopped every copy. A copy is whole or does not happen.
     - ``test=reset_sweep`` sweeps ``hresetn`` across the commit handshake,
       and the review case R19 in 1 ns steps.
     - passes (bench on the RTL): 28 falls kept the old set, 172 applied the whole new one, none gave another
   * - R16
     - Outline sized before the scan swap. Scan flops grew the channel's
       cell area by 14%, and the first outline came out 9% small.
     - moderate
     - The outline is computed after the swap.
     - Floorplan check in CI (run 02).
     - passes
   * - R17
     - Shift-mode reset and hold paths. The functional SDC hides the
       test-mode reset paths, and sign-off read -2.24 ns of recovery from
       ``hresetn`` in shift mode.
     - serious
     - A shift stage after the clock tree aligns the other trees with the
       core tree and repairs them in shift mode.
     - Sign-off slack in mode ``shift`` at both levels.
     - passes: shift-mode slack at both levels, top setup +0.077 ns and hold +0.046 ns (run 08)
   * - R18
     - A write in the first cycle after ``hresetn`` rises. ``hreadyout`` is
       high while the reset synchronizer has not yet released, so the
       master sees the transfer taken and the slave drops it.
     - serious
     - AHB-Lite has the system release ``hresetn`` in step with ``hclk``, so
       the slave now takes it without a synchronizer and is out of reset
       at the first edge. The response registers reset synchronously, so no
       clear path from ``hresetn`` reaches an output port. Gating
       ``hreadyout`` with the raw reset was tried first and dropped (run 03).
     - ``test=resets``
     - passes (bench on the RTL); failed before the fix

   * - R19
     - A reset of ``hclk`` or ``seq`` alone feeds corrupt data to the running
       core: a commit applied as ``hresetn`` falls, a host table write
       waiting for the table port as its address and data clear, and a
       stale FIFO word popped when ``seq_rst_n`` clears the write pointer
       a cycle before the core sees the reset (both pointers at 9).
     - serious
     - The commit is covered by R15. The host access payload has no reset
       and ``core`` takes its own copy of it when it accepts the request.
       The FIFO's read side is reset asynchronously by ``seq_rst_n`` through
       its synchronizer, at the same moment as the write side.
     - Directed cases in the bench, one for each of the three.
     - passes (bench on the RTL), and passed on the RTL before these changes too, so the three cases were already handled
   * - R20
     - A stopped and restarted channel restarts its NCOs from zero while the
       beat keeps running, so the measured phase jumps (0.516 turn for a
       10 MHz offset stopped 8 frames) and LMS turns the correction of every
       used bin by about 186 degrees.
     - serious
     - The NCO phase is defined from the core reset, not from the channel's
       start. In a preload frame before running rises, each NCO forms
       ``FREQUENCY_t`` times the frame number bit-serially with its own
       adder from the number that the top sends on ``env_frame``.
     - Closed-loop stop and restart case with a beat model that runs from
       the core reset.
     - passes (bench on the RTL); failed on the RTL before the preload
   * - R21
     - A fill of one channel disturbs the others: its held words cannot be
       released for 256 cycles, so the next word for such a tone blocks the
       shared FIFO head and the other channels repeat old words for up to 8
       frames. A word released just before the fill starts may lose its
       table read to the fill.
     - serious
     - The fill is per channel already. While a channel fills, a new word
       replaces its tone's held word at once, so it never waits at the
       head. Releases stop from the cycle that the fill command reaches
       ``core``.
     - Fill of one channel with the others running, and the fill command
       swept over every cycle of a frame.
     - passes (bench on the RTL): 83 of 83 words of the other channel new, fills at 32 of 32 frame offsets; failed before the fix
   * - R22
     - A core reset during an SRAM write violates the SRAM's setup time, so
       any table entry may change, while the specification said the tables
       are kept. Neither RTL simulation nor static timing shows it.
     - serious
     - The specification now says that a core reset leaves table and
       capture contents undefined, and that software fills or writes the
       tables before a channel's first word. The reference model marks
       every entry unknown after a core reset and flags any use of one.
     - Core reset in mid-traffic with a fill after it, and a check that the
       model flags an unfilled table.
     - passes (bench on the RTL), and the model refuses a word from an unfilled table
   * - R23
     - A commit in mid-traffic changes the loop delay or a frequency inside
       an open window, so one sum holds 16 or 48 samples or mixes two
       frequencies, and LMS writes the error into the table.
     - serious
     - A channel takes ``FREQUENCY_t`` and ``LOOP_DELAY`` at its start and
       holds them while it runs. Scale, steps and LMS enables act per
       update, with the timing window given in the specification.
     - Commit of loop delay and frequency in mid-traffic with LMS on, then a
       restart, and a commit of scale and steps.
     - passes (bench on the RTL); failed before the fix
   * - R24
     - Residual capture started only at a tone-0 update, so with tone 0
       unused it never started, its done flag never rose and the capture
       gate stayed open.
     - moderate
     - An armed capture starts with the first residual of any tone after
       the next frame boundary. Done flags and counts were per channel
       already.
     - Capture with tone 0 unused, and with one channel stopped while the
       others capture.
     - passes (bench on the RTL); failed before the fix
   * - R25
     - The plan said that the west strip's rails draw from the straps at x
       697.8 and 849.0 um, which are ``VDD`` straps, while the strap whose
       stacks are left out (x 773.4 um) is ``VSS``; the ``VSS`` rails there
       draw from 622.2 and 924.6 um, 302 um apart, and no static drop had
       been measured with that layout.
     - minor
     - The plan names the supplies and the straps that the rails draw from.
     - The top's static drop in sign-off on release 1.8's layout.
     - passes: 0.45% of the top's 1% share (run 32)
   * - R26
     - The channel was laid out again with its new pins, but the plan still
       said that the channel's layout was held, and its capture-mode
       arrivals at ``rst_n`` and ``scan_in`` and the ``scan_en`` branch
       figures came from the old pins. Estimated from the plan's figures,
       ``scan_en`` reaches the channel pins in about 1.35 ns against its
       2.0 ns window and ``scan_in`` in about 21.7 ns against its 24.0 ns.
     - moderate
     - The channel signed off again on its new layout, and both levels
       timed flat in every mode on release 1.8's layouts. The plan says
       which figures were measured again and which were not.
     - Channel sign-off; flat timing in func, shift and capture; the
       switch of ``scan_en``.
     - passes: channel SIGNOFF PASS, flat shift setup +0.298 ns and capture
       +17.057 ns, ``scan_en`` at the channel pins 1.164 to 1.325 ns slow
       (run 32); arrivals at ``rst_n`` and ``scan_in`` not measured alone
   * - R27
     - In shift the channel gave every input 8.0 ns, but the top's lockup
       latches, which open at the falling edge, drive ``scan_in`` at about
       21.3 ns in shift as in capture, so the channel's own shift timing of
       the paths from ``scan_in`` was 13.3 ns optimistic. Flat timing had
       timed them end to end.
     - minor
     - ``scan_in`` gets 24.0 ns in the channel's shift constraints, as in
       capture.
     - The channel's sign-off timing in shift with the new budget.
     - passes: setup +14.056 ns in shift at the slow corner (run 32)

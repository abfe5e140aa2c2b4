Interface specification
=======================

Aegirine-CAL calibrates the four channels of an AOM controller. Each channel
demodulates the photodiode beat of its tones, predistorts the envelope words
that the sequencer sends for those tones, and adapts its correction tables by
LMS. This document gives what is seen at the ports and registers of the top
level ``aegirine_cal`` and of the hardened channel ``cal_channel``, fully
enough to build a reference model and a testbench from.

``TONES`` is the number of tones per channel. It is 4 in this design. Figures
below that depend on it are given for 4, with the rule for other values. The
top and the channel take it from one header (``rtl/cal_tones.vh``), whose
define ``CAL_TONES`` sets it for the whole design, so that the hardened
channel is always built and instantiated with the top's count.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``core``
     - ``core_clk``
     - 6.4516 ns (155 MHz)
     - ADC samples, channels, DDS words, configuration, table and capture access
   * - ``seq``
     - ``seq_clk``
     - 10 ns
     - write side of the envelope FIFO
   * - ``hclk``
     - ``hclk``
     - 20 ns
     - AHB-Lite slave and shadow registers
   * - ``scan``
     - ``scan_clk``
     - 40 ns
     - every flop, in shift mode only

The three functional clocks are asynchronous to each other. Each domain has
its own active-low reset (``core_rst_n``, ``seq_rst_n``, ``hresetn``). Each is
asserted asynchronously. ``core_rst_n`` and ``seq_rst_n`` are released through
a two-flop synchronizer in their own clock, so that logic leaves reset on the
second rising edge of its clock after the port rises. ``hresetn`` is released
synchronously to ``hclk``, as AHB-Lite requires of the system that drives it
(the release comes at most 4 ns after a rising edge of ``hclk``), so the slave
takes it without a synchronizer and is out of reset at the next rising edge.
The shadow registers follow ``hresetn`` through two ``hclk`` flops: they clear
on the second or third rising edge of ``hclk`` after ``hresetn`` falls, which
is after the core has seen the reset (below), and leave reset on the second
rising edge after it rises, before the first write can reach them.

Each reset must be held low for at least 100 ns. That covers the three
``hclk`` edges after which the shadow registers have cleared, and the
assertion of the synchronizers of the other two domains that a reset also
clears, with every clock running.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Resets the frame counter, the dispatcher and its held words, the
       active configuration (to the reset values in the register table), the
       clock controller (every channel stopped, every regional gate closed,
       every channel reset asserted), capture control, the drop counter and
       the frame number. The read side of the envelope FIFO is reset and the
       write side is reset too, so the FIFO is empty afterwards. A pending
       commit is withdrawn: ``COMMIT_STATUS`` clears and the transfers behind
       it go on. A pending host access ends with ERROR, or with the answer
       that ``core`` gave before the reset. Table and capture
       SRAM contents are undefined afterwards: the reset is asserted
       asynchronously and can cut short an SRAM write in flight, in any
       entry. Software fills each channel's tables (or writes every entry)
       after a core reset, before the channel's first word, and reads a
       capture memory only after a capture has written it.
   * - ``seq_rst_n``
     - Stops the write side of the envelope FIFO and, through a
       synchronizer in ``core``, flushes its read side, so the FIFO is empty
       afterwards. The flush acts at ``core_clk`` edges: the word at the FIFO
       head is either moved whole into its held word or discarded. Held
       words and everything else in ``core`` are kept.
   * - ``hresetn``
     - Resets the AHB-Lite slave and, two ``hclk`` edges later, every shadow
       register. The active configuration is never changed by ``hresetn``
       alone: a commit that ``core`` had not yet applied is either applied
       whole, with the shadows of its commit write, or not at all. A host
       access already handed to ``core`` completes there with the address
       and data of its request, and its answer is discarded.

No port accepts a transfer while the logic behind it is in reset.
``seq_ready`` is low while either side of the FIFO is in reset, including the
synchronizer release. ``hreadyout`` is high during ``hresetn`` as AHB-Lite
requires (from the first rising edge of ``hclk`` after ``hresetn`` falls, since
the response registers are reset synchronously), and a transfer whose address phase is at the first rising edge of
``hclk`` after the release is taken.
A transfer that needs ``core`` (commit, table, capture, core registers) while
the core is in reset ends with ERROR.

Modes
-----

``func`` is normal operation with ``test_mode`` and ``scan_en`` at 0. In
``shift`` both are 1. ``test_mode`` switches a mux at the root of each
functional clock tree to ``scan_clk``, bypasses every reset synchronizer and
makes each channel reset follow ``core_rst_n``. ``scan_en`` selects the scan
path of every scan flop and forces every clock gate on. A top scan chain
``k`` runs from ``scan_in[k]`` through the top's own segment ``k`` and then
chain ``k`` of channels 0 to 3, to ``scan_out[k]``. Chains are stitched after
synthesis. In the RTL, ``scan_out`` is driven low and ``scan_in`` is unread.

With ``test_mode`` at 1 and ``scan_en`` at 0 (capture), every flop takes its
functional input and every clock gate its functional enable, clocked from
``scan_clk``: the three functional domains run in step on that one clock,
and ``core_clk``, ``seq_clk`` and ``hclk`` are not used. A domain is in reset
while its reset port is low and leaves reset at the first rising edge of
``scan_clk`` after the port rises, since the synchronizers are bypassed; the
shadow registers follow ``hresetn`` directly. In capture mode the AHB-Lite
slave works as in ``func``, with ``scan_clk`` in place of ``hclk``: its
address and data phases are sampled at rising edges of ``scan_clk``, ``ID``
and the shadow registers read back as in ``func``, ``COMMIT`` applies the
shadows through its handshake, and the core registers (``STATUS``,
``DROP_COUNT``, ``CAPTURE_COUNT_c``) are read and written through the core
handshake, so that a core register access ends only if the core runs on
``scan_clk``. The bus outputs keep the AHB-Lite rules of ``func``. With
``CHANNEL_ENABLE`` at 0 no channel runs, and ``dds_valid`` stays low. Each
channel reset follows ``core_rst_n``, so a channel that is started in
capture mode has no preload frame; the channels' data path and the
sequencer port are not specified in capture mode, which serves scan test
and these register accesses only.

The test controller drives capture mode as follows. Every step is timed in
the sign-off's ``capture`` mode or by flat timing of the whole block.

- ``core_clk``, ``seq_clk`` and ``hclk`` stay low for as long as
  ``test_mode`` is high. The root muxes are plain muxes, so ``test_mode``
  may switch only while ``scan_clk`` and the three functional clocks are
  all low, and no clock may rise within 5 ns of the switch.
  ``test_mode`` is then held for the whole test.
- ``scan_en`` switches within 8 ns after a rising edge of ``scan_clk``, the
  budget of every test controller input, counted like every port budget
  from the mean clock arrival at the registers (Chip integration of
  Aegirine-CAL, section Port budgets), or while ``scan_clk`` stands low
  between bursts. It falls after the last shift edge and rises again after
  the last capture edge, so that a capture edge follows a shift edge, and a
  shift edge a capture edge, by at least one scan period.
- The resets are driven in step with ``scan_clk``, like the controller's
  other inputs. A reset may be asserted at any time and is released within
  8 ns after a rising edge of ``scan_clk``. Its domain leaves reset at the
  next rising edge, and recovery and removal are timed at every clear pin.
  During scan shift the resets are held high.
- A pattern takes one capture pulse or any number of them. Each path is
  timed over one scan period, so a sequence of pulses behaves as
  functional operation on ``scan_clk``. The regional gates follow their
  enables, so a pulse reaches a channel only if its gate's enable register
  holds 1, either shifted in or set by an earlier pulse.

Capture runs at the scan period of 40 ns, so no functional path is tested
at speed.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, southwest corner
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, active low
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, southwest corner
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode
   * - ``scan_en``
     - in
     - 1
     - scan
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - scan
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan
     - chain outputs
   * - ``adc_sample``
     - in
     - 48
     - core
     - channel ``n`` in bits ``12n+11:12n``, two's complement, one sample
       per cycle
   * - ``dds_valid``
     - out
     - 4
     - core
     - bit ``n``: corrected word of channel ``n`` in this cycle
   * - ``dds_tone``
     - out
     - 12
     - core
     - channel ``n`` in bits ``3n+2:3n``, tone index
   * - ``dds_word``
     - out
     - 128
     - core
     - channel ``n`` in bits ``32n+31:32n``: amplitude [31:16], phase [15:0]
   * - ``seq_clk``
     - in
     - 1
     -
     - sequencer clock
   * - ``seq_rst_n``
     - in
     - 1
     -
     - sequencer reset, active low
   * - ``seq_valid``
     - in
     - 1
     - seq
     - envelope word offered
   * - ``seq_ready``
     - out
     - 1
     - seq
     - envelope word taken when valid and ready are high at a rising edge
       (``seq_valid`` may fall, and ``seq_word`` change, before the word is
       taken)
   * - ``seq_word``
     - in
     - 36
     - seq
     - channel [35:34], tone [33:31], amplitude [30:16] (15 bits, unsigned),
       phase [15:0]
   * - ``hclk``, ``hresetn``
     - in
     - 1
     -
     - AHB-Lite clock and reset
   * - ``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``hready``
     - in
     - 1, 2, 1, 3, 1
     - hclk
     - AHB-Lite address phase
   * - ``haddr``
     - in
     - 18
     - hclk
     - byte address
   * - ``hwdata``
     - in
     - 32
     - hclk
     - write data
   * - ``hreadyout``, ``hresp``
     - out
     - 1, 1
     - hclk
     - transfer done, ERROR response
   * - ``hrdata``
     - out
     - 32
     - hclk
     - read data

When ``dds_valid[n]`` is low, ``dds_tone`` and ``dds_word`` of channel ``n``
are zero. ``hrdata`` is zero except in the cycle that completes an OKAY read.

Data path
---------

Frame and release slots
~~~~~~~~~~~~~~~~~~~~~~~

A frame is 32 core cycles, counted by a frame counter at the top. The counter
is 0 in the first cycle after the core reset synchronizer releases, which is
the cycle that starts at the second rising edge of ``core_clk`` after
``core_rst_n`` rises, and counts modulo 32 from there. Tone ``t`` owns release slot ``t·(32 div TONES)``, so
slots 0, 8, 16 and 24 at four tones.

Sequencer words and the dispatcher
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Words taken at the sequencer port enter a 16-deep asynchronous FIFO. Out of
reset, ``seq_ready`` is low only while the FIFO is full as its write side
sees it, with the read pointer brought over by a two-flop synchronizer.
``seq_ready`` rises within 4 ``seq_clk`` cycles after the later of
``core_rst_n`` and ``seq_rst_n`` rises, and is then high at least until the
16th word after that reset has been taken, whatever the core does. The
dispatcher in ``core`` looks at the word at the FIFO head in every cycle:

- A word for a channel that is not running, or with a tone index of ``TONES``
  or more, is removed and counted in ``DROP_COUNT``.
- A word for tone ``t`` of channel ``c`` is moved into the held word of
  ``(c, t)`` if that held word is empty or has been released at least once,
  or if channel ``c`` is filling its tables (from the cycle after the one in
  which the ``FILL`` write reaches ``core`` to the end of the fill): then it
  replaces the held word at once, released or not. Otherwise it waits at the head,
  and the words behind it wait too. So a fill never holds up the words of
  the other channels; the last word of each tone that arrives during the
  fill is the one released after it.

At its release slot, the held word of every ``(c, t)`` with a word is sent
to channel ``c`` (it is "released"), provided channel ``c`` is running and not
filling its tables. A held word is released again in every frame until a new
word replaces it, so a tone gets exactly one corrected word per frame from its
first word on. Held words of a channel are cleared when it stops. A tone is
silent until its first word after the start of its channel.

Predistortion
~~~~~~~~~~~~~

A released word of tone ``t`` with amplitude ``a`` (15 bits) and phase ``p``
reads the entry of bin ``a[14:7]`` from table ``t``. With gain ``g`` (entry
bits [31:16], unsigned, 0x8000 is unity) and correction ``q`` (bits [15:0],
two's complement, 2^16 is one turn), the corrected word is::

    amplitude = (a * g) >> 15          16 bits, at most 0xFFFD
    phase     = (p + q) mod 2^16

It appears on ``dds_*`` of the channel exactly 8 core cycles after the cycle
in which the word is valid at the channel's ``env_*`` input (the release
cycle), so in the cycle whose frame count is the tone's slot plus 8 modulo 32.
The entry used is the one that the SRAM holds at its read cycle, the cycle
after the release. An update in flight is not forwarded.

Demodulation
~~~~~~~~~~~~

Each tone ``t`` has a 32-bit NCO with frequency word ``FREQUENCY_t``. The
sample ``x`` on the channel's ``adc_sample`` bits in top port cycle ``m`` is
mixed with the NCO phase ``θ(m) = FREQUENCY_t · (m − M0) mod 2^32``, where
``M0`` is the port cycle with frame count 0 of the first frame after the core
reset. The phase therefore follows the beat of an oscillator that has run
since the core reset, through any stop and start of the channel, so that a
restarted channel measures the same phase as before its stop and its kept
tables stay valid. ``FREQUENCY_t`` is the value that the channel took at its
last start: a commit that changes it while the channel runs takes effect at
the channel's next start. The phase index is ``i = θ[31:22]`` (10 bits).

The channel computes the start phase itself. The top counts frames from the
core reset (the frame number, modulo 2^27) and sends the number of the next
frame on ``env_frame``, one bit a cycle. In its preload frame the channel
forms ``FREQUENCY_t · K`` modulo 2^27 for the number ``K`` of its first
running frame, bit-serially with the NCO's own adder, and loads
``32 · FREQUENCY_t · K`` as the phase of the first running frame's cycle 0.

The sine table holds a quarter wave ``S[k] = round(2047 · sin(2π (k + 0.5) /
1024))`` for ``k`` from 0 to 255 (12-bit values). With ``k = i[7:0]``:

.. list-table::
   :header-rows: 1

   * - ``i[9:8]``
     - ``sin(i)``
   * - 0
     - ``S[k]``
   * - 1
     - ``S[255 − k]``
   * - 2
     - ``−S[k]``
   * - 3
     - ``−S[255 − k]``

and ``cos(i) = sin((i + 256) mod 1024)``. The mixer forms the 24-bit
products ``x · cos(i)`` and ``−(x · sin(i))``. An integrate-and-dump sums each
over a window of 32 consecutive samples into ``I`` and ``Q``, 29-bit two's
complement, exactly (the radar processor thesis, section 6.2, sizes such an
accumulator as sample bits plus log2 of the length).

Loop delay and windows
~~~~~~~~~~~~~~~~~~~~~~

Let a word of tone ``t`` be on ``dds_*`` in port cycle ``r``. Its window is
the 32 samples on ``adc_sample`` in port cycles ``r + D`` to ``r + D + 31``,
where ``D`` is the channel's ``LOOP_DELAY`` (0 to 511 core cycles, for AOM
transit and the DDS and ADC latencies). Windows of a tone follow each other
without a gap, one per frame, so each window covers exactly one released
word. The word that produced a window is kept in the tone's reference delay
line and returned when the window ends. A window with no released word (the
tone silent, the channel stopped or filling at the release) gives nothing.
Like ``FREQUENCY_t``, ``LOOP_DELAY`` is taken at the channel's start and
held while it runs, so a commit never moves a window boundary or changes a
frequency inside a window: every sum holds exactly 32 samples at one
frequency. ``SCALE_t``, ``STEP_t`` and ``LMS_ENABLE`` act on each update as
it is made (below).

LMS update and residual
~~~~~~~~~~~~~~~~~~~~~~~

At the end of a window of tone ``t`` whose word had amplitude ``a`` and phase
``p``, the channel computes::

    Is = I >>> 11,  Qs = Q >>> 11                   18 bits each
    c  = cos(p[15:6]),  s = sin(p[15:6])            from the sine table
    Re = (Is*c + Qs*s) >>> 11                       19 bits
    Im = (Qs*c - Is*s) >>> 11                       19 bits
    E  = ((a * SCALE_t) >> 15) - Re                 20 bits

``>>>`` is an arithmetic shift (rounding toward minus infinity). Every such
window gives one residual word::

    [31:29] t
    [28:15] E saturated to -8192 .. 8191
    [14:0]  Im saturated to -16384 .. 16383

If bit ``t`` of ``LMS_ENABLE`` is set, the entry of bin ``a[14:7]`` of table
``t`` is then read and written back as::

    gain       = clamp(g + (E >>> GAIN_STEP_t), 0, 0xFFFF)
    correction = (q - (Im >>> PHASE_STEP_t)) mod 2^16

With L the cycle in which the window's last sample is on ``adc_sample``, the
SRAM write is in cycle L + 18 at the latest, so a read in cycle L + 19 or
later sees it. The residual reaches the capture at most 17 core cycles after
the window's last sample. ``SCALE_t``, the steps and bit ``t`` of
``LMS_ENABLE`` are read while the update is computed, each in one cycle
between the window's last sample and the write: an update whose window's
last sample was on ``adc_sample`` at least 2 core cycles after the cycle of
a commit's apply uses the new values, one whose last sample came 24 or more
cycles before it the old ones, and one in between may take each field from
either set. If a host write or a fill write reaches the same bin of
the same table between the LMS read and its write, the LMS write is cancelled,
so the host's value stands. The residual is still sent.

While a channel fills its tables, windows that end give neither residual nor
update. A fill that starts after a window has ended still lets its residual
through but cancels its table write.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

Every active tone gets one corrected word and, once its windows are filled,
one residual and one table update every 32 core cycles. From a word valid at
the channel's ``env_*`` input to its corrected word on ``dds_*`` takes 8
cycles, every time, against the specification's 9. One shared complex
multiply-add unit (``cmac``) per channel does the predistortion at the
release slots, which always win it, and the two LMS operations of each
window (rotation, then amplitude error) in the remaining cycles. The gain
clamp and the correction wrap of the update use a small adder of their own.

Clock controller and channel start and stop
-------------------------------------------

Each channel has a regional clock gate at the centre of the die, and the
capture SRAMs share a fifth. Each gate's enable comes from a register placed
beside it. Bit ``c`` of the active ``CHANNEL_ENABLE`` starts and stops
channel ``c``:

- Start, when the bit is 1 and the channel is stopped: the gate opens, and
  the channel reset is released at frame count 0 of the first frame that
  begins at least two cycles later. That frame is the channel's preload
  frame: the channel takes ``FREQUENCY_t`` and ``LOOP_DELAY`` in its first
  cycle and loads each NCO with the phase that the rule below gives. The
  channel's running status rises at frame count 0 of the next frame.
- Stop, when the bit is 0 and the channel is running: the stop begins in the
  first cycle with the new active set, in which a word can still be
  released to the channel. From the next cycle no word is released and
  running reads 0. When the channel's pipeline and table port are idle, its
  reset is asserted in the next cycle and its gate closes in the cycle
  after, which ends the stop.

Running falls at once, and the channel reset and the gate wait for a fill in
progress to end. A stop ends at most ``LOOP_DELAY`` + 57 core cycles after
running falls, or 6 cycles after the fill that it waits for ends. Windows that end
after running falls give no residual, and those that have not ended when the
channel reset is asserted give no update either. A change of the bit while a
start or stop is in progress takes effect once it is done. A stopped channel keeps
its tables (but see the core reset above). Its outputs are masked by the running status at the top, so no
corrected word and no residual of a channel that is not running is seen.

The capture gate is open while any capture is active or a host access to
capture memory is in progress.

Configuration and commit
------------------------

Configuration registers are written as shadows in ``hclk``. A write to
``COMMIT`` copies every shadow register into its active copy in ``core`` in
one core cycle, by a four-phase request and acknowledge handshake:

- ``COMMIT`` written while the core is in reset ends with ERROR, and nothing
  is applied.
- Otherwise the write ends OKAY and the commit is pending until the
  acknowledge returns. Every later transfer except a read of ``ID`` or
  ``COMMIT_STATUS`` waits (``hreadyout`` low) until then, so the applied set
  is exactly the one present at the commit write. A second ``COMMIT`` waits
  until the first handshake has returned to idle.
- The copy happens only on a request seen rising while neither domain is in
  reset. If the core enters reset while a commit is pending, the commit is
  withdrawn and later transfers go on. ``hresetn`` alone never changes the
  active set to anything but the committed one: the core side gates the copy
  with a synchronized flag that ``hresetn`` clears, and the shadows clear
  only after that flag has stopped every copy, so a pending commit is
  applied whole or not at all.

Host access to core state
-------------------------

Table entries, capture memory and the core registers (``STATUS``, ``FILL``,
``CAPTURE_ARM``, ``DROP_COUNT``, ``CAPTURE_COUNT_c``) cross to ``core`` by a
four-phase request and acknowledge handshake, with address and data held
stable. ``hreadyout`` stays low until the acknowledge returns, then the
transfer ends OKAY or ERROR. A core access during a core reset ends with
ERROR. A table access to a channel that is not running, or to a tone of
``TONES`` or more, ends with ERROR. One access is in progress at a time.

Table port order
~~~~~~~~~~~~~~~~

Each table SRAM has one port, which serves in this order of priority: the
fill, predistortion reads, host access and the LMS. A host read returns the
entry as held at its read cycle. A host write and an LMS write never meet on
one cycle, and a host write cancels the LMS write of the same bin as above.

Fill
~~~~

Writing a mask to ``FILL`` starts a fill of every table of each named
channel. It writes gain 0x8000 and correction 0 into bin 0 to 255 of every
table, one bin per cycle in all tables at once, so it takes 256 cycles. The
fill ends, and releases resume, at most 260 core cycles after the ``FILL``
write reaches ``core``. The write ends with ERROR, and starts nothing, if a
named channel is not running.
While a channel fills, its releases are held back, host table accesses wait
and windows give no residual and no update. A fill command to a channel that
is already filling restarts its fill at bin 0.

Capture
~~~~~~~

Writing a mask to ``CAPTURE_ARM`` arms the capture of each named channel,
clearing its count and done flag. An armed capture waits for the next frame
boundary (the first cycle with frame count 0 after the write reaches
``core``) and then starts with the first residual of any tone of that
channel. It stores it and the following residuals of every tone in order at
indexes 0 to 255 of the channel's capture memory, and then sets the
channel's done flag. Each channel has its own done flag (``STATUS``) and
word count (``CAPTURE_COUNT_c``), so a capture ends on its own channel's
residuals alone, whichever tones are in use and whatever the other channels
do. ``CAPTURE_COUNT_c`` gives the number stored so
far. A host read of capture memory returns the word held at that index when
the read is served. Capture writes have priority, and the read waits a cycle
if both meet.

AHB-Lite slave
--------------

Only 32-bit transfers (``hsize`` = 2) to word addresses are served. A
transfer of another size, to an unaligned or unmapped address, or a write to
a read-only address, ends with the two-cycle ERROR response, with no wait state
before it other than those of a pending commit. ``IDLE`` and
``BUSY`` transfers end OKAY with no wait state and no effect. Reads and
writes of hclk registers take one wait state. Core accesses take the
handshake, and one that no fill or pending commit holds ends after at most 7
wait states in ``func`` and 11 in capture mode.

Register map
~~~~~~~~~~~~

Addresses are byte addresses. "Shadow" registers are read back as written
and applied by ``COMMIT``. "Core" registers are served through the core
handshake. Reset values are 0 unless listed.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00000
     - ``ID``
     - RO
     - [31:16] 0x4143, [15:8] version 1, [7:0] ``TONES``
   * - 0x00004
     - ``CHANNEL_ENABLE``
     - RW shadow
     - [3:0] channel run enables
   * - 0x00008
     - ``COMMIT``
     - WO
     - any value starts a commit
   * - 0x0000C
     - ``COMMIT_STATUS``
     - RO
     - [0] commit pending
   * - 0x00010
     - ``STATUS``
     - RO core
     - [3:0] running, [7:4] filling, [11:8] capture active, [15:12] capture done
   * - 0x00014
     - ``FILL``
     - WO core
     - [3:0] channels to fill
   * - 0x00018
     - ``CAPTURE_ARM``
     - WO core
     - [3:0] captures to arm
   * - 0x0001C
     - ``DROP_COUNT``
     - RW core
     - [15:0] dropped words, saturating; a write clears it
   * - 0x00020 + 4c
     - ``CAPTURE_COUNT_c``
     - RO core
     - [8:0] words stored by capture ``c``
   * - 0x00100 + 0x100c
     - ``LOOP_DELAY_c``
     - RW shadow
     - [8:0] loop delay in core cycles
   * - 0x00104 + 0x100c
     - ``LMS_ENABLE_c``
     - RW shadow
     - [TONES−1:0] LMS enable per tone
   * - 0x00110 + 0x100c + 0x10t
     - ``FREQUENCY_c_t``
     - RW shadow
     - [31:0] NCO frequency word
   * - 0x00114 + 0x100c + 0x10t
     - ``SCALE_c_t``
     - RW shadow
     - [15:0] amplitude scale, 0x8000 is unity
   * - 0x00118 + 0x100c + 0x10t
     - ``STEP_c_t``
     - RW shadow
     - [3:0] gain step, [7:4] phase step
   * - 0x10000 + 0x4000c + 0x400t + 4b
     - table entry
     - RW core
     - [31:16] gain, [15:0] phase correction of bin ``b``
   * - 0x20000 + 0x400c + 4i
     - capture word
     - RO core
     - residual word ``i`` of capture ``c``

Unused bits of a register read as zero and ignore writes. Write-only
registers read as zero. ``STATUS`` shows a capture as active from its arming
until it is done.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Predistortion read and LMS write of one bin in the same frame
     - The read sees the entry as held at its read cycle. Which one comes
       first follows from the timing above, and an update is not forwarded.
   * - Host write and LMS update of one bin
     - A host write between the LMS read and write cancels the LMS write. A
       host write before the LMS read is the base of the update. A host
       write after the LMS write overwrites it.
   * - Host read and LMS update of one bin
     - The read returns the entry held at its read cycle.
   * - Fill and any other table access
     - The fill wins. Releases are held back, host accesses wait, windows
       give nothing, and an LMS write in flight to a bin the fill has
       written is cancelled.
   * - Capture write and host read of capture memory
     - The capture write goes first and the read waits a cycle. The read
       returns the word held when it is served.
   * - Shadow write and commit
     - Writes issued after the commit write wait until it completes. The
       active set is the shadows at the commit write.
   * - Two envelope words for one tone
     - The second waits at the FIFO head until the first has been released
       once, except while the channel fills: then the second replaces the
       first at once.
   * - Fill and a release of the same channel
     - A word released in the cycle after the one in which the ``FILL``
       write reaches ``core`` gives no corrected word, and later releases
       wait until the fill has ended. A word released earlier is read from
       its table before the fill's first write and is corrected with the
       entry as it was.
   * - Commit that stops a channel and a host access to it
     - An access accepted in ``core`` before running falls completes OKAY.
       An access that reaches ``core`` after it ends with ERROR.

Hardened channel ``cal_channel``
--------------------------------

The channel is one clock domain, ``clk``, which the top gates. Its reset
``rst_n`` is asserted asynchronously, and its release is a timed synchronous
path from the top's per-channel reset register, always at frame count 0.
The channel counts its own frame in step with the top's.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - gated core clock, channel reset
   * - ``adc_sample``
     - in
     - 12
     - sample, two cycles after the top port
   * - ``env_valid``, ``env_tone``, ``env_amplitude``, ``env_phase``
     - in
     - 1, 3, 15, 16
     - released word, valid at the tone's slot
   * - ``env_frame``
     - in
     - 1
     - number of the next frame, modulo 2^27, bit 26 − ``f`` in the cycle
       with frame count ``f`` for ``f`` from 0 to 26, and 0 in cycles 27 to
       31; the NCOs' start phase is formed from it in the preload frame
   * - ``dds_valid``, ``dds_tone``, ``dds_word``
     - out
     - 1, 3, 32
     - corrected word, registered, zero when not valid
   * - ``res_valid``, ``res_tone``, ``res_word``
     - out
     - 1, 3, 29
     - residual (bits [28:0] of the capture word), one-cycle pulse
   * - ``cfg_frequency``, ``cfg_scale``
     - in
     - 32·TONES, 16·TONES
     - active configuration, tone ``t`` in the ``t``-th field
   * - ``cfg_gain_step``, ``cfg_phase_step``, ``cfg_lms_enable``
     - in
     - 4·TONES, 4·TONES, TONES
     - active configuration
   * - ``cfg_loop_delay``
     - in
     - 9
     - active configuration
   * - ``tbl_request``, ``tbl_write``, ``tbl_tone``, ``tbl_bin``, ``tbl_write_data``
     - in
     - 1, 1, 3, 8, 32
     - host table access, ``tbl_request`` a one-cycle pulse
   * - ``tbl_done``, ``tbl_read_data``
     - out
     - 1, 32
     - one-cycle pulse ending the access, with read data
   * - ``tbl_fill``
     - in
     - 1
     - one-cycle pulse starting a fill
   * - ``stat_idle``, ``stat_filling``
     - out
     - 1, 1
     - no word, access or LMS write in flight; fill in progress
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan, stitched after synthesis

At four tones that is 454 pins.

Left open by this specification
-------------------------------

The testbench accepts either outcome in these cases, and software must not
rely on one:

- whether a window that is in flight when its channel stops still updates
  its table (after a core reset every table is undefined anyway);
- whether a core access that ends with ERROR because of a core reset was
  carried out in ``core`` before the reset;
- whether a word for a stopped channel that waits behind the FIFO head is
  released once the channel starts;
- the FIFO's latency, which depends on the clocks' phase.

When a tone's word changes in the middle of another tone's window, about 7%
of the step leaks into that window's measurement, because the tones' beats
are not orthogonal over 32 samples at every frequency.

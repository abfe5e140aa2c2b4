Run 16: release 1.2, reset trees and global route
=================================================

Run 15 left release 1.2 with shift-mode setup at the top under its bar
(+0.148 ns against +0.20 ns). CI on run 15's commit (38a064c) then failed two
steps that run 15 had not run on its final layouts:

- ``global-route-aegirine_cal``: the router's own count after the top's final
  global route was 14 gcell edges over the adjusted capacity by one track
  each (5 on Metal4, 9 on TopMetal1, in the north arm near x 1166, y 1500),
  although the congestion report had no gcell over. Run 15's record and the
  runs table gave the router's count as 0; that figure was not read from the
  final layout's log, and the table now says so.
- ``floorplan-check``: the channel's floorplan utilization is 59.2% of its
  core, under the check's floor of 60% (the specification starts at 62%).
  The check stopped at that first failure, so the top was not checked: its
  floorplan reads 55.5% of the cross.

Every figure below comes from the sign-off runs of this record, made in the
working tree at commit 968fe57 with ``signoff run signoff/NAME.toml -j 8``
(the top with ``--record``) on layouts that the flow built at 8 threads, and
from the project's scripts on those runs. The channel's layout is run 15's:
its final DEF is byte for byte the one of run 15's commit (md5), and its
sign-off run here gives the same figures (the ``record`` check compares them
and passes).

What changed
------------

- Reset trees (commits 3520904 and c3a30cb, ``flow/lib/reset_tree.tcl``):
  after the placement repair the top rebuilds the nets of its three reset
  ports, and every net with 64 or more asynchronous reset pins behind one
  driver, as balanced trees. The loads are split in halves along the longer
  side of their box into groups of at most eight, a buffer stands at each
  group's centre (``sg13g2_buf_4``, then ``buf_8``, then ``buf_16``), and
  the groups of buffers are split the same way up to one buffer beside the
  driver. From each port, repeaters stand every 300 um along the wire to its
  tree. The trees' buffers and nets are kept from later repairs.

  .. list-table::
     :header-rows: 1

     * - Net
       - Reset pins and other loads
       - Buffers before (load repair)
       - Built
     * - ``core_rst_n`` port
       - 2
       - 13
       - 1 buffer, 7 repeaters
     * - ``seq_rst_n`` port
       - 2
       - 3
       - 1 buffer, 1 repeater
     * - ``hresetn`` port
       - 38
       - 16
       - 6 buffers in 2 levels, 2 repeaters
     * - core reset behind its bypass (inverter ``_06986_``)
       - 1,387
       - 456
       - 200 buffers in 4 levels
     * - host reset behind its bypass (mux ``_07346_``)
       - 952
       - 149
       - 137 buffers in 4 levels
     * - tie-high of the registers without a reset
       - 1,942
       - 357
       - 243 tie cells, no buffer

  The last row is not a reset: registers without one have their reset pin
  tied high, and the load repair had hung 1,942 such pins on one tie cell
  through 357 buffers. The first build of this run gave it a buffer tree of
  279 cells like the others, and commit 3520904's message counts it among
  the reset nets; commit c3a30cb gives each group of eight its own tie cell
  instead.

- Placement (commit 3520904): the top's global placement is
  routability-driven (``place_routability``), so that cells swell where
  global routes crowd.
- Input port hold (commit 968fe57, ``flow/aegirine_cal/eco.tcl``): the ECO
  round repairs the hold of the functional input ports to 0.1 ns with their
  early arrival brought 0.06 ns forward, and keeps the 8 cells that this adds
  from the power recovery (see Closure).
- Floorplan check (commit e279aef): it checks every level and stage before
  its verdict, and the utilization line gives the range it holds. The
  floorplan utilization stands open in ``signoff/pending`` (row
  ``floorplan-check``): release 1.2 keeps release 1.1's outlines, which the
  die-area goals lock and the chip floorplan relies on, and its netlists
  lost the hold muxes (115,456 cells at synthesis against 134,634). The
  placed and routed layouts pass every floorplan target.
- Sign-off (commit c024698): ``make signoff`` adds ``--release`` for a level
  that has no row in ``signoff/pending``.

Closure
-------

Shift-mode setup. The worst path of run 15's routed top ran in test mode
from ``hresetn`` at the north edge through 9 buffers to the host reset's
bypass mux at the centre (1.78 ns at the slow corner), and on through 16
more, most of them ``sg13g2_buf_1`` and ``buf_2`` with eight loads each, to
a shadow register of bank 3 in the south arm: 6.11 ns of the 6.45 ns that
test mode gives a reset port. Below the mux, 227 buffers served 952 reset
pins, with leaves from 2 to 16 buffers deep. The shift round's setup repair
had found no change that gains on such a chain.

- A first set of trees, with only their buffers kept, read -0.712 ns of
  shift-mode setup before the shift stage's repair: the clock stage's load
  repair had strung its own buffers on the tree nets again (``fanout``,
  ``max_length`` and ``load_slew`` cells between the levels), as it buffers
  nets ahead of reset pins against switching neighbours, and the core
  reset's port still reached its bypass through 19 buffers (3.2 ns).
- With the nets kept as well and the ports' wires built with repeaters, the
  shift stage read +1.795 ns before its repair, and the routed top +1.97 ns.

Global route. With the reset trees the final global route left 5 gcell edges
over, all on Metal4 in the north arm (x 1250 to 1310, y 1742 to 1771), where
the banks' ``active`` and ``shadow`` words run north to the channels' pins.
A fresh global route of that placement with the round limit raised from 50
to 100 ended at 3 edges over, as it did with 50: the router stopped after 23
rounds either way. Routability-driven placement took the count to 0 at the
first try.

Flat hold. The first sign-off of this run's layout gave the top +0.075 ns of
hold, but flat timing read +0.035 ns on ``adc_sample[20]`` into
``u_adc_pipe`` at the fast corner, where sign-off read +0.089 ns on the same
path. The port budgets count from the mean clock arrival at the registers:
the top alone sees only its own registers, which its tree brings later than
the channels', while flat timing counts the channels' registers too, so the
inputs arrive earlier against the same clock. The ECO round now repairs
input hold with that gap (0.06 ns) taken off the ports' early arrival. Flat
hold went to +0.085 ns (16 ADC inputs had been under +0.1 ns).

Results
-------

Sign-off at commit 968fe57::

    SIGNOFF PASS cal_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN aegirine_cal (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    OPEN  mutants      1 of 2 items passed
            fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 643 s

Timing, sign-off, worst slack (ns):

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup, slow
     - Hold, fast
     - Run 15
     - Release 1.1 (run 13)
   * - ``cal_channel``, func
     - +0.298
     - +0.097
     - +0.298 / +0.097
     - +0.301 / +0.095
   * - ``aegirine_cal``, func
     - +0.435 (``u_ch2/scan_out[5]`` to ``scan_lockup_5_6``)
     - +0.092
     - +0.326 / +0.098
     - +0.377 / +0.084
   * - ``aegirine_cal``, shift
     - +2.159 (``core_rst_n`` to ``u_ch3/rst_n``)
     - +0.085
     - +0.148 / +0.052
     - +0.315 / +0.039

Flat timing across the hierarchy (``make flat-timing``): func setup +0.298 ns
(inside a channel's cmac), into the channels +0.651 ns, out of them
+0.439 ns; func hold +0.085 ns (``adc_sample[2]``), into / out of the
channels +0.302 / +0.253 ns; shift setup +0.938 ns (``core_rst_n`` to a
reference delay entry's reset pin in ``u_ch3``), shift hold +0.083 ns; 56
lockup latches, none borrowing.

Clock targets (``make trunk-plan``, flat, func, slow): core insertion delay
3.489 ns (at most 5.1), skew 0.508 ns over 19,417 registers and macros (at
most 0.7; 0.379 ns in run 15), the four channel clock ports 1.827 to
1.906 ns, 0.079 ns apart (within 0.3), first leg 0.045 ns at
``core_trunk_1`` against 0.039 to 0.051 ns at the later trunk buffers, and
the five regional gates' enables at least +3.326 ns of setup and +0.916 ns of
hold over both modes and three corners (30 checks, all PASS).

Power, sign-off, sustained workload, typical corner: the block draws
158.265 mW (goal at most 217.7 mW: passes; run 15 158.480 mW, release 1.1
256.119 mW), 35.751 mW a channel and 15.262 mW in the top's own logic. The
power table (doc/power_table.rst) was generated again from these runs and
from power and slack runs of sign-off at commit e3e453f, which repeat run
13's figures (56.218 and 31.246 mW); the bank loads come from RTL runs of
e3e453f and of the working tree, whose RTL is unchanged since run 15.

Size: 115,456 cells at synthesis (4 x 26,580 + 9,136), 141,225 placed
without fill (4 x 31,187 + 16,477; run 15 141,682) and 20 SRAMs, against the
estimate of about 136,000 cells as placed, not padded. Cell area: channel
525,057 um2, top 402,057 um2 (run 15 403,597; release 1.1 434,578). Wire at
the top: 1.758 m (run 15 1.783 m). Global route: no gcell over capacity in
the congestion report, and the router's own count 0, at both levels
(``scripts/check_global_route.sh``). Router: 0 violations. Static IR drop:
channel 0.22%, top 0.56% (6.70 mV). Coverage: channel 99.7% of lines and
99.6% of branches, top 99.4% / 98.6%. Mutants: channel 29 of 30 and 18 of
20; top 22 of 30 and 18 of 20 (open).

The project's own runs on these layouts: scan shift through every chain (8
passed at each level, 4,188 and 21,110 scan flops), the four-state reset run
on the RTL and on the routed netlists (``BENCH PASS`` each), ``make handoff``
(30 and 36 checks passed), ``make pin-tables``, whose pin and supply tables
are unchanged and whose clock insertion table follows the new trees, and
``make floorplan-check``, which fails the floorplan utilization at both
levels (open, above) and passes every target on the final layouts (18 and 26
checks).

Pictures
--------

.. image:: pictures/16-aegirine_cal-final.png
   :width: 45%

The channel's layout is run 15's (``pictures/15-cal_channel-final.png``).
The worst paths of the top, cells highlighted (``make path-pictures``):

- ``pictures/16-aegirine_cal-worst-setup.png``: func, +0.435 ns, a
  channel's scan output into the lockup latch of the next chain segment, two
  cells across the cross.
- ``pictures/16-aegirine_cal-worst-hold.png``: shift, +0.085 ns, a shadow
  gain-step register into its active copy in bank 2, two cells.

The channel's worst paths are those of run 15.

Not done
--------

- The top's mutant draw stays open (``signoff/pending``).
- The floorplan utilization stays open (``signoff/pending``).
- The release run from a clean checkout and CI follow in the next record.

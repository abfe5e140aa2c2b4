Run 05: first whole sign-off run of the top, stopped in DRC
==========================================================

Commit 62217a3 layout (the top of run 02 with the channel of run 04),
whole ``signoff run signoff/aegirine_cal.toml -j 8``. We stopped it 18
minutes into the DRC decks, once the other checks had reported, because the
RTL was about to change under the second review of the plan (rows R19 to R24
of the design review) and the layout with it.

Timing at the top passed on every item in both modes, with the channel from
its slow, typical and fast views::

    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          25 of 25 items passed

Placement, grid, antenna, macros, corners, clocks and routing passed on all
their items and failed only on their pending rows ("nothing fails under the
pending row"). The rows were removed with the next run's results.

The real failure was the netlist reader. Every check that reads the routed
netlist stopped on one line::

    OPEN  rtl          error run: ... final.v:60223: ERROR: Cannot add cell
          `\capture_tree_delay_1' because a signal with the same name was already created
    OPEN  parasitics   21 of 22010 loaded nets have no or partial parasitics:
          capture_tree_delay_1, core_tree_delay_1, core_tree_delay_2, ...

The flow's clock buffers (trunk, hold-back and tree-root buffers) gave each
inserted buffer and its output net the same name. That is legal in the
database but not in Verilog. The nets now take an ``_out`` suffix. The same
error held up equiv, structure, crossings, power, ir and gate-level
simulation, so none of those was judged at the top in this run.

``lvs`` passed 11 of 12 items. The twelfth needs the channel's own sign-off
to have passed first: "nothing shows that this macro is clean: give its
SPICE as netlist, or give its gds and sign that off first".

The bench failed only on ``test=resets`` (design review R18), and coverage
and mutants stayed blocked behind it. DRC was not finished, so no figure of
it is claimed.

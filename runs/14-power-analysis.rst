Run 14: where release 1.1's power goes
======================================

This run analyses release 1.1 without changing it. Its inputs are the sign-off
folders of run 13 (a clean-checkout ``make signoff`` of commit e3e453f): the
channel's and the ECO top's ``report.json``, ``power/instances.tsv`` and
``activity/activity.tcl``, and the routed netlists. Bank loads come from the
RTL of e3e453f running the sustained workload of the testbench, with
monitors bound into the design modules (``make -f scripts/power.mk
power-loads POWER_COMMIT=e3e453f``). The tables are in the power table
(doc/power_table.rst), written by ``scripts/power_table.py``.

Every instance falls into exactly one unit, and the groups, units and levels
add up to each report's totals. Cells that feed no register, with fill, decap
and antenna cells, come to 0.111 mW in the channel and 0.198 mW in the top.
Combinational cells carry no hierarchical name, so each is given to the unit
of the nearest register it feeds.

Lines of the table that the power recovery acts on::

    Whole block        256.119 mW   clock 70.792  sequential 133.216  combinational 44.951  macro 7.160
    Channel             56.218 mW   clock 15.705 (leaf buffers 12.306)  sequential 28.059
    Top's own logic     31.246 mW   config active 6.327  core clock tree 5.310  dispatcher 4.452
    B1  u_ref_delay.entry   18 x 26 x 16   0.0556 loads/frame an entry   37.881 mW flops  0.017 hold mux
    B3  u_bank.active       237 x 4        0.00108 loads/frame            6.301 mW
    B8  frequency           128 x 4        0.00111 loads/frame            3.408 mW
    B11 held words          16 x 31        0.947 an entry                 2.589 mW
    B12 FIFO storage        16 x 36        0.947 an entry                 2.078 mW
    cmac                    issues in 36.9% of cycles; operands change in 34.5% of idle cycles
    table SRAMs             enabled 10.12% of cycles = 3.96% writes + 6.16% reads

The hold muxes draw almost nothing, so a rarely loaded bank costs its flops'
clock pins and the leaf buffers that drive them. The plan's power recovery
section turns these lines into the list of gated banks and their planned
savings.

Weaknesses of the method:

- The top counts its four channels with one channel run's power, though the
  channels run with different loop delays.
- Attribution to the nearest register puts shared logic into one unit; the
  table ports' SRAM address and data muxes end up in "logic to SRAMs".
- The hold mux figure is an upper bound (any logic that feeds one flop alone
  counts).
- Loads come from the RTL run and power from the gate-level run, so their
  cycle counts are close but not matched one to one.

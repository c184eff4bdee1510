Full sign-off runs
==================

``signoff run signoff/chiayi_de.toml`` ran every check on the final database
of run route_final (commit c1ddb35 for the flow, 2c1e283 for the RTL). The
first run (with ``--record``, six threads) took 36 minutes and the second
(eight threads) 33. DRC takes the longest, then the RTL equivalence and LVS.

First run
---------

::

    SIGNOFF FAIL chiayi_de (not signed off): 25 passed; failed: gatesim,
      structure, clocks, electrical

Passed: lock, design, size, equiv, bench, crossings, coverage, antenna,
placement, grid, parasitics, slack (45 items, every mode and corner), corners,
power, macros, constrained, sdc, exceptions, routing, ir, mutants, lvs, rtl,
drc and goals.

========================= ========================= ===========================
Check                     What failed               Cause and what followed
========================= ========================= ===========================
gatesim                   the pending row of the    every run passed on the
                          layout netlist            layout netlist, so the row
                                                    was removed
structure                 11 constant outputs, 16   unused register bits, as
                          unread inputs             the interface states;
                                                    listed under [[allow]]
electrical                slew: 1,432 pins at ss,   the routed wires load the
                          worst 2.32 ns on the scan scan enable and some SRAM
                          enable (0.75 ns allowed); outputs far more than the
                          capacitance: 20 pins,     placement estimates; the
                          SRAM dout1 up to 91.8 fF  ECO stage now repairs slew
                          (27.6 fF allowed)         and capacitance
clocks                    port registers 0.581 ns   open, see below
                          from the mean at ss (0.5
                          allowed), 33 of 158 over;
                          clock pin slew 303 ps at
                          tt (150 allowed), 168 of
                          5,411 pins over
========================= ========================= ===========================

Main figures of the first run:

=============================== ===================
Figure                          Value
=============================== ===================
setup slack, ss (func)          +0.527 ns
hold slack, ff (func)           +0.041 ns
hold slack, ss (func)           +0.266 ns
clock skew (pix_clk, ss)        1.31 ns
power (tt, workload)            125.6 mW, of which
                                65.9 mW in the SRAMs
static IR drop                  0.05% (0.84 mV)
router violations, DRC markers  0, 0
placed cells                    70,667
mutants                         29 of 30, 17 of 20
coverage                        99.2% lines,
                                98.2% branches
=============================== ===================

The IR drop is fed at every met5 pin shape of the block (177 on each net), as
the command does for a block with no sources given. The top's own drop comes
on top of it.

Clocks
------

Both clock misses come from the tree. The clock pins over 150 ps at tt belong
to registers that the tree builder hung on branch nets, next to leaf buffers.
The worst, ``u_regression.d11_d22_low_17[3]``, shares a 0.31 pF branch net
with twelve leaf buffers and sees 0.48 ns at ss. The pixel port registers in
the ungated tree of the control unit and the line store arrive 0.3 to 0.6 ns
after the mean of all pix_clk registers at ss, because the regression's gated
tree, which holds a third of the registers, is early (runs clock_tree_ports
and route_final). A leaf buffer for the registers on each branch net, and a
later regression tree, are the fixes to try next. Neither was made in this
session.

Second run
----------

The second run read the same database, with the stale gate-level row
removed, the unused register bits listed under [[allow]], and the clock and
electrical misses listed in ``signoff/pending`` with their figures:

::

    OPEN  electrical   7 of 19 items passed, 298 s
    OPEN  clocks       13 of 16 items passed, 416 s
    PASS  drc          3 of 3 items passed, 1979 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN chiayi_de (not signed off): 28 passed; open: clocks,
      electrical; not applicable: frozen, rebuilt, levels, faults

Every other check passed, the figures equal those of the first run, and the
record check found them within 2% of ``runs/signoff.csv``. Of the 1,549 slew
reports at ss, 117 are SRAM address and mask pins that the configuration holds
to the SDC's 0.75 ns in place of the macro's 0.04 ns, and these pass. Of the
rest, 906 are antenna diodes on long nets, mostly the scan enable and its
buffers, and 257 are SRAM and wrapper pins of the coefficient store.

The IHP reference ran ``--only lock,design,bench,gatesim``: lock, design and
bench passed, and gatesim passed on the synthesized netlist from three random
starts and all ones, with its layout item open because the reference has no
layout (SIGNOFF PARTIAL, as --only leaves the other checks out).


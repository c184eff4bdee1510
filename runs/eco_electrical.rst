ECO repair of slew and capacitance (failed)
===========================================

The first full sign-off run (runs/signoff_full.rst) failed the electrical
check at every corner: 1,432 pins over the SDC's 0.75 ns slew at ss, worst
2.32 ns on the scan enable into the statistics clock gate, and 20 pins over
their capacitance limits, worst the SRAM read data outputs of CS4 (91.8 fF
against the macro's 27.6 fF). The flow runs repair_design only after global
placement, with placement estimates, and the routed loads are larger.

We added a repair_design call to each ECO round, with the extracted
parasitics and 10% margins, and ran the ECO, final and view stages from the
routed database of run route_final in a separate folder on eight threads.

::

    eco round 0: setup 0.527 ns, hold -0.050 ns, 1448 slew and capacitance misses
    [INFO RSZ-0034] Found 309 slew violations.
    [INFO RSZ-0036] Found 24 capacitance violations.
    [INFO RSZ-0039] Resized 243 instances.
    [INFO RSZ-0038] Inserted 97 buffers in 255 nets.
    eco round 1: 1772 nets touched, 1665 wires removed
    eco round 1: setup 0.624 ns, hold 0.009 ns, 931 slew and capacitance misses

The count fell, but the worst slew rose from 2.32 ns to 5.49 ns. The new
misses were on buffers that repair_design had inserted to split long wires.
It chose clkbuf_1, and one of them (``wire15362``) drives loads 290 um and
460 um away, 750 um of wire in all:

::

    wire15362/X output (sky130_fd_sc_hd__clkbuf_1) (2443, 1054)
     place13805/A input (sky130_fd_sc_hd__buf_4) (2158, 785)
     load_slew15361/A input (sky130_fd_sc_hd__clkbuf_1) (2444, 592)
    wire15362/X                             0.750    4.932   -4.182 (VIOLATED)

The repair sized the new nets from estimates, not from the routes that the
router then made, and each round reroutes over 1,700 nets. We stopped the run
in its second round, reverted the ECO stage to hold and setup repair only, and
kept the database of run route_final for the second sign-off run. The
electrical misses stand in ``signoff/pending``.

Next steps, not made in this session: repair slew and capacitance at global
route with the router's parasitics, keep clkbuf_1 and other weak cells out
of repair, and place the SRAM capture registers against the read data pins so
that the macro outputs see only a short wire.

Second attempt
--------------

A second ECO script, run from the same routed database in a separate folder
on six threads and not part of the flow, added two changes: weak cells
(clkbuf_1, clkbuf_2, buf_1, buf_2) were kept out of repair_design, and the
registers that the tree builder had left on branch nets of the clock tree
(16 nets, the cause of the clock pin slew misses in runs/signoff_full.rst)
each got a clkbuf_8 leaf buffer at their centroid.

::

    eco round 0: setup 0.527 ns, hold -0.050 ns
    eco round 0: 1448 slew and capacitance misses
    eco: 16 branch nets with registers
    eco: 16 leaf buffers added
    eco round 1: 2471 nets touched, 2344 wires removed
    eco round 1: setup 0.633 ns, hold 0.001 ns, 734 slew and capacitance misses

By our own extraction at ss the worst slew fell from 2.32 ns to 1.40 ns (an
SRAM write data pin) and the count from 1,448 to 734. Two nets were still
over the antenna rules after three rounds of diodes, which the present
database does not have. We stopped the run in its second round, because a
final database, views and a sign-off run would not have fitted in this
session, so the sign-off command has not judged this result. The clock pin
slew after the leaf buffers was not measured: the timer's property read in
our script gave no usable figure, and the tt corner is not loaded in the flow.

=============================== ============ ============ ============
Figure (our extraction, ss)     route_final  first ECO    second ECO
=============================== ============ ============ ============
slew and capacitance misses     1,448        931          734
worst slew                      2.32 ns      5.49 ns      1.40 ns
setup                           +0.527 ns    +0.624 ns    +0.633 ns
hold (both corners)             +0.041 ns    +0.009 ns    +0.001 ns
antenna nets left               0            1            2
=============================== ============ ============ ============

The route_final column is after its own hold ECO. The second script is kept
out of the repository until a full run has judged it.

The second script was then run on for two more rounds from its round-1
database, to see whether the misses converge:

::

    eco round 0: 734 slew and capacitance misses
    eco round 1: 680 nets touched, 644 wires removed
    eco round 1: setup 0.633 ns, hold 0.017 ns, 467 slew and capacitance misses
    eco round 2: 351 nets touched, 332 wires removed

After that first further round the antenna rules were met again, and the
misses fell to 467. In the next round three nets stayed over the antenna
rules after three rounds of diodes, and we stopped the run at the session's
end, before its extraction. So the repair converges slowly, about a third
fewer misses a round at 10 to 25 minutes each, and its antenna repair does
not always close. None of these databases has been judged by the sign-off
command.

Run eco_resize: slew repair in the ECO stage by resizing drivers
=================================================================

The ECO stage run on the routed database of run closure2 (its
``route_detail.odb``) on six threads, with the slew repair replaced. It took
1,587 s.

Cause
-----

The ECO stage of run closure2 started with 16 slew pins over 0.75 ns with
extracted parasitics. Its slew repair then ran ``repair_design`` on placement
estimates, a change made after run closure, where ``repair_design`` with the
SPEF alone had sized new buffers for no wire (EST-0027) and left a buf_2 on
880 um at 1.42 ns. On placement estimates it found no violation at all, so
both rounds kept all 16 misses, and the second round touched nothing and
still spent a detailed route and an extraction::

    eco round 0: setup 0.667 ns, hold 0.005 ns, 16 slew and capacitance misses
    eco round 1: setup 0.667 ns, hold 0.029 ns, 16 slew and capacitance misses
    eco round 2: 0 nets touched, 0 wires removed

Fifteen of the pins are on two data nets just over the limit (0.75 to
0.76 ns, the CS4 ``csb0`` and ``addr1[8]`` buffers with their antenna
diodes). The sixteenth is the LS0 write clock (runs/floorplan_channel.rst).

Fix
---

The misses are read from the extracted timing, and the driver of each data
net that misses is resized one drive step (buf_4 to buf_6 or buf_8), with
the wire left as it is. Clock nets and macro outputs are left alone, and the
SRAM pins are held to the SDC's 0.75 ns, as in the sign-off. A round that
touches nothing ends the loop.

::

    eco round 0: setup 0.667 ns, hold 0.005 ns, 16 slew and capacitance misses
    [INFO FLW-0118] ECO slew repair: 2 of 2 drivers of slow nets resized.
    eco round 1: 28 nets touched, 16 wires removed
    eco round 1: setup 0.667 ns, hold 0.029 ns, 1 slew and capacitance misses
    eco round 2: 0 nets touched, 0 wires removed

================================ ============== ==============
ECO stage on closure2's routing  closure2       eco_resize
================================ ============== ==============
setup WNS at ss, extracted       +0.667 ns      +0.667 ns
hold, ss tt ff                   +0.029 ns      +0.031 ns
slew misses                      16             1 (LS0 ``clk0``, 1.32 ns)
drivers resized                  0              2
hold buffers                     2              2
rounds with a detailed route     2              1
================================ ============== ==============

The final stage, the views and the sign-off were not run on this database,
so the release and the figures of the README stay with run closure2.

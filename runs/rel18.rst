Runs rel18a and rel18b: release 1.3.1, the first line's width
==============================================================

A frame whose first line has a gap in ``pix_in_valid`` came out with every
output row W + gap pixels wide. With a first line of 13 pixels and a gap of
3 clocks after pixel 6, at P = 32, each of the three rows had 16 pixels and
eol on the 16th, so the frame gave 48 valid pixels for 39. W 11 with a gap
of 7 gave rows of 18, and W 27 with a gap of 2 rows of 29. The next frame
was correct. A chroma FIFO written under ``pix_in_valid`` and read under
``pix_out_valid`` stays misaligned after such a frame.

Cause and fix
-------------

In ``line_timing`` line 0 runs from its sof to its eol, and its ``column``
advanced in every clock of the run, valid or not. The width register took
that clock count as W - 1, and the same count was compared with the
1280-pixel limit and gave the stand-in line period (W + 16). Commit 6934d46
advances line 0's column only on a valid pixel, so all three uses take the
count of valid pixels. Line 0's run still holds ``ln_valid`` through the
gap clocks, so the line store's three-clock phase and every later line are
timed as before. Only the values of that frame, which the specification
leaves open, see the gap.

The bench's ``+test=period`` now sends the three frames above and then an
exact frame (commit 1919149). Each gap frame must give rows of W pixels at
the stated latency, eol on the W-th, sof and eof in place, and as many valid
pixels out as in. On the RTL before the mend the run fails:

::

    ERROR period: output clock 38377: valid/sof/eol/eof/data 1000/368, expected 1010   (frame 33 row 0 column 12)
    ERROR period: frame 33, with a gap in line 0: 39 valid pixels in, 48 out, expected 39
    ERROR period: frame 34, with a gap in line 0: 33 valid pixels in, 54 out, expected 33
    BENCH FAIL period: 54 errors

On the mended RTL it passes, with 39, 33 and 135 pixels out for as many in.
Rows start at the right clock in both, so the catch is the row length, the
eol and the count, not the latency.

Layout
------

Run rel18a built the mended RTL in the working checkout with eight threads
(flow inputs of commit f00a2d7, which also brings the capture order check
on extracted parasitics). Synthesis gave 63,190 cells against 63,181, and
the floorplan, outline and utilization (46.05%) are those of release 1.3.

============================== ================== ==================
Figure                         rel13c (1.3)       rel18a (1.3.1)
============================== ================== ==================
place_global setup, hold       +0.235, +0.052     +0.220, +0.052
cts setup, hold                +0.059, +0.020     +0.090, +0.016
route_global setup, overflow   +0.004, 0          +0.015, 0
ECO stage setup, hold          +0.308, +0.030     +0.295, +0.032
placed cells                   71,141             71,452
sign-off setup at ss (func)    +0.256             +0.492
sign-off hold at ff            +0.029             +0.031
sign-off hold at tt            +0.045             +0.061
port register skew at ss       0.261              0.257
``pix_clk`` spread ss, ff      0.587, 0.172       0.623, 0.196
power at tt                    133.0 mW           133.1 mW
============================== ================== ==================

The worst setup path at ss now runs from ``pix_in_valid`` through line 0's
column count to the stand-in period register:

::

    setup/func/ss_100C_1v60: 0.49217 ns (at least 0), pix_in_valid to u_control.u_line_timing.period[6]$_DFFE_PN1P_/D

The flow's own final report gives +0.295 ns on the same path. The flow and
the sign-off both count the input delay from a register near the mean clock
arrival, and they pick different ones (5.372 ns against 5.177 ns at ss), so
the flow's figure is the more pessimistic.

The sign-off gave SIGNOFF PASS with 30 checks passed (frozen, levels,
faults and record not applicable, the record renewed with ``--record``) in
22 minutes at six jobs. Mutants caught 29 of 30 and 18 of 20 in control,
coverage reached 99.20% of lines and 98.17% of branches. The IHP reference
passed lock, design, bench and gate simulation on its synthesized netlist.
Our checks all passed: scan flush (7 x 755 and 126), four-state on the RTL
and on the layout netlist (0 of 412), acceptance of the views at every
corner, the floorplan targets and the clock report.

Capture order on extracted parasitics
-------------------------------------

The capture order check had timed the final database on placement
estimates at ss and ff only. It now reads each corner's extracted SPEF, at
ss, tt and ff, and a corner without one fails for every macro. On rel18a
every macro passes at the three corners:

========================= ========= ========= =========
Smallest lead (ns)        ss        tt        ff
========================= ========= ========= =========
CS0 to CS4                1.039     0.595     0.382
LS0, LS1                  1.496     0.837     0.541
========================= ========= ========= =========

``make capture-order-bad`` builds a database with one capture register of
CS0 behind four clock delay cells, which gives leads of -2.063, -1.144 and
-0.782 ns at ss, tt and ff (FAIL at each), and runs the good database
without the typical SPEF, which fails all seven macros at tt as not
measured.

Run rel18b
----------

Run rel18b was one clean ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record``
of commit f00a2d7 in a fresh clone, with nothing added, started once rel18a's
views had been committed. It took 1 h 31 min and ended with:

::

    SIGNOFF PASS chiayi_de: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PARTIAL chiayi_de_ihp (not signed off): 2 passed; open: gatesim; not applicable: lock
    capture order: PASS, lead of 0.2 ns required
    clock report: PASS
    make signoff: every step passed

Lock is not applicable in a clone with no locked limits beside it, and the
IHP gatesim item on a layout netlist is the pending row. ``make
compare-builds`` against rel18a:

::

    EQUAL   synth.v dcae4a840a81
    EQUAL   route_detail.odb 908a6a84d316
    EQUAL   final.odb 45a161d19d54
    EQUAL   final.gds 641b37e1c8c4
    COMPARE EQUAL: build/chiayi_de and /var/cache/chiayi_de/rel18b/build/chiayi_de

Every stage database, the GDS, the four committed views and the renewed
``runs/signoff.csv`` equal rel18a's. ``signoff run signoff/chiayi_de.toml --release`` on rel18b's database then
compared the figures with that record:

::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS chiayi_de: 30 passed; not applicable: lock, frozen, levels, faults

Not run
-------

The IHP reference has no layout, so the bench on its layout netlist stays
pending. ECO 1 was not run on the new database.

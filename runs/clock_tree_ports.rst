Clock port buffers and tree clusters
====================================

These runs took the current RTL (commit 2c1e283) through the clock tree and
global route, and measured the trees with our clock report
(``scripts/clock_report.tcl``) at ss and ff with global-route parasitics.
All stages ran on eight threads, the clock-tree experiments on four.

Clock port net
--------------

The first tree on this RTL met setup after global route (+0.006 ns at ss,
hold +0.048 ns at ff, no overflow), but the ``pix_clk`` port net was 1.4 mm
long. The SDC drives every input port from a buf_2, as the specification's
port limits require, and that driver saw 0.33 pF:

::

    Net pix_clk
     Wire capacitance: 0.315
     pix_clk input port (0, 929)
     clkbuf_0_pix_clk/A input (sky130_fd_sc_hd__clkbuf_16) (1366, 815)
     delaybuf_53_pix_clk/A input (sky130_fd_sc_hd__clkbuf_16) (269, 956)

       1.663    1.663 ^ pix_clk (in)

The slew at ss was 2.5 ns, three times the SDC's 0.75 ns limit, and the
wire alone added 1.7 ns of insertion. The tree stage now places a root buffer
(clkbuf_16) at each clock pin, 5 um inside the core, right after the tree is
built. The port net is then a few microns long and the buffer drives the
wire to the tree's roots with a 0.51 ns slew at ss.

Clusters
--------

With the port buffer, the spread of ``pix_clk`` arrivals was still 1.73 ns at
ss. The report showed the spread inside single gated trees (1.27 ns in the
regression) and inside the pixel input registers of the control unit
(0.81 ns). Full clock paths showed why: some registers hung directly on a
level-3 or level-4 branch buffer, while their neighbours sat behind a leaf
buffer, 0.7 to 1.0 ns later. The registers fill only about 15% of the free
core area, so the clusters of 20 within 60 um held few registers and many
were left on the branches.

The tree builder's ``-balance_levels`` changed almost nothing (1.70 ns).
Clusters of up to 30 registers within 150 um gave every register a leaf
buffer and cut the spread to 1.33 ns, with 513 fewer cells.

Figures at ss (ff in parentheses), in ns, from the clock report on the tree
stage's database:

============================ ============== ============== ==============
Tree                         pix_clk spread pixel input    latest pix_clk
                                            spread         register
============================ ============== ============== ==============
first tree (port net)        1.73 (0.71)    0.81 (0.30)    7.08
port buffer                  1.73 (0.71)    0.81 (0.30)    5.49
port buffer, balance levels  1.70 (0.72)    0.76 (0.29)    5.43
port buffer, 150 um clusters 1.33           0.33           5.20
============================ ============== ============== ==============

The first row was measured on the global-route database, the others on the
tree stage's database with placement parasitics. Setup slack after the tree
stage's repair was +0.715 ns with the port buffer and +0.756 ns with the new
clusters.

What is still open
------------------

The pixel input and output registers in the control unit and the line store
sit 0.4 to 0.6 ns later than the mean of all ``pix_clk`` registers at ss,
because the regression's gated tree, which holds a third of the registers,
is early. The sign-off command holds port registers to their clock's mean, so
this may show there. Both experiments with a different tree were judged at
the tree stage only, and the flow now uses the port buffer and the larger
clusters.

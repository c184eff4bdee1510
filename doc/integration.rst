Chiayi-DE integration notes
===========================

Chiayi-DE goes into the camera chip as a hard block. It is one flat layout of
standard cells and seven SRAM macros, with the pixel stream on pix_clk and a
register port on reg_clk, and it is handed over as the abstract, a timing
model for each corner, the netlist, the parasitics and the functional
constraints (Chiayi-DE detail enhancer: specification, Hand-off views).

The figures come from run rel18a, a build of the mended RTL (release 1.3.1)
in a checkout whose flow inputs equal commit f00a2d7. Run rel18b, a clean
``make signoff`` of commit f00a2d7, gave the same database at every stage
and the same views. The run went through
the flow to GDS and the views, the full sign-off and our own checks, and
``views/`` holds its hand-off views. Most figures come from its reports and
sign-off, and the model figures from its hand-off views. Each figure is given
once, in a table, with its source beside it.

The block is signed off. The sign-off of run rel18a ends in SIGNOFF PASS with
30 checks passed and none failed (Estimates and open items), and our own
checks on the same run all pass: the scan flush, four-state on the RTL and on
the layout netlist, the acceptance of the hand-off views, the floorplan
targets, the capture order and our clock report.

Release 1.4
-----------

Release 1.4 adds the output range (OUTPUT_RANGE at 0x18, Chiayi-DE
interface, Registers) as ECO 1 on release 1.3's routed database. It is not
signed off, and its flow runs at commit f10a5d8 (``make eco1-gds
eco1-views``), whose ``views/eco1/`` holds its LEF abstract and timing
models. Release 1.3.1, the block that this repository builds, is release 1.3
with the first-line width mended and has no OUTPUT_RANGE, so 0x18 reads 0
there and a write to it is ignored. The pins, their edges, layers and order,
the outline, the supply straps and the latency of release 1.4 are those of
release 1.3, and the tables below hold for it except where this section says
otherwise.

* The top must connect ``cfg_wdata[25:16]`` and ``cfg_rdata[25:16]`` to bits
  25:16 of its bus. Release 1.3 does not read ``cfg_wdata[31:16]`` and
  drives read data bits 16, 17, 19, 20, 21 and 23 at 0, so a top made for
  it may have tied or left them open. With ``cfg_wdata[25:16]`` tied low
  every write of OUTPUT_RANGE stores HIGH = 0, and after the next update
  every pixel that is not bypassed is 0.
* 0x18 is mapped from release 1.4. Software for release 1.3 that writes
  there as an unmapped address changes the range (all ones gives LOW = HIGH
  = 1023, all zeros LOW = HIGH = 0).
* In release 1.4 ``cfg_wdata[25:16]`` carry gate area in the abstract and
  arcs in the models, and so do read data bits 16, 17, 19, 20, 21 and 23.
  ``cfg_wdata[31:26]`` and read data bits 26 to 29 and 31 still have none.

Before its first update the top checks the new pins by read-back:

1. Write 0x03AC0040 to 0x18 and read it. The read must return 0x03AC0040.
2. Write 0x005303BF and read it. The read must return 0x005303BF.
3. Write 0x03FF0000, which puts the reset range back into staging.

The two values set every bit of both fields once to 0 and once to 1, so a
tied or open bit of either bus fails one of the reads.

Outline and placement
---------------------

The block is a rectangle twice as wide as it is tall. Its abstract has
``CLASS BLOCK`` and no symmetry, and everything here assumes that it is
placed upright (R0). A flipped or rotated block would move its pin edges and
turn its supply straps, and it has not been tried.

============================== ==============================================
Item                           Value (run rel18a, hand-off abstract)
============================== ==============================================
size                           3253.12 x 1626.56 um (5,291,395 um2)
site grid                      unithd, 0.46 x 2.72 um: 7,072 sites by 598 rows
orientation                    R0
signal pins                    125, on met2 (north, south) and met3 (west, east)
supply pins                    vccd1 and vssd1, met5 straps across the width
obstructions                   nwell, pwell, li1 and met1 to met4 over the
                               whole outline, none on met5
antenna data                   gate area on the 54 read inputs, diffusion
                               area on the 55 outputs (below)
============================== ==============================================

Pins
~~~~

The sides and the order come from the pin-order file in the hand-off views.
The west and east pins are spread over the spine between the macro rows, and
the north and south pins over the wide gap between LS1 and CS0, above and below
the control unit. Each edge is listed in the order of increasing coordinate.

====== ===== =========== ======================= ============================================
Edge   Layer Pin size    Span (um)               Order
====== ===== =========== ======================= ============================================
west   met3  1.0 x 0.3   y 698.70 to 929.22      ``pix_in_data[9:0]`` (bit 9 lowest),
                                                 ``pix_in_eof``, ``pix_in_eol``,
                                                 ``pix_in_sof``, ``pix_in_valid``,
                                                 ``pix_rst_n``, ``pix_clk`` (16)
east   met3  1.0 x 0.3   y 699.38 to 927.86      ``pix_out_data[9:0]`` (bit 9 lowest),
                                                 ``pix_out_eof``, ``pix_out_eol``,
                                                 ``pix_out_sof``, ``pix_out_valid`` (14)
north  met2  0.28 x 1.0  x 1478.21 to 1773.99    ``reg_clk``, ``reg_rst_n``, ``cfg_req``,
                                                 ``cfg_write``, ``cfg_addr[0:7]``,
                                                 ``cfg_wdata[0:31]``, ``cfg_ack``,
                                                 ``cfg_rdata[0:31]`` (77)
south  met2  0.28 x 1.0  x 1484.65 to 1767.55    ``scan_en``, ``scan_mode``, ``scan_in[0:7]``,
                                                 ``scan_out[0:7]`` (18)
====== ===== =========== ======================= ============================================

Each signal pin carries the antenna area of the cell pins on its net inside
the block, read from the cell LEF that the layout was made with
(specification, Hand-off views). Every port net reaches exactly one cell pin,
the port buffer, the clock root buffer or a hold delay cell.

========================== =================================================
Area in the abstract       Pins
========================== =================================================
gate 0.852 um2             ``pix_clk``, ``reg_clk``, ``scan_en``
gate 0.7425 um2            ``pix_rst_n``
gate 0.495 um2             ``pix_in_sof``, ``pix_in_eof``, ``reg_rst_n``,
                           ``scan_mode``, ``scan_in[1]``, ``scan_in[7]``
gate 0.426 um2             ``scan_in[0]``, ``scan_in[6]``
gate 0.2475 um2            ``pix_in_valid``, ``pix_in_eol``, ``cfg_write``,
                           ``cfg_addr[7:4]``, ``cfg_addr[2:0]``,
                           ``cfg_wdata[15:0]``, ``scan_in[2]``
gate 0.159 um2             ``cfg_req``, ``cfg_addr[3]``
gate 0.126 um2             ``pix_in_data[9:0]``, ``scan_in[5:3]``
diffusion 0.891 um2        every output (55)
none                       ``cfg_wdata[31:16]``, which are not read
========================== =================================================

These are the areas of the hand-off abstract of run rel18a. The abstract
states no ``ANTENNAPARTIALMETALAREA``, so the top's antenna check sees only its
own metal against these gate areas.

Supply
~~~~~~

The supply pins are the block's own met5 straps. They run the full width of
the block, and each net has 59 of them. The block joins them to its met4
straps and to the met4 supply pins of the macros.

============================== ==============================================
Item                           Value (run rel18a, hand-off abstract)
============================== ==============================================
direction                      horizontal, x 0 to 3253.12 um
width                          1.6 um
vssd1 centres                  y = 24.48 + 27.2 k um, k = 0 to 58
vccd1 centres                  y = 38.08 + 27.2 k um, k = 0 to 58
pitch                          27.2 um per net, 13.6 um from vssd1 to vccd1
gap between two straps         12.0 um
============================== ==============================================

The top's grid lands on the straps on met5 itself, since sky130 has no layer
above it. We expect the top's own met5 straps to run over the block on the
block's pitch and offset, so that each overlays a strap of its own net along
the whole width. The block's IR drop below was measured with every strap held
at the supply along its full length, and this overlay is what that figure
stands for. A top that feeds the straps only at the west and east edges adds
the drop along the full width of each strap to its own share, and that drop
has not been measured.

Routing over the block and halo
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals in the block use met1 to met4, and its supply uses met1, met4 and
met5. The abstract obstructs met1 to met4 over the whole outline, so the top
may cross the block on met5 only, in the gaps between the straps, and must
not place a via down into the block.

We suggest a halo of 10 um on every side, the keep-out that the block itself
keeps around its SRAMs for taps and supply. The top's rows next to the block
need their own taps, as beside any macro. Three more points need care:

* The met2 and met3 obstructions cover the pin shapes too, which reach 1 um
  into the outline. Whether the top's router reaches the pins through them has
  not been tried.
* The block's own wire from each pin to its first cell was checked inside
  the block, and the top's wire will be checked against the areas of the
  abstract alone. A long top wire that joins the block's pin wire on the same
  layer is therefore not judged as a whole anywhere, and a diode near the pin
  is the safe choice where the top's own wire is long.
* No router or antenna checker of a top has read the abstract yet.

Clocks
------

``pix_clk`` (12.626 ns) and ``reg_clk`` (40 ns) are asynchronous to each
other, and the top must declare them so. Inside the block the crossings are
synchronized, and every path between the two clocks is bounded by a 10 ns
maximum delay. Each clock enters through a root buffer (clkbuf_16) at its
pin.

The ``pix_clk`` tree is balanced. Every leaf of the gated and ungated trees is
delayed towards one common arrival at ss, so the registers of every unit, the
port registers among them, are clocked close together (specification, Clock
trees). The insertion delay below is the arrival of the rising edge at the
block's clock pins, taken midway between the early and late arrival, so the
5% derates drop out. It is measured from the block's clock port.

================================ ================ ================ ================
Clock pins                       ss, min to max   tt, min to max   ff, min to max
================================ ================ ================ ================
``pix_clk`` registers            4.662 to 5.285   2.626 to 2.954   1.761 to 1.957
pixel input registers            4.671 to 4.975   2.631 to 2.804   1.767 to 1.883
pixel output registers           5.051 to 5.073   2.849 to 2.865   1.908 to 1.911
SRAM write clocks (clk0)         5.678 to 6.146   3.202 to 3.465   2.125 to 2.299
SRAM read clocks (clk1)          6.904 to 7.239   3.868 to 4.057   2.558 to 2.670
``reg_clk`` registers            1.239 to 1.293   0.699 to 0.732   0.477 to 0.501
================================ ================ ================ ================

These are from our clock report on the final database of run rel18a with
the flow's extracted parasitics, in ns. The report passes on every item. The
worst clock pin slew at tt is 122.2 ps at
``u_coef_store.g_memory[4].u_memory.read_done``, and none of the 5,285
``pix_clk`` pins is over the 150 ps limit. The ``pix_clk`` spread at ss is
0.623 ns against a limit of 0.8 ns.

The timing models count every arc from the block's clock pin, so the whole
insertion is inside each setup, hold and clock-to-output figure. They also
carry the spread of each tree as its ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, the latest of which ends at an SRAM read clock:

========== ============== ============== ==============
Model      ss, min to max tt, min to max ff, min to max
========== ============== ============== ==============
pix_clk    4.62 to 7.20   2.62 to 4.05   1.76 to 2.67
reg_clk    1.20 to 1.26   0.70 to 0.73   0.48 to 0.50
========== ============== ============== ==============

These are the rising-edge values of the hand-off models of run rel18a, in
ns.

The models were written with a 0.15 ns transition at each clock pin and no
driving cell, so the top's clock driver and its wire to the pin come on top.
The top must time the block with propagated clocks. With ideal clocks OpenSTA
takes the model's tree off each arc as a macro clock tree delay. In our
session on the ss model of run rel18a, with the budgets counted from the mean
arrivals (Port budgets), the pixel input setup slack, the pixel output hold
slack and the register output hold slack each fell by exactly the model's
``min_clock_tree_path`` of its clock and turned negative.

Port budgets
------------

The budgets are set in the block's SDC as input and output delays counted from
the mean clock arrival at the block's registers, the midpoint of the early and
late arrival, averaged over the registers of the clock (Chiayi-DE detail
enhancer: specification, Clock trees). In the hand-off SDC each delay refers to
the clock pin of the register nearest that mean (``-reference_pin``):
``u_coef_store.tap_a1[0][14]`` for ``pix_clk`` and
``u_control.held_bypass`` for ``reg_clk`` in run rel18a.

============================ =========== =========== ============
Ports                        Input max   Output max  Min, both
============================ =========== =========== ============
``pix_in_*``                 5.0 ns                  0.0 ns
``pix_out_*``                            5.7 ns      0.0 ns
``cfg_*``                    20.0 ns     20.0 ns     0.0 ns
``scan_in``, ``scan_out``    4.0 ns      4.0 ns      0.0 ns
============================ =========== =========== ============

The scan budgets matter in the shift mode only, although the functional SDC
sets them too. ``cfg_wdata[31:16]`` are not read, and the ``cfg_rdata`` bits
that no register has are constant 0, so these pins have no arcs in the models.
The mean arrivals that the sign-off measured are:

========== ========= ========= =========
Clock      ss        tt        ff
========== ========= ========= =========
pix_clk    4.930     2.766     1.846
reg_clk    1.276     0.722     0.493
========== ========= ========= =========

These come from the sign-off of run rel18a, in ns.

In the terms of the timing model, whose arcs start at the block's clock pin,
with T the period and M the mean arrival:

* an input must arrive no later than M + 5.0 ns (pixel) or M + 20 ns
  (register) after the clock edge at the block's pin, and must hold until M,
* an output must be valid by T + M - 5.7 ns (pixel) or T + M - 20 ns
  (register), and must not change before M.

The models' own figures, at 0.15 ns input transition and 10 fF on each output
beside the pin's own capacitance, worst pin of each group, in ns:

=================== ============================ =========== ===========
Ports               Figure                       ss          ff
=================== ============================ =========== ===========
pixel input         setup                        1.577       0.275
pixel input         hold                         3.667       1.441
pixel output        clock to output, latest      8.666       3.079
pixel output        clock to output, earliest    5.820       2.159
register input      setup                        4.887       1.507
register input      hold                         0.660       0.314
register output     clock to output, latest      2.950       1.063
register output     clock to output, earliest    2.196       0.798
=================== ============================ =========== ===========

These were read from the bounded hand-off models of run rel18a, in which the
earliest clock-to-output is the second arc of each output (below). The worst
pins at ss are ``pix_in_valid``, ``pix_in_data[0]``, ``pix_out_data[8]``,
``pix_out_data[0]``, ``cfg_addr[0]``, ``cfg_wdata[15]``, ``cfg_rdata[30]``
and ``cfg_ack``, in the order of the rows. At ff they are the same except
for register input hold (``cfg_wdata[11]``).

The models bound the layout. Each one is timed in a one-instance top with
the constraints above and a lag of 0, once as the model and once as the
layout netlist with the SPEF of its corner, the sign-off's 5% derates (10% on
the SRAM) and the functional mode. Where the model gave a port more slack,
its arc is moved by the difference before it is handed over
(``flow/view_bound.py``), because ``write_timing_model`` sets the derates
aside and writes one clock-to-output table, the latest, which the top would
also read for hold. Each clocked output therefore has a second arc, the
earliest clock-to-output, under ``when : "!scan_mode"``. The models carry
the block's derates, so a derate that the top puts on them only adds
pessimism. ``make accept`` repeats the comparison on the hand-off views and
fails if a model gives any port more slack than the layout by more than 2 ps
(runs model_bound). At the stated driver (buf_2), load (10 fF) and clock pin
transition (150 ps) the models of run rel18a equal the layout to within
0.05 ps in every group, so they are neither optimistic nor pessimistic there.
A weaker driver slows the layout's input paths but not the models' scalar
checks.

The resets are asynchronous. Their model arcs (a recovery check on the first
flop of each synchronizer) need no relation at the top, since the release is
synchronized inside, and the block's SDC bounds each reset input to its
synchronizers by a 10 ns maximum delay. The models are of the functional
mode. Their ``scan_in`` and ``scan_out`` arcs are those of the functional
paths and say nothing about the shift, which is timed only in the block's own
shift-mode analysis.

Acceptance of the views
~~~~~~~~~~~~~~~~~~~~~~~

``make accept`` times the hand-off views as the top will (Chiayi-DE
verification, Acceptance of the hand-off views). It reads only the views,
links a one-instance top against the model of each corner in a session of its
own, and sets the budgets at the top's ports with propagated clocks, buf_2
drivers and 10 fF loads. The slack then depends on how late the top clocks its
own port registers after the block's clock pin, which we call the lag.
Output setup and input hold slack grow with the lag, and input setup and
output hold slack shrink with it. The run gives the range of the lag in which
every group of a clock meets its budgets:

========= ================= ================= =================
Clock     ss                tt                ff
========= ================= ================= =================
pix_clk   3.690 to 5.640    2.186 to 3.204    1.480 to 2.109
reg_clk   0.681 to 2.146    0.459 to 1.149    0.352 to 0.748
========= ================= ================= =================

These are from the acceptance run (``make accept``) of run rel18a, on its
bounded models, in ns. It passed on the layout items as well: the frozen
outline, every pin on its edge and layer, the pin order, and the antenna
areas on every pin that has a cell on its net.

The block's own registers lie inside each range (insertion table above). The
top must clock its registers on these ports inside the same ranges, which the
views do not state. The ranges are judged one corner at a time, so whether one
top tree sits inside all three at once is left to the top.

Latency
-------

Output pixel (y, x) appears exactly L pixel clocks after input pixel (y, x)
and carries the markers that the input pixel carried, with

    L = (R + 1) P + D,  R = 1,  D = 46

where P is the frame's line period in clocks. The valid pattern at the output
is the input's pattern delayed by L, and between output pixels the data and
markers are 0. The last two rows of a frame come from flush lines that the
block times itself after ``pix_in_eof``, so every pixel of a supported frame
has the same latency. L changes only with P, and a frame whose line period
changes inside it is outside the supported geometry (specification, Outside
the supported geometry).

=============================== ==================================================
Item                            Value
=============================== ==================================================
L on the nominal raster         2 x 1440 + 46 = 2926 clocks (36.9 us at 12.626 ns)
measured on the bench           2926 clocks, spread 0 (sign-off of run
                                rel18a, ``+test=workload``)
=============================== ==================================================

The neighbour downstream delays chroma and sync by the same L clocks. Because
the block gives its output with exactly the input's valid pattern, chroma can
go through a FIFO written under ``pix_in_valid`` and read under
``pix_out_valid`` in place of L register stages. On a constant line period it
needs about 2W + 46 entries (2,606 at W = 1280). Line and frame sync for the
output are best derived from ``pix_out_sof``, ``pix_out_eol`` and
``pix_out_eof``, which are already aligned with the data. The block has no
back-pressure and never stalls.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. Each must be held low for at least 160 ns
(four ``reg_clk`` periods, 13 ``pix_clk`` periods) with both clocks running,
so that the other domain's synchronizer sees it. The end of any reset forces
one transfer of the committed parameter set, once both resets are released.

============== ========================================= ==========================================
Reset          What it does                              First use after the release
============== ========================================= ==========================================
``pix_rst_n``  Clears the datapath control, the line     The pixel domain ignores its input until
               and frame counters, the output markers    the forced transfer has arrived. The
               and the pixel side of the transfer.       first sof presented 32 ``pix_clk``
               ``pix_out_valid`` is low from the         cycles or more after the later of the two
               assertion. The active set is kept. In     releases is taken, and earlier pixels
               the register domain it clears only the    are dropped.
               register side of the transfer, and the
               register values are kept.
``reg_rst_n``  Sets the staging and committed            ``cfg_ack`` stays low until the
               registers to their reset values, clears   synchronizer releases. A request held
               the register side of the transfer and     through the reset is performed at the
               holds ``cfg_ack`` low. In the pixel       first edge after that release. The pixel
               domain it clears only the pixel side of   stream goes on, and the reset values take
               the transfer, and the frame in progress   effect at the next sof that the update
               keeps its parameters.                     timing admits.
============== ========================================= ==========================================

The bench sees a request held through a register reset performed at the third
or fourth rising edge of ``reg_clk`` after ``reg_rst_n`` rises (Chiayi-DE
verification, Runs).

At power-up the top should use the order that the bench uses, so that the
first frame runs on the programmed set:

1. Start both clocks and hold both resets low together for at least 160 ns.
2. Release ``reg_rst_n``, write the parameters and commit them with a write of
   CONTROL with UPDATE = 1.
3. Release ``pix_rst_n``. The forced transfer then carries the committed set.
4. Present the first sof 32 ``pix_clk`` cycles or more after that release.

If the pixel domain is released first, its first frames run on the reset
values, and a later update lands at a frame boundary as usual. ``scan_mode``
bypasses both synchronizers, so it must be 0 in functional use.

Register port
-------------

The port is a four-phase handshake on the rising edge of ``reg_clk``
(Chiayi-DE interface, Register port):

* The block performs the access at the first edge that samples ``cfg_req``
  high while ``cfg_ack`` is low, and raises ``cfg_ack`` from that edge. From
  the same edge until ``cfg_ack`` falls, ``cfg_rdata`` holds the read data,
  or 0 for a write, and it is 0 while ``cfg_ack`` is low. A read returns the
  register's value before the edge that performs it.
* ``cfg_ack`` falls at the first edge that samples ``cfg_req`` low.
* ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` must be stable from the rise
  of ``cfg_req`` until ``cfg_ack`` is seen high, and a new request starts only
  after ``cfg_ack`` has fallen. Each request is performed exactly once,
  except that a request held high through a register reset is performed at
  the first edge after the release, again if it was performed before the
  reset.

So ``cfg_ack`` follows ``cfg_req`` by one ``reg_clk`` cycle in each direction.
A requester that registers ``cfg_ack`` on ``reg_clk`` completes one access in
four cycles (160 ns).

Parameters reach the datapath only through an update. A write of CONTROL with
UPDATE = 1 commits staging at once and issues a transfer to the pixel domain,
or sets PENDING if one is in flight. The transfer lands at a sof. E is the
``reg_clk`` edge at which the update is performed, or for a pending update the
edge after the one at which its releasing acknowledge is seen:

========================================================= ====================
sof presented in a ``pix_clk`` cycle that begins          Set taken
========================================================= ====================
3 ``pix_clk`` periods or more after E                     new
less than 1 period after E                                old
between 1 and 3 periods after E                           either, always whole
========================================================= ====================

The bounds hold at the block's pins (Chiayi-DE interface, Timing of an
update). The acknowledge is seen at the second or third rising edge of
``reg_clk`` after the ``pix_clk`` edge that samples the sof that takes the
set, and BUSY falls there. A pending update is issued one edge later, so
software polls STATUS until it reads 0 to know that the last committed set is
in use. Note that without a running stream no sof arrives, and BUSY stays
set.

Scan
----

The chains were stitched in the layout and every chain passed our scan flush
on the final netlist of run rel18a:

========== ========== ========= ==========================
Chains     Clock      Length    Scan flush, run rel18a
========== ========== ========= ==========================
0 to 6     pix_clk    755 each  passed
7          reg_clk    126       passed
========== ========== ========= ==========================

==================================== ============================
Shift mode, sign-off of run rel18a   Slack
==================================== ============================
setup at ss                          +5.75 ns
hold at ff                           +0.031 ns
hold at tt                           +0.061 ns
==================================== ============================

The shift mode finds the same worst hold paths as the functional mode. At tt
that is a path into the read chip select of CS4 (``csb1``), which rests on
the SRAM's typical view.

``scan_mode`` at 1 bypasses the reset synchronizers, so the reset ports act
directly, and ``scan_en`` at 1 makes every chain shift by one bit per rising
edge of its clock and opens every clock gate. Both clocks shift at 25 MHz
(40 ns). The budgets on ``scan_in`` and ``scan_out`` are given above, against
the mean arrival of each chain's clock.

Through the shift the tester must hold:

======================== ===========================================
Signal                   Value
======================== ===========================================
``scan_mode``            1
``scan_en``              1
``pix_rst_n``            1
``reg_rst_n``            1
``pix_clk``, ``reg_clk`` 25 MHz at most
======================== ===========================================

The resets must stay high because nothing stands between them and the flops
in this mode. The SRAMs are outside the chains and stay clocked while the
chains shift, so their contents are not kept. Both resets must be applied
again, as at power-up, before functional use.

Capture, ATPG patterns and fault coverage are not covered by anything here.
The scan enable drives every scan flop and clock gate through a buffer tree
that the flow builds after global placement, and in run rel18a no pin of
that tree is over the slew limit.

Power
-----

Power is from the sign-off of run rel18a. It was computed at tt on the
activity of the bench's workload run, two 1280 x 8 frames at the nominal line
period, with the sign-off's own extraction. Our
sign-off configuration adds an assumed 5 mW to each macro on top of the power
in its Liberty view.

=================================== ===========================
Figure                              Value
=================================== ===========================
total                               133.1 mW
cells and macros from Liberty       98.1 mW
assumed for the SRAMs, 7 x 5 mW     35.0 mW
SRAMs in total                      65.8 mW
clock network                       21.6 mW
leakage                             0.12 mW
supply current, each rail           about 74 mA
=================================== ===========================

The static IR drop is that of the block alone, fed at every met5 pin shape as
ideal supplies, at the power above. Drops add across levels, so the block's
drop is its share of the chip's budget of 3% of 1.8 V (54 mV) on each rail,
and the rest is left for the top's grid:

======== ================== ==========================
Rail     Block, measured    Left for the top
======== ================== ==========================
vccd1    0.842 mV (0.047%)  53.2 mV (2.95%)
vssd1    0.842 mV (0.047%)  53.2 mV (2.95%)
======== ================== ==========================

The drop was measured by the sign-off of run rel18a. As said under Supply,
it holds only if the top's met5 lands on the straps along their length.

Estimates and open items
------------------------

The sky130 SRAM has a typical Liberty view only, derated by 10%. Every figure
that includes a macro arc rests on that view and is an estimate:

* the SRAM power with its assumed part, and so the total power and the IR
  drop,
* every timing path through a macro, among them the block's worst setup at
  ff (SRAM read data into a capture register) and its worst hold at tt (an
  SRAM read chip select pin),
* every model arc that passes through a macro (the models say so in their
  comment attribute).

None of the port figures above passes through a macro. The worst port paths
start or end at registers of the control unit and the reconstruction.

The sign-off of run rel18a ends in SIGNOFF PASS, with 30 checks passed and
none failed. Four checks do not apply to it:

* frozen, because the configuration freezes nothing,
* levels, because no macro is a hardened block (one with a GDS and no
  netlist),
* faults, because no fault is listed for the run,
* record, because the run's figures were written and not compared.

Its timing, clock and electrical items stand as below:

===================================== ============== ==============================
Item (sign-off of run rel18a)         Limit          Measured
===================================== ============== ==============================
slew at ss                            0.75 ns        met, no pin over, worst
                                                     0.479 ns at the LS0 read
                                                     address (``addr1[5]``)
slew at tt                            0.75 ns        met, no pin over, worst
                                                     0.293 ns at the same pin
hold at tt                            0 ns           met, +0.061 ns
clock pin slew at tt                  150 ps         met, none of 5,411 pins
                                                     over, worst 122.2 ps
capacitance at ss                     Liberty limits met, no pin over
port registers from the mean at ss    0.5 ns         met, 0.257 ns, none of 159
                                                     over
===================================== ============== ==============================

The clock pin slew at tt and the ``pix_clk`` spread at ss are kept inside
their limits by the ``pix_clk`` balance and the ECO stage. The balance groups
a branch net's early registers behind buffers of their own, as the leaf
clusters are grouped, and sets its target at the 99th percentile of the
register arrivals. The ECO stage resizes the leaf drivers of clock pins over
150 ps at tt, and in run rel18a it found no pin over that limit. Neither item
is on the sign-off's pending list.

Hold is met at every corner. The worst hold path at tt ends on an SRAM read
chip select (CS4 ``csb1``) and rests on the SRAM's typical view.

The models also list ``vccd1`` and ``vssd1`` as signal inputs with no
capacitance and no arcs, while the hand-off netlist has no supply ports. The
two model pins carry no timing and stay unconnected in a top netlist.

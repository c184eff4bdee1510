Run floorplan_channel: a channel west of LS0
=============================================

A trial of the floorplan, placement, clock tree and global route stages on
four threads, with the flow of commit 1a3bbcb and one change: narrow gaps of
70 um in place of 100 um, so that the macro row starts 30 um from the core's
west edge. Synthesis is run closure2's. It was judged at global route and
not routed further.

The trial started from commit 1a3bbcbf6eb4. Its one change was
``narrow_gap`` in flow/chiayi_de/floorplan.tcl, which went into commit
00ba100 unchanged. Commits ac96ae6 and b3c6537 came between 1a3bbcb and the
trial's first record (fab7d82), and whether either was checked out is not
recorded. They changed documents, a run record and the pending list only.

Cause
-----

LS0 stands flush with the core's west edge, with its port 0 pins
(``clk0``, ``addr0``, ``din0``, ``wmask0``, ``csb0``, ``web0``) facing the
10 um strip between the macro and the die edge. The strip has no rows, so
the buffers at those pins are legalized into the corner north of the macro,
and their wires crowd the strip. In run closure2 the router took the write
clock the long way round, 2 mm from the repeater north of LS0, under the
macro and up the strip::

    met1 262.2 1559.4 717.6 1566.3
    met2 710.7 1083.3 717.6 1566.3
    met1 0.0 1097.1 655.5 1104.0
    met2 0.0 1097.1 6.9 1518.0
    met3 0.0 1511.1 13.8 1518.0

which gave ``u_line_store.line_memory[0].u_sram.u_macro/clk0`` 0.98 ns at
ss with global route parasitics and 1.32 ns extracted. The same strip gave
LS0's address pins the worst SRAM input slew of run closure (0.44 ns).

Result at global route
----------------------

========================================= ============ =================
Global route                              closure2     floorplan_channel
========================================= ============ =================
setup WNS at ss                           +0.063 ns    +0.026 ns
hold, ss tt ff                            +0.049 ns    +0.032 ns
overflow                                  0            0
slew misses                               1 (LS0 clk0) 0
capacitance misses                        0            1 (CS4 ``dout1[3]``, 0.08 pF)
worst SRAM input slew                     0.476 ns     0.311 ns
clock pin slew at tt                      not run      141 ps
``pix_clk`` spread at ss / ff             not run      1.015 / 0.384 ns
========================================= ============ =================

The channel cures the strip: no slew miss and a third less slew at the
macro inputs. It is not taken yet, for two faults seen here:

* The ``pix_clk`` spread fails our clock report (1.015 ns at ss against
  0.8). Statistics and coefficient store registers arrive up to 5.87 ns,
  later than the balance target of 5.255 ns. Balancing delays only early
  leaves, and the repeater chains on long branches make some leaves late.
* The router detoured the CS4 ``dout1[3]`` wire to its capture register,
  which is fixed against the pin (0.08 pF against the macro's 27.6 fF). An
  earlier trial of the tree stage showed the same kind of detour on CS4
  ``dout1[12]``, and run closure did not.

The four-thread run does not repeat the eight-thread flow exactly, so these
figures judge the idea only.

Late leaves
-----------

The latest register of the trial, ``u_statistics.guide_q[0][3]`` at 6.16 ns
at ss, sits behind two delay cells of the balance, one ahead of its leaf
buffer and one ahead of the branch buffer above it, because that branch net
also drives registers and was balanced as a leaf of its own::

    clkbuf_leaf_17_u_statistics.stat_clk                   arrival 6.159
    balance_1_clkbuf_leaf_17_u_statistics.stat_clk         arrival 5.830
    clkbuf_3_3__f_u_statistics.stat_clk (10 loads)         arrival 5.513
    balance_1_clkbuf_3_3__f_u_statistics.stat_clk          arrival 5.140

A second trial on the same placement moved every register off branch nets
(148 nets, 1,414 clock pins behind leaf buffers). The spread fell to 0.878 ns
at ss and 0.349 ns at ff, still over 0.8 ns at ss, with setup at -0.183 ns
at global route and two capacitance misses at SRAM read outputs. Neither
change was in the flow then. The balance has to treat the leaves of one
branch together before the channel can be taken.

The second trial started from commit fab7d82fe5a6 with the first trial's
placement and a change to the leaf buffers of the tree stage
(flow/trees.tcl) that took every register off a branch net, whatever its span
or slew. That change never went into the flow. Commit 00ba100 gave leaf
buffers to a branch net's early registers in the balance instead. The trial
probably ran beside run ci_clone3, a clone of commit fd42603, so commits
06c0cee and fd42603 may already have been made. No commit from fab7d82 to
bf0c841, which added this trial, changed the tree or global route stage.

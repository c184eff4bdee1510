Run clock_wires: the three misses of run closure at their causes
===================================================================

Two trials of the clock tree and global route stages at commit 1a3bbcb and
the change before it, both started from the placed database of run closure
on eight threads, and judged at global route. They decided the flow of run
closure2.

Causes
------

Run closure left three items open: hold at tt, clock pin slew at tt and 17
slew pins at ss. Reading its databases gave one cause for each.

* The 17 slew pins sit on three nets. Two are nets of the tree builder's own
  delay chains. ``delaynet_7_pix_clk`` ran from ``delaybuf_7_pix_clk`` at
  (2116, 796) to the CS3 and CS4 capture gates, and on to the first read
  clock delay cell at each ``clk1`` pin, 1.3 mm in all::

    Net delaynet_7_pix_clk
     Wire capacitance: 0.41-0.41
     Total capacitance: 0.44-0.44
     Number of loads: 14

  ``delaynet_5_pix_clk`` drove the CS1 ``clk0`` pin 846 um away, with 66
  antenna diodes at the pin. Our split of slow clock nets passed over both,
  since it groups loads by count first and these nets have two to four. The
  third net was made by the ECO's slew repair itself: with only the SPEF
  loaded it sized for no wire (EST-0027), put ``wire14830`` (buf_2) at
  x = 2158 um and left it 880 um of wire to ``place10109``, 1.42 ns at ss.
* The clock pin slew at tt came from leaves of up to 30 registers within
  150 um behind one clkbuf_16. With global route parasitics the closing
  database read 190 ps at tt on 885 pins; extracted, 166 ps on 215.
* The flow repaired hold at ss and ff only. The read clock chains delay
  ``clk1`` more at tt than at ff, so one SRAM address path passed at ff
  (+0.030 ns) and missed at tt (-0.025 ns).

Fixes
-----

* Clock nets with a load more than 500 um from their driver get a chain of
  clkbuf_16 repeaters on the line to each group of far loads, 10 um clear of
  the macros (``repeat_clock_wires``).
* The read clock delay cells run evenly from the capture gate to ``clk1``, so
  the gate's leaf net no longer carries the wire to the macro.
* Leaf clusters of 20 registers within 120 um, and registers taken off a
  branch net are grouped the same way.
* Hold and setup are repaired from the clock tree on with ss, tt and ff
  loaded; the ECO stage extracts and reads the typical corner too.
* The ECO's slew repair works on placement estimates, and the extracted
  loads are read back after it.

Trials
------

Trial t4a started from commit 548221bec59b, the last before 1a3bbcb, with
the change of commit 1a3bbcb uncommitted, less the grouping of a branch net's
registers. Its ``add_leaf_buffers`` in flow/trees.tcl still put one leaf
buffer at the centre of all the registers it took off a branch net. Trial
t4b added that grouping and ran the flow of commit 1a3bbcb as committed. The
exact commit under t4a is not recorded. No commit from 9ddf553 (run closure)
to 548221b changed a flow file, so its flow was that of run closure with the
change either way.

The first trial (t4a) left three registers at 176 ps at tt. They were on one
leaf buffer that ``add_leaf_buffers`` had put at the centre of three registers
of one branch net, 609 um apart::

    leaf_buffer_clknet_3_5_0_pix_clk_regs13533/X output (sky130_fd_sc_hd__clkbuf_8) (2881, 877)
     u_coef_store.column[1]$_DFF_PN0_/CLK (2864, 1000)
     u_coef_store.g_memory[1].u_memory.read_done$_DFF_P_/CLK (2885, 1119)
     u_coef_store.g_memory[3].u_memory.read_done$_DFF_P_/CLK (2885, 510)

The second trial (t4b) groups those registers as the leaf clusters are. At
global route, with the router's parasitics:

============================== ============ ============ ============
Global route                   closure      t4a          t4b
============================== ============ ============ ============
setup WNS at ss                -0.060 ns    -0.082 ns    -0.008 ns
hold (corners repaired)        0.052 (ss, ff) 0.051 (ss, tt, ff) 0.051 (ss, tt, ff)
overflow                       0            0            0
slew misses                    13           0            0
capacitance misses             0            0            0
clock pin slew at tt, worst    190 ps       176 ps       138 ps
pins over 150 ps at tt         885          3            0
``pix_clk`` spread at ss / ff  0.633 / 0.216 0.564 / 0.257 0.528 / 0.261
latest register at ss          5.653 ns     5.430 ns     5.440 ns
clock tree stage time          334 s        818 s        679 s
============================== ============ ============ ============

The tree stage takes twice as long with three corners, mostly in the read
clock chains, which time every capture register at each corner for every
delay cell added.

The extracted figures of run closure's own database were lower than its global
route estimates (166 against 190 ps), so the 138 ps here is read as an
upper bound. Detailed routing and the ECO stage were not run on these trials,
and the ECO code was first tried on run closure's routed database (run
eco_three_corners). Run closure2 places from a clean checkout, and its
placement is not the one of these trials: the library read order changed
with the typical corner, and run closure2's global placement came out
different (slack +0.964 ns against +0.219 ns).

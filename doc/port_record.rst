Chiayi-DE port record
=====================

Chiayi-DE is built from one set of RTL on two kits. sky130 (sky130_fd_sc_hd
with the kit's 1RW+1R SRAM) is the target, and IHP SG13G2 is synthesized only,
as the reference. The only source files that differ are the two wrappers in
``rtl/sky130/`` and ``rtl/ihp/``, which have the same module names and ports.
Everything else under ``rtl/`` is shared unchanged.

Memory mapping
--------------

The wrapper ``sram_512x32`` has one write port and one read port. Its read
data register is clocked through ``clock_gate`` only in the clock after a read
on both kits (Chiayi-DE detail enhancer: specification, Memories).

================= ========================================== ==========================================
Item              sky130                                     IHP SG13G2
================= ========================================== ==========================================
Macro             sky130_sram_2kbyte_1rw1r_32x512_8          RM_IHPSG13_2P_512x32_c2_bm_bist
Size              683.10 x 416.54 um (0.2845 mm2)            685.49 x 219.77 um (0.1507 mm2)
Write port        port 0: csb0 = not wr_en, web0 = 0,        port A: A_MEN = A_WEN = wr_en,
                  wmask0 = 1111, dout0 open                  A_REN = 0, A_BM all ones, A_DOUT open
Read port         port 1: csb1 = not rd_en                   port B: B_MEN = B_REN = rd_en,
                                                             B_WEN = 0, B_BM = 0
Other pins        none                                       A_DLY = B_DLY = 1, BIST inputs 0
Read data         0.4 ns after the falling edge, X after     after the rising edge, held until the
                  the next rising edge (model)               next read
Timing views      typical only, derated by 10% at every      slow, typical and fast
                  corner
Instances         7 (LS0, LS1, CS0 to CS4 at radius 1)       7
================= ========================================== ==========================================

Clock-gate mapping
------------------

================= ========================================== ==========================================
Item              sky130                                     IHP SG13G2
================= ========================================== ==========================================
Cell              sky130_fd_sc_hd__sdlclkp_1                 sg13g2_slgcp_1
Pins              CLK, GATE = enable, SCE = test_enable,     CLK, GATE = enable, SCE = test_enable,
                  GCLK                                       GCLK
Instances         11 (7 SRAM read registers, statistics,     11
                  regression, coefficient store,
                  reconstruction)
================= ========================================== ==========================================

Macro and clock-gate timing
---------------------------

The figures below are each kit's own Liberty view at its slow corner, as
OpenSTA looks them up at a transition of 0.15 ns on every input, the clock
included, and a load of 10 fF on every output. The timer scales the data
transition to each library's slew thresholds, which gives 0.20 ns at the SRAM
data pins of both kits. In the SRAM table, setup and hold are the worse of the
rising and falling data edge. The sky130 SRAM has only its typical view
(tt, 1.8 V, 25 C), so every sky130 SRAM figure is an estimate of the slow
corner. Our SDC derates that view by 10% on delays (0.90 early, 1.10 late),
which leaves its setup and hold as they are.

================================ ============================ ==============================
SRAM, in ns                      sky130, typical view         IHP SG13G2, slow_1p08V_125C
================================ ============================ ==============================
read clock to output             0.430 after the falling      6.627 rising, 6.512 falling,
                                 edge of ``clk1`` (0.473      after the rising edge of
                                 derated)                     ``B_CLK``
read address setup, hold         0.103, -0.056                -0.549, 0.799
read enable setup, hold          0.103, -0.056 (``csb1``)     0.493, 0.329 (``B_MEN``),
                                                              0.172, 0.359 (``B_REN``)
write address setup, hold        0.103, -0.056                -0.549, 0.799
write data setup, hold           0.103, -0.056                -0.724, 0.900
write enable setup, hold         0.103, -0.056 (``csb0``)     0.493, 0.329 (``A_MEN``),
                                                              0.482, 0.327 (``A_WEN``)
================================ ============================ ==============================

The sky130 view has one value for every constraint table and no slew
dependence in its delay. Its read data comes 0.43 ns after the falling edge,
which is 6.74 ns after the rising edge at the pixel clock, close to the
6.63 ns that the IHP slow view gives from the rising edge. On both kits the
capture register therefore has a little less than half a period.

Each wrapper uses one clock-gate cell, the one with a test enable
(``rtl/sky130/clock_gate.sv``, ``rtl/ihp/clock_gate.sv``). The plain gates
(sky130_fd_sc_hd__dlclkp, sg13g2_lgcp_1) are on the synthesis don't-use lists
and appear in neither netlist.

================================ ============================ ==============================
Clock gate, in ns                sky130_fd_sc_hd__sdlclkp_1,  sg13g2_slgcp_1,
                                 ss_100C_1v60                 slow_1p08V_125C
================================ ============================ ==============================
``CLK`` to ``GCLK``, rise, fall  0.343, 0.320                 0.212, 0.193
``GATE`` setup, rise, fall       0.225, 0.429                 0.151, 0.199
``GATE`` hold, rise, fall        -0.124, -0.417               -0.098, -0.123
``SCE`` setup, rise, fall        0.250, 0.443                 0.161, 0.204
``SCE`` hold, rise, fall         -0.149, -0.430               -0.108, -0.128
================================ ============================ ==============================

Setup and hold of ``GATE`` and ``SCE`` are against the rising edge of
``CLK``. In the layout each gate drives a clock net of its own tree, so its
real load is larger than the 10 fF of the table.

Synthesis of each kit
---------------------

Figures are from commit 2c1e283.

Both kits are synthesized by ``flow/synth.tcl`` with their own setup file
(``flow/chiayi_de/setup.tcl``, ``flow/chiayi_de_ihp/setup.tcl``), with the same
settings: ``synth -booth -noabc``, then ABC with our delay script at the slow
corner's Liberty. Timing is from ``scripts/synth_timing.tcl`` on the
synthesized netlist, at the slow corner, with ideal clocks, no wires, 5%
derate and 0.38 ns setup uncertainty. The sky130 figures include SRAM arcs
from a typical-only view and are estimates.

=============================== ================== ==================
Figure                          sky130             IHP SG13G2
=============================== ================== ==================
slow corner                     ss_100C_1v60       slow_1p08V_125C
cells (macros and gates in)     62,789             56,025
standard-cell area              0.399 mm2          0.774 mm2
macro area                      1.992 mm2          1.055 mm2
worst setup slack, pix_clk      +4.26 ns           +5.16 ns
worst setup slack, reg_clk      +35.63 ns          +37.29 ns
=============================== ================== ==================

Cells by unit:

============== ========= ===========
Unit           sky130    IHP SG13G2
============== ========= ===========
regression     31,995    29,506
reconstruct    13,963    11,704
statistics     12,395    10,770
coef_store     2,536     2,204
control        1,428     1,357
line_store     507       489
top            32        31
============== ========= ===========

The reset network is a single unbuffered net in both netlists, because its
buffer tree is built only in the layout, after global placement on sky130.
Its recovery paths are therefore left out of the slack above. On sky130 the
worst path is the reconstruction's energy sum, and on IHP an SRAM capture
register, whose input arc comes from the macro's slow view.

sky130 layout beside synthesis
------------------------------

The layout of run closure7 was built from a clean checkout of commit 45bb2c6,
from a netlist synthesized again to exactly the cells of the sky130 netlist
above. Its cell and area figures come from its sign-off and its hand-off
netlist. The slack figures come from the flat final database of run closure
(commit 9ddf553) with the flow's extracted parasitics (OpenRCX, the kit's
maximum rules at ss and minimum rules at ff), propagated clocks, and
``constraints/func.sdc`` with its uncertainty and derates. That session was
not repeated on run closure7. Slack is for paths between registers of one
clock, as in synthesis.

=============================== ================== ======================== ========================
Figure, sky130                  synthesis          layout, run closure      layout, run closure7
=============================== ================== ======================== ========================
standard cells, gates in        62,782             71,277, and 39,925 taps  71,259, taps not counted
standard-cell area, no taps     0.399 mm2          0.503 mm2                0.509 mm2
macros                          7, 1.992 mm2       7, 1.992 mm2             7, 1.992 mm2
setup slack at ss, pix_clk      +4.26 ns           +0.781 ns                not read
setup slack at ss, reg_clk      +35.63 ns          +33.84 ns                not read
hold slack at ss, pix_clk       not timed          +0.179 ns                not read
setup slack at ff, pix_clk      not timed          +4.28 ns                 not read
hold slack at ff, pix_clk       not timed          +0.030 ns                not read
hold slack at ff, reg_clk       not timed          +0.161 ns                not read
=============================== ================== ======================== ========================

Run closure2 had 39,925 taps, as run closure had.

The layout slack was read in an OpenROAD session of our own on the final
database of run closure. The worst pix_clk setup at ss is a reconstruction
path and needs no macro arc. The worst setup at ff is an SRAM read path and
the worst hold at ss ends on an SRAM read address pin, so both of these are
estimates. The synthesized figures include SRAM arcs from the typical view and
are estimates too. The layout adds to the synthesized cells the clock trees
with their balancing delay cells, the buffer trees of the scan enable and the
resets, the repair and hold buffers and the antenna diodes (2,641 in run
closure, 2,319 in run closure7), and its flops are scan flops.

The sign-off of run closure, with its own extraction, agrees on hold at ff
and comes within 2 ps at ss. Its worst setup at ss is a pixel input path,
which this table leaves out.

The sign-off of run closure7 meets setup and hold at every corner, with the
worst setup at ss +0.511 ns on a pixel input path and the worst hold
+0.185 ns at ss, +0.046 ns at tt and +0.030 ns at ff. Its electrical check
passes with no slew or capacitance miss, and its clocks check passes with a
worst clock pin slew at tt of 117.8 ps against 150 ps, none of 5,411 pins
over. The sign-off ends in SIGNOFF PASS with 29 checks passed, and the sky130
block is signed off (Chiayi-DE integration notes, Estimates and open items).

Function on both kits
---------------------

The bench passes on the RTL with each kit's wrappers and macro model in both
sign-offs of run closure7: eleven runs, one pixel per clock, a latency of 2926
clocks on the nominal raster with no spread. The same runs pass at gate level
from three random starts and from all ones, on the sky130 synthesized and
layout netlists and on the IHP synthesized netlist (gatesim). The IHP
reference is synthesized only, and its sign-off runs the lock, design, bench
and gatesim checks alone. It ends PARTIAL, because with no layout its gatesim
item on the layout netlist stays pending. Lock does not apply to either
sign-off of the run, since its checkout has no copy of the locked limits
beside it.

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

The reset network is a single unbuffered net in both netlists until
placement repairs it, so its recovery paths are left out of the slack above.
On sky130 the worst path is the reconstruction's energy sum, and on IHP an
SRAM capture register, whose input arc comes from the macro's slow view.

Function on both kits
---------------------

``signoff run --only lock,design,bench`` passes on the RTL with each kit's
wrappers and macro model: eleven runs, one pixel per clock, a latency of 2926
clocks on the nominal raster with no spread. The gate-level run of the IHP
netlist and the sky130 layout netlist are listed as open in the README.

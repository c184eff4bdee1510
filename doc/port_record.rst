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

Figures are from commit 6934d46, in the two syntheses that the sign-offs of
run rel18a checked.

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
cells (macros and gates in)     63,197             55,401
standard-cell area              0.397 mm2          0.767 mm2
macro area                      1.992 mm2          1.055 mm2
worst setup slack, pix_clk      +4.00 ns           +5.11 ns
worst setup slack, reg_clk      +35.19 ns          +37.45 ns
=============================== ================== ==================

Cells by unit:

============== ========= ===========
Unit           sky130    IHP SG13G2
============== ========= ===========
regression     32,008    29,070
reconstruct    13,733    11,364
statistics     12,870    10,855
coef_store     2,631     2,257
control        1,457     1,371
line_store     503       489
top            32        31
============== ========= ===========

The units are counted before the netlist is flattened. Flattening removes
30 registers that nothing reads, with the logic that only they use, and adds
the ties and port buffers. The units therefore add up to 63,234 on sky130 and
55,437 on IHP, and not to the flat counts above.

The reset network is a single unbuffered net in both netlists, because its
buffer tree is built only in the layout, after global placement on sky130.
Its recovery paths are therefore left out of the slack above. On sky130 the
worst path ends in the reconstruction's fine boost product (``boost_fine``).
On IHP it runs through the regression's normalization shift into the residual
table (``residual_20``), and the SRAM capture registers, whose input arc comes
from the macro's slow view, follow 0.05 ns behind.

sky130 layout beside synthesis
------------------------------

Run rel18a laid out the sky130 netlist above, with the flow inputs of commit
f00a2d7. Its cell and area figures come from its sign-off, and its taps and
antenna diodes were counted on its final database. The slack figures are the
slack items of its sign-off in the functional mode. The sign-off extracts its
own parasitics (OpenRCX with the kit's maximum, nominal and minimum rules at
ss, tt and ff) and times ``constraints/func.sdc`` with propagated clocks and
the SDC's uncertainty and derates.

=============================== ================== ==========================
Figure, sky130                  synthesis          layout, run rel18a
=============================== ================== ==========================
standard cells, gates in        63,190             71,452, and 40,142 taps
standard-cell area, no taps     0.397 mm2          0.506 mm2
macros                          7, 1.992 mm2       7, 1.992 mm2
setup slack at ss, pix_clk      +4.00 ns           +0.492 ns (pixel input)
setup slack at ss, reg_clk      +35.19 ns          not given
hold slack at ss                not timed          +0.247 ns (pix_clk)
setup slack at tt               not timed          +3.791 ns (pixel input)
hold slack at tt                not timed          +0.061 ns (pix_clk)
setup slack at ff               not timed          +4.545 ns (pix_clk)
hold slack at ff                not timed          +0.031 ns (pix_clk)
=============================== ================== ==========================

Each slack item of the sign-off gives the worst path of one mode and corner
over both clocks and names it, with no figure per clock. Every worst path it
names is a pix_clk path, and the layout's slack on reg_clk is not given.

The synthesized slack is for paths between registers of one clock. The worst
layout setup at ss and at tt starts at a pixel input (``pix_in_valid`` into
``line_timing``'s ``period``, ``pix_in_sof`` into its ``last_column``), and
synthesis does not time such paths. The worst hold at ss and at tt ends on the
read chip select of CS4 (``csb1``), and the worst setup at ff is the LS1 read
data into its capture register. These three rest on the SRAM's typical view
and are estimates, as are the synthesized figures. The worst hold at ff ends
on a scan data pin in the statistics unit.

The layout adds to the synthesized cells the clock trees with their balancing
delay cells, the buffer trees of the scan enable and the resets, the repair
and hold buffers and 2,422 antenna diodes, and its flops are scan flops.

The sign-off of run rel18a meets setup and hold at every corner. Its
electrical and clock items are listed in Chiayi-DE integration notes,
Estimates and open items.

Function on both kits
---------------------

The bench passes on the RTL with each kit's wrappers and macro model in both
sign-offs of run rel18a: eleven runs, one pixel per clock, a latency of 2926
clocks on the nominal raster with no spread. The same runs pass at gate level
from three random starts and from all ones, on the sky130 synthesized and
layout netlists and on the IHP synthesized netlist (gatesim).

================ ====================== ======================
Check            sky130, run rel18a     IHP SG13G2, run rel18a
================ ====================== ======================
lock             pass, 2 of 2           pass, 2 of 2
design           pass, 14 of 14         pass, 14 of 14
bench            pass, 15 of 15         pass, 15 of 15
gatesim          pass, 22 of 22         open, 11 of 12
sign-off         SIGNOFF PASS           PARTIAL
================ ====================== ======================

The IHP reference is synthesized only, and its sign-off runs these four
checks alone. With no layout, its gatesim item on the layout netlist stays
pending, and the sign-off ends PARTIAL.

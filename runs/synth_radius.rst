Synthesis at both radii, and the radius chosen
==============================================

The first synthesis of the whole block was run at both window radii with the
same script and settings (Yosys with read_slang, ``synth -booth``, mapping to
sky130_fd_sc_hd at ss_100C_1v60, ABC with a 12 ns delay target). The units
were kept apart until mapping, so each is counted on its own.

============== ============ ============
Unit           Radius 2     Radius 1
============== ============ ============
regression     18,633       18,267
statistics     15,559       10,590
reconstruct    8,609        8,647
coef_store     1,472        1,486
control        1,013        982
line_store     777          383
top            16           16
**total**      **46,043**   **40,336**
============== ============ ============

The counts include the nine (radius 2) or seven (radius 1) SRAM macros and
the wrappers' capture registers.

The plan sets the radius to the value whose count comes nearest 37,000 cells.
Radius 1 is 3,336 cells over it and radius 2 is 9,043 over, so the block is
built at radius 1. That drops LS2 and LS3, leaves seven macros, and makes the
latency 2 line periods + 46 clocks (2926 clocks on the nominal raster).

The regression alone is 18,300 cells against the 14,000 of the plan. Its
wide products are split over two stages each because a registered 18 x 18
product missed the ss corner by 2.5 ns before sizing, and that doubles their
pipeline registers. This is the main reason both counts are over the plan.

After the switch, ``signoff run signoff/chiayi_de.toml --only
lock,design,bench`` passed with 2926 clocks of latency, no spread and one
pixel per clock.

The flow then moved to a delay-oriented mapping (synth_mapping), because the
default ABC script left the products 4 to 6 ns short at ss. At radius 1 that
gives 62,650 cells. The radius was chosen on the first counts above and was
not revisited, since the mapping raises both radii alike.

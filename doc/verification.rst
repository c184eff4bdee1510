Chiayi-DE verification
======================

The top-level testbench ``chiayi_de_tb`` drives ``chiayi_de`` only through its
ports and checks every output clock. It was written from the specification
and the interface document, without the RTL. Pixel values come from the
reference model, and all timing is computed in the bench from the
specification's rules.

Bench
-----

The pixel clock runs at the period given by ``+period_ns`` and ``reg_clk`` at
40 ns, started at a phase that depends on the test name and ``+seed``, so the
two clocks drift against each other. Inputs are driven on falling edges and
outputs are sampled on falling edges. Pixel inputs carry random data and
markers while ``pix_in_valid`` is low, and the register request inputs carry
random values while ``cfg_req`` is low.

For every frame sent, the bench records the clock of each line's first pixel.
Output row y is expected W clocks long from the start of line y + R + 1 plus
46 clocks, and the last R + 1 rows from the flush lines, which start P, 2P, ...
(R + 1)P
after the last line, where P is the period of the frame's first two lines. In
every other clock the output must be all zeros. For frames on a constant
period the bench also checks that every pixel's latency equals (R + 1)P + 46.
The bench takes R = 1, the radius as built.

A frame is sent with one or two parameter sets that it may run on. The output
must match one of them for the whole frame, which also catches a torn set.
Two sets are given only for a sof in a clock that begins 2 to 3 pixel periods
after the update edge E, and for a frame in progress during a register reset
that meets a transfer. The interface allows either set from 1 period after E,
because of the clock insertion in the layout, so the bench holds the RTL to
the old set over a wider band than the interface does, which the RTL meets.

A pixel reset drops every output row that has not finished at the assertion,
and frames whose sof falls before the forced transfer are sent as frames that
give no output. The register port is checked on every ``reg_clk`` falling
edge: ``cfg_ack`` must be low from a register reset until the synchronizer has
released, and ``cfg_rdata`` must be 0 while ``cfg_ack`` is low. An access
outside a reset must be acknowledged at the first rising edge and released at
the next one.

At power-up both resets are asserted together. The register domain is
released first and programmed, and the pixel domain is released after that,
so the forced transfer carries the test's first set.

A run ends with ``BENCH PASS`` or ``BENCH FAIL``. A data mismatch prints the
run, frame, image, row, column, the value expected on each allowed set, the
value received, the clock and the time. At most three pixels are printed per
frame, followed by a count of the differing pixels. ``+errors_shown=N``
changes the limit of 40 printed errors. A watchdog stops a run after 4 ms of
simulated time.

Test cases
----------

``tests/gen_cases.py`` imports the reference model and writes the images,
the parameter sets and the expected output of every image on every set to
``tests/cases/`` (about 0.7 MB). Images up to 4096 pixels get every set, and
the large ones get only the sets the bench uses. The bench refers to images
and sets by their position in the generator's lists, and the header of
``images.hex`` gives the range of the random images.

Three images are designed for corners of the regression that random content
reaches about once in a million pixels:

* ``low_contrast`` is a flat field with noise of 4 to 16 levels. At EPS 1 its
  det stays between 1 and a few hundred, so the reciprocal is normalized by
  the longest shifts.
* ``a2_limits`` and ``offset_steps`` are rows of 3 x 5 patches, each of which
  fixes the window of its centre pixel. In ``a2_limits`` a2 saturates at 511
  and -512 and is rounded onto both limits without saturation. In
  ``offset_steps`` the sum X RB + 2^29 lies less than 2^11 above a multiple of
  2^30, the nearest that b comes to a rounding step.

The patches were found by a search over random patches and are listed in the
generator.

============ ===================================================================
Set          Values (bypass, EPS, FINE_GAIN, MEDIUM_GAIN)
============ ===================================================================
0            0, 256, 64, 64 (reset values)
1            0, 40, 150, 96 (workload)
2, 9         bypass, with reset values and with 10, 100, 30
3, 4, 5, 11  EPS 1 with gains 64/64, 200/160, 0/0 and 255/255
6, 7, 8, 10  65535/255/255, 3000/20/180, 10/100/30, 1000/128/0
12 to 17     random
============ ===================================================================

Runs
----

The sign-off adds ``+period_ns=12.626`` to every run. The eleven runs take
about 4 s together on the RTL in Verilator.

============================= =====================================================
Plusargs                      Checks
============================= =====================================================
``+test=workload``            Two 1280 x 8 frames with different content at a
                              1440-clock line period on set 1. Every pixel against
                              the model, latency 2926 for every pixel, one pixel
                              per clock over each output line. Prints
                              ``pixels_per_clock``, ``latency_cycles``,
                              ``latency_spread_cycles`` and ``line_cycles``.
``+test=borders``             Back-to-back 8 x 3 frames at P = 24 with four blank
                              lines, bypass and gains changed before every frame.
                              Widths 9 and 10, heights 3 to 9, two 1280 x 3
                              frames at P = 1296. Border rows and columns and the
                              flush lines in every frame.
``+test=period``              Period changed between frames (28, 40, 33, 29, 4095,
                              24) and within frames. Each output row keeps the
                              timing of the line that produces it, and the flush
                              lines run at the first period. Pixel values are
                              checked as well. Three frames pause in valid within
                              their first line (W = 13 with 3 idle clocks after
                              pixel 6, 11 with 7 after pixel 0, 27 with 2 before
                              its last pixel), at P = W + gap + 16. Every row
                              must have W pixels with the usual markers at
                              latency (R + 1)P + 46, and as many valid pixels
                              must come out as went in. Their values are not
                              compared, and the next frame must match the model.
``+test=images``              Steps in both polarities and directions, a diagonal,
                              a saturated block, a flat field, ramps, an impulse
                              and a checkerboard, and the three designed images,
                              at EPS 1 on four gain settings. The case images
                              again on set 10, where the base falls below 0
                              beside the saturated block and the impulse.
``+test=registers``           ID, reset values, readback masks, EPS write of 0
                              read as 1, unmapped and unaligned addresses, writes
                              to ID and STATUS ignored. STATUS with the forced
                              transfer waiting. BUSY against the sof (set within
                              70 ns, clear after 175 ns). Back-to-back writes and
                              one update. A second and third update while one is
                              in flight (PENDING, then the last committed set in
                              the following frame). Staging writes during a
                              transfer, CONTROL with UPDATE committing its own
                              BYPASS bit. An update, a STATUS read and a
                              FINE_GAIN read with ``cfg_req`` held 3 to 5 edges
                              after ``cfg_ack``: each is performed once (STATUS
                              reads BUSY without PENDING), and ``cfg_ack`` and
                              ``cfg_rdata`` hold until ``cfg_req`` falls. The
                              update edge swept from 1 clock after to 5 clocks
                              before a sof, checked against the window.
``+test=pixel_reset``         Pixel reset in the middle of an output row, staging
                              written during it, an update in the first register
                              clock and a sof in the first pixel clock after the
                              release (ignored). A sof 4 clocks after a release
                              (ignored). Orphan lines after a release and a sof
                              in the first clock that begins 32 periods after it
                              (taken). The first frame taken runs on the
                              committed set, and staging keeps its values.
``+test=register_reset``      Register reset in the input and in the output of a
                              frame, which keeps its set, the next frames on the
                              reset values. A write held through the reset and a
                              read raised in the first clock after it are
                              performed at the third or fourth edge after the
                              release. A reset while ``cfg_ack`` is high. With
                              ``scan_mode`` at 1, a read held through a register
                              reset is performed at the first edge after the
                              release, and the next frame runs on the reset
                              values.
``+test=reset_sweep +seed=1`` Pixel, register and both resets of exactly 160 ns,
``+test=reset_sweep +seed=2`` asserted at every pixel clock from 2 before to 17
                              after the edge E of an update, with a random phase
                              within the clock. Then eight resets at random points
                              of running traffic. The next frames must run on the
                              committed set (pixel reset) or the reset values, and
                              staging is read back.
``+test=random +seed=1``      Fourteen frames of random geometry (widths 8 to 400,
``+test=random +seed=2``      heights 3 to 8, random blanking), content and sets,
                              with updates early, inside the update window, or
                              twice before one sof.
============================= =====================================================

Notes
-----

* A sof between the release of a pixel reset and 32 clocks after it may be
  taken or not, so the bench sends none there except the two that the
  synchronizer delays make certain to be ignored (1 and 4 clocks after).
* The interface leaves the fate of a transfer open when a register reset meets
  it, so the frame in progress is accepted on either the old or the new set.
* The bench checks that data and markers are 0 from the first falling edge
  after a pixel reset is asserted, as stated for every clock in which
  ``pix_out_valid`` is low.
* ``+test=period`` also ends eleven frames with the next frame's sof (in
  mid-line, in lines 0 and 1, before eof, 2 and 20 clocks after an eol, after
  a frame without eof, in and after the flush lines) and checks each row's
  length, markers and timing, and its values where the specification gives
  them. ``tests/sof_inside/broken_cut.sh`` shows the bench failing on two
  broken copies of the RTL. Values that the specification leaves open (with
  fewer than 16 clocks between the old frame's last line and the sof) are not
  compared.

Mutants
-------

The sign-off's mutants check draws 30 mutants over all modules and 20 more
in control logic, of which the specification's limits require 26 and 14 to be
caught. We ran the default draw, which the sign-off uses, and a second draw
(``--seed 2``) on the RTL of commit 6934d46:

============== ============ ============== ==========
Run            Draw         All modules    Control
============== ============ ============== ==========
rel18a         default      29 of 30       18 of 20
mutants_seed2  ``--seed 2`` 25 of 30, FAIL 19 of 20
============== ============ ============== ==========

None of the nine survivors changes anything that the specification or the
interface defines at the ports, so no test was added for them. Each was also
run on test=random with seeds 3 to 8, test=reset_sweep with seeds 3 and 4, and
test=pixel_reset, test=register_reset and test=registers with seed 3, and
survived all of those runs. Those runs were made on the RTL of commit
2c1e283, which differs from 6934d46 only in how line 0's column advances,
and were not repeated. Places are given as the mutants report gives them.

.. list-table::
   :header-rows: 1
   :widths: 10 18 30 42

   * - Draw, number
     - Module and place
     - Change
     - Why the ports do not change
   * - default, 2 (all)
     - regression, ``gain2_sum`` (regression.sv line 360)
     - Bit 5 of ``h2_y1_low_25`` inverted in ``{h2_y1_high_25, 9'b0} +
       {8'b0, h2_y1_low_25} + 2^23``.
     - Equivalent. The other two terms are 0 in bits 8 to 0, so bit 5 of the
       sum is bit 5 of ``h2_y1_low_25`` and no carry enters or leaves it.
       Bits 34 to 24, which give t2, never change. The reference model with
       this change gives no different coefficient on any stored image and set.
   * - default, 95 (control)
     - statistics, ``st_li_parity`` (statistics.sv line 77)
     - The load condition ``ln_sol`` inverted, so the parity is taken one
       clock after the other line fields.
     - The regression takes the line fields at ``st_sol``, 14 clocks after
       ``ln_sol``. Line starts are at least 24 clocks apart in the supported
       geometry (8 pixels and 16 clocks of blanking, flush lines at P), so
       the parity is in place. Closer starts need a line cut short, and the
       pixel values of that frame are not specified.
   * - default, 105 (control)
     - line_store, ``fetch_first`` in ``read_slot`` (line_store.sv line 39)
     - Inverted, so the line memories read word w + 1 in every clock except
       the word-0 fetch, which comes one clock later.
     - The extra reads in phases 2 and 0 are of the word that phase 1 has
       just read, and it is written only two clocks later, so the data at
       every clock that uses it is the same. Word 0 still arrives at least 12
       clocks before column 0 of the next line. A read never meets a write at
       its address (w + 1 against w). Only the read port's activity grows.
   * - seed 2, 5 (all)
     - line_timing, ``row_src_next`` (line_timing.sv line 210)
     - The constant 1 (R - i of the centre row) becomes 0 in ``source >
       count_next``, so in the first line of a frame the centre window row
       comes from LS0 instead of the input.
     - Only line s = 0 has ``count_next`` = 0. It produces no coefficient row
       (c = -1) and no output row, the pixels passed to the reconstruction
       come from window row -1, and the statistics keep nothing from one line
       to the next.
   * - seed 2, 11 (all)
     - parameter_transfer, ``acknowledge_toggle`` (parameter_transfer.sv line
       59)
     - The asynchronous reset removed.
     - The branch that clears the toggle while ``register_alive`` is low acts
       at the first ``pix_clk`` edge of the reset, because the pixel reset
       clears that synchronizer at once, and the specification requires the
       clocks to run through a reset of at least 13 pixel clocks. Until that
       edge ``set_ready`` is 0 anyway. The register domain can see the late
       clear only as BUSY moving by one register clock during the pixel
       reset, and the interface gives no clock for that (Where requests
       meet).
   * - seed 2, 12 (all)
     - reset_sync ``u_pixel_reset``, ``first`` (reset_sync.sv line 12)
     - Stuck at 1, so the pixel reset releases at the first ``pix_clk`` edge
       after ``pix_rst_n`` rises instead of the second.
     - After a pixel reset nothing runs until the forced transfer arrives,
       at least two register clocks and three pixel clocks after the release.
       The interface bounds the first sof that is taken only from above (32
       pixel clocks), so a release one clock earlier is not seen. What is
       lost is the synchronizer's metastability margin, which no simulation
       shows.
   * - seed 2, 14 (all)
     - CS4 wrapper, capture clock gate (clock_gate.sv line 9)
     - Test enable inverted, so with ``scan_en`` at 0 the capture register of
       CS4 is clocked in every clock, not only in the clock after a read.
     - The register still takes the read data at the edge after each read,
       so the data two clocks after a read is unchanged. The coefficient
       store uses CS4's data only through the macro selects delayed by two
       clocks, in lines that read, and an average from any other clock never
       reaches a valid output pixel.
   * - seed 2, 26 (all)
     - line_store, window row +1 select (line_store.sv line 132)
     - Bit 2 of ``source[2]`` inverted in the comparison with 2, so window row
       +1 takes the input where it should take LS1.
     - Row +1 has source 2 only in the second flush line (s = H + 1). That
       line has no coefficient row, its output row H - 1 takes row c - 1 in
       place of the regression's row c, and the reconstruction pixels come
       from row -1, so the wrong row feeds only statistics that are not used.
   * - seed 2, 92 (control)
     - line_store, ``read_slot`` (line_store.sv line 36)
     - ``phase[1]`` stuck at 1 in ``phase[1] & ln_valid``, so the line
       memories read word w + 1 in every clock of a line.
     - As for default number 105: the extra reads are of the word that phase
       1 has just read and that is written two clocks later, and at column 0
       the extra read is of word 0, which the word-0 fetch has already read.
       Only the read port's activity grows.

The second draw misses the all-modules bar by one, with five survivors that
no test at the ports can catch, so no bench change can raise it while the RTL
is frozen. Two survivors point at limits of the method rather than of the
bench. Seed 2 number 12 reduces the pixel reset synchronizer to one flop,
which only review or a structural check can find. Default number 2 is
equivalent, but the check gave up on its proof.

The default draw's mutant 108 inverts bit 10 of line 0's column count. It
is caught by the frames of ``+test=period`` whose first line has a gap,
since the count now ends a line only on valid pixels.

The coverage check on the same RTL and bench (run rel18a) reached 99.20% of
lines (742 of 748) and 98.17% of branches (215 of 219). The branches not
reached are the period clamp above 4095 clocks and the one-pixel line in
line_timing, and the two clamps of b in the regression.

Checks outside the bench
------------------------

The following checks need a clock tree or a layout.

* SRAM capture order. At ss, tt and ff, the clock of every SRAM wrapper's
  capture register must arrive at least 0.2 ns before the macro's ``clk1``
  (Chiayi-DE detail enhancer: specification, Memories). Timing analysis
  cannot show a miss, because the macro's Liberty view has no arc from that
  edge, so ``scripts/capture_order.tcl`` compares the two arrivals. ``make
  signoff`` runs it on the final database with each corner's extracted
  parasitics, and a corner without them fails as not measured. The flow
  runs the same comparison at ss and ff on estimates after the clock tree
  and at global route. ``make capture-order-bad`` sees it fail on a capture
  register delayed by four clock delay cells and on a missing typical SPEF.
* Scan flush through every chain of the layout netlist (below).
* Clock skew and insertion at the port registers, the units and the SRAM
  pins (below).
* A four-state simulation after reset, in which no control output is
  unknown, on the RTL and on the layout netlist (below).

Scan flush
----------

``scripts/scan_flush.sh NETLIST CHAINS_FILE OUT_DIR`` shifts a pseudo-random
sequence through every scan chain of a gate-level netlist of ``chiayi_de`` and
compares what comes out with what went in. It takes the chain list that the
flow writes with the chains (``reports/scan_chains.txt``), which must come
from the same run as the netlist. It is meant for ``build/chiayi_de/final.v``.

The testbench ``scripts/scan_flush_tb.sv`` runs in Icarus on the kit's cell
models, compiled with ``FUNCTIONAL`` and ``UNIT_DELAY=#1``, and on a stub of
the SRAM macro whose outputs are unknown. ``USE_POWER_PINS`` is added when the
netlist has power pins. The unit delay gives every flop 1 ns from clock to Q,
while clock buffers, delay cells and clock gates switch in zero time. Without
it, flops behind a longer branch of the clock tree take the new value of their
neighbour, and four of the eight chains of a global-route netlist lost between
1 and 21 bits.

The block is held in shift mode for the whole run:

============================ =================================================
Signal                       Value
============================ =================================================
``scan_en``                  1 (also the test enable of the clock gates)
``scan_mode``                1 (bypasses the reset synchronizers)
``pix_rst_n``, ``reg_rst_n`` 1 (inactive)
``pix_clk``, ``reg_clk``     40 ns period, one clock at a time
``scan_in[i]``               sequence of chain i, changed 15 ns before the
                             rising edge
other inputs                 0
============================ =================================================

The pixel chains shift first with ``reg_clk`` stopped, then chain 7 with
``pix_clk`` stopped, so a flop on the wrong clock breaks its chain. Each chain
gets its own xorshift sequence, 100 bits longer than the longest chain on its
clock. ``scan_out`` is sampled just before the inputs change, so a chain of N
flops repeats its input exactly N clocks later, also when falling-edge flops
lead the chain.

A chain passes when every bit from bit N on is 0 or 1 and equals the bit sent
N clocks earlier. The first flop in the list must also repeat ``scan_in`` one
clock later, and the last flop must equal ``scan_out``, which shows that the
list belongs to the netlist. A failing chain is reported with the delay at
which its output does follow its input, or with the first mismatch if there
is none. The run ends with one line per chain and a verdict:

.. code-block:: text

   chain 3 pix_clk expected 739 measured 739 PASS
   chain 3 pix_clk expected 739 measured 737 FAIL
   chain 0 pix_clk expected 739 first mismatch at bit 740 (sent 1, got x) FAIL
   SCAN FLUSH PASS

The script exits non-zero with ``SCAN FLUSH FAIL`` on any of the following:

* a missing netlist or chain list, a line of the list that does not parse, or
  a chain from 0 to 7 that is not listed
* a first or last flop of the list that is not a scan flop of the netlist
* a ``scan_out`` bit with more than one driver in the netlist
* a compile error, a simulator crash or an early end of the simulation
* a time-out (600 s to compile and 900 s to simulate, changed with
  ``SCAN_FLUSH_COMPILE_LIMIT`` and ``SCAN_FLUSH_RUN_LIMIT``)
* any chain that does not pass

On the 70,000-cell global-route netlist a run takes about 75 s on one thread
(13 s to compile, 60 s to simulate). ``tests/scan_flush/broken_chain.sh``
swaps the scan inputs of the 10th and 12th flops of chain 3 in a copy of the
netlist. Two flops then form a loop of their own, and the check must fail on
chain 3 alone, two flops short, and pass on the untouched netlist. Both runs
go in parallel and take about 80 s.

The check is a shift test only. It does not cover capture, ATPG patterns or
fault coverage, and it has no timing, so hold on the shift paths is left to
timing analysis. The SRAM macros and the functional paths into the D pins are
not exercised, and the clock gates are tested only with their test enable
high.

The first netlists written from the layout failed on every chain, because
each ``scan_out`` bit had two drivers. Synthesis drives the bit from a tie cell
through a buffer, and the stitching moved the port to its chain but left that
net with its old name ``scan_out[i]``, which ``write_verilog`` then joined to
the port. The stitching now removes the tie cell and buffer. The netlist of
the final database (run route_final) passed on every chain without an edit.

Four-state simulation
---------------------

``tests/four_state/four_state_tb.sv`` runs the top in Icarus with the kit's
cell models (``FUNCTIONAL``, ``UNIT_DELAY=#1``) and a run-time copy of the
kit's SRAM model, which declares its array before use. Both resets are held
for 200 ns from time zero with both clocks running and every input at 0.
``scan_en``, ``scan_mode`` and ``scan_in`` are tied to 0, which is the
functional mode and also what the sign-off holds them at on a netlist. The
pixel outputs and ``cfg_ack`` are checked on 12 pixel clocks in reset, and
every control output on the 400 pixel clocks after the release, 412 checks
in all. A check fails when the XOR of its group is unknown.

=============== ============================== ============================================= ==============================
Design          Sources                        Command                                       Failing example
=============== ============================== ============================================= ==============================
RTL             ``rtl/``, sky130 wrappers      ``make four-state``                           ``tests/four_state/lost_reset.sh``
Layout netlist  ``build/chiayi_de/final.v``    ``make four-state-netlist [NETLIST=...]``     ``make four-state-netlist-bad``
=============== ============================== ============================================= ==============================

The netlist run (``scripts/four_state.sh --netlist NETLIST OUT_DIR``) writes
into ``build/four_state_netlist/`` under the netlist's name. It fails with
``FOUR-STATE FAIL`` when the netlist is missing, has no module
``chiayi_de`` or not seven SRAM instances, on a compile error, a simulator
crash, an early end or a time-out (600 s each for compile and run, changed
with ``FOUR_STATE_COMPILE_LIMIT`` and ``FOUR_STATE_RUN_LIMIT``), and on any
unknown control output. ``USE_POWER_PINS`` is added when the netlist has
power pins. The final netlist has none, and holds no tap or fill cells,
because the flow writes it without physical-only cells. Its 3,035 antenna
diodes have models without outputs.

On a netlist each ``scan_out`` bit is driven by the last flop of its chain, a
datapath or held-set flop without reset, so in functional mode it is
unknown until data reaches that flop. The netlist run counts and prints it
but does not judge it. The RTL run still checks ``scan_out``, which the RTL
ties to 0.

``tests/four_state/lost_reset_netlist.sh`` ties ``RESET_B`` to 1 on chosen
reset flops of a copy of the netlist. The synchronizer case takes both flops
of the pixel reset synchronizer, and the marker case the 45 flops of the
output valid delay line, the netlist form of the RTL example. The untouched
netlist and both copies run in parallel, and the script passes only if the
first passes and both copies fail. Results on the netlist of run route_final
(run four_state_netlist):

======================================= ======= =======
Netlist                                 Checks  Unknown
======================================= ======= =======
as written by the flow                  412     0
pixel reset synchronizer, both flops    412     412
output valid delay line, 45 flops       412     41
one synchronizer flop (first or second) 412     0
======================================= ======= =======

The last row is a limit of the check. A flop whose D input is known while
the reset is held takes a known value from the running clocks, so a lost
reset on it leaves no unknown behind. The check sees a lost reset only where
the unknown survives the reset, as in a delay line longer than the reset or
a domain that is never reset. It also runs without traffic and without
timing.

Clock skew and insertion
------------------------

``scripts/clock_report.tcl`` measures the clock trees of a database
(``make clock-report TREE_ODB=...``, with ``SPEF_SLOW``, ``SPEF_FAST`` and
``SPEF_TYPICAL`` for extracted parasitics, all three or none). It loads the
slow, fast and typical corners, the last only in this script, with a
typical copy of the SRAM view made as the flow makes the others. At each
corner the timer gives the arrival of the rising source edge at every
register and SRAM clock pin, with propagated clocks and the functional
constraints. We take the midpoint of the early and
late arrival, so the 5% derates drop out as they do in the port budgets.
Without SPEF files the parasitics are estimated from global routing, or from
placement when the database has no routes, and the report names the source.

Each group gets one line per corner with its count, the minimum, mean and
maximum arrival, and the spread.

===================== =========================================================
Group                 Clock pins
===================== =========================================================
pix_clk, reg_clk      every register of the clock, macros excluded
clock and unit        the same, split by the first level of the instance name
pixel input           the first register after each ``pix_in_*`` input
pixel output          the last register before each ``pix_out_*`` output
register port         the first register after each ``cfg_*`` input and the
                      last register before ``cfg_ack`` and ``cfg_rdata``
sram clk0, sram clk1  the macros' write and read clocks, together and per macro
sram capture          the read data capture registers, together and per macro
===================== =========================================================

A second table gives the worst register clock pin slew of each clock at each
corner. The check fails when a group has no pins, when a clock pin has no
propagated clock, when an input file is missing or SPEF is given for some
corners only, when the timer returns no slew, and when a figure exceeds the
limits in the specification (Clock trees): the spreads of the port groups
and of all ``pix_clk`` registers at ss and ff, the latest ``pix_clk``
register at ss, and the register clock pin slew at tt.
``tests/clock_report/bad_skew.sh`` damages a copy of a tree in three ways
(four clock delay cells ahead of the ``cfg_ack`` register, an open clock pin
on the ``pix_out_valid`` register, and a clkbuf_1 in place of the leaf buffer
over ``cfg_ack``) and gives the script a missing SPEF file and SPEF for two
corners only. The check failed on all five (register port spread 3.49 ns at
ss, reg_clk slew 0.639 ns at tt on 12 pins), and passed the register port and
``reg_clk`` slew on the untouched tree.

On the final database of run route_final with all three SPEF files, the
report fails as the sign-off did: 303.2 ps at tt on 167 of 5,285 ``pix_clk``
pins (sign-off: 303.27 ps on 168 of 5,411, with its own extraction; with the
sign-off's typical SPEF the report gives 168), and a ``pix_clk`` spread of
1.313 ns at ss (sign-off clock_skew_ns 1.3137) and 0.478 ns at ff.

On the final database of run closure2 with all three SPEF files the report
passes: 121.7 ps at tt at the worst ``pix_clk`` pin, a ``pix_clk`` spread of
0.580 ns at ss and 0.221 ns at ff, and the latest register at 5.28 ns at ss
(sign-off: clock_slew_ps 121.7, port skew 0.275 ns).

Figures on the final database with extracted parasitics (run route_final), in
ns, ss and ff:

==================== =============== =============== ==========
Group                ss, min to max  ff, min to max  spread ss
==================== =============== =============== ==========
pix_clk registers    3.60 to 4.91    1.36 to 1.84    1.31
pixel input          4.47 to 4.79    1.69 to 1.80    0.31
pixel output         4.71 to 4.78    1.74 to 1.78    0.07
register port        1.25 to 1.32    0.48 to 0.51    0.07
SRAM clk0            4.55 to 5.36    1.73 to 2.02    0.81
SRAM clk1            5.98 to 6.62    2.23 to 2.48    0.65
==================== =============== =============== ==========

The pixel port registers sit in the ungated tree of the control unit and the
line store and arrive 0.3 to 0.6 ns after the mean of all pix_clk registers at
ss, because the regression's gated tree, with a third of the registers, is
early.

Acceptance of the hand-off views
--------------------------------

``make accept`` (``scripts/accept.sh VIEWS OUT_DIR``) reads only the hand-off
views and treats the block as the top will (run accept). A one-instance top
is timed in OpenSTA with the block's Liberty model of each corner, in a
session of its own per corner, with the budgets set from outside (periods,
uncertainty, pixel input 5.0 ns, pixel output 5.7 ns, register port 20 ns
each way, buf_2 drivers and 10 fF loads) and propagated clocks. The LEF's
size must equal the frozen outline, every pin must lie on its stated edge
and layer, the pin-order file must equal the LEF, and every signal pin that
has a cell on its net must carry antenna areas. ``make accept-bad``
(``tests/accept/bad_views.sh``) moves ``pix_out_valid`` to the west edge of a
copied LEF, slows its clock-to-output by 5 ns in a copied ss model and
shortens the setup of ``pix_in_valid`` by 0.1 ns in a copied tt model, and
the check must fail on all three.

The same run holds each model to the layout. ``flow/top_timing.tcl`` times
the one-instance top once with the model and once with the hand-off netlist
and the SPEF of the corner, under the sign-off's derates and the functional
mode, and ``scripts/model_check.py`` compares the setup and hold slack of
every port and edge. A model that gives any port more slack than the layout
by more than 2 ps, or lacks a path that the layout has, fails the run. It
prints for each group how far the model lies below the layout, which is its
pessimism. The damaged tt model fails it on pixel input setup, and the
damaged ss model on pixel output hold, since the earliest clock-to-output arc
moves with the latest.

Chiayi-DE design review
=======================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported the faults they could show. A second review of the
plan gave four more cases (SR-1 to SR-4). The table keeps each failing case,
its severity, what was changed, and the test or run that now covers it. Bench
runs are named by their plusargs (Chiayi-DE verification).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DR-1
     - high
     - Gains and regularization written 160 ns apart in mid-frame. One
       request toggle per write cancels in pairs, or later writes stay in
       staging for good, and readback shows values the datapath never uses.
     - Writes go to staging. An update write commits all of staging and
       requests one transfer. An update during a transfer is kept pending and
       issued when the acknowledge returns. STATUS shows BUSY and PENDING. The
       interface states in which frame an update lands.
     - test=registers
   * - DR-2
     - high
     - After two applied writes both toggles read 0, so a reset of one domain
       leaves the domains disagreeing, and a register reset during a pending
       transfer lets the pixel side copy registers that are being cleared.
     - Either reset clears both ends of the transfer. The held set has no
       reset. The end of any reset forces one transfer.
     - test=pixel_reset, test=register_reset, test=reset_sweep
   * - DR-3
     - medium
     - At the minimum geometry the next sof arrives before the last pixels of
       the previous frame reach the bypass select once D exceeds 44.
     - The parameter set travels with the frame's lines and each unit takes it
       at the line's first pixel.
     - test=borders
   * - DR-4
     - medium
     - At radius 1 the latency of 3 line times + D cannot hold.
     - L = (R + 1) P + D with R + 1 flush lines. The bench checks the exact L.
     - test=workload
   * - DR-5
     - medium
     - Line periods that alternate give a latency spread and no single flush
       period.
     - One line period throughout a frame is part of the supported geometry.
       The specification states what a change does.
     - test=period
   * - DR-6
     - medium
     - An image and its negative give the same gains, so they cannot carry
       edge polarity. A flat patch makes the projection divide by zero, and a
       true divider costs about 5,000 cells.
     - Polarity comes from the medium detail at the output pixel. The
       projection uses a table reciprocal of g.g. G = 0 removes nothing.
     - test=images, model tests
   * - DR-7
     - medium
     - The sky130 model drives X after every rising edge while the IHP macro
       holds its data, so logic that uses a word one clock late passes on one
       kit only.
     - The wrapper's read register is clocked only in the clock after a read,
       so both kits hold the word until the next read.
     - every run, gate-level simulation of the synthesized and layout
       netlists from random starts, the IHP netlist run
   * - DR-8
     - medium
     - A check of 46% against the placed design reads 48% or more, since taps
       and scan come later.
     - 46% is defined as synthesized standard cells plus macros over the core,
       and our floorplan script measures exactly that.
     - check_floorplan in CI and on the final database, seen to fail on a
       wrong core size
   * - DR-9
     - low
     - A regularization of 0 gives det = 0 on a flat patch, and the units of
       the register are not stated.
     - The register is in the units of the scaled covariances. A write of 0 is
       stored as 1.
     - test=images, test=registers, model tests
   * - DR-10
     - low
     - No unit held the delay that brings I1 and I2 of the output pixel level
       with the averaged coefficients.
     - The reconstruction holds it.
     - test=workload
   * - DR-11
     - low
     - Word 0 of a line must be read before the first pixel's valid is seen.
     - Word 0 is read during the blanking before the line.
     - test=workload, test=borders (latency on the first line of each frame)
   * - DR-12
     - not changed
     - The locked ceiling of 74,000 cells lets a netlist of three times the
       planned size pass.
     - None. The ceiling allows for synthesis settings. The radius is chosen
       nearest 37,000 cells and the README reports the count against 37,000.
     - README target table

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - SR-1
     - high
     - A pending or forced transfer copies staging registers that software
       has only half rewritten, so a mixed set goes live.
     - A committed set is loaded from staging by the update write alone. Every
       transfer, pending and forced ones too, loads the held set from it.
     - test=registers, test=pixel_reset
   * - SR-2
     - high
     - The SRAM capture register samples at the edge after which the macro
       changes its output, and no Liberty arc shows it, so a late capture
       clock loses the data with a positive hold slack.
     - The capture clock must arrive at least 0.2 ns before the macro's read
       clock at every corner, checked by our own script on the routed design.
     - capture_order at the clock tree and global route (seen to fail with
       clk1 on the tree), and on the final database at ss, tt and ff with
       extracted parasitics in run rel18a (``make capture-order-bad``)
   * - SR-3
     - medium
     - A register reset alone changes the live pixel-domain parameters at an
       arbitrary point in mid-frame.
     - The register reset reaches the pixel domain through an ordinary
       synchronizer and clears only the transfer. The frame keeps its set.
     - test=register_reset
   * - SR-4
     - medium
     - After a pixel reset, a sof soon after the release either uses the
       reset values or waits a frame, depending on which sentence is read.
     - The pixel domain ignores sof until the forced transfer has arrived,
       at most 32 pixel clocks after the later release, and then starts with
       the transferred set.
     - test=pixel_reset

Layout review
-------------

The routed database of run route_final and its sign-off were read against the
plan (R-1 to R-10), and so were those of run closure (R-11), run closure2
and the global route of run closure3 (R-12). R-13 to R-16 come from a clean
build of release 1.2 in a fresh clone, and from the hand-off models timed as
the top uses them. Each finding is fixed in the flow stage where it arises.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - R-1
     - high
     - Slew and capacitance were repaired once, after global placement, with
       placement estimates. The routed loads first appeared at sign-off
       (1,432 slew misses at ss), and the ECO round had to reroute 1,700
       nets.
     - Repair after the clock tree and at global route with the router's
       parasitics, both with a 20% margin, and in the ECO stage with the
       extracted parasitics and a 10% margin. Each stage reports its misses.
       Repair keeps off clkbuf_1, clkbuf_2 and buf_1.
     - STAGE.electrical.rpt of runs closure and closure7; sign-off
       electrical of run closure7
   * - R-2
     - high
     - The scan enable and both resets had no planned buffer tree: 2.32 ns
       on the scan enable at ss, and 906 slew misses on antenna diodes along
       these nets.
     - Buffer trees built by script after global placement, groups of up
       to 24 loads within 150 um behind a buf_8, each level spanning three
       times as far. Placement's own buffers on the resets are removed
       first.
     - place_global.log (FLW-0110, FLW-0115) and electrical reports of run
       closure; sign-off electrical of run closure7
   * - R-3
     - high
     - The SRAM read outputs drove long wires, up to 91.8 fF against the
       macro's 27.6 fF, and the macro inputs saw up to 0.83 ns at tt.
     - The capture registers are fixed against their ``dout1`` pins before
       global placement, and every other macro input but the clocks gets a
       buf_4 at its pin. Each stage records the worst slew at the macro
       inputs.
     - STAGE.electrical.rpt (worst SRAM input slew) of runs closure and
       closure7; sign-off electrical of run closure7
   * - R-4
     - high
     - The ``pix_clk`` tree was unbalanced: the regression's gated tree
       early, the port registers late (0.581 ns from the mean at ss against
       0.5), registers on branch nets (303 ps at tt against 150 ps), and a
       spread of 1.31 ns at ss.
     - Leaf buffers for registers on branch nets, slow upper nets split,
       every leaf delayed to the 95th (since run closure6 the 99th) percentile
       of the arrivals at ss, and
       macro clock pins in clusters of their own. The specification sets a
       global target of 0.8 ns at ss and 0.35 ns at ff from the setup budget,
       and our clock report holds it and the tt clock pin slew.
     - clock report and capture order of runs closure and closure7;
       sign-off clocks of run closure7
   * - R-5
     - medium
     - The 0.75 ns maximum transition had no derivation.
     - The specification derives the data, clock and macro pin limits
       (Electrical limits). None is relaxed.
     - specification
   * - R-6
     - medium
     - The surviving mutants were not recorded.
     - Each survivor of the default draw and of the draw of seed 2 is listed
       with its change and the reason that it changes nothing at the ports.
       The draw of seed 2 misses the bar by one mutant, and is listed.
     - verification (Mutants)
   * - R-7
     - medium
     - Antenna repair closed on the last round that detailed routing
       allowed (49, 3, 1, 0 nets).
     - The long nets behind most violations now have buffer trees, and
       detailed routing allows five rounds.
     - route_detail.log of runs closure and closure7 (54, 3, 0 nets)
   * - R-8
     - low
     - The south-west quarter of the core is empty while the regression and
       reconstruction are dense.
     - None. The specification's floorplan section gives the reason:
       radius 1 drops LS2 and LS3, and moving CS2 and CS3 west would
       lengthen the coefficient paths by about 1.5 mm. Global routing uses
       at most 21% of any layer.
     - specification (Floorplan)
   * - R-9
     - low
     - The four-state reset simulation ran on the RTL only.
     - It runs on the layout netlist with the kit's cell models too, in
       ``make signoff``, and fails on a netlist with lost resets.
     - four_state_netlist
   * - R-10
     - low
     - A sof inside a frame. The specification said that rows already started
       are completed and no later row is output. The block cuts the row of
       the line running at the sof (3 pixels for a sof 3 clocks after the
       line's first pixel, ended by eol), outputs the row of every line that
       started before the sof, and gives eof when the sof falls in the last
       flush line. With fewer than 16 clocks from the end of the old frame's
       last line to the sof, the old frame's last row and rows 0 to 2 of the
       new frame can differ from the model.
     - None in the RTL, which is frozen, and the case is outside the
       supported geometry. The specification now states the behaviour as
       built and which values are not specified.
     - test=period (eleven sof cases); tests/sof_inside/broken_cut.sh, seen
       to fail on two broken copies
   * - R-11
     - high
     - Run closure left three sign-off items open. Hold at tt missed by
       0.025 ns on the CS4 read address, since the flow repaired ss and ff
       only. Clock pins saw 166 ps at tt behind leaves of 30 registers. Two
       long nets of the tree builder's delay chains, which our split passed
       over for their few loads, and one wire that the ECO's slew repair
       sized for no wire reached 0.96 and 1.42 ns at ss.
     - Hold and setup repaired with ss, tt and ff loaded from the tree on;
       clkbuf_16 repeaters on clock wires longer than 500 um; read clock
       delay cells laid from the capture gate to ``clk1``; leaf clusters of
       20 within 120 um; the ECO's slew repair on placement estimates.
     - runs clock_wires, closure2 and closure7
   * - R-12
     - high
     - Run closure2 failed electrical on the LS0 write clock (1.32 ns at ss),
       routed 2 mm round the macro from the 10 um strip between LS0 and the
       die edge. With a channel there, balancing delayed branch drivers
       together with the leaves below them (spread 1.015 ns at ss), and the
       global router sent CS4 ``dout1[16]`` 738 um round (0.13 pF against
       27.6 fF) because other nets took the pin's one track across the
       macro edge.
     - Narrow gaps of 70 um, which leave a 30 um channel west of LS0; early
       registers on a branch net delayed behind a leaf buffer of their own;
       travel along the gcell row at each macro edge closed over its pins
       before global routing.
     - runs floorplan_channel, closure3, closure4 and closure7
   * - R-13
     - high
     - Two clean builds of one commit at eight threads gave different
       layouts: a fresh clone of release 1.2 reached +0.370 ns at sign-off
       against +0.511 ns for run closure7, the released views could not be
       rebuilt, and the recorded figures did not repeat. Synthesis gave the
       same cell count but another netlist, since splitnets adds its wires in
       the order of their memory addresses.
     - ``sort`` after each ``splitnets`` in synthesis. Placement from one
       floorplan was found to repeat exactly at eight threads, with and
       without address randomization. ``make compare-builds`` compares two
       builds stage by stage.
     - runs repeatability and rel13a/rel13b
   * - R-14
     - high
     - The timing models were more optimistic than the layout's flat timing
       in every port group, up to 466 ps for pixel input setup and 2.1 ns
       for pixel output hold at ss, because ``write_timing_model`` sets the
       derates aside and gives each clocked output its latest table only.
     - Each model is timed in a one-instance top against the layout netlist
       and its SPEF, and its arcs are moved by the optimism found, with a
       second, earliest clock-to-output arc. ``make accept`` repeats the
       comparison with a 2 ps tolerance.
     - runs model_bound; make accept-bad
   * - R-15
     - medium
     - The README said that one clean ``make signoff`` gave SIGNOFF PASS,
       but run closure7 had views copied into its clone and its commit
       moved before its sign-off step.
     - A release's figures come from a clean ``make signoff`` of the release
       commit with nothing added to the clone, and the README names that
       commit and run.
     - runs rel13a/rel13b and the release run
   * - R-16
     - low
     - Nineteen rows of the run table named ``uncommitted`` for a commit, so
       those trials could not be repeated.
     - Each row names the commit that its trial started from, and its run
       record gives the change it ran with.
     - runs.csv

ECO 1 review
------------

The plan of ECO 1 (Chiayi-DE ECO 1: programmable output range) was reviewed
before its RTL was written by a reviewer who had no part in it and was given
only the requirements, the specification with the new register and the
plan. The cases worked through were an update in mid-frame, each reset and
both together during a transfer, LOW above and equal to HIGH, read-back and
software written for release 1.3, the timing and hold of the new cells on
the routed database, and the plan's own counts. An update in mid-frame, one
range per frame at the minimum geometry, the reset values, bypass and the
crossing bound worked without a fault. The plan was fixed for each finding
below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - E-1
     - high
     - Range 64 to 940 on the nominal raster. If the 0 that ``pix_out_data``
       shows while ``pix_out_valid`` is low came through the stage-44
       register, the clip would raise it to 64 in the 160 blanking clocks of
       every line and in lines 0 and 1 (100 at LOW = 900, HIGH = 100).
     - None in the logic. The top level gates the output register with the
       output valid register after both, and in the layout netlist each
       ``pix_out_data[i]`` comes from ``u_reconstruct.out_data[i]`` through
       a nand2 with ``u_control.pix_out_valid`` and an inverter. The clip
       ahead of the output register does not reach it. The plan states this
       and adds the bench case.
     - test=output_range, blanking under a range at 64 to 940 and at LOW
       above HIGH, on the patched RTL and the ECO netlist (planned);
       equivalence of the ECO netlist with the patched RTL
   * - E-2
     - medium
     - The rule "nearest leaf with room" admits a CS4 capture leaf, whose gate
       passes an edge only in the clock after a read, at least 16 clocks
       before the coefficient store copy loads. The 20 new copy flops then
       keep LOW = HIGH = 0 after a pixel reset, and every pixel that is not
       bypassed is 0.
     - Each new flop goes on a leaf below the clock gate that clocks the
       registers it joins, taken from the patched netlist and matched by name
       in the base database, never on an SRAM capture gate. Every register
       joined is on an ungated tree. A new ``pix_clk`` leaf buffer gets the
       balancing delay cells and is counted (up to 4 clkbuf_16 and 8 delay
       cells).
     - clock report and sign-off clocks on the ECO database; equivalence;
       test=output_range on the ECO netlist after a pixel reset and after a
       bypass frame (planned)
   * - E-3
     - medium
     - In the layout netlist of release 1.2 the read data bits 18, 22, 24, 25
       and 30 share one flop, ``u_control.cfg_rdata[18]``. ORing the range
       into it reads OUTPUT_RANGE as 0x43FF0000 after a reset and as
       0x43EC0040 after a write of 0x03AC0040.
     - The ECO takes changed and new registers from the resynthesized patched
       netlist by name, creates those that the base lacks (bits 16, 17, 19 to
       25 and 30 expected, 22, 24 and 25 among them) and reconnects each
       ``cfg_rdata`` buffer to its driver in the patched netlist. Both
       netlists are read first. Recount 150 flops and 249 other cells.
     - equivalence of the ECO netlist with the patched RTL; test=registers,
       each LOW and HIGH bit written alone and read back, then ID (planned)
   * - E-4
     - medium
     - A top that ties ``cfg_wdata[31:16]`` low, as release 1.3 allowed,
       stores HIGH = 0. Writing 0x03AC0040 reads back 0x00000040, and after
       the update every pixel that is not bypassed is 0.
     - Encoding kept. The interface and the plan state that from release 1.4
       the top must connect ``cfg_wdata[25:16]`` and ``cfg_rdata[25:16]``.
       The plan gives the top a read-back check for the integration notes
       (0x03AC0040 and 0x005303BF written and read back, then 0x03FF0000).
     - acceptance of the release 1.4 views with gate areas and arcs on
       ``cfg_wdata[25:16]`` and arcs on read data bits 16, 17, 19, 20, 21
       and 23; test=registers, top read-back check (planned)
   * - E-5
     - medium
     - Software for release 1.3 writes to 0x18 as an unmapped address. All
       ones reads back 0x03FF03FF and the next update commits LOW = HIGH =
       1023, so every pixel that is not bypassed is 1023. All zeros gives 0.
     - Encoding kept, since the fields and resets are required. The interface
       and the plan state that 0x18 is mapped from release 1.4 and what such
       writes do, and the interface reserves every unlisted address. The
       bench's unmapped list drops 0x18.
     - test=registers, the release 1.3 register sequence run unchanged on
       the patched RTL, with the outcome stated in the interface (planned)
   * - E-6
     - medium
     - With ``reg_clk`` edges at t + 10, 50 and 90 ns, a write at t + 10
       allows the update at t + 90 at the earliest, so "a write and an update
       in the first ``reg_clk``" cannot be built. An update on the edge that
       issues the forced transfer had no stated outcome, and both resets
       together were not tested.
     - From the RTL, the forced transfer is issued at the third ``reg_clk``
       edge after the later synchronized release. An update before or on
       that edge is carried by it, in one transfer with PENDING clear, and a
       later one is pending. The interface states this (Where requests meet,
       Resets). The cases use single accesses and take their frames from the
       update rule, and both resets together are added.
     - test=register_reset, test=pixel_reset with the update swept over six
       edges, test=reset_sweep with each reset alone and both together
       (planned)
   * - E-7
     - low
     - The plan held the new port registers to the group's spread of 1.0 ns.
       Six read data flops on a new leaf at +0.7 ns from the mean pass that
       rule but fail the 0.5 ns that sign-off holds each port register to, by
       0.2 ns.
     - Every new ``reg_clk`` flop is a port register and goes on an existing
       register port leaf, held within 0.5 ns of the mean arrival. No
       ``reg_clk`` leaf buffer is added, and a slow leaf has its driver
       resized by the ECO stage.
     - clock report and sign-off clocks on the ECO database (planned)
   * - E-8
     - low
     - The plan had no step to place and route the change. The 10
       ``cfg_wdata[25:16]`` nets, the 10 nets cut at stage 44, the new clock,
       reset and scan enable loads and the spliced scan links stay unrouted,
       so extraction sees open nets and LVS fails.
     - The layout sequence places the new cells in free rows near their loads
       with every existing cell fixed, routes only new and touched nets by
       incremental global and detailed routing, extracts, runs the ECO
       stage's hold and electrical repair, checks DRC and antennas, then adds
       fill and writes the views. The chain list is written again.
     - the ECO's sign-off, with its frozen check against the base database,
       DRC, LVS and antennas, and the scan flush of every chain (planned)
   * - E-9
     - low
     - "The frozen RTL commit is renewed with the patch" contradicts the rule
       that the frozen RTL stays. With ``rtl/`` patched, make rebuilds the
       base from the patched RTL, and the ECO script finds the clip and the
       53-bit copies already there.
     - The sentence is removed. Commit 2c1e283 stays the RTL freeze of the
       base. The ECO's RTL, model and test changes are a patch in ``eco/``
       that make applies to a copy, and the specification (RTL freeze) says
       so.
     - ``make signoff`` from a clean checkout, with the base built from
       ``rtl/``, the patch applied to a copy and equivalence of the base
       netlist with the frozen RTL (planned)
   * - E-10
     - medium
     - Found in the first trial of the logic stage, after the review. With
       the fixes of E-2 and E-7 the 70 new ``reg_clk`` flops went on the
       existing register port leaves, which left one leaf with 20 flops and
       others with new flops up to 283 um from their driver, and two reset
       leaves with 17 more loads each.
     - The new flops of each leaf get leaf drivers of their own, copies of
       the leaf's driver on the same input net, one for each group of up to
       12 flops within 60 um. The base leaves keep their load and arrival,
       and the new flops sit at the same depth of the tree (ECO plan,
       Layout). This replaces the fix of E-7 and the leaf buffers of E-2.
     - clock report and sign-off clocks on the ECO database, port registers
       within 0.5 ns of the mean arrival (planned)

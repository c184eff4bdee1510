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
       clk1 on the tree); the routed design is not built yet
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

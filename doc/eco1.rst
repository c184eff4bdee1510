Chiayi-DE ECO 1: programmable output range
==========================================

ECO 1 limits the enhanced luma to a range that software sets through the
register port. The next stage of the camera processor takes luma in a
programmable range (64 to 940 for limited-range video, for example), and the
detail boost must not overshoot it. We make the change as a functional ECO
on the routed database of release 1.3, and the result is release 1.4.

The RTL stays frozen as the specification gives it (RTL freeze), and the base
database is built from it as before. The ECO's RTL, reference model and test
changes are a patch in ``eco/``. Make applies the patch to a copy of the
sources, and the patched netlist and the ECO's bench runs come from that copy.

Function
--------

The reconstruction ends with

::

    out = min(max(p + ((uf + um - r + 32) >> 6), LOW), HIGH)

in place of the clip to 0 and 1023 (Chiayi-DE detail enhancer:
specification, Reconstruction). LOW and HIGH are 10-bit parameters with
reset values 0 and 1023, so a block whose range is never written gives the
output of release 1.3 bit for bit. The low limit is applied first:

* With LOW below HIGH every output pixel lies from LOW to HIGH, and a pixel
  that release 1.3 gives inside the range is unchanged.
* With LOW equal to HIGH every output pixel is LOW.
* With LOW above HIGH every output pixel is HIGH.

A bypassed frame passes its input unchanged, whatever the range, at the same
latency. Between output pixels ``pix_out_data`` stays 0 whatever the range.
The ports do not change.

Register
--------

Both fields sit in one new register, OUTPUT_RANGE, at byte address 0x18, the
next address after STATUS. One write sets the whole range, and the decode of
the other addresses is not touched.

====== ============ ===== ===== ==================================
Field  Register     Bits  Reset Meaning
====== ============ ===== ===== ==================================
LOW    OUTPUT_RANGE 9:0   0     lower limit of the output pixel
HIGH   OUTPUT_RANGE 25:16 1023  upper limit of the output pixel
====== ============ ===== ===== ==================================

* The other bits read 0, so the register reads 0x03FF0000 after a register
  reset.
* A read returns staging, as for the other RW parameter registers. A write
  changes staging only. A write of CONTROL with UPDATE = 1 commits the range
  with the rest of the set, by the update rule of the interface (Chiayi-DE
  interface, Parameter sets).
* Release 1.3 treats 0x18 as an unmapped address. A read there returns 0 and
  a write is acknowledged and ignored, so software written for release 1.4
  runs on release 1.3 with the full range. ID stays 0x43444531, and software
  can tell the two releases apart by reading OUTPUT_RANGE after a reset.

The fields and their reset values are required as they are, so the encoding
stays, and two consequences for the top are stated in the interface
(Registers) and in the integration notes of release 1.4:

* From release 1.4 the top must connect ``cfg_wdata[25:16]`` and
  ``cfg_rdata[25:16]`` to bits 25:16 of its bus. Release 1.3 does not read
  ``cfg_wdata[31:16]`` and drives read data bits 16, 17, 19, 20, 21 and 23 at
  0, so a top made for it may have tied the write data bits low or left the
  read data bits open. With ``cfg_wdata[25:16]`` tied low every write stores
  HIGH = 0. A write of
  0x03AC0040 then reads back 0x00000040, and after the next update every
  pixel of a frame that is not bypassed is 0.
* 0x18 is mapped from release 1.4, so software for release 1.3 that writes
  to it as an unmapped address changes the range. A write of all ones stores
  LOW = HIGH = 1023 (read back 0x03FF03FF) and a write of all zeros LOW =
  HIGH = 0. The next update commits it, and every pixel of a frame that is not
  bypassed is then 1023 or 0. The interface now reserves every unlisted
  address.

The integration notes of release 1.4 get a read-back check of the new pins,
which the top makes before its first update:

1. Write 0x03AC0040 to 0x18 and read it. The read must return 0x03AC0040.
2. Write 0x005303BF and read it. The read must return 0x005303BF.
3. Write 0x03FF0000, which puts the reset range back into staging.

The two values set every bit of both fields once to 0 and once to 1, so a
tied or open bit of ``cfg_wdata[25:16]`` or ``cfg_rdata[25:16]``, or of bits
9:0 of either, fails one of the reads.

Parameter set
-------------

The range becomes part of the parameter set and follows it through every
copy. Each copy grows by 20 bits:

=========================== ======= ============================ ========== ==== =====
Copy                        Clock   Loaded                       Reset      Bits Bits
                                                                            now  after
=========================== ======= ============================ ========== ==== =====
staging                     reg_clk write of the register        0, 1023    33   53
committed                   reg_clk update                       0, 1023    33   53
held                        reg_clk issue of a transfer          none       33   53
active                      pix_clk sof that takes the set, or   none       33   53
                                    an arrived set while no
                                    frame runs
statistics line copy        pix_clk first pixel of each line     0          33   53
regression line copy        pix_clk first pixel of each line     0          33   53
coefficient store line copy pix_clk first pixel of each line     0          17   37
=========================== ======= ============================ ========== ==== =====

* The reconstruction has no copy of its own. It reads the coefficient
  store's line copy, as it does for the gains and the bypass bit, and that
  copy switches when the frame's first line reaches the coefficient store.
  The statistics and regression do not use the range, but it must pass
  through their copies, because the set travels with the lines.
* The held set is what crosses from ``reg_clk`` to ``pix_clk``, and it grows
  from 33 to 53 bits. The new held bits are loaded by the same issue as the
  others, and the new active bits by the same load, so one transfer still
  carries the whole set and no frame can run on the range of one update and
  the gains of another. The functional constraints already bound every path
  from ``reg_clk`` to ``pix_clk`` to 10 ns, which covers the new bits.
* On a register reset the new staging and committed bits take 0 and 1023
  (flops with asynchronous reset for LOW and with asynchronous set for
  HIGH). The held and active bits have no reset, like the rest of their sets.
  The line copies are cleared by the pixel reset with the other line fields.
  Their reset value never reaches an output pixel, because every line loads
  them at its first pixel. The forced transfer after any reset carries the
  committed range with the rest of the set.
* An update performed during a reset, or after it up to and including the
  edge that issues the forced transfer, is carried by that transfer, and no
  second transfer follows. This is how the register port of release 1.3
  already behaves (Chiayi-DE interface, Where requests meet). The new bits
  follow it unchanged.

Clip in the reconstruction
--------------------------

At present the recombine register (stage 44) holds the sum already clipped to
0 and 1023, and the output register (stage 45) takes either that value or the
delayed input, selected by the bypass bit.

We keep the clip to 0 and 1023 as it is, because it is what reduces the
22-bit sum to the 10 bits of the stage-44 register. Moving the range into it
would need 22-bit compares on the longer of the two paths. The range is
applied in the clock of stage 44, to the output of the stage-44 register and
ahead of the bypass select:

::

    y   = LOW  if result < LOW  else result
    out = HIGH if y > HIGH      else y

The logic is two 10-bit magnitude compares and two 10-bit 2:1 selects in
series, which replace the direct connection from the stage-44 register to the
select. Since 0 <= LOW and HIGH <= 1023, limiting the clipped value gives the
pixel of the specification's rule for every sum, LOW above HIGH included.
The reference model's tests check this on random arguments.

Neither the stage-44 register nor the output register produces the 0 that
``pix_out_data`` shows while ``pix_out_valid`` is low. The top level (``chiayi_de``) gates the output
register with the output valid, which is the last stage of the marker delay
in the control unit and a register of its own. In the layout netlist each
``pix_out_data[i]`` is driven from ``u_reconstruct.out_data[i]`` through a
nand2 with ``u_control.pix_out_valid`` and an inverter, then the output
buffer. The clip sits ahead of the output register, so it never reaches that
gate, and the output stays 0 between pixels whatever the range. Between rows
the output register holds values that are never shown, now limited ones, and
the gate masks them as before. No cell is added for it.

* The path from the stage-44 register to the output register grows from one
  select to two compares and three selects, about 13 cell levels. That is
  about 5 to 6 ns at ss from the stage-44 clock pin, against the pixel clock
  period less its uncertainty and the ``pix_clk`` spread. We expect it to
  close without repair. The ECO's timing run decides.
* The range is read in the same clock and from the same copy as the bypass
  bit, so it switches at the same point. The coefficient store loads its line
  copy at the end of the clock in which column 0 is at stage 29. Column W - 1
  of the line before reads the range at stage 44, W + 14 clocks after that
  line's own load, and the next load follows P clocks after it, where P is at
  least W + 16.
* No register is added in the data path, so D stays 46 and the latency L is
  unchanged. The bypass path (the delayed input into the select) is not
  touched. In a bypass line the compares work on the stopped stage-44
  register and the select discards their result. The clip sits between the
  gated stage-44 register and the free-running output register, where the
  select is now, so the clock gating does not change.

Netlist change
--------------

We counted the change from the RTL structure of each copy and of the clip,
and the read data from the netlists as described below. Each new bit of a
copy is one flop, of the kind that its neighbours use (with reset, with set
or without), in its scan form, since the flow swaps every flop for its scan
twin. Each new flop with a load enable is counted with one 2:1 select ahead
of it, which is how an enable maps onto flops without one. A 10-bit magnitude
compare is taken as about 25 cells. Areas are those of the kit's cells at
drive strength 1.

Synthesis merges registers with the same next state, so the read data
register cannot be counted from the RTL. In the layout netlist of release 1.2
the read data flops of bits 18, 22, 24, 25 and 30, which are 1 only on a read
of ID, are one flop, ``u_control.cfg_rdata[18]``, which drives all five
output pins. After the patch bits 18, 22, 24 and 25 also carry HIGH, so the
five bits have five different next states. ORing the range into the shared
flop would give a read of 0x43FF0000 for OUTPUT_RANGE after a reset.

The ECO therefore takes the changed and new registers from the resynthesized
patched netlist by name:

* A register whose name is in both netlists keeps its instance and takes the
  D cone of the patched netlist.
* A register that only the patched netlist has is created with its D cone.
  We expect the read data flops of bits 16, 17, 19 to 25 and 30, bits 22, 24
  and 25 among them.
* Each ``cfg_rdata`` output buffer is reconnected to the register that
  drives it in the patched netlist, and the tie cells of the bits that now
  have a register are removed.

Before the ECO script is written, the register lists and the driver of every
``cfg_rdata`` pin are read from the base database and from the patched
netlist, and the script works from that list. The table assumes that the
patched netlist has one flop for each of bits 16 to 25 and 30 and keeps the
name of bit 18's flop, which makes 10 new read data flops.

======================================= ===== ===== ======================================
Group                                   Flops Other Cell kinds
                                              cells
======================================= ===== ===== ======================================
staging                                 20    20    sdfrtp (LOW), sdfstp (HIGH), mux2
committed                               20    20    sdfrtp, sdfstp, mux2
held                                    20    20    sdfxtp, mux2
read data bits 16, 17, 19 to 25 and 30  10    13    sdfrtp, a32o, a21o (bits 22, 24, 25)
read select of bits 9 to 0 and 18       0     11    a21o
decode of 0x18                          0     5     nor4, and4 and the like
write data inputs 25:16                 0     10    port buffers
active                                  20    20    sdfxtp, mux2
statistics line copy                    20    20    sdfrtp, mux2
regression line copy                    20    20    sdfrtp, mux2
coefficient store line copy             20    20    sdfrtp, mux2
range clip                              0     70    two compares, 20 mux2
total                                   150   249
======================================= ===== ===== ======================================

* The 150 flops come to about 4,540 um2 and the 249 other cells to about
  2,400 um2. Buffering of the new loads on the enables, the two reset trees
  and the scan enable adds about 20 buf_8, and hold repair on the new write
  data inputs up to 10 delay cells, 400 um2 together. New ``pix_clk`` leaf
  buffers, where no leaf of the right branch has room (Layout), add up to 4
  clkbuf_16 with up to two balancing delay cells each, about 190 um2.
* The ECO adds about 440 instances and 7,600 um2 to the 71,259 cells and
  508,514 um2 of the final database of run closure7. This is 0.15% of the
  core, and the cell count stays under the sign-off's ceiling of 74,000.
* Read data bits 16, 17, 19, 20, 21 and 23 are constant 0 in release 1.3,
  since no register has them and ID has them at 0. The sign-off lists them as
  constant outputs. Their tie cells go, and new flops drive them.
* Write data bits 25 to 16 have no cell on their nets in release 1.3. The ECO
  gives them port buffers like the other inputs.

Nets cut or tapped
------------------

The ECO cuts the existing design in four places: the D inputs of the read
data flops, the fan-out of the shared read data flop, the constant read data
bits, and the output of the reconstruction's clip. Elsewhere it only adds
loads to existing nets.

====================== ============================================= ====================================
Unit                   Existing net or register                      Change
====================== ============================================= ====================================
register port          D inputs of read data flops 9 to 0 and 18     cut, and the D cone of the patched
                                                                     netlist connected
register port          ``u_control.cfg_rdata[18]`` and the output    cut, and each buffer driven from its
                       buffers of bits 22, 24, 25 and 30             own register as in the patched
                                                                     netlist
register port          constant drivers of read data bits 16, 17,    removed, and the output buffers
                       19, 20, 21 and 23                             driven from new flops
register port          ``cfg_wdata[25:16]`` port nets                new port buffers to staging
register port          buffered ``cfg_addr``, the write strobe and   tapped by the decode of 0x18
                       the access strobe
register port          the update strobe                             tapped by the committed range
register port          the transfer issue strobe                     tapped by the held range
parameter transfer     load enable of the active set                 tapped by the active range
line copies            line start enables in the statistics,         tapped by the new line copies
                       regression and coefficient store
reconstruction         the 10 nets from the stage-44 register to the cut, and the range clip inserted
                       bypass select of the output register
output                 the gate of ``pix_out_data`` by               unchanged
                       ``u_control.pix_out_valid``
clocks, resets, scan   leaf nets of both clock trees, both           new loads, with leaf buffers where
                       synchronized reset trees, the scan enable     a ``pix_clk`` branch is full
                       tree
scan chains            one chain link at each splice point           cut to take the new flops
====================== ============================================= ====================================

The transfer control itself (request and acknowledge toggles, BUSY,
PENDING and the forced transfer) does not change. Only its issue and load
strobes gain loads.

Layout
------

* The register domain cells go to the control unit's place in the gap
  between LS1 and CS0, under the register port pins. The line copies go
  beside the line fields of their units along the spine, and the range clip
  beside the reconstruction's output register at the east end.
* Each new flop goes on a leaf below the same clock gate as the registers
  that it joins in the RTL. The ECO finds that gate in the patched netlist, as
  the clock gate instance that clocks an existing register of the same copy
  (or the clock root where none does), and takes the instance of the same
  name in the base database. In ECO 1 every register joined is on a free
  clock. The staging, committed, held and read data registers are on
  ``reg_clk``, and the active set and the three line copies on ``pix_clk``.
  The new flops therefore go on leaves of the ungated trees, never behind a
  unit's arithmetic gate and never behind an SRAM wrapper's capture gate.
  A capture gate passes an edge only in the clock after a read, and the
  coefficient store copy loads at least 16 clocks after the last read, so a
  copy flop there would keep its reset value of 0, and every pixel that is not
  bypassed would be 0 after a pixel reset.
* Each new flop first takes the leaf of its tree whose driver is nearest,
  and each reset or set pin the nearest leaf of the reset tree that drives
  its neighbour's pin. The new flops of one leaf then get leaf drivers of
  their own, one for each group of up to 12 flops within 60 um. Each is a
  copy of the leaf's driver, of the same cell, driven from the same net as
  that driver. The new flops so sit at the leaf's depth of the tree, the
  base leaves keep their load, slew and arrival, and no base clock pin
  moves. The first trial put the flops on the base leaves themselves, which
  left ``reg_clk`` leaves with up to 20 flops, some 283 um from their
  driver, and reset leaves with 17 more loads.
* Every new ``reg_clk`` flop is a port register in the clock report's sense
  (the first register after a register port input or the last before
  ``cfg_rdata``). Sign-off holds each port register within 0.5 ns of the
  mean clock arrival from which the port budgets count (specification, Clock
  trees). A copy of a register port leaf's driver gives its flops that
  leaf's arrival, less the difference of one leaf's wire, and the clock
  report and the sign-off's clock check measure it on the ECO database.
* The new flops are scan flops. The flops of each new register (15 groups
  of 10) are chained in nearest-neighbour order and go into a chain of
  their clock as one group, ahead of the base flop where the added wire is
  shortest, never behind a synchronizer's first stage. Only that base
  flop's SCD pin changes, and the chains' first and last flops stay. The
  stage reads the chains from ``scan_in`` to ``scan_out`` through any
  buffers, holds them to the chain list of release 1.3, and writes the new
  list.
* The IHP reference is synthesized from the patched copy. It has no layout,
  so it needs no ECO.

The ECO runs in ``build/eco1`` in these stages, each saving a database:

1. ``logic`` (``flow/eco1_logic.tcl``) reads the final database of release
   1.3 and removes its fill. ``eco/patch_netlist.py`` compares the layout
   netlist with the patched synthesized netlist and writes the change as a
   Tcl script: the new registers, the D cones of the new and changed
   registers, the ``cfg_rdata`` drivers and the new port buffers. The stage
   runs it, removes the base gates that are left without a load, places
   each new cell at the centre of its nets, gives the new flops their leaf
   copies, stitches them into the chains, and legalizes with every base
   cell locked. It then repairs the new logic on placement parasitics with
   every base cell and every net without a new cell held: slew and
   capacitance first (a net that stops the repair on a held load gets a
   buffer for its new loads beside its driver), then setup. It lists the
   touched nets. New cells keep two free sites on each side at every
   legalization of the ECO, since packed at their targets they left the
   detailed router with over a thousand met1 shorts.
2. ``route_wires`` (``flow/eco1_route.tcl``) removes the wires of the
   touched nets and of the nets whose old li1 or met1 wires lie on a new
   cell (``eco/blocked_nets.py``), and routes the nets without wires
   globally and in detail. Every other wire stays. In a fresh session the
   global router has no routes to start from, so an incremental global
   route rerouted nothing, and the detailed router took the new connections
   through CS4. With the old wires on the new cells left in place, the
   detailed router was still at 1,378 shorts after 16 rounds.
3. ``route_detail`` (``flow/eco1_antenna.tcl``) repairs antennas in a
   session of its own. ``repair_antennas`` crashed on this database (in
   ``setDiodeLoc``), in the routing session and in a fresh one, so each
   violating gate pin gets a diode from the script, placed beside the gate,
   and its net is routed again, for up to five rounds.
4. ``eco`` runs the frozen flow's ECO stage (``flow/eco.tcl``) on the
   result under the ECO's setup (``flow/chiayi_de_eco1/setup.tcl``):
   extraction, and hold, slew and clock pin slew repair in rounds, each
   routed again. The ECO's setup locks every base cell that keeps its cell
   around each legalization, so that only new and resized cells move.
5. ``final`` adds fill, writes the netlist and extracts, and ``make
   eco1-gds eco1-views`` writes the GDS and the hand-off views of release
   1.4 into ``build/eco1`` and ``build/eco1/handoff``.

Other changes with the ECO
--------------------------

These follow from the new pins and flops and are made with the release:

* The sign-off configuration lists the constant read data bits and the unread
  write data bits. Read data bits 16, 17, 19, 20, 21 and 23 and write data
  bits 25 to 16 leave these lists. Its list of qualified crossings names the
  held registers one by one and gets the two new held fields.
* The ECO has a sign-off configuration of its own. It names the patched copy
  as the design and the resynthesized patched netlist as the synthesized
  netlist, so that equivalence compares the ECO database with the patched
  RTL. Its frozen check compares the ECO database with the base database,
  with the ports, pins, pin order, outline and placement of the base cells
  kept, and lists each cell that the ECO removes or its repair moves, with
  the reason.
* The hand-off views change at these pins. The LEF abstract gets gate areas on
  ``cfg_wdata[25:16]``, and the timing models get arcs on them and on the six
  read data bits. The acceptance check of the views expects neither today,
  and its list of pins without arcs shrinks to ``cfg_wdata[31:26]`` and read
  data bits 26 to 29 and 31. The specification (Hand-off views) gives the
  unread pins of both releases.
* The integration notes of release 1.4 say which pins the top must now
  connect, what a write to 0x18 from software for release 1.3 does, and give
  the read-back check above. Their antenna areas and port budgets are renewed
  with the views.
* The sign-off's recorded figures (cell area, timed endpoints, power, wire
  length) move and are renewed.
* The specification freezes the RTL and the outline (RTL freeze). Neither
  changes. ``rtl/`` stays at the frozen commit and the base database is built
  from it, and make applies the patch in ``eco/`` to a copy before the
  patched netlist is synthesized.
* The testbench lists 0x18 among its unmapped addresses, writes all ones to
  it and expects 0 back. In the patch 0x18 is replaced by 0x24, which stays
  unmapped, because all ones would otherwise put LOW and HIGH at 1023 for the
  next update. The old sequence runs unchanged as a case of its own (Tests).
* The case generator's parameter sets get LOW and HIGH. Sets 0 to 17 take 0
  and 1023, so their expected outputs stay as they are, and the new sets are
  added at the end of the list.

Tests
-----

The bench is extended by these cases, each with the range in the sets that
the bench may accept. The range cases form a new run, ``+test=output_range``,
and the register and reset cases go into ``+test=registers``,
``+test=register_reset``, ``+test=pixel_reset`` and ``+test=reset_sweep``.

===================================== ==========================================
Case                                  Stimulus and expected result
===================================== ==========================================
reset values, existing runs and cases the expected output of every image on
                                      sets 0 to 17 equals that of release 1.3
registers                             OUTPUT_RANGE reads 0x03FF0000 after reset
                                      and 0x03FF03FF after a write of all ones.
                                      0x19 to 0x1B read 0. A write without an
                                      update leaves the output as it was. Reads
                                      return staging after an update and during
                                      a transfer.
read data bits                        each bit of LOW and of HIGH written alone
                                      and read back, each read followed by a
                                      read of ID. Every read returns exactly
                                      the value written, and ID reads
                                      0x43444531 every time.
release 1.3 register sequence         the register sequence of the release 1.3
                                      bench, all ones to 0x18 included, then an
                                      update. OUTPUT_RANGE reads 0x03FF03FF and
                                      every pixel of the next frame that is not
                                      bypassed is 1023. With all zeros written
                                      instead, every such pixel is 0.
top read-back check                   the three writes and two reads of the
                                      check under Register. Each read returns
                                      the value written, and staging ends at
                                      0x03FF0000.
range written in mid-frame            a range written during a frame and
                                      committed by an update lands, with the
                                      gains, in the frame that the update timing
                                      gives. The update edge is swept against
                                      the sof as for the gains, and inside the
                                      window either whole set is accepted.
limited range 64 to 940               workload frames on set 1 with the range.
                                      Every pixel lies within it, and every
                                      pixel that release 1.3 gives inside it is
                                      unchanged.
blanking under a range                workload frames on the nominal raster at
                                      64 to 940 and at LOW = 900, HIGH = 100.
                                      ``pix_out_data`` is 0 in every clock in
                                      which ``pix_out_valid`` is low, in the
                                      horizontal blanking, in lines 0 and 1 of
                                      each frame and in the vertical blanking.
LOW above HIGH                        every output pixel of the frame is HIGH
LOW equal to HIGH                     every output pixel of the frame is LOW
bypass with a narrow range            the input, unchanged
range after a reset or a bypass frame 64 to 940 committed. The first frame
                                      taken after a pixel reset, and the first
                                      frame after a bypass frame, hold every
                                      pixel within the range from their first
                                      output row.
register reset during an update       the frame in progress keeps its set and
                                      range. The next frames run on the reset
                                      values, full range included, and
                                      OUTPUT_RANGE reads 0x03FF0000.
pixel reset during an update          the first frame taken runs on the
                                      committed set with its range, and staging
                                      keeps the range
first access after a register reset   a read of OUTPUT_RANGE raised in the first
                                      ``reg_clk`` after the release is performed
                                      once and returns 0x03FF0000. In a second
                                      case a write of 0x03AC0040 held through
                                      the reset is performed at the first edge
                                      after the release, and an update follows
                                      as the next access, two edges later, on
                                      the edge that issues the forced transfer.
                                      One transfer carries the reset values
                                      with 64 to 940, and STATUS then reads
                                      BUSY without PENDING. A sof in a clock
                                      that begins 3 pixel periods or more after
                                      the update edge runs on that set, and one
                                      less than 1 period after it on the set of
                                      the frame before.
first access after a pixel reset      OUTPUT_RANGE written with 0x03AC0040
                                      during the reset, then one update, the
                                      only access after the release, on one of
                                      the first six ``reg_clk`` edges after it
                                      (a run for each), so that it falls before,
                                      on and after the edge that issues the
                                      forced transfer. The first sof is sent 32
                                      pixel clocks after the release. An update
                                      up to that edge is carried by the forced
                                      transfer, and the first frame taken runs
                                      on the range. A later update sets
                                      PENDING, and the first frame taken runs
                                      on the set committed before the update.
                                      The range lands in the first frame whose
                                      sof comes in a clock that begins 3 pixel
                                      periods or more after the edge that
                                      follows the one at which the first
                                      frame's acknowledge is seen.
both resets together                  64 to 940 committed and running, then both
                                      resets asserted together for 160 ns and
                                      released together. OUTPUT_RANGE reads
                                      0x03FF0000, and the first frame taken
                                      runs on the reset values with the full
                                      range, as release 1.3 does on set 0.
reset sweep and random runs           random ranges in the sets, LOW above HIGH
                                      among them. The sweep asserts each reset
                                      alone and both together with a range
                                      committed, in every phase of a transfer.
===================================== ==========================================

The reset cases cover each reset alone and both together. The edge that
issues the forced transfer, and so the frame that an update lands in, follows
from the interface (Resets and Timing of an update). The bench computes it
from the clocks, and keeps each reset input and each synchronized release at
least 1 ns away from the rising edges that sample it, so that the edge does
not depend on a synchronizer.

* The bench runs on the patched RTL and on the ECO netlist. The four-state
  simulation, the scan flush and the clock report run on the ECO database,
  and the mutants and coverage checks on the patched RTL.
* The blanking case needs no new check, since the bench already holds the
  output data and markers at 0 in every clock without an output pixel
  (Chiayi-DE verification, Bench). It is listed because the output register
  now holds a limited value between rows.
* The reference model carries the range. Its new tests check that the reset
  values give the stored expected output of every case image up to 1,024
  pixels on every set, that a range of 64 to 940 holds every pixel within it
  and changes only pixels that were outside, that LOW above HIGH gives HIGH
  everywhere except in bypass, that LOW equal to HIGH gives LOW, that bypass
  is unchanged by the range, and that the range applied after the clip to 0
  and 1023 equals the rule of the specification.

Unchanged
---------

* Ports, pins, their edges, layers and order, the outline and the macros.
* The latency L = (R + 1) P + D with D = 46, and one pixel per clock.
* The update rule and its timing, the reset rules, and the forced transfer,
  including what happens when an update meets the forced transfer.
* The gate that holds ``pix_out_data`` at 0 while ``pix_out_valid`` is low.
* Every other register, its address, fields, reset value and read-back, and
  ID.
* The functional and shift constraints, which already cover every
  ``cfg_wdata`` and ``cfg_rdata`` pin.
* The frozen RTL commit.

Patched copy
------------

``eco/output_range.patch`` holds the change to the RTL (register port,
parameter transfer, control unit, statistics, regression, coefficient store,
reconstruction and the top level), the reference model and its tests, the
testbench and the case generator. ``make eco1-src`` copies the sources to
``build/eco1/src``, applies the patch there and regenerates the cases, so
the frozen sources in the repository still rebuild release 1.3. The patched
bench reads its cases from the copy (``+cases=``), and the configurations
``signoff/chiayi_de_eco1.toml`` and ``signoff/chiayi_de_ihp_eco1.toml``
name the copy's files, with the locked limits of each kit unchanged.

The patched bench keeps the eleven runs, with range cases added to the
register, reset, sweep and random runs, and adds ``+test=output_range``
(the release 1.3 register sequence, 64 to 940 on the workload, LOW above
HIGH, LOW equal to HIGH, bypass under a narrow range, zero data in blanking,
and the first frames after a bypass frame and after a pixel reset). Sets 18
to 36 of the generator carry ranges. Sets 0 to 17 keep the full range, and
their 725 expected outputs are those of release 1.3.

Status
------

ECO 1 is deferred and release 1.4 is not signed off. The repository now
builds release 1.3.1, which is release 1.3 with the first line's width
mended in the RTL (specification, Stream) and has no output range. The
ECO's patch, scripts and sign-off configurations stay in ``eco/``,
``flow/`` and ``signoff/``, outside the build and CI, and run at commit
f10a5d8 on release 1.3's database, where ``make eco1-test``, ``make
eco1`` and the targets below are defined. The figures below are from
that commit.

* ``make eco1-test`` passes: the model tests (41), and ``signoff run
  --only lock,design,bench`` on the patched copy with the sky130 wrappers
  (16 of 16 bench items) and with the IHP wrappers (16 of 16). It is part
  of ``make test``, so CI runs it.
* On the frozen RTL the patched bench fails eight of its twelve runs, every
  failing line on the range (for example ``OUTPUT_RANGE reset value:
  address 18 read 00000000, expected 03ff0000``), and the four runs without
  a range pass. The checks therefore see the change.
* The patched RTL synthesizes to 63,860 cells on sky130 (63,188 frozen) with
  150 new flops, every register name of the frozen netlist kept. The
  changed registers are ``cfg_rdata[0]`` to ``[9]``, ``cfg_rdata[18]`` and
  ``out_data[0]`` to ``[9]`` of the reconstruction.
* The ECO's layout stages are scripted and run from make (``make eco1``).
  Their trials (ECO 1 trials record) fixed these faults: the global router
  crashed on nets destroyed in an incremental session; an incremental
  global route in a fresh session rerouted nothing, so new nets had no
  guides, in the ECO's route stage and again in the frozen ECO stage;
  ``repair_antennas`` crashed on the ECO database, in the antenna stage
  and in the ECO stage; a centroid placement spread the clip over 900 um;
  the packed clip left the detailed router at 1,246 violations; the flow's
  layer derating, counted on top of the routed wires, detoured the new nets
  round CS4 (-3.86 ns against +0.59 ns at global route); and one diode a
  round could not close a side-area antenna miss.
* ``eco/check_equiv.py`` proved the first version of the logic step
  equivalent to the patched netlist in functional mode (ABC cec). The
  sign-off's own equivalence check is the one that counts for the ECO.
* The IHP reference of the patched copy passes its bench on the
  synthesized netlist (16 of 16 bench items, 12 of 13 gate simulation
  items). The gate simulation item on a layout netlist has nothing to run
  on, as for release 1.3, and is on the pending list.
* The patched RTL passes coverage and mutants in the ECO's configuration
  (``--only lock,design,bench,mutants,coverage`` in the trial clone).
* Run rel17a took the ECO through its views in a clean clone. The logic
  stage added 1,327 cells and removed 242 (134 gates and 108 antenna
  diodes), moved no base cell, and reached +0.017 ns with placement
  parasitics. The route stage rerouted 1,852 touched and blocked nets
  (+0.590 ns with global-route parasitics, 0 violations after 80 minutes),
  the antenna stage placed 63 diodes, and the ECO stage's two rounds went
  from -0.919 to -0.350 ns of setup at ss, with hold at +0.031 ns and 58
  slew misses left. Run rel17a also gave SIGNOFF PASS on release 1.3 (30
  checks) with every one of our checks passing.
* The worst path runs from ``u_reconstruct.result`` through about 3 ns of
  buffered wire and 8.6 ns of the range clip to ``out_data``. The clip
  stands beside the output registers at the east pins, about 1 mm from
  ``result`` (``runs/layout_eco1.png``), and the ECO stage's repair does
  not move it.
* The ECO's sign-off on that database (run rel17a) passed 24 checks and
  found one open net, an antenna diode that a later diode's legalization
  had moved off its wire. Run rel17b reran the antenna stage onwards with
  the nets of moved new cells routed again (commit f788392). Its sign-off
  passed 26 checks, the frozen pins, pin order and outline, equivalence,
  bench, gate simulation, coverage, mutants, routing, antennas, DRC, LVS,
  IR, the rebuilt views and the record among them. Its misses stand in
  ``signoff/pending``: setup at ss (-0.407 ns on 8 endpoints), 36 slew
  misses, the goal of at most 1,000 added cells (1,337, set before the ECO
  from the patched synthesis, which the electrical repair of the new logic
  and the diodes exceed), 2 base cells moved (resized by the ECO stage and
  legalized), and our clock report's pixel input port registers (0.681 ns
  against 0.5 ns). Release 1.4's views in ``views/eco1/`` are rel17b's.
* The flow of ECO 1 rebuilds release 1.3 unchanged: run rel14a gave release
  1.3's final database and GDS byte for byte, with SIGNOFF PASS (30 checks)
  and every one of our checks passing.

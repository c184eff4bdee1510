Chiayi-DE interface
===================

This is what is seen at the ports and registers of ``chiayi_de``. The function
and the pipeline are in the specification (Chiayi-DE detail enhancer:
specification).

Ports
-----

========================= ===== ===== ========= ===== ==========================================
Port                      Dir   Width Clock     Edge  Use
========================= ===== ===== ========= ===== ==========================================
pix_clk                   in    1               west  pixel clock, 12.626 ns
pix_rst_n                 in    1     async     west  pixel domain reset, active low
pix_in_valid              in    1     pix_clk   west  a pixel is present
pix_in_data               in    10    pix_clk   west  luma
pix_in_sof                in    1     pix_clk   west  first pixel of a frame
pix_in_eol                in    1     pix_clk   west  last pixel of a line
pix_in_eof                in    1     pix_clk   west  last pixel of a frame
pix_out_valid             out   1     pix_clk   east  an output pixel is present
pix_out_data              out   10    pix_clk   east  luma
pix_out_sof               out   1     pix_clk   east  first pixel of a frame
pix_out_eol               out   1     pix_clk   east  last pixel of a line
pix_out_eof               out   1     pix_clk   east  last pixel of a frame
reg_clk                   in    1               north register clock, 40 ns
reg_rst_n                 in    1     async     north register domain reset, active low
cfg_req                   in    1     reg_clk   north request, four-phase
cfg_write                 in    1     reg_clk   north write, not read
cfg_addr                  in    8     reg_clk   north byte address
cfg_wdata                 in    32    reg_clk   north write data
cfg_ack                   out   1     reg_clk   north acknowledge
cfg_rdata                 out   32    reg_clk   north read data, valid while cfg_ack is high
scan_en                   in    1               south shift enable
scan_mode                 in    1               south test mode
scan_in                   in    8               south chain inputs
scan_out                  out   8               south chain outputs
========================= ===== ===== ========= ===== ==========================================

All pixel ports are sampled and driven on the rising edge of ``pix_clk`` and
all register ports on the rising edge of ``reg_clk``. Inputs of the pixel
stream are read only while ``pix_in_valid`` is high. In functional use
``scan_en`` and ``scan_mode`` are 0. Chains 0 to 6 shift on ``pix_clk`` and
chain 7 on ``reg_clk``. The RTL drives ``scan_out`` low, and the chains are
stitched in the layout.

Pixel stream
------------

The stream, its markers, the supported geometry, the latency L = (R + 1) P + D
with D = 46, and the flush lines are given in the specification. On the
nominal raster (1440 x 1100 clocks, 1280 x 1024 pixels) L is 2926 clocks (R = 1).
The output has exactly the valid and marker pattern of the input, delayed by L.
While ``pix_out_valid`` is low, ``pix_out_data`` and the output markers are 0.
The block never stalls the input and has no back-pressure.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``:

1. The requester raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
   ``cfg_wdata`` stable.
2. The block performs the access at the first rising edge at which it samples
   ``cfg_req`` high and ``cfg_ack`` is low, and raises ``cfg_ack`` from that
   edge. From the same edge until ``cfg_ack`` falls, ``cfg_rdata`` holds the
   read data for a read and 0 for a write. A read returns the value that the
   register held before the edge that performs it.
3. The requester lowers ``cfg_req``.
4. The block lowers ``cfg_ack`` at the first rising edge at which it samples
   ``cfg_req`` low.

The request inputs must stay stable from the rise of ``cfg_req`` until
``cfg_ack`` is seen high. A new request starts only after ``cfg_ack`` has
fallen. Each request is performed exactly once, except that a request held
high through a register reset is performed at the first edge after the
release, again if it was performed before the reset. While ``reg_rst_n`` is
low or its synchronizer has not yet released, ``cfg_ack`` stays low and no
request is performed. ``cfg_rdata`` is 0 while ``cfg_ack`` is low.

Registers
---------

Addresses are byte addresses of 32-bit registers. A read of any other address,
the unaligned ones included, returns 0, and a write to it is acknowledged and
ignored. Those addresses are reserved, and software must not write them,
because a later release can map them. Bits not listed read 0.

======= ================ ====== ==============================================
Address Name             Access Contents
======= ================ ====== ==============================================
0x00    ID               RO     0x43444531
0x04    CONTROL          RW     bit 0 BYPASS, bit 1 UPDATE (write 1, reads 0)
0x08    REGULARIZATION   RW     bits 15:0 EPS
0x0C    FINE_GAIN        RW     bits 7:0 GAIN
0x10    MEDIUM_GAIN      RW     bits 7:0 GAIN
0x14    STATUS           RO     bit 0 BUSY, bit 1 PENDING
0x18    OUTPUT_RANGE     RW     bits 9:0 LOW, bits 25:16 HIGH
======= ================ ====== ==============================================

============== ========= ==================================================
Field          Reset     Meaning
============== ========= ==================================================
BYPASS         0         1: the output is the input, at the same latency
EPS            256       regularization e in the units of the scaled
                         covariances. A write of 0 is stored as 1.
FINE_GAIN      64        fine-detail gain, unsigned, 64 is unity
MEDIUM_GAIN    64        medium-detail gain, unsigned, 64 is unity
BUSY           0         a transfer to the pixel domain is in flight
PENDING        0         an update waits for a transfer of its own. It can
                         read 1 with BUSY 0 for the one ``reg_clk`` cycle
                         from the return of the acknowledge to the issue.
LOW            0         lower limit of the output pixel, unsigned
HIGH           1023      upper limit of the output pixel, unsigned
============== ========= ==================================================

OUTPUT_RANGE exists in release 1.4 (ECO 1). Release 1.3.1, which this
repository builds, release 1.3 and earlier have no such register. There 0x18
is an unmapped address, so a read returns 0 and a write is acknowledged and
ignored. Like the other RW parameter
registers, OUTPUT_RANGE reads back staging, and a write to it takes effect
only through an update.

Software written for release 1.3 that writes to 0x18 as an unmapped address
changes the range on release 1.4. A write of all ones stores LOW = HIGH = 1023
(read back 0x03FF03FF), and a write of all zeros stores LOW = HIGH = 0. The
next update commits it, and every output pixel of a frame that is not
bypassed is then 1023 or 0.

From release 1.4 the top must connect ``cfg_wdata[25:16]`` and
``cfg_rdata[25:16]`` to bits 25:16 of its bus. Release 1.3 does not read
``cfg_wdata[31:16]`` and drives ``cfg_rdata`` bits 16, 17, 19, 20, 21 and 23
at 0, so a top made for it may have tied the write data bits low or left the
read data bits open. With ``cfg_wdata[25:16]`` tied low, every write of
OUTPUT_RANGE stores HIGH = 0.

The output pixel is limited first to LOW and then to HIGH (specification,
Reconstruction). When LOW is above HIGH, every output pixel of a frame that
is not bypassed is HIGH. At the reset values the output is exactly that of
release 1.3. BYPASS passes the input unchanged whatever the range.

Parameter sets
~~~~~~~~~~~~~~

There are four copies of the parameter set.

* Staging: what the register port writes and reads back (BYPASS, EPS, the
  gains and the output range). A write to staging does nothing more.
* Committed: loaded from staging by a write of CONTROL with UPDATE = 1. The
  BYPASS bit of that same write is taken into staging first, so the write
  commits the value it carries. Only such a write and a register reset change
  the committed set.
* Held: loaded from the committed set when a transfer is issued, and not
  changed again until that transfer's acknowledge returns. It has no reset.
* Active: in the pixel domain, loaded from the held set at a sof, and carried
  by that frame's lines through the pipeline.

A transfer is issued by an update write when none is in flight and by the
end of a reset. Issuing it loads the held set and toggles a request, which
crosses into ``pix_clk`` through a two-flop synchronizer. The pixel domain
takes the held set at the next sof and returns an acknowledge toggle through a
two-flop synchronizer on ``reg_clk``. BUSY is set from the issue to the return
of the acknowledge. A pending update's transfer is issued at the edge after
the one at which the acknowledge returns. The issue waits for the
synchronizer's output because its first stage can be metastable.

Where requests meet
~~~~~~~~~~~~~~~~~~~

================================== ==========================================
Case                               Outcome
================================== ==========================================
Update written while BUSY          PENDING is set and the committed set takes
                                   the new values at once. One transfer
                                   follows the return of the acknowledge
                                   and carries the committed set as it is at
                                   its issue. Further updates before that
                                   only renew the committed set.
Staging write during a transfer    Staging changes. The held set and the
                                   transfer do not.
Update that reaches the pixel      The set lands in that frame, all of it.
domain before a sof
Update that reaches it too late    The set lands in the next frame, all of it.
for a sof
Pixel reset during a transfer      The transfer is dropped at both ends. After
                                   the release a forced transfer carries the
                                   committed set, and the first frame taken
                                   runs on it.
Register reset during a transfer   The transfer is dropped at both ends. The
                                   frame in progress keeps its set. The forced
                                   transfer carries the reset values.
Both resets together               As for a pixel reset, with the reset values.
Update before the forced transfer  An update performed during a reset, or
                                   after it but before the edge that issues
                                   the forced transfer, renews the committed
                                   set, and the forced transfer carries it.
                                   No other transfer follows.
Update on the forced transfer edge One transfer is issued, carrying the set
                                   that the update commits. PENDING stays
                                   clear, and no second transfer follows.
OUTPUT_RANGE with LOW above HIGH   Every output pixel of a frame that is not
                                   bypassed is HIGH. A bypassed frame passes
                                   its input.
Read and write of one SRAM address Never issued by the block.
in one clock
sof inside a frame                 Given in the specification under *Outside
                                   the supported geometry*.
================================== ==========================================

Timing of an update
~~~~~~~~~~~~~~~~~~~

The update is counted from E, the rising edge of ``reg_clk`` that issues its
transfer:

* for an update written with BUSY clear, the edge that performs the write,
* for a pending update, the edge after the one at which its releasing
  acknowledge is seen,
* for the forced transfer, the edge that issues it after a reset (Resets).

A sof presented in a pixel clock that begins 3 pixel clock periods or more
after E takes the new set. A sof presented in a clock that begins less than 1
period after E takes the old one. Between 1 and 3 periods after E, either set
may be taken, and always the whole of one. The acknowledge is seen at the
second or third rising edge of ``reg_clk`` after the ``pix_clk`` edge that
samples the sof that takes the set, and BUSY falls there.

These bounds hold at the block's pins at every corner. In RTL simulation a
sof up to 2 periods after E takes the old set, but in the layout the
insertion delay of the ``pix_clk`` registers exceeds that of the ``reg_clk``
registers by 3.4 to 3.9 ns at ss (Chiayi-DE integration notes, Clocks). A
``pix_clk`` edge at the pins a few nanoseconds before E can therefore already
sample the request.

Resets
~~~~~~

Each reset must be held low for at least 160 ns with both clocks running.
``cfg_ack`` is low while the register domain is in reset, and
``pix_out_valid`` is low while the pixel domain is in reset. After a pixel
reset the first frame taken is the first whose sof is presented once the
forced transfer has arrived, at most 32 pixel clocks after the later of the two
releases. The specification states what a reset of one domain alone does.

Each synchronizer releases at the second rising edge of its own clock after its
reset input rises. The forced transfer is issued at the third rising edge of
``reg_clk`` after the later of the two synchronized releases. After a register
reset alone, that is two edges after the one at which a request held through
the reset is performed. A reset input or a release that changes close to a
rising edge of the clock that samples it can be seen one edge later. With E at
the issue edge, the update rule above gives the frame that takes the forced
set. After a pixel reset there is no old set to run on, so a sof in a clock
that begins less than 1 pixel period after E is ignored, and one between 1 and
3 periods after it may be taken or ignored.

Scan
----

With ``scan_mode`` at 1 the reset synchronizers are bypassed, so the reset
ports act directly. With ``scan_en`` at 1 every chain shifts by one bit per
rising edge of its clock, and every clock gate passes its clock. The SRAMs are
outside the chains.

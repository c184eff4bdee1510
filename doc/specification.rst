Chiayi-DE detail enhancer: specification
=========================================

Chiayi-DE sharpens the luma of a machine-vision camera stream. It runs a
guided filter whose guide has two channels, the luma itself (I1) and a 3-tap
horizontal low-pass of it (I2). The filter's base layer is kept, the fine and
medium detail around it are boosted with separate gains, and the part of the
boosted detail that opposes the local edge polarity is removed, which
suppresses halos. The block takes one 10-bit pixel per clock at 79.2 MHz and
gives one pixel per clock after a constant latency.

The same RTL builds on sky130 (sky130_fd_sc_hd with the kit's 1RW+1R 512x32
SRAM) and, as a synthesized reference, on IHP SG13G2 with that kit's two-port
512x32 SRAM. Only the memory and clock-gate wrappers differ between kits.

This document is the specification that the reference model, the RTL and the
testbench are written from. Ports and registers are in the interface
document (Chiayi-DE interface).

Stream
------

Pixels arrive in raster order, one per clock while ``pix_in_valid`` is high.
The nominal raster is 1440 x 1100 clocks with 1280 x 1024 active pixels at
50 frames/s, so a line time is 1440 clocks and the clock period is 12.626 ns.

* ``pix_in_sof`` marks the first pixel of a frame, ``pix_in_eol`` the last
  pixel of every line and ``pix_in_eof`` the last pixel of a frame. Markers are
  read only while ``pix_in_valid`` is high.
* A line is the run of valid pixels from the first valid after an eol (or the
  sof) to the next eol. Within a line, valid is high on consecutive clocks.
* The block takes the frame geometry from the markers, never from registers.
  The frame width W is the pixel count of its first line. The frame height H
  is the number of lines up to and including the one with eof.
* The line period P of a frame is the number of clocks from its sof to the
  first pixel of its second line.

Supported geometry:

=============================== ====================================
Item                            Range
=============================== ====================================
width W                         8 to 1280 pixels
height H                        3 lines or more
horizontal blanking             16 clocks or more
line period P                   one value throughout a frame,
                                4095 clocks at most
vertical blanking               4 line periods or more from the end
                                of the last line of a frame to the
                                next sof
=============================== ====================================

What the block does outside this range is stated under *Outside the supported
geometry* below.

Output
------

Output pixel (y, x) carries the markers that input pixel (y, x) carried, and
appears exactly L clocks after it, where

    L = (R + 1) * P + D,   D = 46

and R is the statistics window radius (``STAT_RADIUS``, 1 as built). On the
nominal raster L = 2 * 1440 + 46 = 2926 clocks. The latency is counted from the
clock in which a pixel is presented on ``pix_in_*`` to the clock in which the
same pixel is presented on ``pix_out_*``. Between output pixels
``pix_out_valid`` is low and ``pix_out_data`` and the markers are 0.

The last R + 1 output rows of a frame are produced during R + 1 flush lines
that the block times itself after eof, at the frame's line period P, so the
latency is the same for every pixel of a supported frame. The flush lines end
before the next sof, since the vertical blanking is at least 4 line periods.

Function
--------

Every quantity below is an integer. ``>>`` is an arithmetic shift right
(rounding toward minus infinity), ``clamp(v, lo, hi)`` limits v to the range,
and ``sign(v)`` is -1, 0 or +1. p(y, x) is the input luma of row y and column x.
Borders replicate: a reference to a row or column outside the frame takes the
nearest row or column inside it. R is the window radius and N = (2R + 1)^2.

Second guide channel
~~~~~~~~~~~~~~~~~~~~

::

    q(y, x) = (p(y, x-1) + 2 * p(y, x) + p(y, x+1) + 2) >> 2

with p's columns clamped to [0, W-1]. q is 10 bits. A reference to q outside
the frame takes q of the nearest column or row inside it.

Statistics
~~~~~~~~~~

For each pixel (c, x), with i and j from -R to R and clamped rows and
columns:

::

    s1  = sum p          s2  = sum q
    s11 = sum p * p      s22 = sum q * q      s12 = sum p * q

s1 and s2 are at most 15 bits, the others at most 25 bits. The covariances are
formed in integers and scaled:

::

    v11 = (N * s11 - s1 * s1) >> K
    v22 = (N * s22 - s2 * s2) >> K
    v12 = sign(C) * (abs(C) >> K),   C = N * s12 - s1 * s2

with K = 10 at R = 2 (N = 25) and K = 7 at R = 1 (N = 9). v11 and v22 lie in
[0, 163520], the largest scaled variance of 10-bit pixels at either radius, and
v12 in [-163520, 163520]. v12 is rounded toward zero, not down: a
floored negative v12 can exceed the bound below and make det zero at e = 1.
These scaled covariances are the units of the regularization register.

Regression
~~~~~~~~~~

With e the regularization (1 to 65535):

::

    d11 = v11 + e                  d22 = v22 + e
    det = d11 * d22 - v12 * v12    (1 <= det < 2^36)
    n1  = d22 * v11 - v12 * v12    (signed)
    n2  = e * v12                  (signed)

det is never zero: v11 and v22 are floored and v12 is rounded toward zero, so
v12 * v12 stays below (v11 + 1)(v22 + 1), and e is at least 1.

The reciprocal of det is normalized by a leading-one position, read from a
table and refined by one Newton step:

::

    k   = floor(log2(det))                      (0 to 35)
    dn  = det << (35 - k)                       (36 bits, bit 35 set)
    y0  = TD[dn[34:28]]                         (10 bits)
    uh  = dn[35:18]                             (18 bits)
    e1  = (2^28 - uh * y0) >> 10                (18 bits)
    y1  = (y0 * e1) >> 11                       (17 bits, about 2^16 / (dn / 2^35))

    TD[i] = round(1024 / (1 + (i + 0.5) / 128)),  i = 0 to 127   (1020 down to 513)

The gains are formed from the same normalization. a1 and a2 have 9 fraction
bits:

::

    a1: if n1 <= 0:  a1 = 0
        else:        h  = (n1 << (35 - k))[35:18]
                     a1 = min((h * y1 + 2^23) >> 24, 512)

    a2: m = abs(n2)
        if m >= det: a2 = 511 if v12 > 0 else -512
        else:        h  = (m << (35 - k))[35:18]
                     t  = (h * y1 + 2^23) >> 24
                     a2 = clamp(sign(v12) * t, -512, 511)

The offset follows from the quantized gains and the window sums, divided by
512 N through a constant reciprocal:

::

    X  = (512 - a1) * s1 - a2 * s2              (signed, 26 bits)
    b  = clamp((X * RB + 2^29) >> 30, -2048, 2047)

with RB = 83886 at R = 2 and RB = 233017 at R = 1 (round(2^30 / (512 N))).

The coefficients of pixel (c, x) are packed into one 32-bit word:

============ ====== ======================================
Bits         Field  Range
============ ====== ======================================
31:20        b      -2048 to 2047, two's complement
19:10        a2     -512 to 511, two's complement
9:0          a1     0 to 512
============ ====== ======================================

Coefficient average
~~~~~~~~~~~~~~~~~~~

The coefficients are averaged over 3 x 3 pixels with the binomial weights
``w(i, j) = (2 - |i|)(2 - |j|)``, i and j from -1 to 1, which sum to 16. Rows and
columns are clamped as for every other reference:

::

    A1 = sum w * a1      (0 to 8192)
    A2 = sum w * a2      (-8192 to 8176)
    B  = sum w * b       (-32768 to 32752)

Reconstruction
~~~~~~~~~~~~~~

For output pixel (y, x), with p = p(y, x), q = q(y, x), the averaged
coefficients of (y, x), and the fine gain gf and medium gain gm (8 bits,
unity = 64), the pixel is split into the guided base, the medium detail and
the fine detail, p = base + dm + df:

::

    base = clamp((A1 * p + A2 * q + 512 * B + 4096) >> 13, 0, 1023)
    df   = p - q                     fine detail
    dm   = q - base                  medium detail
    uf   = (gf - 64) * df            boost of each detail, scaled by 64
    um   = (gm - 64) * dm

The boost (uf, um) is what the gains add to the detail. It is projected onto
the local regression gradient g = (g1, g2):

::

    g1 = A1 >> 4        (0 to 512)
    g2 = A2 >> 4        (-512 to 511)
    P  = uf * g1 + um * g2
    G  = g1 * g1 + g2 * g2
    S  = g1 + g2

The edge polarity at the pixel is sign(dm). The component along g opposes it
when P and dm are both non-zero and of opposite sign. Only then is it removed:

::

    remove = G != 0 and P * dm < 0

    if remove:
        k2 = floor(log2(G))                     (0 to 19)
        gn = G << (19 - k2)                     (20 bits, bit 19 set)
        T  = (abs(P) * TG[gn[18:12]]) >> (9 + k2)
        r  = sign(P) * T * S
    else:
        r  = 0

    TG[j] = round(512 / (1 + (j + 0.5) / 128)),  j = 0 to 127   (510 down to 257)

    out = min(max(p + ((uf + um - r + 32) >> 6), LOW), HIGH)

LOW and HIGH are the output range, two 10-bit parameters with reset values 0
and 1023. The low limit is applied first, so when LOW is above HIGH every
output pixel is HIGH, and when they are equal every output pixel is LOW. At
the reset values the rule is the clip to 0 and 1023 of release 1.3, so the
output is unchanged.

On a flat patch g is zero, so G is zero and nothing is removed. With both
gains at unity the boost is zero, so out equals p limited to the output range.
With both gains at zero the output is the guided base, apart from the removal
step.

With bypass set, out = p, at the same latency. The output range does not apply.

Bounds that the RTL relies on: abs(uf) and abs(um) < 2^18, abs(P) < 2^28,
T < 2^19 (since abs(P)/G is at most the length of (uf, um)), abs(r) < 2^20.

Frames and parameters
---------------------

The parameter set is the bypass bit, the regularization e, the fine gain, the
medium gain and the output range (LOW and HIGH). Each frame runs on one set
from its first pixel through its last output pixel. The set of a frame is
chosen at its sof and travels with the frame's lines through the pipeline:
each unit switches to it when that frame's first line reaches the unit. The tail of the previous frame never meets the new
set in any supported geometry. A sof inside a frame is the exception (Outside
the supported geometry).

Software changes the set through the register port (interface document). An
update lands at a frame boundary, all of the set together.

The output range is register OUTPUT_RANGE at byte address 0x18, with LOW in
bits 9:0 and HIGH in bits 25:16, reset to 0 and 1023. It reads back staging
like the other parameter registers and takes effect with the gains, through
an update. The register exists in release 1.4 (ECO 1). Release 1.3.1, which
this repository builds, release 1.3 and earlier have no such register: LOW
and HIGH are fixed at 0 and 1023 there, and a read of 0x18 returns 0.

Clocks and resets
-----------------

======== ========== =================================================
Clock    Period     Drives
======== ========== =================================================
pix_clk  12.626 ns  the datapath, the seven SRAMs, the pixel side of
                    the parameter transfer
reg_clk  40 ns      the register port, staging and committed registers,
                    the register side of the parameter transfer
======== ========== =================================================

The two clocks are asynchronous. In the shift mode (``scan_en`` and
``scan_mode`` both 1) both run at 25 MHz.

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. ``scan_mode`` bypasses the synchronizers.
Each reset must be held low for at least 160 ns (four register clock periods,
13 pixel clock periods), with both clocks running, so that the other domain's
synchronizer sees it.

* A pixel reset clears the datapath control, the line and frame counters, the
  output markers and the pixel side of the parameter transfer. ``pix_out_valid``
  is low from the assertion. The active parameter set keeps its value. In the
  register domain the pixel reset, passed through an ordinary two-flop
  synchronizer, clears only the register side of the transfer. The register
  values are kept.
* A register reset sets the staging and committed registers to their reset
  values, clears the register side of the transfer and holds ``cfg_ack`` low.
  In the pixel domain it passes through an ordinary two-flop synchronizer and
  clears only the pixel side of the transfer. The frame in progress keeps its
  parameters.
* The end of any reset forces one transfer of the committed set, once both
  resets are released.
* After a pixel reset, the pixel domain ignores its input until the forced
  transfer has reached it, and then starts at the next sof, with the
  transferred set. A sof presented 32 pixel clocks or more after the later of
  the two releases is taken. Pixels before it are dropped and give no output.
* After a register reset alone, the pixel stream goes on. The forced transfer
  carries the reset values, which take effect at the next sof that the normal
  update timing admits.

Datapath
--------

Pipeline
~~~~~~~~

A pixel presented in clock n is held in the input register in clock n + 1,
which is stage 0 of the pipeline. Stage k is clock n + 1 + k. The output
register holds the pixel at stage 45, so D = 46.

=================== ================================================ ======
Unit                Work                                             Stages
=================== ================================================ ======
control             input register and marker decode                 0
line_store,         column look-ahead (3), window rows and border    1-14
statistics          selects (2), products, column and row sums,
                    covariances (8), spare (1)
regression          determinant, reciprocal, gains, offset           15-29
coef_store,         column look-ahead (1), 3x3 average (3), base     30-45
reconstruct         and detail, projection and polarity, recombine
                    and clip, output register
=================== ================================================ ======

Each unit has a fixed latency and pads with registers where its logic is
shorter, so the sum is exactly D.

Lines
~~~~~

The control unit turns the input into a stream of lines: the pixels of each
input line in the clocks in which they arrive, followed after eof by R + 1
flush lines of W clocks each, whose first pixels come P, 2P, ... (R+1)P clocks
after the first pixel of the frame's last line. Let s count the lines of a
frame from 0, flush lines included. Line s produces coefficient row c = s - R
(for 0 <= c <= H - 1) and output row y = s - R - 1 (for 0 <= y <= H - 1).

Each line carries its own information, which every unit takes at the line's
first pixel and hands to the next unit:

* the source of each window row, in lines before this one (0 is the input,
  1 to 4 are LS0 to LS3): for window row i (-R to R) it is
  clamp(R - i, s - (H - 1), s),
* whether the line produces a coefficient row and an output row, whether the
  output row is the first (y = 0) or the last (y = H - 1), and the parity of c,
* the frame's parameter set.

Memories
~~~~~~~~

Every macro sits behind one wrapper with a write port (enable, address, data)
and a read port (enable, address, data). An access presented in clock n is
taken by the macro at the end of clock n. A write is complete by clock n + 1.
Read data appears at the wrapper's output in clock n + 2 and holds until the
data of the next read replaces it. No macro is read and written at one
address in the same clock.

On sky130 the macro drives read data 0.4 ns after the falling edge. The
wrapper registers it at once, with no logic before the register, and clocks
that register through the clock-gate wrapper only in the clock after a read.
The sky130 model drives X after every rising edge, while the IHP macro holds
its data, so the shared logic sees the same data from both.

The capture register samples at the rising edge that also starts the macro's
next cycle, and the macro's Liberty view has no arc from that edge to its
output. Timing analysis therefore reports a large hold slack on this path
whatever the skew, and a capture clock that arrives after the macro's clock
would sample data that the macro is already changing. The clock tree must
deliver the capture register's clock at least 0.2 ns before the macro's read
clock (``clk1``) at every corner. The half-period setup path pays for it. A
script of ours checks this order on the routed design at each corner.

Line store
~~~~~~~~~~

While input line s arrives, LS0 to LS3 hold lines s-1 to s-4 in fixed
places, three pixels to a word: pixel x is in word x / 3, bits
10 (x mod 3) + 9 to 10 (x mod 3). Bits 31:30 are not used. Every third clock
each macro reads one word for the window and, in a later clock, writes at
that address the word that the macro before it read (LS0 writes the packed
input). Lines move by this cascade, so no select rotates. Word 0 of a line is
read during the blanking before it.

Access schedule
^^^^^^^^^^^^^^^

The line store runs a three-clock cycle that follows the columns of the line
at stage 0. The phase of a clock is the column at stage 0 modulo 3, and it is
0 in every clock between lines. A word address w covers columns 3w to 3w + 2.
Every macro does the same thing in the same clock, and all of them share one
address counter.

===== ================= =====================================================
Phase Column at stage 0 Access
===== ================= =====================================================
0     3w                none
1     3w + 1            read word w + 1 (only while column 3w + 1 is valid)
2     3w + 2            write word w
===== ================= =====================================================

A word read in phase 1 reaches the wrapper output two clocks later, in the
clock of column 3w + 3, and holds for that column and the next two. The
wrapper outputs are therefore unpacked in the clock where the column is at
stage 0, with the phase as the field select, into the stage-1 row registers.
The row sources then pick the window rows into the stage-2 registers.

In the write of phase 2, LS0 takes the packed input word, made from columns
3w and 3w + 1 (held in a register) and column 3w + 2 (taken straight from the
stage-0 data). LS1 to LS3 each take the output of the macro before them, which
still holds word w of the older line in that clock and changes only in the
next one.

Word 0 of a line is read in the clock after the last write of the line before
it, at most 3 clocks after that line's eol. Its data stays at the wrapper
outputs through the blanking and is replaced by word 1 in the clock of column
3. In every line the first access after word 0 is therefore the read of word 1
in the clock of column 1, and the write of word 0 follows in the clock of
column 2. This also holds for the first line of a frame, because the flush
lines of the previous frame end with the same read. After a pixel reset the
first line finds no word 0, which does no harm, since the first line of a
frame takes every window row from the input.

When a line ends in phase 0 or 1, the phase keeps counting after eol until
phase 2, and the last partial word is written then. Its unused fields carry
whatever is on the stage-0 data. They are never used as pixels, because the
columns beyond W - 1 are copies of column W - 1 made after the unpack. A line
that ends in phase 1 also reads the word after its last one (address 427 at
most), and that data is never used.

Reads happen only in phase 1 and in the word-0 clock, which follows a phase-2
clock and so has phase 0. Writes happen only in phase 2. A macro therefore
never sees a read and a write in the same clock, at any address. Every word
is read 4 clocks before it is overwritten (word 0 in the blanking), so each
macro gives out its old line before it takes the new one.

Coefficient store
~~~~~~~~~~~~~~~~~

The coefficient words of two rows, c - 1 and c - 2, fill 2560 words of CS0
to CS4. Slot A is words 0 to 1279 and slot B words 1280 to 2559, where word
w is address w mod 512 of CS(w / 512). Row c goes to slot A when c is even and
to slot B when c is odd. Column x of a slot is its word x. For each column
both slots are read, always in two different macros, and row c is written at
that column into the older slot a few clocks later, so a macro sees at most one
read and one write per clock, never at one address. Row c itself comes
straight from the regression.

At the first output row, row c - 2 is replaced by row c - 1. At the last, row
c is replaced by row c - 1.

Access schedule
^^^^^^^^^^^^^^^

Let t0 be the clock in which the regression presents the coefficient word of
(c, 0), so that column x of row c is presented in clock t0 + x. Every access
of a line is placed relative to that column:

=============== ============================================================
Clock           Access
=============== ============================================================
t0 + x          both slots are read at column x
t0 + x + 1      row c, column x is written into slot A (c even) or B (c odd)
t0 + x + 2      the read data of column x meets row c, column x
=============== ============================================================

Reads are issued in lines that have an output row and writes in lines that
have a coefficient row. A bypass line issues neither. The line information is
registered at the line's first column, so the read of column 0 takes it from
the regression's outputs directly. We delay the coefficient word by two
registers to meet the read data, and the first of them also holds the write
data.

Column x is word x of slot A and word 1280 + x of slot B. The address is
x mod 512 in slot A and (x + 256) mod 512 in slot B, which is x with bit 8
inverted:

============= =============== ===============
Columns       Slot A          Slot B
============= =============== ===============
0 to 255      CS0, x          CS2, x + 256
256 to 511    CS0, x          CS3, x - 256
512 to 767    CS1, x - 512    CS3, x - 256
768 to 1023   CS1, x - 512    CS4, x - 768
1024 to 1279  CS2, x - 1024   CS4, x - 768
============= =============== ===============

Only the two macros that hold the column are enabled, and the read data is
taken from them with the macro selects delayed by two clocks.

Row c - 2 is in the slot of the parity of c (slot A when c is even) and row
c - 1 is in the other. At the first output row, row c - 1 stands in for row
c - 2, and at the last it stands in for row c. The vertical sum of each column
is formed as it arrives. The left neighbour of column 0 is a copy of column 0,
and after the line's last column the right neighbour holds column W - 1. The
averaged coefficients of output pixel (c - 1, x) are registered in clock
t0 + x + 5 (stage 34).

Each macro sees at most one read and one write per clock, never at one
address, for these reasons:

* The two reads of a clock are at one column, and no column has both slots in
  one macro. CS2 holds slot A only for columns 1024 to 1279 and slot B only
  for columns 0 to 255.
* A clock has one write, which goes to one macro.
* The write in clock t0 + x + 1 is at column x and the reads are at column
  x + 1. Two columns of one slot are different words, and the two slots share
  no word.
* The word of row c - 2 at column x is read one clock before row c replaces
  it.
* The last write of a line is in clock t0 + W and the next line's first read
  is at least W + 16 clocks after t0, because the horizontal blanking is at
  least 16 clocks.

Clock gating and bypass
~~~~~~~~~~~~~~~~~~~~~~~

Clock gating is explicit, through the clock-gate wrapper, whose test enable is
``scan_en``. In a bypass frame the arithmetic of statistics, regression,
coefficient store and reconstruction is stopped, while the line store, the
bypass delay path and the control keep their clock. A unit's gate follows the
bypass bit of the line in that unit. A bypass frame has the same latency and
markers.

Outside the supported geometry
------------------------------

* A line with fewer pixels than the first, or with a gap in valid: the output
  row still has W pixels at the stated timing. Pixel values of that frame are
  not specified.
* A line period that changes within a frame: each output row keeps the timing
  of the input line that produces it (row y with line y + R + 1), so its
  latency changes by the same amount. Flush lines use the period P of the
  frame's first two lines. A period that changes between frames is supported.
* A sof inside a frame, that is, before every line of the frame before it has
  ended (flush lines included, and a line ends W clocks after its first
  pixel): the new frame starts at this sof. Of the old frame, only the lines
  that started before the sof run, and the line running at the sof is cut
  there. Each of these lines that has an output row gives it at the usual
  time, from D clocks after the line's first pixel. The row has W pixels, or
  for the cut line one pixel for each clock from the line's first pixel to the
  sof (3 for a sof presented 3 clocks after that pixel). Every row ends with
  eol and row 0 begins with sof. The old frame's eof appears only if its last
  flush line started before the sof, at the end of that line's row. A frame
  whose eof has not arrived has no flush lines, so its last R + 1 rows never
  appear.

  A row of W pixels has the old frame's values on the old frame's set if its
  line ended at least 16 clocks (the minimum horizontal blanking) before the
  sof. The values of a row whose line ended later, and of a cut row, are not
  specified. The new frame is output like any other, from its first pixel,
  with its own width, line period, latency and parameter set. If the last line
  of the old frame ended less than 16 clocks before the sof, or was cut, the
  values of rows 0 to R + 1 of the new frame are not specified.
* A frame without eof: the block waits for eof or the next sof.
* Valid pixels before the first sof after a reset are dropped.

Design
------

Units
~~~~~

================ ============== ===============================================
Unit             Module         Contents
================ ============== ===============================================
Line store       line_store     LS0 to LS3, pack and unpack, row cascade, window
                                rows with border replication
Statistics       statistics     I2, products, 5x5 box sums, covariances
Regression       regression     determinant, reciprocal, gains, offset
Coefficient      coef_store     packing, CS0 to CS4, slot addressing, 3x3
store                           average
Reconstruction   reconstruct    delayed I1 and I2, base, detail, projection,
                                polarity, clip, bypass select
Control          control        register port, staging, committed and held
                                sets, clock crossing, line timing, flush lines,
                                markers
================ ============== ===============================================

The top, ``chiayi_de``, holds the units and the wrappers ``sram_512x32``,
``clock_gate``, ``sync_2ff`` and ``reset_sync``.

Floorplan
~~~~~~~~~

The block is flat. The die is a rectangle twice as wide as it is tall, and the
core is sized so that the synthesized standard cells and the seven macros fill
46% of it. This figure is taken before taps, scan, the clock tree and repair,
which add several points later, and our own floorplan check measures it.

=============================== =====================================
Item                            Value
=============================== =====================================
standard cells after synthesis  62,789 cells, 0.399 mm2
macros                          7 x 683.10 x 416.54 um = 1.992 mm2
core                            5.19 mm2, 3232.88 x 1604.80 um (46.08%)
core margin                     10.12 um (x), 10.88 um (y), on the row grid
die                             3253.12 x 1626.56 um
=============================== =====================================

Data flows west to east along a spine between two rows of macros. The pixel
input, the line store and the statistics sit at the west end, the regression
in the middle, the coefficient store around CS4, and the reconstruction
towards the east. The read port of each macro (``clk1``, ``addr1``,
``dout1``) is on the edge of its LEF view that faces the spine: the north row
is mirrored (MX) and the other macros are upright (R0).

============ ====== ================= ==============
Macro        Orient Lower left (um)   Row
============ ====== ================= ==============
LS0          MX     40.02, 1136.76    north
LS1          MX     793.04, 1136.76   north
CS0          MX     1776.06, 1136.76  north
CS1          MX     2529.08, 1136.76  north
CS4          R0     2170.28, 605.46   spine
CS2          R0     1776.06, 74.16    south
CS3          R0     2529.08, 74.16    south
============ ====== ================= ==============

* The core width was set at RTL freeze by four macros with gaps of 100, 300
  and 100 um (3232.4 um). The narrow gaps are now 70 um, so that the north
  row starts 30 um from the core's west edge and ends 30 um from its east
  edge. Flush with the west edge, LS0's write port faced the 10 um strip to
  the die edge, which its address wires filled, and the router took its
  write clock 2 mm round the macro (1.32 ns at ss in run closure2). A channel
  under 14 um would hold rows without taps.
* Every macro top lies 0.8 um above a multiple of 6.9 um, where the macro's
  edge pins route cleanly, and the south row leaves a 60 um channel to the
  core edge for the write ports.
* The narrow gaps are hard placement blockages. The 300 um gap between LS1 and
  CS0 holds the control unit, with the register port pins on the north edge
  above it, and a soft blockage 50 um deep keeps its mouth to the spine free.
  The scan pins are on the south edge under the same x range.
* ``pix_clk``, ``pix_rst_n`` and the pixel input are on the west edge and the
  pixel output on the east edge, spread over the spine's height.
* Each wrapper's read-data capture registers are placed against their
  macro's ``dout1`` pins before global placement, in two staggered rows 2 um
  from the macro edge (the pins are 12.5 um apart and a scan flop is 11.5 um
  wide), with the capture clock gate behind them. They stay fixed through
  global placement, so that the placer pulls their logic to them, and are
  legalized with the rest. Every other macro input but the clocks gets a
  buf_4 at its pin in the same way.
* The global router gives each macro pin one track across the macro edge,
  since the macro blocks every other track there. Nets that ran along the
  empty row of gcells beside an edge took those tracks, and the pin's own
  net went round: CS4 ``dout1[16]`` reached 738 um and 0.13 pF against the
  macro's 27.6 fF (run closure3). Travel along that row is therefore closed
  over the span of each edge's pins before global routing, so every pin
  leaves straight away from its macro.
* The south-west quarter of the core is free. At radius 1 the line store
  needs only LS0 and LS1, so the places of LS2 and LS3 in the south row stay
  empty. We keep the other macros where they are: LS0 and LS1 sit at the west
  end beside the pixel input and the window logic, and CS2 and CS3 sit under
  CS0 and CS1, so that each coefficient slot's read and write stay within one
  column pair around CS4. Moving CS2 and CS3 west would lengthen the
  coefficient paths by about 1.5 mm. The free area takes the overflow of the
  statistics cells from the spine, and global routing uses at most 21% of any
  layer.
* Signals use met1 to met4, so nothing is routed over a macro. The supply uses
  met1 followpins, met4 straps outside the macros and met5 straps across the
  die, joined to each macro's met4 supply pins. The block's supply pins are its
  met5 straps.

Clock trees
~~~~~~~~~~~

Each clock enters through a root buffer (clkbuf_16) placed at its pin. The
port's modelled driver (buf_2) cannot drive the wire to the middle of the die,
and without the buffer the ``pix_clk`` port net had a 2.5 ns slew at ss.

The ``pix_clk`` tree is built by the tree builder along the spine, with the
clock gates of the units and SRAM wrappers as its first sinks and a tree of
its own behind each gate. Clusters are up to 20 registers within 120 um.
Clusters of 30 within 150 um reached 166 ps at tt on routed wires (run
closure), against the 150 ps allowed at a clock pin. Each macro clock pin
is a cluster of its own, since the tree builder otherwise put LS0 and CS0 on
one net 1.77 mm long. The ``reg_clk`` tree
is small and sits with the control unit in the gap between LS1 and CS0.

The tree builder leaves four kinds of fault, which the clock tree stage then
mends by script in this order:

* Registers on branch nets. Some registers hang on a net that also drives the
  next level's buffers, and see its whole wire (303 ps at tt on route_final).
  Where such a net spans more than 200 um, or its registers see more than
  0.25 ns at ss, the registers are grouped as the leaf clusters are, and each
  group gets a leaf buffer at its centre (clkbuf_8, or clkbuf_16 for more
  than 12 registers). Macro clock pins stay where the tree builder put them.
* Slow upper nets. Each of the four upper nets of the ungated tree drove about
  25 leaf buffers over a quarter of the core with a 0.98 ns edge at ss. A
  clock net slower than 0.5 ns at ss has its loads split into groups of up to
  8 within 300 um, each behind a clkbuf_16.
* Long single wires. The tree builder's delay chains and its branches to the
  macro clock pins and clock gates end in wires of up to 1.3 mm, which
  reached 0.76 to 0.96 ns at ss once routed, and gathered antenna diodes on
  the way (run closure). Loads further than 500 um from their driver are
  grouped within 200 um, and each group gets a chain of clkbuf_16 repeaters on
  the line from the driver, so that no stage drives more than 500 um.
  Repeaters keep 10 um clear of the macros.
* Unbalanced gated trees. The gated tree of the regression held a third of
  the registers and arrived about 0.6 ns before the ungated registers of the
  control unit and line store, which hold the port registers. Every leaf is
  therefore delayed up to one arrival at ss, the 99th percentile of the leaves'
  mean arrivals weighted by their registers, by delay cells ahead of its
  driver: clkdlybuf4s50_2, clkdlybuf4s25_2 or clkbuf_4, taken as 0.70, 0.45 and
  0.20 ns, and chosen as the largest that fits the gap. The delays are taken
  on the high side, so a leaf falls short rather than past the target, and
  up to five passes bring every leaf within 0.08 ns below it. Later leaves
  stay as they are. The target is high in the distribution because the split
  upper nets make the ungated leaves, with the port registers, the late ones,
  and because the SRAM capture registers (4% of the registers, behind their
  gate and a tree of two levels) come last. At the 95th percentile they stood
  0.61 ns after the mean at ss (run closure6), and the sign-off holds them as
  port registers to 0.5 ns.
  A net that drives registers beside tree buffers or clock gates is never
  delayed at its driver, since that also delays every leaf below it, which
  the same pass delays again. Its early registers are grouped as the leaf
  clusters are and each group gets a leaf buffer of its own instead, which
  the next pass delays like any other leaf. With two stacked delay cells the
  spread reached 1.015 ns at ss in a trial (run floorplan_channel), and one
  buffer for nine registers up to 200 um apart reached 154 ps at tt (run
  closure5).

Each SRAM's write clock ``clk0`` is a sink of the tree. Its read clock
``clk1`` is taken off the tree and driven from the leaf net of the wrapper's
capture clock gate through clock delay cells (clkdlybuf4s50_2), so that the
register that captures the read data is always clocked before ``clk1``. The
delay cells are added until the capture register leads by at least 0.35 ns at
ss, tt and ff (0.2 ns required plus 0.15 ns for later placement and routing).
They run evenly from the capture gate to ``clk1``, so that the gate's own
leaf net stays short. With every delay cell at ``clk1``, the leaf nets of the
CS3 and CS4 gates carried the wire to the macro and reached 0.96 ns at ss
(run closure).

Our clock report measures the trees at ss and ff, and the clock pin slew at
tt, and holds them to these targets:

================================================= ==========
Target                                            Limit
================================================= ==========
``pix_clk`` registers, spread of clock arrival    0.8 ns at ss, 0.35 ns at ff
pixel input registers, spread of clock arrival    0.5 ns
pixel output registers, spread of clock arrival   0.5 ns
register port registers, spread of clock arrival  1.0 ns
register clock pin slew at tt                     150 ps
latest ``pix_clk`` register at ss                 7.0 ns
SRAM capture register ahead of ``clk1``           0.2 ns
================================================= ==========

* The port budgets count from the mean clock arrival at the registers, so a
  port register's own arrival moves its budget, and sign-off holds each port
  register within 0.5 ns of the mean. A spread of 0.5 ns within a port group
  is 4% of the pixel clock period.
* The global target comes from the setup budget. Before the tree, the worst
  register-to-register path at ss has about 0.9 ns of slack (0.920 ns after
  global placement). A spread of 0.8 ns keeps that path positive even when it
  launches from the latest register and captures at the earliest, which
  leaves timing repair after the tree only the paths that routing slows. The
  tree's delay at ff is about 0.4 of that at ss, which gives 0.35 ns there.
* The clock pin slew target is the sign-off limit at tt. The insertion limit
  is a guard against growth of the tree. Balancing lifts every leaf to the
  late ones, which put the latest register at 5.96 ns at ss with global
  route estimates in a trial (5.28 ns extracted in run closure), and the
  guard sits 1 ns above that.

Electrical limits
~~~~~~~~~~~~~~~~~

The kit's cells are characterised up to 1.5 ns of input transition at ss, and
the SRAM only up to 0.04 ns. We derive the design's own limits from these
tables and from the clock, and never relax them to pass:

============================ ============== ==============================================
Pins                         Limit          Reason
============================ ============== ==============================================
every data pin               0.75 ns        half of the cells' characterised range, so that
                                            every delay is read well inside the tables;
                                            6% of the pixel clock period
clock tree nets              0.5 ns at ss   our split of slow upper nets, so that the
                                            leaves' arrival does not depend on a slow edge
register clock pins          150 ps at tt   sign-off's clock slew limit
SRAM inputs                  0.75 ns        no cell meets the macro's 0.04 ns, so the pins
                                            are held to the data limit and each is driven
                                            from a buf_4 at the pin (an estimate, since the
                                            macro's tables end at 0.04 ns)
SRAM read data (``dout1``)   27.6 fF        the macro's Liberty limit, met by placing each
                                            capture register against its pin
============================ ============== ==============================================

* The SDC sets the 0.75 ns limit on the whole design with
  ``set_max_transition``. The SRAM pins' own 0.04 ns limit is listed in the
  sign-off configuration, with this reason, as a limit that no cell meets.
* Slew and capacitance are repaired after global placement, after the clock
  tree with a 20% margin, at global route with the router's parasitics and
  the same margin, and in the ECO stage with the extracted parasitics and a
  10% margin. Extraction reads routed loads up to about 20% above the global
  route estimates, which sets the first margin. In the ECO stage the repair
  itself works on placement estimates and the extracted loads are read back
  after it, because with the SPEF alone it sized new buffers for no wire and
  left a buf_2 on 880 um at 1.42 ns (run closure).
* Repair skips clock nets, so the clock tree stage keeps their slew by the
  leaf buffers, splits and repeaters above. The ECO stage then reads the
  register clock pins at tt on the extracted loads and resizes, one drive
  step, the leaf driver of any pin over the 150 ps of the clock pin limit.
* Repair keeps off clkbuf_1, clkbuf_2 and buf_1, which an earlier repair put
  on nets of 750 um and more.
* The scan enable and both synchronized resets get buffer trees built by
  script after global placement: loads are split at the median of the longer
  side of their bounding box into groups of up to 24 within 150 um, one buf_8
  at each group's centre, and each level above spans three times as far. The
  buffers that placement's repair had put on the resets are removed first.
  The scan enable reached 2.32 ns at ss on route_final without a tree.
* Each stage reports its slew and capacitance misses and the worst slew at the
  SRAM data and control inputs in ``reports/STAGE.electrical.rpt``.

Timing repair
~~~~~~~~~~~~~

Setup and hold are repaired after the clock tree, at global route and in the
ECO stage with the ss, tt and ff corners loaded, and global placement times
ss and ff only. The read clock chains delay ``clk1`` by more at tt than at
ff, so a hold path into an SRAM address can pass at ff and miss at tt. Run
closure, repaired at ss and ff only, missed by 0.025 ns at tt on the CS4
read address while it passed by 0.030 ns at ff. Hold is repaired with a
0.05 ns margin after the tree and at global route and with 0.03 ns in the ECO
stage, setup with 0.05 ns after the tree, none at global route, and 0.02 ns
in the ECO stage.

RTL freeze
----------

The RTL is frozen at commit 6934d46, the last change to ``rtl/``. A later RTL
change needs a reason from a report, a review or a failing test. A functional
ECO leaves ``rtl/`` at the frozen commit. Its RTL change is a patch kept with
the ECO and applied to a copy of the sources. The patch of ECO 1 (Chiayi-DE
ECO 1: programmable output range) applies to the RTL of release 1.3, commit
2c1e283. The outline is frozen with the RTL, and it is the outline of
release 1.3:

=============================== =====================================
Item                            Value
=============================== =====================================
die                             3253.12 x 1626.56 um (W = 2H)
die area                        5,291,395 um2
core                            3232.88 x 1604.80 um
utilization as defined above    46.05% (synthesized cells and macros)
=============================== =====================================

Hand-off views
--------------

The block is handed to the top as a hard block. ``make views`` writes every
view from the final database and its extracted parasitics into
``build/chiayi_de/handoff/``, and ``make gds`` streams the layout to
``build/chiayi_de/final.gds``.

========================================= =====================================================
File                                      Contents
========================================= =====================================================
``chiayi_de.lef``                         abstract, 3253.12 x 1626.56 um, 125 signal pins on
                                          met2 (north, south) and met3 (west, east), vccd1 and
                                          vssd1 on the met5 straps, obstructions from the wells
                                          to met4
``chiayi_de_ss_100C_1v60.lib``,           timing models of the functional mode, one for each
``chiayi_de_tt_025C_1v80.lib``,           corner
``chiayi_de_ff_n40C_1v95.lib``
``chiayi_de.v``                           netlist without taps and fill
``chiayi_de_slow.spef``,                  parasitics from the kit's maximum, nominal and
``chiayi_de_typical.spef``,               minimum extraction rules
``chiayi_de_fast.spef``
``chiayi_de.sdc``                         functional constraints as written by the timer
``pin_order.cfg``                         pin sides and order
========================================= =====================================================

* The GDS keeps the kit's cells as instances under one top cell,
  ``chiayi_de``. The stream stops if a cell has no layout, if a routed layer
  is empty, or if the layout holds fewer vias than the DEF.
* Each timing model is written in a session with only its own corner loaded.
  With two corners loaded, the fast model took the slow corner's
  clock-to-output (5.58 ns against 2.01 ns on the trial database).
* The clock ports carry no driving cell in the models, because the model
  writer counts it into every arc (0.63 ns at ff). They are given a 0.15 ns
  transition instead. Data inputs keep the buf_2 driver of the port limits.
* The SRAM has a typical view only, derated by 10%. Every arc through a macro
  is an estimate, and each model says so in its comment attribute.
* The model writer sets the derates aside and writes the latest
  clock-to-output only. Each model is therefore timed in a one-instance top
  beside the layout netlist and its SPEF, under the sign-off's derates, and
  every arc that gave more slack than the layout is moved by the difference.
  Each clocked output gets a second, earliest clock-to-output arc under
  ``when : "!scan_mode"``, because the timer keeps one arc for a pin pair,
  role and condition.
* The SDC's port budgets are measured from the clock pin of the register
  nearest the mean arrival (``-reference_pin``), so the receiving team needs
  no script of ours to read it.
* Each signal pin of the abstract carries the antenna areas of the cells on
  its net inside the block: ANTENNAGATEAREA on inputs, the sum of the gate
  areas that the port drives, and ANTENNADIFFAREA on outputs, the diffusion
  area of the driving cell pin. They are read from the LEF views that the
  layout was made with. The unread inputs carry none. These are
  ``cfg_wdata[31:16]`` up to release 1.3 and ``cfg_wdata[31:26]`` from
  release 1.4, where ``cfg_wdata[25:16]`` feed OUTPUT_RANGE and the top must
  connect them.
* The LEF abstract and the three timing models are committed in ``views/``
  with the release, and the sign-off holds them equal to the ones rebuilt by
  ``make views``.

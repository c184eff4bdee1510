Run repeatability: two builds of one commit
===========================================

A clean ``make signoff NUM_THREADS=8`` of commit c778517 in a fresh clone
did not give the layout of run closure7, which was built from the same flow
inputs. Synthesis gave the same 62,789 cells in both, but global placement
did not repeat:

=================================== ================ ================
Figure                              run closure7     fresh clone
=================================== ================ ================
after place_global: cells, setup    66,751, +1.067   66,814, +0.680
after the ECO stage: cells, setup   71,259, +0.504   71,390, +0.324
sign-off setup at ss, hold          +0.511, +0.030   +0.370, +0.035
=================================== ================ ================

The released views therefore could not be rebuilt (rebuilt and record
failed in that run), so we looked for the step that does not repeat before
anything else.

Placement from one floorplan
----------------------------

We ran the place_global stage four times from the floorplan database of run
closure7, each at eight threads with the others beside it: two plain, two
under ``setarch -R`` (address space layout randomization off). All four
gave the same DEF after ``global_placement`` and the same database at the
end of the stage, byte for byte, and that database equals the one of run
closure7 itself:

::

    [INFO GPL-1001] Global placement finished at iteration 441
    [INFO GPL-1014] Final placement area: 500344.80 (+4.80%)
    place_global  66751 cells  wns 1.067  hold 0.052   (all four runs)
    DEF after global_placement 965ed46a18   place_global.odb 02b2a3efb7 (all four runs and closure7)

The timing-driven placement with its two repair_design rounds, the scan
stitching, port buffering, buffer trees and repair of the stage repeat
exactly, and the address layout does not matter to them.

Synthesis
---------

The synthesized netlists of run closure7 and of a CI run of the same
inputs differed from line 65,826 on (``u_coef_store._825_`` against
``_901_``), with the same cell count. Two syntheses started side by side
from two folders differed too. We wrote the design out at each step of
``flow/synth.tcl``: both runs were identical up to ``opt -purge``, and
differed from ``splitnets`` on. Sorted, the two outputs of splitnets were
equal, so only the order of the new wires differed. The pass keeps the
wires that it splits in a map keyed by their address in memory and adds the
new one-bit wires in that order, and every later pass, ABC included, follows
the module's wire order. With address randomization off the two runs still
differed, because the two folders' paths alone move the heap.

The fix is a ``sort`` after each ``splitnets`` in ``flow/synth.tcl``,
which puts wires and cells in name order. Three syntheses in three folders
then gave the same netlist (b7b3f93f), 63,188 cells and 2,388,995 um2 against
62,789 cells and 2,390,494 um2 before, since ABC now sees the logic in
another order. The sort takes under a second.

Threads
-------

A fifth run of the same stage at one thread gave the same DEF and database
as the four at eight threads (779 s alone against 880 to 904 s for the
eight-thread runs, which shared the machine four ways). The thread count is
therefore not what moved the layout, and the flow stays pinned at eight
threads for the figures of a release.

Whole flow
----------

With the sort in synthesis, two clean ``make signoff NUM_THREADS=8`` runs of
commit d43554f (rel13a and rel13b) ran side by side from two fresh clones.
Every stage database, from the synthesized netlist to final.odb, was equal
byte for byte between them, and so were the hand-off netlist, LEF and
timing models, the sign-off's verdict lines and the figures it recorded:

=============== ============== ====== ========= ======== =========
Stage           database (md5) cells  setup ns  hold ns  equal
=============== ============== ====== ========= ======== =========
synth           b7b3f93f       63,188                    yes
place_global    1155f740       66,896 +0.235    +0.052   yes
cts             2e62aa5f       68,862 +0.059    +0.020   yes
route_global    c3ae9a97       70,924 +0.004    +0.042   yes
route_detail    7a78d30f                                 yes
eco, final                     71,141 +0.308    +0.030   yes
=============== ============== ====== ========= ======== =========

Two files still differed: the SPEF, whose header carries the time of
writing, and the GDS, whose structures carry the time at which they were
written (672 bytes). The GDS is now written without timestamps, and two
streams of one DEF gave the same file. The SPEF's date line is left as the
extractor writes it.


``make compare-builds OTHER=FOLDER`` (``scripts/compare_builds.sh``)
compares the stage databases of two builds in flow order. Equal files pass.
At the first stage that differs it reads both databases and gives the DEF
digest, cell count, wire length and the first instance whose master, place
or orientation differs, and it stops there, since every later stage starts
from that one.

Release runs
------------

The views of rel13a were committed with the GDS fix as commit 07835ff, and
two clean ``make signoff NUM_THREADS=8`` runs of that commit ran side by
side (rel13c and rel13d, 1 h 38 min). ``make compare-builds`` found every
stage database and the GDS equal between them, and every database equal to
rel13a's (the GDS differs from rel13a's only by the timestamps that 07835ff
removed):

::

    EQUAL   synth.v b7b3f93f2303
    EQUAL   final.odb 04b805194dec
    EQUAL   final.gds 89fa1597fdcb
    COMPARE EQUAL: build/chiayi_de and rel13d_build/chiayi_de

Both gave ``SIGNOFF PASS chiayi_de: 29 passed`` with rebuilt passing, and
``make signoff: every step passed``. Both ran with ``SIGNOFF_ARGS=--record``,
so the record check wrote ``runs/signoff.csv`` rather than comparing it, and
the file it wrote equals the committed one.

``signoff run signoff/chiayi_de.toml --release`` on rel13c's database then
compared the record too:

::

    PASS  rebuilt      4 of 4 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS chiayi_de: 30 passed; not applicable: lock, frozen, levels, faults

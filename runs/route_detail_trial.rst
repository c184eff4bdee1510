Detailed route of the earlier placement
=======================================

Before the current RTL reached the router, we ran the new detailed-route
stage (``flow/route_detail.tcl``) on the globally routed database of run
cts_route_global (the placement before the reconstruction split, 71,122
cells), on four threads in a separate folder. The aim was to learn whether
the router converges on met1 to met4 with this floorplan, how long it takes,
and how many antenna rounds follow. It also served to try the ECO and final
stages.

The first iterations were slow and crowded on met1, where about 40% of the
wire length lies:

::

    [INFO DRT-0199]   Number of violations = 12700.
    Viol/Layer        mcon   met1   met2   met3   met4
    Cut Spacing         46      0      0      0      0
    Metal Spacing        0   3096    368     52      0
    Short                0   8794    294     45      3

From the fourth iteration on the count fell quickly, and the router ended
clean:

========= =========== ===========
Iteration Violations  Wire (um)
========= =========== ===========
0         26,657      2,150,504
1         14,029      2,138,360
2         12,700      2,135,980
3         1,942       2,136,181
4         111         2,136,328
5         3           2,136,296
6         0           2,136,299
========= =========== ===========

Pin access took 7 minutes and each of the first three iterations 10 to 12
minutes. Detailed routing found 48 nets over the antenna rules, mostly long
nets into the SRAM inputs. Two rounds of diodes and rerouting cleared them
(48, then 3, then 0 nets), each round costing another pin access and four
short iterations. The stage took 79 minutes on four threads in all.

ECO and final stages
--------------------

Extraction with the kit's maximum and minimum RC rules gave +0.287 ns of
setup at ss and -0.002 ns of hold at ff (four endpoints). The first ECO
stage extracted in the same session as the routing and then failed:

::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2802.61, 1552.77)
      end=(2802.78, 1555.5), layer met4 on net net13803

Extraction rewrites the wires that it reads. The ECO stage now runs each
extraction in a session of its own (``flow/extract.tcl``) on the saved
database and reads the SPEF back, and the final stage extracts only after the
final database and DEF are written.

r06: first route of the top
===========================

Commit c10bf6f, with the routing settings of the next commit. The top was
built on the partitions of r04, whose views were written from their routed
databases (quad insertion 228 ps at SS in its slow view). It went through
placement, stitching, the clock tree and trunk, repair and global routing.
Detailed routing stopped, so the top has no GDS and no ``signoff run``.

Clock
-----

The tree builder clocks the top's 1,080 flops, and the trunk feeds the five
root gates. The trunk's branch to the port partition got delay buffers until
every partition's flops met, and the top's own tree got nine delay buffers
at its root::

    cts: top flops at 364.4 ps, partition flops at 650.1 650.0 649.4 649.3 645.6 ps
    cts: 9 delay buffers, top flops at 651.7 ps against 647.9 ps
    cts: top flops at 651.7 ps, partition flops from 642.4 to 646.9 ps

The partitions' flops thus lie within 4.5 ps of each other and the top's
flops 5 to 9 ps after them, on placement parasitics at SS.

Repair and global route
-----------------------

====================================== ==============
Figure                                 ``brunig_lsu``
====================================== ==============
setup WNS at placement (ideal clocks)  +30.9 ps
setup WNS after repair                 -183.9 ps
hold buffers after the tree            3,138
global route overflow, first attempt   6,904
global route overflow, five rounds     10,758
setup WNS at global route              -123.3 ps
hold WNS at global route, FF           -9.5 ps
====================================== ==============

::

    [ERROR GRT-0116] Global routing finished with congestion.
    [ERROR DRT-0073] No access point for u_port/quad_req_credit[0] (lsu_port).

Diagnosis
---------

Of the 5,383 overflowing edges of the first attempt, 4,517 lie within 50 um
of the west edge, between 50 and 100 um up, where the edges have no capacity
at all. That is the 3 um strip between the die's west edge and quad 0, and
the pin script centres the configuration, clock, reset and test pins on the
die's height, right beside quad 0. Those pins belong below the quad row,
next to the top's own logic in the south-west corner.

The setup miss after repair is on the configuration inputs. The reference
register that the port budgets count from is clocked about 73 ps after the
configuration decoder's flops at SS, and the hold buffers that the inputs
got at FF (five on ``cfg_in_data[31]``) add 180 ps. The top's own tree
spreads its flops by about 70 ps, which the trunk and delay buffers do not
correct.

``DRT-0073`` shows that at least one of the port partition's pins in its
abstract LEF has no access point for the top's router. The abstract is
written with its obstructions bloated over every occupied layer, which can
cover a pin's only access.

Follow-up with the west pins moved
-----------------------------------

The west-edge pins were centred on the space below the quad row (commit
03098a2) and the top was run again from its pins to global routing, in a
scratch folder, on the same partition views::

    cts: top flops at 676.5 ps, partition flops from 673.1 to 677.5 ps
    groute: setup -97.2 ps, total -1661.4 ps; hold 3.6 ps

Overflow fell from 10,758 to 3,819. What remains is vertical, on edges
with no capacity inside the quads' footprints (912 reported edges, 36 a
10 um bin at x = 40 um), which the bloated obstructions of the abstract
close completely. The abstracts are now written with the partitions' own
shapes as obstructions, which has not been run at the top yet.

Next
----

* Rebuild the top on abstracts with the partitions' own obstructions.
* Check every partition pin's access at the top before detailed routing.
* Build the top's own tree with a tighter skew target, and hold the top's
  configuration registers near the west-edge pins.

Not run: detailed routing, GDS, ``signoff run`` of the top, flat timing and
the project's checks that read the routed top.

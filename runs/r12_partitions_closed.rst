r12: partitions on their new outlines
======================================

Commit 2191083 placed, routed and ECO'd both partitions on the outlines
that their routed growth in r07 gives (``lsu_quad`` 103.68 x 83.16 um,
``lsu_port`` 177.12 x 44.28 um), with the margins of "Brunig-LSU plan",
Interface margins, and the slew repair of review row C9. The port
partition's ECO, final stage and views were then run again with the ECO of
78fd897, which also swaps the drivers of nets over the slew limit. Both ran
at 6 threads (the port partition's second ECO at 4), and every figure below
is from ``signoff run --record`` on the final databases.

Results
-------

============================== ================= ================= =================
Figure                         ``lsu_quad`` r07  ``lsu_quad`` r12  ``lsu_port`` r12
============================== ================= ================= =================
verdict                        OPEN              PASS              see below
die area (goal)                9,331 um2         8,622 (8,700)     7,843 (8,000)
routed utilisation             49.9%             54.9%             56.2%
setup at global route          -37.1 ps          -30.5 ps          -31.7 ps
setup after the ECO, flow mode -2.1 ps           +0.2 ps           +0.4 ps
sign-off setup                 -10.2 ps          +0.6 ps           -0.96 ps (output)
sign-off hold                  +6.3 ps           +4.6 ps           -0.6 ps at FF
slew pins over 0.32 ns at SS   5                 0                 4 (0.332 ns)
IR drop                        0.85%             0.85%
router violations              0                 0                 0
cells moved to LVT and SLVT    1,101             1,101             540 (168 SLVT)
power                          35.6 mW           35.7 mW
============================== ================= ================= =================

Diagnosis
---------

The quad signs off. Its link outputs now close 10 ps early in the flow's
mode, and its slews are gone with the slew repair that follows timing
repair.

In the port partition the global-route stage left no pin over the slew limit,
and extraction after detailed routing found 103, all far loads of an input
buffer of ``quad_req_data`` whose net feeds the four bank queues across the
partition (``input3098`` at the north edge drives AO21 gates from 41 to
127 um). Global routing read these nets far lighter than extraction does.
The ECO of 78fd897 moved 75 of their drivers to a faster flavour, which left
4 pins at 0.332 ns. The remaining misses in the port partition are below
1 ps: 12 ``quad_req_credit`` outputs at -0.96 ps and one hold path at FF at
-0.6 ps, where the ECO has neither a faster flavour nor a slower one.

Not checked
-----------

The port partition's utilisation of 56.2% is over the routed band of 52 to
56%. The next outline up on the die grid (8,034 um2) is over its goal of
8,000 um2, so the band and the goal can only both hold if the partition's
cells grow less.

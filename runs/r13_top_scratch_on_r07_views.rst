r13: scratch builds of the top on the r07 views
================================================

Commits a2f37e4 to 98415fa. While the partitions of r12 were being built,
the top was built again and again on the views of the r07 partitions, in a
scratch folder, to try the new floorplan, clock and grid one stage at a
time (review rows C2, C3, C5 and C6). None of these builds was routed to
the end or signed off. Each finding below changed the flow, and the top of
run r14 carries all of them.

Floorplan and placement
-----------------------

With the partitions' origins on the top's M4 grid, the port partition sat at
(137.376, 4.320) and the quads at y = 58.320 um, both whole numbers of the
48 nm pitch from the grid's 12 nm offset. In r08 and r09 they sat at 3.240
and 57.240 um, half a pitch off.

The legaliser failed (DPL-0036, 131 cells) while the placement regions were
in place, since it takes every region as a fence. The regions now steer
global placement only.

============================================ ==================== ===========
Tag FIFO region                              Worst setup          Stage
============================================ ==================== ===========
channel above the port partition, 177 x 8 um -131.0 ps, own read  repair
48 x 48 um beside the channel                -13.3 ps (all)       placement
============================================ ==================== ===========

Clock
-----

============================================= ================= =================
Figure at SS, placement parasitics            first trunk       r14's trunk
============================================= ================= =================
delay buffers on the trunk's branches         11                2 to 3
partitions' clock pins after the port         331 to 357 ps     282 to 301 ps
partitions' flops                             667 ps (r09: 800) 498 to 516 ps
spread of the tag FIFO's own flops            182 ps            18 ps
============================================= ================= =================

The first trunk balanced every early branch in every round and overshot by
a delay buffer each time. With one tree over the whole top, the FIFO's
flops spread over 182 ps, and hold repair then added chains of twelve
buffers that broke setup by 327 ps in the FIFO. A tree for each region,
each fed from the nearest branch, put the FIFO's flops within 18 ps.

Power grid
----------

The sign-off analysis of r08 was repeated on this floorplan's grid with the
partitions' powers of r08 (the top's own cells left out), with the same
layer resistances, feeding each net over its M9 pins. It reproduced r08's
2.64% and 4.47%.

============================================================= ====== ======
Grid above M6                                                 VDD    VSS
============================================================= ====== ======
r08: M9 1.6 um every 40 um a net, M7 every 5.4 um, M8 1.6 um  2.64%  4.47%
M9 every 20 um                                                2.30%  2.56%
M9 every 10 um                                                2.04%  2.46%
M7 every 2.7 um                                               2.03%  4.01%
M9 every 20 um, M7 every 2.7 um                               2.07%  2.09%
M9 every 10 um, M7 every 2.7 um                               1.78%  2.01%
M9 every 10 um, M7 1.088 um wide                              1.93%  2.62%
M9 2.4 um every 10 um, M7 every 2.7 um                        1.72%  1.95%
M9 2.4 um every 10 um, M7 every 2.7 um, M8 2.0 um             1.67%  1.85%
M9 every 10 um, M7 every 1.35 um                              1.18%  1.57%
============================================================= ====== ======

The last grid leaves M7, the top's only signal layer over the partitions,
a fifth of its tracks, so r14 takes the one above it.

Routing
-------

The first pass of detailed routing on this floorplan ended with 5,413
violations, against 41,749 in r09, before the build was stopped for r14.

Not checked
-----------

No build of this run was routed to the end, extracted or signed off.

r20 to r22: both partitions closed, and the top on their views
==============================================================

r20 is both partitions from their ECO on, on the routed databases of r16,
with the flow of commit 6ffa733 (quad at 6 threads, port partition at 8).
r21 is the top on the r20 views at commit 4dc4bce (8 threads). r22 is
``make signoff`` from a clean checkout of commit ba7bf2a at 6 threads.

The ECO's margins
-----------------

The ECO stage asked ``find_timing_paths`` for paths within
``eco_setup_margin_ps * 1e-12`` of failing, but OpenROAD's Tcl takes that
limit in the session's time unit, which is the picosecond for ASAP7. The
margins of 10 ps for setup and 8 ps for hold were therefore zero. Setup
swaps stopped as soon as every path met (+0.4 ps in the port partition's
flow mode), and no swapped cell was ever returned for hold. Sign-off's own
extraction then read the port partition's credit outputs 1.4 ps worse than
the ECO did, which was r16's -0.96 ps. With the limits in ps (commit
378d133) the setup pass runs to its 10 ps margin, the hold pass returns
swapped cells on paths under 8 ps of hold, and a returned cell stays on its
faster flavour where setup would otherwise fall below 3 ps.

::

   lsu_port   eco: before setup -89.6 ps, total -1094.0 ps; hold -0.4 ps
   lsu_port   eco: 2346 cells swapped (SL 472 L 1874), 72 returned for hold, 0 kept for setup; setup 10.0 ps, total 0.0 ps; hold -0.5 ps
   lsu_quad   eco: 2982 cells swapped (SL 1032 L 1950), 45 returned for hold, 0 kept for setup; setup 2.9 ps, total 0.0 ps; hold 8.0 ps

The patch stage in the partitions
---------------------------------

Flavour swaps cannot mend a hold path without a swapped cell, and the port
partition's four slew pins are the far loads of input buffers that drive
all four bank queues. The patch stage, which buffered the top's one slew
net in r18, now runs at every level (commit 6ffa733) and also puts a
BUFx2 delay buffer beside each register input within 5 ps of failing hold
where its setup slack is at least 40 ps.

::

   patch: 2 nets over the slew limit
   patch: u_request_crossbar.g_bank[0].u_queue.entry_data[1][88]_reg/D hold -1.0 ps, setup 269.7 ps, delay buffer
   patch: u_request_crossbar.g_bank[0].u_queue.entry_data[1][87]_reg/D hold 2.4 ps, setup 254.5 ps, delay buffer
   patch: 4 buffers inserted
   patch: 0 violations after detailed routing

The quad's patch stage found nothing to do.

============================== ================= ================= ================= =================
Figure                         ``lsu_quad`` r16  ``lsu_quad`` r20  ``lsu_port`` r16  ``lsu_port`` r20
============================== ================= ================= ================= =================
cells swapped by the ECO       1,082             2,982             540               2,346
of which SLVT                  634               1,032             168               472
patch buffers                                    0                                   4
sign-off setup                 +0.37 ps          +9.7 ps           -0.96 ps          +8.9 ps
sign-off hold (FF)             +5.4 ps           +8.0 ps           -0.6 ps           +6.4 ps
worst slew at SS (0.32 ns)                                         0.332 ns          0.318 ns
power (TT, workload)           35.7 mW           35.75 mW          62.0 mW           62.13 mW
routed utilisation             54.9%             54.9%             56.2%             56.2%
sign-off verdict               PASS              PASS              OPEN              PASS
============================== ================= ================= ================= =================

The port partition's first sign-off of r20 found nothing under its two
pending rows and failed on them alone. With the rows removed, the second
run gave SIGNOFF PASS. Both partitions' runs used ``--record``.

The port partition's routed utilisation is still 56.2% against the band's
56%, and the next outline up on the die grid is over its die-area goal.

The top's clock balance
-----------------------

The top's clock tree balanced each region's root against the partitions'
flops, but measured the regions at their late arrival and the partitions
at the mid arrival of their pin plus their views' insertion. The regions
therefore ended some 40 ps early in the mean that sign-off and the checks
use (r19: top's flops at 506.7 ps against 546.2 to 550.7 ps at the clock
tree). Commit 4dc4bce measures the regions at their mid arrival as well,
and estimates the trunk at the 29.3 ohm and 0.172 fF per um that its 80
routed nets in r19 extract to (M5's estimate is 19.3 ohm), since they run
on M4 through via stacks. A measurement of r19 showed that every branch
reads 78 to 98 ps slower once routed, almost all of it on the first wire
from the clock port's buffer to the centre buffer. The global router takes
that wire around the port partition's east side on M4 and M5 (234 um
against 57 um straight) instead of across it on M7, and no wire of the top
crosses a partition on M7 at all. That delay is common to every branch
and was left as it is.

The project's clock-balance check also counted the port of each partition
with the SDC's driving cell on ``clk``, whose 18 ps the top's arrival at
the partition's pin already holds. Commit 2105705 measures the top first
and drives each partition's ``clk`` with the slew that the top reads at its
pins (55 ps at the quads, 39 ps at the port partition), which adds 20.3 ps
and 14.7 ps inside them at SS against an ideal edge.

r21
---

::

   cts: top flops at 552.9 ps, partition flops from 550.2 to 563.3 ps
   repair: setup -28.6 ps, total -413.5 ps; hold 15.2 ps
   groute: setup -18.4 ps, total -61.7 ps; hold 9.0 ps
   droute: 0 violations after detailed routing
   eco: 107 cells swapped (L 56 SL 51), 0 returned for hold, 0 kept for setup; setup 10.1 ps, total 0.0 ps; hold 8.1 ps
   patch: no net over the slew limit and no hold miss

Detailed routing went from 7,098 violations after its first pass to none
after 9. The run took 53 minutes from floorplan to GDS at 8 threads.

``signoff run --record`` on the routed top gave SIGNOFF PASS with 29 checks
passed, ``levels`` among them, reading the r20 partitions' own PASS.

================================ ================= =================
Figure                           r19               r21
================================ ================= =================
setup at global route            -19.9 ps          -18.4 ps
router passes to no violation    15                9
setup and hold after the ECO     +6.4, +9.4 ps     +10.1, +8.1 ps
sign-off setup                   +6.4 ps           +21.2 ps
sign-off hold (FF)               +2.8 ps           +0.3 ps
static drop, VDD and VSS         1.38%, 1.81%      1.38%, 1.82%
clock slew at TT (60 ps)         17.1 ps           16.8 ps
port register skew at SS (50 ps) 24.8 ps           20.7 ps
power (TT, workload)             207.99 mW         208.48 mW
sign-off verdict                 OPEN (levels)     PASS
================================ ================= =================

The top's worst hold is +0.3 ps at FF, from ``cfg_in_data[4]`` into the
configuration decoder's address register, in every mode. The patch stage
found no register input within 5 ps of hold in the flow's mode, whose
input delays differ from the sign-off modes', so it put no buffer there.

Checks of the routed hierarchy (r20 partitions, r21 top), run at commit
2105705:

================================ =========================================================
Check                            Result
================================ =========================================================
``make check-clock-balance``     PASS, 27.4 ps at SS (top 654.6, quad 2 682.0 ps), 24.6 ps at FF
``make flat-timing``             PASS, setup +2.0 ps at SS, hold +0.3 ps at FF
``make check-scan-shift``        PASS, 44 chains shifted through the routed netlists
``make check-reset-x``           PASS
``make check-bist``              PASS, 659 cycles in RTL, synthesized and routed netlists
``make check-vt-mix``            PASS, 3.0% SLVT over the hierarchy
``make check-macro-slack``       PASS, 117.2 ps (quad) and 144.7 ps (port) into the register files
``make check-idle-power``        PASS, 5.3% of full load (3.19 of 60.10 mW)
``make check-routed-floorplan``  FAIL, ``lsu_port`` at 56.2%
``make check-handoff``           PASS, every view of the three levels is present and reads
================================ =========================================================

Flat timing (``make flat-timing``, reports in ``build/checks/flat``):

::

     mode   corner  setup WNS   setup TNS   hold WNS    hold TNS
     func   ss            2.0         0.0       18.4         0.0
     func   ff          191.3         0.0        0.8         0.0
     bist   ss            2.0         0.0       18.4         0.0
     bist   ff          191.3         0.0        0.8         0.0
     shift  ss         9021.2         0.0       14.5         0.0
     shift  ff         9197.3         0.0        0.3         0.0

   Startpoint: l1_req_ready[3] (input port clocked by clk)
   Endpoint: u_port/u_request_crossbar.g_bank[3].u_queue.credit_n[1]_reg
                                  2.0   slack (MET)

The clock-balance and flat-timing rows left ``signoff/pending``. The port
partition's routed utilisation stays there.

Not checked
-----------

The clock-balance figures above use the check of commit 2105705. With the
check of 4dc4bce (an ideal edge at each partition's ``clk``) the same
hierarchy read 15.8 ps at SS and 22.9 ps at FF.

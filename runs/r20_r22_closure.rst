r20 to r22: both partitions closed, and the top on their views
==============================================================

r20 is both partitions from their ECO on, on the routed databases of r16,
with the flow of commit 6ffa733 (quad at 6 threads, port partition at 8).
r21 is the top on the r20 views at commit 4dc4bce (8 threads). r22 is
``make signoff`` from a clean checkout of commit ba7bf2a at 6 threads, the
release run.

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

The clock-balance figures above use the check of commit 2105705. With the
check of 4dc4bce (an ideal edge at each partition's ``clk``) the same
hierarchy read 15.8 ps at SS and 22.9 ps at FF.

r22, the release run
--------------------

r22 is ``make signoff THREADS=6 -j2`` from a clean clone of commit
ba7bf2a into an empty build folder, followed by ``signoff run --release``
on every level. The flow and the sign-off runs were the only inputs; no
stage was taken from r20 or r21. The partitions ran side by side, and the
top started once both views were written.

::

   lsu_port   eco: 2346 cells swapped (SL 472 L 1874), 72 returned for hold, 0 kept for setup; setup 10.0 ps, total 0.0 ps; hold -0.5 ps
   lsu_quad   eco: 3034 cells swapped (SL 1056 L 1978), 47 returned for hold, 0 kept for setup; setup 2.3 ps, total 0.0 ps; hold 8.1 ps
   top        cts: top flops at 551.7 ps, partition flops from 550.2 to 562.7 ps
   top        groute: setup -47.4 ps, total -1400.3 ps; hold 13.7 ps
   top        droute: 0 violations after detailed routing
   top        eco: 150 cells swapped (L 97 SL 53), 0 returned for hold, 0 kept for setup; setup 11.6 ps, total 0.0 ps; hold 4.4 ps
   top        patch: net3853, 50 loads in 4 groups
   top        patch: 4 delay buffers for hold
   top        patch: 0 violations after detailed routing

The port partition repeats r20 exactly. The quad's detailed routing, at
the same 6 threads as r16, came out slightly different, and its ECO
swapped 52 cells more. The top at 6 threads was placed differently from
r21 at 8: global route read -47.4 ps against -18.4 ps, the router took 16
passes, and the patch stage split one 50-load net and put delay buffers on
three configuration data inputs and one PE input. That last buffer sits at
the quad's origin rather than at its pin, because the patch stage takes an
instance's location for its register, which for a partition pin is the
partition's corner. Sign-off found no fault with it.

================================ ================= ================= =================
Sign-off                         ``lsu_quad``      ``lsu_port``      ``brunig_lsu``
================================ ================= ================= =================
verdict of ``make signoff``      PASS              PASS              PASS
verdict of ``--release``         PASS              PASS              PASS
setup at SS                      +9.3 ps           +8.9 ps           +11.8 ps
hold at FF                       +7.7 ps           +6.4 ps           +10.4 ps
static drop                      0.86%             0.75%             1.38%, 1.82%
power (TT, workload)             35.75 mW          62.13 mW          208.43 mW
time of the ``make`` run         522 s             511 s             1,801 s
time of the ``--release`` run    933 s             857 s             1,817 s
================================ ================= ================= =================

The ``--release`` runs of the partitions ran beside the top's flow and the
top's beside the ``make`` run's own sign-off of the top, so their times are
longer. The whole ``make signoff`` took 3 hours 34 minutes (12,824 s, 19:29 to
23:04), the flow to the top's GDS 2 hours 20 minutes of it, beside r21's
sign-off and checks and a CI run. It ended with status 0 although two
checks failed, because its recipe ignored the checks' status.

Checks of the release hierarchy, as ``make signoff`` ran them at ba7bf2a:

================================ =========================================================
Check                            Result
================================ =========================================================
``make check-routed-floorplan``  FAIL, ``lsu_port`` at 56.2% (quad 54.9%)
``make check-vt-mix``            PASS, 3.1% SLVT over the hierarchy
``make check-macro-slack``       PASS, 118.9 ps (quad) and 144.7 ps (port) into the register files
``make check-clock-balance``     PASS, 12.7 ps at SS and 21.5 ps at FF
``make flat-timing``             FAIL, setup -7.3 ps at SS, hold +1.6 ps at FF
``make check-idle-power``        PASS, 5.2% of full load (3.15 of 60.04 mW)
``make check-scan-shift``        PASS, 44 chains
``make check-reset-x``           PASS
``make check-bist``              PASS, 659 cycles in RTL, synthesized and routed netlists
================================ =========================================================

``make signoff`` at ba7bf2a did not run ``make check-handoff``. Run
afterwards on the same build, it passed (every view of the three levels is
there and reads), and ``make signoff`` runs it since commit 4e027fc.

The clock-balance check at ba7bf2a drives each partition's ``clk`` with an
ideal edge. The check of 2105705, run afterwards on the same build, reads
27.1 ps at SS (the top's registers and quad 1) and 23.2 ps at FF, and
passes.

Flat timing:

::

     mode   corner  setup WNS   setup TNS   hold WNS    hold TNS
     func   ss           -7.3        -9.2       21.4         0.0
     func   ff          175.3         0.0        1.6         0.0
     bist   ss           -7.3        -9.2       21.4         0.0
     bist   ff          175.3         0.0        1.6         0.0
     shift  ss         9011.8         0.0       28.6         0.0
     shift  ff         9185.3         0.0       10.4         0.0

   Startpoint: l1_rsp_valid[1] (input port clocked by clk)
   Endpoint: u_port/g_bank[1].u_staging.response_data[8]_reg
                                 -7.3   slack (VIOLATED)
   Startpoint: l1_req_ready[3] (input port clocked by clk)
   Endpoint: u_port/u_request_crossbar.g_bank[3].u_queue.credit_n[1]_reg
                                 -1.9   slack (VIOLATED)

Both misses are L1 inputs into the port partition, whose own analysis
closes them 15 ps early. Flat timing counts the input delay from the
register that sign-off's ``at_mean_arrival`` picks at the mean clock arrival of the
whole hierarchy, which in r22 is a flop of quad 3 (``upper[26]`` of its
first pick). Its clock path and the port partition's share only the trunk
up to the centre buffer (202 ps late, 179 ps early), so 5% OCV falls on
some 490 ps of the launching side and 420 ps of the capturing side, about
45 ps in all. The plan's margin of 15 ps assumed some 150 ps on each side.
r21's flat timing met the same paths by 2.0 and 3.8 ps, so the margin
decides by a few ps from one top placement to the next. The release is
therefore not signed off on flat timing, as ``signoff/pending`` records.

Not checked
-----------

r22's sign-off runs did not use ``--record``, so ``runs/signoff.csv`` holds
the figures of r20 and r21. No ``v1.0`` tag could be pushed, since the
repository has no remote here; the tag stands in the local repository.

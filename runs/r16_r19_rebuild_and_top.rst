r16 to r19: the hierarchy rebuilt, and the top on the r16 partitions
=====================================================================

The build cache of runs r12 to r15 was lost, so every level was built
again from an empty build folder. r16 is both partitions at commit 97f1e41
(6 threads each), whose partition inputs are those of r12 except for the
ECO of 78fd897 in the quad. r17 is a fourth attempt at the port partition's
misses (3 threads). r18 and r19 are the top on the r16 partitions (r18 at
8 threads, its patch stage and r19 at 6).

Partitions
----------

The port partition of r16 repeats r12 exactly: global route at -31.7 ps,
540 cells swapped by the ECO (168 SLVT), 4 pins left over the slew limit,
and the same sign-off (``-0.961 ps`` output setup, ``-0.6 ps`` hold at FF).
The quad differs from r12 only in its ECO, now with the slew pass of
78fd897, which swapped 1,082 cells where r12's swapped 1,101.

r17 gave the port partition's flow two margins that r12's misses point to.
Its quad outputs close 10 ps early in the flow's mode, as the quad's link
outputs do, and repair works to a slew limit of 280 ps against the 320 ps
that sign-off judges. Both cost more than they gained. Repair and the ECO
swapped 1,554 cells (627 to SLVT), 289 pins stayed over the tighter limit,
and hold in the flow's mode fell from -0.4 to -8.3 ps. The run was stopped
after its ECO and the partition stays as r16 built it.

============================== ================= ================= =================
Figure                         ``lsu_quad`` r16  ``lsu_port`` r16  ``lsu_port`` r17
============================== ================= ================= =================
setup at global route          -30.5 ps          -31.7 ps          -33.3 ps
hold at global route           +10.6 ps          -5.1 ps           -9.7 ps
routed utilisation             54.9%             56.2%             56.4%
router violations              0                 0                 0
ECO swaps (SLVT)               1,082 (634)       540 (168)         1,554 (627)
setup and hold after the ECO   +0.1, +5.4 ps     +0.4, -0.4 ps     +0.1, -8.3 ps
sign-off verdict               PASS              OPEN              not run
sign-off setup, hold           +0.37, +5.4 ps    -0.96, -0.6 ps
power, IR drop                 35.7 mW, 0.86%    62.0 mW, 0.75%
============================== ================= ================= =================

Top
---

r18 is the top of commit f4ca0e2 on the r16 partitions. Its clock tree
gives each clock root slice a root of its own at its gate, hangs the
regions' roots on feed buffers beside the branch buffers, and repeats every
trunk wire longer than 45 um. Its flow closes the configuration ports 10 ps
early, and every port has a buffer again.

::

   cts: 17 repeaters on the trunk
   cts: top flops at 506.0 ps, partition flops from 546.4 to 550.6 ps
   groute: setup -29.4 ps, total -312.7 ps; hold 8.1 ps
   droute: 0 violations after detailed routing
   eco: before setup -18.9 ps, total -36.1 ps; hold -0.3 ps
   eco: slew pass 2 swapped 0 drivers, 20 pins over the limit left

Detailed routing went from 7,253 violations after its first pass to 171
after its fourth and to none after 38. A sign-off run on a copy of the
routed top found every timing item met in every mode and corner, every
port register within its window of the mean clock arrival, LVS clean, and
three misses:

- 20 pins over the slew limit at SS (worst 0.350 ns), all loads of one
  72-load net in the tag FIFO's read index. Global routing had read it
  under the limit, and the driver already had the fastest flavour.
- Static drop of 2.42% on VSS against 2% (VDD 1.38%). Sign-off draws the
  port partition's current at its centre on each M6 strap. The nearest VSS
  M7 strap lay 0.78 um east of that point and the nearest VDD strap
  0.57 um west, and the thin M6 straps carried 7 mA each over that
  distance. The next worst VSS point (14.6 mV) was the row just below the
  quads, whose VSS rail lies on the edge of the quads' grid halo and had
  via stacks only in the channels, 108 um apart.
- ``levels``, since ``lsu_port`` is OPEN.

The patch stage (commit 0f385d5) then buffered the read-index net in
groups of 16 loads on the routed database. r19 (commit 0476f8d) adds a
narrow VSS M7 strap over the port partition's centre, which took VSS from
2.42% to 1.81% in the same analysis of the grid alone, and blocks the row
below each quad, with the quads' root gates one row lower.

r19
---

::

   cts: top flops at 506.7 ps, partition flops from 546.2 to 550.7 ps
   groute: setup -19.9 ps, total -189.1 ps; hold 0.1 ps
   droute: 0 violations after detailed routing
   eco: before setup -3.8 ps, total -6.6 ps; hold 9.4 ps
   eco: 29 cells swapped (L 28 SL 1), 0 returned for hold; setup 6.4 ps, total 0.0 ps; hold 9.4 ps
   patch: 0 nets over the slew limit

Detailed routing went from 7,397 violations after its first pass to 162
after its fourth and to none after 15. The stages up to detailed routing ran
at 6 threads and the ECO, patch and final stages at 14. The patch stage
found no net over the limit. Run on r18's routed database, it had split the
read-index net into 8 groups and routed them again in 27 minutes, after
which no pin was over the limit and the flow's setup and hold were
unchanged (+2.0 and -0.3 ps).

================================ ================= ================= =================
Figure                           r14               r18               r19
================================ ================= ================= =================
setup at global route            -95.1 ps          -29.4 ps          -19.9 ps
router passes to no violation    23                38                15
setup and hold after the ECO     +0.3, -1.8 ps     +2.0, -0.3 ps     +6.4, +9.4 ps
slew pins over 0.32 ns at SS                       20                0
sign-off setup, hold                               +9.3, +3.0 ps     +6.4, +2.8 ps
static drop, VDD and VSS                           1.38%, 2.42%      1.38%, 1.81%
sign-off verdict                                   FAIL (see above)  OPEN (levels)
================================ ================= ================= =================

Checks of the routed hierarchy (r16 partitions, r19 top):

================================ =========================================================
Check                            Result
================================ =========================================================
``make check-scan-shift``        PASS, 44 chains shifted through the routed netlists
``make check-reset-x``           PASS
``make check-bist``              PASS, 659 cycles in RTL, synthesized and routed netlists
``make check-vt-mix``            PASS, 1.8% SLVT over the hierarchy
``make check-macro-slack``       PASS, 117.3 ps and 118.6 ps into the register files
``make check-routed-floorplan``  FAIL, ``lsu_port`` at 56.2%
``make check-clock-balance``     FAIL, 67.1 ps at SS and 30.4 ps at FF
``make flat-timing``             FAIL, setup -12.6 ps at SS, hold +2.8 ps
``make check-idle-power``        PASS, 5.2% of full load (3.08 of 59.57 mW)
================================ =========================================================

Flat timing (``make flat-timing``, reports in ``build/checks/flat``):

::

   func ss setup: WNS -12.6 ps, TNS -293.3 ps     func ss hold: WNS 23.9 ps
   func ff setup: WNS 185.6 ps                    func ff hold: WNS 5.4 ps
   bist ss setup: WNS -12.6 ps, TNS -288.3 ps     bist ss hold: WNS 23.9 ps
   bist ff setup: WNS 185.6 ps                    bist ff hold: WNS 5.4 ps
   shift ss setup: WNS 9006.4 ps                  shift ss hold: WNS 23.3 ps
   shift ff setup: WNS 9201.0 ps                  shift ff hold: WNS 2.8 ps

   Startpoint: l1_req_ready[0] (input port clocked by clk)
   Endpoint: u_port/u_request_crossbar.g_bank[0].u_queue.credit_n[3]_reg
                                -12.6   slack (VIOLATED)
   Startpoint: l1_req_ready[2] (input port clocked by clk)
   Endpoint: u_port/u_request_crossbar.g_bank[2].u_queue.l1_req_data[89]_reg
                                -11.3   slack (VIOLATED)

Flat timing reads both levels' routed netlists with their extracted
parasitics. Its worst paths run from ``l1_req_ready[0]`` and
``l1_req_ready[2]`` into the port partition's bank queues, which the port
partition closes in its own analysis with 15 ps to spare against an input
budget counted from its own mean clock arrival. In the hierarchy the budget
counts from the mean arrival over all registers, which the quads' flops set,
and the port partition's flops see the clock 21 ps before the quads' at SS.
The clock tree balanced the branches on placement parasitics to 4.5 ps.
Once routed, the trunk to the quads' root gates is about 20 ps slower than
to the port partition's and about 65 ps slower than to the top's regions.

The sign-off figures of r19 come from ``signoff run --record`` on the
routed hierarchy: SIGNOFF OPEN with 28 checks passed and ``levels`` open on
``lsu_port`` alone, 207.99 mW for the block and 117,708 cells over all
levels. A first run of it overlapped a repeat of the quad's own sign-off,
so it found no report of the quad and counted neither its ``levels`` item
nor its power; it was run again after the quad's had ended.

Not checked
-----------

The partitions were not rebuilt with the top's patch stage, which would
buffer the port partition's slew net and could carry a hold buffer; doing
so changes their views and needs the top to be built again. The clock
balance was not redone on routed parasitics. The release run was not made.

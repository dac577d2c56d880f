r09: the top on the views of r07
================================

Commit 25db6c0. The top was built again from synthesis to global route on
the views of the r07 partitions, whose flow closed their PE and L1 inputs
80 ps early, to see what that margin does for the top's interface paths
(review row I4). This run also leaves the ports that meet only partition
pins unbuffered. It was then routed in detail with four passes, ECO'd,
filled and streamed to GDS with the same flow, and flat timing ran on the
whole routed hierarchy of r07 and r09. It has had no ``signoff run``.

Results
-------

========================================== ================== ==================
Figure                                     r08 (r05 views)    r09 (r07 views)
========================================== ================== ==================
global route overflow                      0                  0
partition flops, clock arrival at SS       701.9 to 706.5 ps  797.2 to 811.3 ps
top flops, clock arrival at SS             718.5 ps           826.8 ps
input and output port buffers             1,444 and 1,650    52 and 38
hold buffers, repair and global route      2,174 and 131      3,603 and 136
========================================== ================== ==================

Endpoints that miss setup at global route in ``func`` at SS, grouped by
their start and end (``report_checks`` on global-route parasitics):

=========================================== ================== ==================
Group                                       r08 (first route)  r09
=========================================== ================== ==================
``l1_rsp_valid``, ``l1_req_ready`` to port  8, -94.6 ps        1, -0.1 ps
PE inputs to quads                          22, -69.7 ps       1, -5.3 ps
``pe_in_valid`` to the wake registers       6, -79.4 ps        5, -26.8 ps
configuration inputs to the decoder         35, -55.8 ps       81, -146.5 ps
paths that start at the clock port          none               3, -13.1 ps
=========================================== ================== ==================

Diagnosis
---------

The 80 ps margin in the partitions' flow removed nearly every miss between
the top's ports and the partitions, so the interface budget of review row
I4 belongs inside the partitions. What is left lies in the top's own logic.
The configuration inputs got worse. With the ports unbuffered, hold repair
put 1,429 more hold buffers on the top's nets, and a hold buffer on a
decoder input that also starts a long path lengthens that path, as run r06
found on ``cfg_in_data[31]``. Which inputs took them was not examined. The wake
registers sit by the root gates in the south, 90 um from the PE pins.

The top's registers and the partitions' flops reach the clock about 100 ps
later than in r08, with eleven delay buffers at the top's root in place of
eight. The cause was not found in this run.

Detailed route, ECO and flat timing
-----------------------------------

Detailed routing left 10,218 violations after its passes (41,749 after the
first), at the partitions' side pins as in r08. The ECO then took the top's
setup in the flow's mode from -144.9 ps (TNS -5.48 ns) to +1.7 ps (TNS 0)
by moving 331 cells to LVT and 27 to SLVT, most of them the configuration
decoder's RVT logic; hold in the flow's mode stayed at -15.6 ps::

    eco: before setup -144.9 ps, total -5477.1 ps; hold -15.6 ps
    eco: 358 cells swapped (SL 27 L 331), 0 returned for hold; setup 1.7 ps, total 0.0 ps; hold -15.6 ps

Flat timing of the routed r07 partitions under this top (``make
flat-timing`` in the run's own checkout)::

    flat_timing: FAIL func ss setup WNS -13.0 ps; func ss hold WNS -69.6 ps; func ff hold WNS -30.0 ps;
    bist ss setup WNS -13.0 ps; bist ss hold WNS -69.6 ps; bist ff hold WNS -30.0 ps;
    shift ss hold WNS -10.2 ps; shift ff hold WNS -8.1 ps

================================ ====================== ======================
Flat timing, worst slack         r08 on r05 partitions  r09 on r07 partitions
================================ ====================== ======================
setup, ``func`` at SS            -48.1 ps               -13.0 ps
setup, ``bist`` at SS            -74.0 ps               -13.0 ps
hold, ``func`` at SS             -62.3 ps               -69.6 ps
hold, ``func`` at FF             -25.4 ps               -30.0 ps
================================ ====================== ======================

The worst setup path is now the tag FIFO's ``tag_replay_valid[13]`` into a
replay slot of quad 3, the quad's own -2.1 ps path with the top's wire in
front. The hold misses are the top's inputs: ``scan_in[42]`` into the
configuration decoder and ``pe_in_valid[10]`` into the idle counters, at SS.

Not run: ``signoff run`` of this top, and the simulation checks on this
hierarchy.

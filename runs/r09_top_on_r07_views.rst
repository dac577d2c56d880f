r09: the top on the views of r07, to global route
=================================================

Commit 25db6c0. The top was built again from synthesis to global route on
the views of the r07 partitions, whose flow closed their PE and L1 inputs
80 ps early, to see what that margin does for the top's interface paths
(review row I4). This run also leaves the ports that meet only partition
pins unbuffered. It was not routed in detail.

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

Not run: detailed routing, ECO, GDS and sign-off of this top.

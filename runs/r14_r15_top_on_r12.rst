r14 and r15: the top on the r12 partitions
==========================================

r14 (commit 9eaf265) built the top from synthesis on the views of the r12
partitions with the floorplan, clock and grid of run r13: partitions on the
top's M4 tracks, the clock port on the south edge at the die's centre line,
the trunk balanced one branch at a time, the top's registers on a tree for
each region, and the denser grid above M6. The clock root's slices were left
to the placer. r15 (commit e22b531) is the same with every slice held at its
partition's root gate. Both ran at fixed thread counts (r14 at 10, r15 at 4)
beside other runs. r14 was routed, ECO'd, filled and streamed to GDS, and
signed off (below). r15 was stopped after global route for lack of time.

Results
-------

======================================= ================= ================= =================
Figure                                  r09 (r07 views)   r14               r15
======================================= ================= ================= =================
die                                     456.2 x 146.9 um  438.9 x 145.8 um  438.9 x 145.8 um
setup after placement                                     -47.3 ps          -22.8 ps
partitions' flops at the clock tree, SS 797.2 to 811.3 ps 489.4 to 507.7 ps 488.5 to 501.8 ps
top's regions at the clock tree, SS     826.8 ps (one)    485.2 to 511.7 ps 481.3 to 493.0 ps
delay buffers on the trunk              11                2                 2
setup after repair                                        -29.0 ps          -21.7 ps
setup at global route                   -146.5 ps         -95.1 ps          -66.2 ps
total at global route                                     -0.43 ns          -5.56 ns
global route overflow                   0                 0                 0
router violations after pass 1          41,749            6,591
router violations at the end            10,218 (4 passes) 0 (23 passes)
setup before the ECO (extracted, flow)  -144.9 ps         -9.9 ps
setup and hold after the ECO (flow)     +1.7 ps           +0.3 ps, -1.8 ps
======================================= ================= ================= =================

Diagnosis
---------

The placement of r14 put quad 0's clock root slice (its wake and idle
registers) in the east third of the die, so ``pe_in_valid[0]`` crossed the
die to reach it and missed by 95.1 ps at global route, and the slice hung
on the east region's clock tree. r15 holds each slice at its gate, which
closes those inputs but leaves the slices' paths into the configuration
decoder in the west corner (``u_clock_root.awake[3]_reg`` to
``u_cfg_decoder.ring_out_data[13]_reg``, -66.2 ps). The decoder needs the
state of every slice, so one of those paths crosses the die wherever the
slices sit. A register stage on the slices' status for the decoder, or the
decoder nearer the middle with its configuration pins, is the next step,
and the first is an RTL change.

The configuration decoder (-7.3 ps on ``cfg_in_data[30]``) and the tag FIFO
close at global route in both runs.

Detailed routing of r14 went from 6,591 violations after its first pass to
1,647 after its second and 1,582 after its third, mostly M3 shorts (886) and
spacing (182) with end-of-line keep-outs on M2 and M4, and then fell to 120,
24, 10 and 2, and to none after 23 passes. The side pins took no violation.
On extracted parasitics the top missed setup by only 9.9 ps in the flow's
mode, far less than global route's -95.1 ps, and the ECO moved 26 cells to
LVT and SLVT to close it. Hold stayed at -1.8 ps, on a path with no swapped
cell and no cell of a slower flavour.

Not checked
-----------

r15 was not routed. The clock-tree figures of both runs come from placement
parasitics.

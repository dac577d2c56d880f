r14 and r15: the top on the r12 partitions
==========================================

r14 (commit 9eaf265) built the top from synthesis on the views of the r12
partitions with the floorplan, clock and grid of run r13: partitions on the
top's M4 tracks, the clock port on the south edge at the die's centre line,
the trunk balanced one branch at a time, the top's registers on a tree for
each region, and the denser grid above M6. The clock root's slices were left
to the placer. r15 (commit e22b531) is the same with every slice held at its
partition's root gate. Both ran at fixed thread counts (r14 at 10, r15 at 4)
beside other runs. Neither reached GDS in this pass, and neither has had a
``signoff run``.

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
router violations during pass 3                           1,643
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
1,647 after its second, against 41,749 after the first pass in r09, and then
stayed near 1,630 in its third. After the second pass they lay mostly on M3
(886 shorts and 182 spacing violations), with 183 end-of-line keep-outs on
M2 and 54 on M4, so the side pins are no longer the cause. Where they lie
was not read in this pass. The picture of r14 at global route
(``pictures/brunig_lsu_r14_groute.png``) shows the configuration units
packed into a narrow column along the east edge of their region at
x = 45 um, the tag FIFO's square, and the hold and port buffers in the strip
along the north edge, which are the places to look first.

Not checked
-----------

Neither top reached the end of detailed routing, so there is no ECO, GDS,
sign-off, flat timing, or check of the routed hierarchy for them. The
clock-tree and timing figures come from placement and global-route
parasitics.

r10 and r11: partition outlines and top-facing margins
=======================================================

Commits b66b509 (r10) and e6a985b (r11). Both partitions were built from
synthesis on the new outlines (``lsu_quad`` 103.68 x 83.16 um, ``lsu_port``
177.12 x 44.28 um, sized from r07's routed growth) and stopped in detailed
routing, because global route showed that their timing could not close.
Each run tried a split of the margins that the top's OCV takes from the
inputs that come from the top's ports (review rows I4 and C4).

Results
-------

Setup in the flow's mode at SS, on placement parasitics after repair and on
global-route parasitics after the global-route stage:

=============================== =============== =============== ===============
Figure                          r07             r10             r11
=============================== =============== =============== ===============
setup margin, PE and L1 inputs  80 ps           80 ps           15 ps
hold margin, top-facing inputs  none            30 ps in SDC    15 ps in SDC
link margin (quad)              none            20 ps in, out   10 ps out
quad after repair               -46.3 ps        -66.4 ps        -40.8 ps
quad after global route         -37.1 ps        -52.4 ps        -33.7 ps
quad total after global route   -1.57 ns        -21.7 ns        -15.3 ns
port after repair               -22.4 ps        -97.2 ps        -60.0 ps
port after global route         -16.9 ps        -88.0 ps        -118.7 ps
port total after global route   -0.12 ns        -17.5 ns        -5.85 ns
quad utilisation, global route  49.9%           55.4%           54.8%
port utilisation, global route  51.8%           56.2%           56.1%
=============================== =============== =============== ===============

Diagnosis
---------

In r10 the worst paths of both partitions start at an input with a hold
margin. The port partition's ``l1_req_ready[3]`` took four hold buffers
(126 ps at SS) at the port, ahead of a fan-out of 58, and then missed setup
by 88 ps. Hold repair puts its buffers where one fixes every short path of
an input, which is at the input itself, so every long path from that input
pays for them, and the flow allows hold repair to break setup.

In r11 the margins were derived afresh from the clock that now enters at
the die's centre line (15 ps each way), and the port's inputs still took
two hold buffers each (``l1_rsp_valid[0]``, -60.0 ps after repair). At global
route the final ``repair_design`` with a 20% slew margin, which r10 showed was
needed on the re-routed request nets, inserted 154 buffers in 80 nets with
no setup repair after it, and took the port from -77.7 to -118.7 ps.

Fix
---

The setup margin of 15 ps stays in the flow SDC. The hold margin moved out
of it: the SDC names the inputs and the budget, and the flow applies it
after its own hold repair, with a hold repair that may not break setup.
Setup repair no longer removes the buffers that ``repair_design`` placed,
and the final slew repair is followed by a setup pass. Run r12 carries
these fixes.

Not checked
-----------

Neither run was routed in detail, and neither had sign-off or flat timing.

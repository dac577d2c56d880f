r23 to r25: the L1 input margin, delay cells for hold, and the release run
=========================================================================

r23 is the port partition from placement to global route in the working
build, with the flow of commit 5be3335 before its last change (8
threads). r24 is ``make signoff THREADS=7 -j2`` from a clean clone of
5be3335, stopped once both partitions were routed and the port partition's
``signoff run --release`` had failed its record check; the top had reached
detailed routing. r25 is ``make signoff THREADS=7 -j2`` from a clean clone
of commit 4137f3f into an empty build folder, followed by
``signoff run --release`` on every level, the release run.

Flat timing of r22
------------------

The release run r22 missed flat setup by 7.3 ps at SS on
``l1_rsp_valid[1]`` into a staging register of the port partition, and by
1.9 ps on ``l1_req_ready[3]``. The port partition's own ``func`` analysis
of the same routed block (OpenSTA, its final netlist and SPEF, SS) read
the two paths at +28.5 and +34.5 ps, so flat timing reads these inputs
36 ps worse than the block does, against the 15 ps that the flow's repair
and ECO closed them early. Flat timing counts the input delay from a
quad's flop at the hierarchy's mean arrival, whose clock path shares only
the trunk to the centre buffer with the port partition's flops.

::

   -7.3 l1_rsp_valid[1] -> u_port/g_bank[1].u_staging.response_data[8]_reg
   -1.9 l1_req_ready[3] -> u_port/u_request_crossbar.g_bank[3].u_queue.credit_n[1]_reg
    0.2 l1_req_ready[3] -> u_port/u_request_crossbar.g_bank[3].u_queue.staging_credits[2]_reg
    1.2 pe_in_valid[6] -> u_quad1/g_pair[1].u_pair.g_element[0].u_element.pe_in_ready_reg
    3.6 l1_req_ready[2] -> u_port/u_request_crossbar.g_bank[2].u_queue.staging_credits[4]_reg

The PE input into quad 1 met by 1.2 ps where the quad's own analysis read
+71.8 ps. Its difference lies in the top: the top's BUFx2 port buffer
(``input5982``) took 55.9 ps into 10.7 fF of wire and left an 89 ps slew
at the quad's pin, whose hold buffer then took 49 ps, where each partition
allows 50 ps for the top's wiring.

Commit 5be3335 closes the port partition's L1 inputs 45 ps early (36 ps
and 9 ps to spare), and the top's flow mode closes its PE and L1 inputs
20 ps early, so that the top's repair sizes its port buffers and wires.
Timing views leave both out.

r23: delay cells for hold in the port partition
-----------------------------------------------

The port partition routed at 56.2% in r16, r20 and r22 (4,144 of
7,369 um2), against 54 +/- 2%. Counted by instance name in r20's final
database, 2,200 hold buffers (all BUFx2, 160 um2) were the largest growth
item; the sizing had allowed two at each of 832 macro inputs (121 um2).
The kit's HB4xp67 delay cell gives about 2.3 times a BUFx2's delay at FF
(34 against 13 ps into a light load) for 1.4 times its area (0.102 against
0.073 um2), but the platform bars every ``*xp*`` cell. The port partition's
settings now free the HB cells for hold repair alone.

The first try let every hold repair pick them, the repair that allows
setup violations included. OpenROAD chose HB4xp67 throughout (1,062
cells), and utilisation after repair fell from 55.2% to 54.5%, but setup
after hold repair went from -25.0 to -99.4 ps: one HB4xp67 at
``l1_rsp_valid[0]`` took 108 ps at SS, since a delay cell is about three
times as slow at SS as at FF, where a buffer is twice.

::

   Startpoint: l1_rsp_valid[0] (input port clocked by clk)
   Endpoint: asleep_n_reg (rising edge-triggered flip-flop clocked by clk)
        1    1.10   13.07    3.80  823.15 v l1_rsp_valid[0] (in)
        1    0.94   37.66  108.35  931.49 v hold4346/Y (HB4xp67_ASAP7_75t_R)
        2    4.26   30.44   49.47  980.96 v input2862/Y (BUFx2_ASAP7_75t_R)
                                  -99.38   slack (VIOLATED)

The flow as committed runs each hold repair twice: first with the delay
cells freed, without leave to break setup and with 20 ps of setup margin,
then as the stage asks, with buffers only. At global route:

================================ ================= =================
Port partition                   r22               r23
================================ ================= =================
setup after repair               -25.0 ps          -24.9 ps
total after repair               -1,108.3 ps       -242.9 ps
utilisation after repair         55.2%             54.5%
setup at global route            -31.7 ps          -4.1 ps
total at global route            -51.7 ps          -17.3 ps
hold at global route             -5.1 ps           -2.9 ps
utilisation at global route      56.2%             55.4%
hold cells at global route       2,200 BUFx2       1,116 HB4xp67, 5 BUFx2
================================ ================= =================

r24: the first release attempt
------------------------------

At 7 threads the port partition repeated r23 to global route exactly, and
the quad repeated r22 exactly (3,034 cells swapped by its ECO). The port
partition's ECO swapped 2,043 cells (SL 426, L 1,617) and returned 37 for
hold (setup +10.0 ps, hold +1.5 ps in the flow's mode), and its patch
stage split two slew nets and put delay buffers on two register inputs.
The block routed at 55.4% (4,080 of 7,369 um2).

``signoff run --release`` on the routed partitions, beside the top's flow:

::

   lsu_quad  SIGNOFF PASS lsu_quad: 28 passed (802 s)
   lsu_port  fail wire_length_um: 2.4456e+05, recorded as 2.5349e+05 (within 5.07e+03)
   lsu_port  SIGNOFF FAIL lsu_port (not signed off): 27 passed; failed: record (713 s)

The port partition's wire length had fallen 3.5% with half as many hold
cells, so its record check failed; everything else passed (setup +7.4 ps,
hold +8.1 ps, 61.71 mW, cell area 3,211.3 um2). In ``make signoff`` that
would also have failed the top's ``levels`` check, which needs the port
partition's own run to pass. r24 was stopped during the top's detailed
routing (global route: setup -28.5 ps, total -423.9 ps, hold +7.9 ps,
against -47.4 ps, -1.40 ns and +13.7 ps in r22). ``signoff run --record``
on r24's port partition (266 s, SIGNOFF PASS) wrote its figures, which
commit 4137f3f holds; the flow's inputs are those of 5be3335.

r25: the release run
--------------------

r25 is ``make signoff THREADS=7 -j2`` from a clean clone of commit 4137f3f
into an empty build folder (started 01:20). The port partition repeated
r24 exactly (the same final DEF). The quad's detailed routing came out as
in r20 rather than r22 and r24 (its ECO swapped 2,982 cells, 1,032 of them
to SLVT, against 3,034), so the quad's detailed routing is not repeatable
from run to run at one thread count. ``signoff run --release`` on both
partitions, beside the top's flow, passed:

::

   lsu_quad  SIGNOFF PASS lsu_quad: 28 passed (771 s)
   lsu_port  SIGNOFF PASS lsu_port: 28 passed (700 s)

The top, on these views:

::

   cts: top flops at 551.8 ps, partition flops from 547.6 to 562.7 ps
   repair: setup -29.9 ps, total -338.5 ps; hold 13.1 ps
   groute: setup -38.8 ps, total -846.4 ps; hold 12.9 ps
   eco: 134 cells swapped (L 72 SL 60 R 2), 0 returned for hold, 0 kept for setup; setup 14.4 ps, total 0.0 ps; hold 2.2 ps
   patch: 1 nets over the slew limit
   patch: net3421, 1 loads in 1 groups
   [WARNING STA-0363] pin 'u_tag_fifo.followers\\[6\\]_reg/D' not found.
   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR DRT-1231] Pin u_tag_fifo.credit\[1\]\[9\]_reg/SE does not have access point
   flow: brunig_lsu 15_patch FAILED

The top's patch stage failed, and with it ``make signoff``, at 03:01,
before any sign-off run of the ``make`` target. Two faults in the stage
met here for the first time:

- The stage named a slew net's loads from the database, which keeps the
  escapes of a bracketed register name, and the timer's ``get_pins``
  found no such pin. ``insert_buffer`` then inserted nothing and warned
  only, and the stage went on. The loads are now named by the timer, and
  a load that is not found stops the stage.
- The ECO had swapped flavours in the tag FIFO, and the router's
  incremental pass found no access point for the scan-enable pin of
  ``credit[1][9]`` among the routed wires, on a net that no edit touched.
  The stage now reads the pins that DRT-1231 names, removes their nets'
  wires and routes again, at most four times.

r26: r25's build finished at the later commits
----------------------------------------------

r26 takes r25's build as it stood: both partitions routed and signed
off, the top routed to its ECO. In a scratch checkout of commit f2bd6ce
with the patch stage of 3a6067e (and, in its second run, of d8c05e7), the top's patch stage ran again from
r25's ``14_eco.odb`` (14 threads), followed by the final stage, the GDS,
``signoff run`` of every level (``lsu_quad`` and ``lsu_port`` PASS, 1,337
and 1,197 s), ``make handoff`` and the project's checks, each invoked by
hand, since ``make`` would have rebuilt the top from its floorplan once the
patch stage's script had changed.

The patch stage now found the slew net's load and met DRT-1231 on the
same scan-enable pin; it unrouted that net and routed again:

::

   patch: 1 nets over the slew limit
   patch: net3421, 1 loads in 1 groups
   patch: 1 buffers inserted
   patch: 2 nets to route again
   [ERROR DRT-1231] Pin u_tag_fifo.credit\[1\]\[9\]_reg/SE does not have access point
   patch: u_tag_fifo.credit\[1\]\[9\]_reg/SE had no access point, net scan_enable_buffer_4_net to route again
   patch: 25 violations after detailed routing

The 25 markers are the router's own, spacing between the top's
clock-region nets (``clock_region_*_net``, ``clknet_0_*``), which carry a
double-spacing rule, and the rails; r25's detailed routing had ended with
none. A trial that unrouted the nets in those markers and routed them again
ended with 25 again and was stopped; the flow does not keep it.
Sign-off's DRC holds those nets to the LEF's spacing and passed.

Sign-off of the top on that first patch failed one check:

::

   FAIL  electrical   10 of 19 items passed, 74 s
           fail slew/func/SS: 1 pins over; worst patch_buffer_18143/A 0.4119 ns (at most 0.32)
   SIGNOFF FAIL brunig_lsu (not signed off): 28 passed; failed: electrical

net3421 runs some 195 um from a top register in the west to one load in
the tag FIFO, so it is over the limit for its wire, and a buffer at its
load took the slew onto its own input. The patch stage now puts the buffer
of a net with one group of loads halfway between the driver and the
loads, and the stage, the final stage and the top's sign-off ran again.

The second patch put the buffer at (215.7, 3.5) um, in the strip under
the port partition, and its route ended with 54 router markers, 21 of
them on the buffer's output net and 8 on its input net:

::

   patch: net3421, 1 loads in 1 groups
   patch: u_tag_fifo.credit\[1\]\[9\]_reg/SE had no access point, net scan_enable_buffer_4_net to route again
   patch: 54 violations after detailed routing

Sign-off of the top on the second patch:

::

   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed, 1220 s
   PASS  levels       2 of 2 items passed
   PASS  record       26 of 26 items passed
   SIGNOFF PASS brunig_lsu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults (1,227 s)

Setup +14.2 ps at SS, hold +6.4 ps at FF, static drop 1.37% on VDD and
1.80% on VSS, 207.99 mW, worst slew 0.319 ns. Sign-off's routing check
reads no rule violation and no short, and its DRC passes, so the router's
54 markers are not faults of the kit's rules; they stay listed. The
``lock`` check was not applicable because the scratch checkout lies
outside the project's folder.

Checks of the r26 hierarchy (``make -k check-reports check-scan-shift
check-reset-x check-bist handoff check-handoff`` in the scratch checkout,
after the second patch):

================================ =========================================================
Check                            Result
================================ =========================================================
``make check-routed-floorplan``  PASS, ``lsu_quad`` 54.9%, ``lsu_port`` 55.4%
``make check-vt-mix``            PASS, 3.0% SLVT over the hierarchy
``make check-macro-slack``       PASS, 117.2 ps (quad) and 84.9 ps (port) into the register files
``make check-clock-balance``     PASS, 23.2 ps at SS (top's registers and quad 1) and 23.2 ps at FF
``make flat-timing``             PASS, setup +11.0 ps at SS, hold +2.1 ps at FF
``make check-idle-power``        PASS, 5.3% of full load (3.16 of 59.46 mW), both windows in cycle 513 in RTL and netlist
``make check-scan-shift``        PASS, 44 chains
``make check-reset-x``           PASS
``make check-bist``              PASS, 659 cycles in RTL, synthesized and routed netlists
``make check-handoff``           PASS, after ``make handoff`` (41 views of the three levels)
================================ =========================================================

Flat timing's worst paths are now the quads' ``pe_out_ready`` inputs
(+11.0 ps into quad 2) at SS and scan inputs at FF (+2.1 ps on
``scan_in[12]`` into quad 1). The first patch's hierarchy gave the same
flat figures, and ``make check-handoff`` passed on it. Its
``check-idle-power`` failed on its own bad case, whose RTL log still
opened the idle window in cycle 514, so the case failed on the shift rather
than the idle share; commit 23e2212 gives the case the bench's cycle 513.

r26 is not a release run. Its inputs are those of commit d8c05e7, but the
partitions and the top up to its ECO were built by ``make signoff`` at
4137f3f, and the top's last stages, the sign-off runs and the checks were
invoked by hand. Whether ``make signoff`` from a clean checkout gives the
same hierarchy is not shown: the quad's detailed routing varies from run
to run.

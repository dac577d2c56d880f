r28 to r30: the layout after the three RTL mends
================================================

Release 1.0 (run r27, RTL of 8a93ca5) had three RTL defects, which review
rows D1 to D3 describe, and two gaps in its timing checks (D4, D5). Commit
29d1ede mends the RTL and lets ``bist`` time the BIST enable register, and
d8e28f2 gives flat timing the register files' 10% derate and the free BIST
enable in ``bist``. The three runs below took the hierarchy through the flow
again with ``make signoff THREADS=7 -j2`` (signoff 1.6d, OpenROAD 26Q2,
Yosys 0.69).

r28: partitions at 29d1ede
--------------------------

A clean clone of 29d1ede into an empty build folder. Both partitions closed
as before (the port partition's RTL did not change, and it repeated r27's
figures exactly):

::

   lsu_quad   eco: 1556 cells swapped (SL 968 L 588), 1 returned for hold, 0 kept for setup; setup 9.0 ps, total 0.0 ps; hold 8.5 ps
   lsu_port   eco: 2043 cells swapped (SL 426 L 1617), 37 returned for hold, 0 kept for setup; setup 10.0 ps, total 0.0 ps; hold 1.5 ps

The top's global route read -137.4 ps (total -1.64 ns) on quad 1's idle
counter in the clock root, against -38.8 to -47.4 ps in r22 to r25:

::

   groute: setup -137.4 ps, total -1644.4 ps; hold 3.1 ps
   pe_in_valid[7] (in)        1172.3   north edge, x = 197 um
   _16560_ AND5x2             1261.2   x = 163, y = 142
   _16561_ AND5x2             1544.6   x = 327, y = 2 (beside the tag FIFO)
   _16563_ OA211x2            1756.5   x = 178, y = 56
   u_clock_root.idle_count[1][2]_reg/D   slack -137.4 ps

Synthesis had merged the tag FIFO's follower candidate terms (the replay
wake cause) with the PE valids into one AND5, which placement put beside the
tag FIFO in the south-east corner, so the path ran about 400 um there and
back. The run was stopped in the top's detailed routing. Commit fcba556
registers the replay wake cause in the tag FIFO, so a quad wakes one cycle
later on a pending replay tag, which the tag FIFO holds until the quad is
awake. The bench passed unchanged.

r28's partitions were judged by ``signoff run`` while the top was routed.
``lsu_port`` passed. ``lsu_quad`` failed one check, because its allow list
still named bit 7 of each replay lane as an unread input, which the restart
word now reads:

::

   FAIL  structure    6 of 7 items passed
         fail listed: 4 [[allow]] names that match no finding: unread_input tag_replay_data[7], ...

Commit b457c03 removes those four names.

r29: the top at fcba556
-----------------------

A clean clone of fcba556 with r28's routed partitions copied into its build
folder (their inputs had not changed, so no partition stage ran again). The
working tree was brought to b457c03 before the sign-off runs began. The top
closed:

::

   repair: setup -28.3 ps, total -330.8 ps; hold 15.6 ps
   groute: setup -54.5 ps, total -160.5 ps; hold 11.1 ps
   droute: 0 violations after detailed routing
   eco: 72 cells swapped (L 71 SL 1), 0 returned for hold, 0 kept for setup; setup 13.8 ps, total 0.0 ps; hold 3.1 ps
   patch: u_quad1/pe_out_ready[3] hold 3.1 ps, setup 44.8 ps, delay buffer
   patch: u_cfg_decoder.data[3]_reg/D hold 3.2 ps, setup 47.1 ps, delay buffer
   patch: 7 delay buffers for hold

``signoff run`` gave SIGNOFF PASS for both partitions. The top failed its
``record`` check alone (``synth_cells: 9948, recorded as 10161``), since
``runs/signoff.csv`` held the figures of the release RTL. Flat timing failed
setup:

::

   func   ss           -8.3       -75.2       17.9         0.0
   func   ff          171.3         0.0        5.3         0.0
   flat_timing: FAIL func ss setup WNS -8.3 ps; bist ss setup WNS -8.3 ps

The two worst paths end behind two of the patch stage's hold buffers:
``cfg_in_valid`` to ``u_cfg_decoder.data[3]`` (-8.3 ps, buffer 53.1 ps at
SS) and ``pe_out_ready[7]`` to ``catch_data`` of quad 1's element 3
(-7.4 ps, buffer 28.4 ps). The stage had taken the top's own setup slack of
44.8 and 47.1 ps as enough, against its 40 ps bar, but flat timing reads a
quad's pins about 25 ps worse than the top's view of the quad. Flat hold on
the same paths read +14.1 and +36.4 ps at FF, with buffers of 12.2 and
28.3 ps, so both keep hold without them. Commit ec59a9f raises the top's bar
to 80 ps. The BIST enable paths and the register-file derate moved no
figure in flat timing: the worst flat paths pass through neither.

r30: the top's patch stage at ec59a9f
-------------------------------------

r29's build with the top from its ECO database on, from a clean clone of
ec59a9f. The patch stage left the two paths and ``u_cfg_decoder.data[31]``
alone and buffered the four ``pe_in_data`` pins of quad 1:

::

   patch: u_quad1/pe_out_ready[3] hold 3.1 ps left, setup 44.8 ps
   patch: u_cfg_decoder.data[3]_reg/D hold 3.2 ps left, setup 47.1 ps
   patch: u_cfg_decoder.data[31]_reg/D hold 4.3 ps left, setup 46.5 ps
   patch: 4 delay buffers for hold

Sign-off of r30's hierarchy, all at commit edca145 with the sign-off
configuration of b457c03 (partitions) and ec59a9f (top):

::

   SIGNOFF PASS lsu_quad: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lsu_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS brunig_lsu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's run was ``signoff run --record``, which renewed its row of
``runs/signoff.csv`` (``synth_cells`` 10,161 to 9,948 after the RTL
change). ``signoff run --release`` on the top then passed with those
figures (``SIGNOFF PASS brunig_lsu: 29 passed``, 30 min at ``-j 8``), and
``signoff run --release`` passed on both partitions of r29's
build, whose routed databases r30 copied; r30 wrote their GDS again, with new
time stamps, so their plain runs above were repeated on it.

=============  ===========  ==========  =========  ==========  ===========
Level          Setup (SS)   Hold        IR drop    Power       Utilisation
=============  ===========  ==========  =========  ==========  ===========
lsu_quad       +6.5 ps      +7.0 ps FF  0.73%      35.7 mW     54.9%
lsu_port       +7.3 ps      +8.1 ps FF  0.77%      61.7 mW     55.4%
brunig_lsu     +13.6 ps     +9.0 ps     1.80%      207.9 mW    (top)
=============  ===========  ==========  =========  ==========  ===========

``bist`` now leaves the BIST enable register free. Its worst slack equals
``func``'s at every level, and ``scripts/bist_enable_path.tcl`` on r28's
partitions reads the register's own paths to the collars at +160.3 ps
(quad) and +202.2 ps (port) setup at SS, and +24.2 and +22.5 ps hold at FF.

The project's checks (``make -k check-reports check-scan-shift
check-reset-x check-bist check-handoff``) on r30's hierarchy, each after its
bad input had failed:

- routed floorplan: quad 54.9%, port 55.4%; top channels at most 9.72 um;
- Vt mix: SLVT 3.4% (quad), 1.9% (port), 1 cell at the top, 2.8% of the
  hierarchy's 151,376 cells;
- register-file slack in ``func``: quad 129.8 ps in, 361.5 ps out; port
  84.8 ps in, 209.1 ps out;
- clock balance: mean arrivals within 28.2 ps at SS (top 625.1 ps,
  ``u_quad2`` 653.3 ps) and 26.1 ps at FF, against 30 ps;
- idle power: 5.3% of full load (3.158 of 59.301 mW);
- scan shift: all 44 chains of the routed hierarchy shift;
- reset: no control output unknown in RTL, synthesized and routed netlists;
- BIST: 659 cycles, 24 of 24 macros pass in RTL, synthesized and routed
  netlists, and a stuck bit fails its one macro;
- hand-off: every view present and readable;
- flat timing: **failed**.

::

     mode   corner  setup WNS   setup TNS   hold WNS    hold TNS
     func   ss           -2.4        -2.6       17.9         0.0
     func   ff          171.3         0.0        3.6         0.0
     bist   ss           -2.4        -2.6       17.9         0.0
     bist   ff          171.3         0.0        3.6         0.0
     shift  ss         9013.6         0.0       24.1         0.0
     shift  ff         9179.4         0.0        9.0         0.0

The two failing paths are ``cfg_out_ready`` into
``u_cfg_decoder.cfg_out_data[29]`` (-2.4 ps) and ``pe_out_ready[11]`` into
``catch_data[13]`` of quad 2's element 3 (-0.3 ps). In the top's own timing
they meet by +18.7 and +39.9 ps. Flat timing counts the input delay from the
hierarchy's mean arrival, 685.7 ps at a quad's flop, where the top's own
analysis counts it from 664.7 ps, and the quad's timing view assumes an ideal
clk edge where the top drives some 55 ps of slew into the quad. The top's
flow closes its PE and L1 inputs 20 ps early and its configuration inputs not
at all. The fix is in the top's flow mode, which must close those inputs
about 40 ps early, and needs the top placed and routed again. It was not made
in this pass, so flat timing stands in ``signoff/pending``.

=======================  ==============  =============  =============
Flat timing at SS        r27 (release)   r29            r30
=======================  ==============  =============  =============
setup WNS                +10.9 ps        -8.3 ps        -2.4 ps
setup TNS                0               -75.2 ps       -2.6 ps
hold WNS at FF           +1.9 ps         +5.3 ps        +3.6 ps
=======================  ==============  =============  =============

Not run on this layout: ``make signoff`` as one run from an empty build
folder (the three runs above each began from the folder of the one before),
and ``signoff run --release`` on the partitions' r30 GDS.

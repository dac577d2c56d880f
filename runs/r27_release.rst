r27: the release run at bae4493
===============================

``make signoff THREADS=7 -j2`` from a clean clone of commit bae4493 into an
empty build folder, on a newly set-up machine (signoff 1.6d, OpenROAD 26Q2,
Yosys 0.69), then ``signoff run --release`` on every level. The partitions'
release runs (``-j 4`` each) ran beside the top's sign-off run; the top's
(``-j 8``) ran after ``make signoff`` had ended.

Times
-----

=============================================  ====================  ==========
Step                                           Wall clock            Result
=============================================  ====================  ==========
``make signoff THREADS=7 -j2``                 09:23 to 12:02 (2 h   status 0
                                               39 min)
``signoff run --release`` ``lsu_quad``         857 s                 SIGNOFF PASS
``signoff run --release`` ``lsu_port``         741 s                 SIGNOFF PASS
``signoff run --release`` ``brunig_lsu``       1,402 s               SIGNOFF PASS
=============================================  ====================  ==========

Sign-off (``make signoff``)
---------------------------

::

   SIGNOFF PASS lsu_quad: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lsu_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS brunig_lsu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` is not applicable in this clone, which has no locked-limit folder
beside it; CI's ``lock`` step compares the limits. The top's ``record``
check passed (26 of 26 items against ``runs/signoff.csv``).

=============  ===========  ==========  =========  ==========  ===========
Level          Setup (SS)   Hold        IR drop    Power       Utilisation
=============  ===========  ==========  =========  ==========  ===========
lsu_quad       +9.7 ps      +8.0 ps FF  0.86%      35.8 mW     54.9%
lsu_port       +7.3 ps      +8.1 ps FF  0.77%      61.7 mW     55.4%
brunig_lsu     +12.9 ps     +3.4 ps     1.80%      208.0 mW    (top)
=============  ===========  ==========  =========  ==========  ===========

The top's ECO took setup from -32.3 ps to +12.9 ps (273 swaps, 175 to LVT
and 98 to SLVT); its patch stage found no net over the slew limit and no
hold miss, so it made no edit and ran no route. The top routed with no
router violation and sign-off's DRC passed.

The project's checks on the same hierarchy
------------------------------------------

``make signoff`` ran every check after its bad input had failed:

- routed floorplan: quad 54.9%, port 55.4% (band 52 to 56%); top channels
  at most 9.72 um;
- Vt mix: SLVT 3.6% (quad), 1.9% (port), 0.7% (top), 3.1% of the
  hierarchy's 151,619 cells;
- register-file slack in ``func``: quad 117.2 ps in, 340.1 ps out; port
  84.8 ps in, 209.1 ps out;
- clock balance: mean arrivals within 23.0 ps at SS (``u_port`` 636.7,
  ``u_quad1`` 659.7 ps) and 25.4 ps at FF (359.1 and 384.5 ps);
- flat timing with extracted parasitics, both levels:

  ::

     mode   corner  setup WNS   setup TNS   hold WNS    hold TNS
     func   ss           10.9         0.0       19.4         0.0
     func   ff          176.5         0.0        1.9         0.0
     bist   ss           12.2         0.0       19.4         0.0
     bist   ff          176.5         0.0        1.9         0.0
     shift  ss         9012.9         0.0       28.6         0.0
     shift  ff         9180.0         0.0        3.4         0.0

- idle power on the routed, extracted hierarchy: 5.3% (3.163 of 59.457 mW,
  windows of 1,000 cycles), limit 15%;
- scan shift through all 44 chains of the routed netlists; four-state reset
  in RTL, synthesized and routed netlists; BIST 659 cycles with 24 of 24
  macros passing in RTL, on the synthesized and on the routed netlists, and
  the stuck-bit case failing its one macro;
- hand-off: 41 views of the three levels, each present and read in
  OpenROAD (``make check-handoff``).

Comparison with r25 and r26
---------------------------

The partitions came out as in r25: the quad with the same slack (+9.7 /
+8.0 ps), the port partition 0.1 ps lower in setup (+7.3 against +7.4 ps).
The top differs from r26, whose patch stage ran by hand on r25's ECO: setup
+12.9 ps (r26 +14.2), hold +3.4 ps (r26 +6.4), flat timing +10.9 ps setup
and +1.9 ps hold (r26 +11.0 and +2.1), IR 1.80% (r26 1.80% on VSS).

The layout picture ``pictures/brunig_lsu_routed.png`` is drawn by
``scripts/layout_picture.py`` from this run's ``16_final.odb``.

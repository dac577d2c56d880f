r31: flat-timing budgets and a chain leader's idle bit
======================================================

The layout of runs r28 to r30 missed flat setup at SS by 2.4 ps, and its RTL
(fcba556) let a chain leader's ``STATUS`` read idle while its last word lay
in the partner's buffer (review row D6). Commit add9a71 mends the RTL, and
b3884ea changes the flows' budgets. Run r31 took the quad and the top
through the flow again with ``make flow-all handoff THREADS=12 -j2`` from a
clean clone of b3884ea, and the top's last stages with ``make flow-all
THREADS=8`` at 48edcca (signoff 1.6d, OpenROAD 26Q2, Yosys 0.69). The port
partition's RTL and flow did not change, so its routed database of r28 (as
r30 used it) was copied into the empty build folder, and only its timing
views were written again.

Cause
-----

``scripts/input_slack.tcl`` reads the worst setup path from each input
group at SS in ``func``, on each level alone and on the flat hierarchy.
On r30:

=========================== ============= ============= ==========
Inputs                      Own level     Top           Flat
=========================== ============= ============= ==========
``cfg_out_ready``           (top) +18.7   +18.7         -2.4
``cfg_in_valid``            (top) +22.5   +22.5         +1.5
``rst_n``                   (top) +64.8   +64.8         +43.8
``pe_out_ready``            (quad) +34.9  +39.9         -0.3
``pe_in_data``              (quad) +213.7 +225.5        +190.4
``l1_req_ready``            (port) +64.1  +65.2         +23.9
``l1_rsp_valid``            (port) +73.3  +76.2         +32.3
=========================== ============= ============= ==========

Every path into a top register read exactly 21.0 ps worse flat, which is
the distance between the hierarchy's mean arrival (a quad's flop) and the
mean of the top's own registers that the top's sign-off counts from. Paths
into a partition read 35 to 44 ps worse flat than in the partition's own
analysis, which also leaves out the OCV on the clock paths that the
reference flop and the capturing flop do not share. The paths between
partitions (request credits, replay lanes, responses) are register to
register in flat timing and keep 100 ps or more.

Fix
---

- The quad's flow mode closes its PE inputs 45 ps early (15 before), as the
  port partition already does its L1 inputs.
- The top's flow mode closes its configuration inputs and ``rst_n`` 40 ps
  early (10 and 0 before), and its PE and L1 inputs 45 ps early (20).
- Each partition's timing view gives ``clk`` the rising slew that the top's
  root gate drives there (quad 56, 35 and 25 ps, port 39, 25 and 18 ps at
  SS, TT and FF on r30). With an ideal edge the quad's clock tree path in
  its view was 235 ps at SS, where flat timing found 250 ps.

The run
-------

The quad closed as before, with more cells swapped to faster flavours for
its tighter PE inputs (2,634 against 1,556 in r28), and the top's groute
read less than r29's:

::

   lsu_quad   repair: setup -89.3 ps, total -10018.7 ps; hold 14.2 ps
   lsu_quad   groute: setup -61.0 ps, total -3849.6 ps; hold 8.6 ps
   lsu_quad   eco: 2634 cells swapped (SL 1049 L 1585), 19 returned for hold, 0 kept for setup; setup 5.5 ps, total 0.0 ps; hold 8.1 ps
   brunig_lsu repair: setup -39.4 ps, total -672.4 ps; hold 14.7 ps
   brunig_lsu groute: setup -44.8 ps, total -1003.0 ps; hold -2.9 ps
   brunig_lsu eco: 234 cells swapped (SL 117 L 113 R 4), 60 returned for hold, 0 kept for setup; setup 10.7 ps, total 0.0 ps; hold 0.1 ps
   brunig_lsu patch: u_cfg_decoder.address[5]_reg/D hold 0.1 ps left, setup 39.9 ps

With the views' clock starting from the real slew, the quad's clock tree
path in its SS view grew from 235 to 255 ps, and the top's tree, which
balances its registers against the partitions' views, moved its own
registers later. The top's mean arrival now lies close to the hierarchy's,
so the 21 ps offset at top registers is gone. On the first routed top of
r31, ``scripts/input_slack.tcl`` read:

=========================== ============= ============= ==========
Inputs                      Own level     Top           Flat
=========================== ============= ============= ==========
``cfg_out_ready``           (top) +70.8   +70.8         +78.7
``cfg_in_valid``            (top) +56.1   +56.1         +64.0
``pe_out_ready``            (quad) +54.1  +62.9         +33.9
``pe_in_valid``             (quad) +76.2  +71.8         +44.3
``l1_req_ready``            (port) +64.1  +75.3         +50.1
=========================== ============= ============= ==========

Flat timing of that top met setup (+12.0 ps at SS) but missed hold at FF:

::

   flat_timing: FAIL func ff hold WNS -6.3 ps; bist ff hold WNS -6.3 ps
   cfg_in_data[5] (in) -> u_cfg_decoder.address[5]_reg   slack -6.3 ps (top's sign-off +0.4 ps)

At FF the hierarchy's mean arrival now lies about 6 ps before the top's
own, so flat timing read hold from every top port 6.2 ps worse than the
top's sign-off, whose hold there was only +0.4 ps. The patch stage had
left these endpoints alone, because the flow's mode closes the
configuration inputs 40 ps early and their setup slack in that mode stayed
under its 80 ps bar. Sign-off of that top passed (``SIGNOFF PASS
brunig_lsu: 29 passed``, setup +20.9 ps, hold +0.4 ps).

Commit c0cb6c5 (with three mends of the new script up to 48edcca) adds a
top-only stage after the patch, ``porthold``. It times ``func`` on the
routed and extracted top, and each input port whose hold is under 12 ps
and whose setup slack at SS is at least 60 ps gets an HB1xp67 delay cell
between its pin and its loads. The edits go through the patch stage's own
apply script, so no partition stage and no earlier top stage ran again:

::

   porthold: cfg_in_data[5] hold -0.0 ps, setup 159.6 ps, delay cell
   porthold: cfg_in_data[30] hold 0.6 ps, setup 85.4 ps, delay cell
   porthold: 35 delay cells
   patch: 74 nets to route again
   patch: 0 violations after detailed routing

Thirty-one ``cfg_in_data`` bits and four ``scan_in`` bits took a cell. The
worst setup from ``cfg_in_data`` fell from +90.0 to +51.6 ps in the top's
own analysis (+59.2 ps flat).

Results
-------

Sign-off of r31's hierarchy with ``signoff run -j 3`` (partitions) and
``-j 6`` (top), the partitions at b3884ea and the top at 48edcca:

::

   SIGNOFF PASS lsu_quad: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lsu_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS brunig_lsu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``signoff run --release`` then passed on each level: ``lsu_quad`` (28
passed, 1,326 s at ``-j 3``), ``lsu_port`` (28 passed, 883 s at ``-j 4``)
and ``brunig_lsu`` (29 passed, ``record`` included, 34 min at ``-j 8``). The
port partition's first ``--release`` run failed ``gatesim`` with one bench
run ended by signal 15 (``the bench exited with -15``), because a stray
kill of another check's simulations reached it; the run was repeated and
passed.

=============  ===========  ==========  ===============  ==========  ===========
Level          Setup (SS)   Hold (FF)   IR drop          Power       Utilisation
=============  ===========  ==========  ===============  ==========  ===========
lsu_quad       +6.5 ps      +8.1 ps     0.80% / 0.90%    35.8 mW     55.1%
lsu_port       +7.3 ps      +8.1 ps     0.77% / 0.64%    61.7 mW     55.4%
brunig_lsu     +20.9 ps     +8.5 ps     1.37% / 1.80%    208.2 mW    (top)
=============  ===========  ==========  ===============  ==========  ===========

The project's checks (``make -k check-reports check-scan-shift
check-reset-x check-bist check-handoff THREADS=4``, exit 0), each after its
bad input had failed:

- routed floorplan: quad 55.1%, port 55.4%; top channels at most 9.72 um;
- Vt mix: SLVT 3.7% (quad), 1.9% (port), 0.8% (top), 3.1% of the
  hierarchy's 151,746 cells;
- register-file slack in ``func``: quad 141.3 ps in, 334.9 ps out; port
  84.8 ps in, 209.1 ps out;
- clock balance: mean arrivals within 15.1 ps at SS (``u_quad3`` 694.1 ps,
  ``u_port`` 709.2 ps) and 11.3 ps at FF, against 30 ps;
- idle power: 5.4% of full load (3.236 of 59.671 mW);
- scan shift: all 44 chains of the routed hierarchy shift;
- reset: no control output unknown in RTL, synthesized and routed netlists;
- BIST: 659 cycles, 24 of 24 macros pass in RTL, synthesized and routed
  netlists, and a stuck bit fails its one macro;
- hand-off: every view present and readable;
- flat timing: passed.

::

     mode   corner  setup WNS   setup TNS   hold WNS    hold TNS
     func   ss          12.0         0.0       17.7         0.0
     func   ff         194.8         0.0        1.5         0.0
     bist   ss          12.0         0.0       17.7         0.0
     bist   ff         194.8         0.0        1.5         0.0
     shift  ss        9020.9         0.0       17.9         0.0
     shift  ff        9187.2         0.0        8.5         0.0

The worst flat setup path runs inside quad 2 (``replay_head[0]`` to
``table_valid[63]``, +12.0 ps), and the worst flat hold paths start at
``scan_in`` ports into the quads' first scan flops (+1.5 to +3.1 ps at FF),
which the top's own analysis reads 12 to 13 ps better, above the port-hold
stage's 12 ps margin.

=======================  ==============  =============  =============  =============
Flat timing              r27 (release)   r30            r31, first     r31
=======================  ==============  =============  =============  =============
setup WNS at SS          +10.9 ps        -2.4 ps        +12.0 ps       +12.0 ps
setup TNS at SS          0               -2.6 ps        0              0
hold WNS at FF           +1.9 ps         +3.6 ps        -6.3 ps        +1.5 ps
=======================  ==============  =============  =============  =============

``make handoff`` had to run again after the flow, because ``make flow-all
handoff -j2`` had copied the port partition's old views into
``build/handoff`` before the flow wrote them again. Not run on this layout:
``make signoff`` as one run from an empty build folder (the port partition
was copied from r28's build).

r07: partitions with a timing ECO
=================================

Both partitions were placed and routed again with the flow of commit
a060fe9, and the timing ECO, fill and views were run with the flow of
commit 91db3b5. Each then had a full ``signoff run --record`` (the port
partition's second run, after its pending rows were brought up to date,
is the one recorded).

Changes
-------

* Placement times the flow's mode with ``scan_en`` held at 0, so the BIST
  paths (held off in ``func``) are placed and buffered with timing. In r05
  the ring stop's BIST fan-out to the staging macros was 100 ps late after
  the tree.
* The flow's mode gives the register files' clock pins 50 ps more setup
  uncertainty, and closes the PE inputs of the quad and the L1 inputs of the
  port partition 80 ps early (see run r08 for why).
* Repair after global routing frees ``test_mode`` as the repair stage does.
* The port partition's M5 straps over the staging macros are at 1.08 um
  in place of 2.16 um.
* A timing ECO after detailed routing swaps the cells of paths within 10 ps
  of failing to LVT or SLVT on extracted parasitics, keeps 8 ps of hold on
  every path that it touches, and applies the swaps to the routed database in
  a session of its own.

The first ECO saved the database in which extraction had dropped the
router's patches. The quad's first sign-off run then failed ``routing``
(11,900 min-area and corner-spacing markers) and ``lvs`` (two wires missing
from the GDS). Both pass since the swaps are applied in a fresh session.

Results
-------

================================= ======================= =======================
Figure                            ``lsu_quad`` r05 / r07  ``lsu_port`` r05 / r07
================================= ======================= =======================
setup WNS at placement            -26.2 / -28.3 ps        -23.2 / -23.2 ps
setup WNS at global route         -32.9 / -37.1 ps        -100.1 / -16.9 ps
setup WNS before / after ECO      n/a / -79.8, -12.9 ps   n/a / -103.1, +0.1 ps
cells swapped by the ECO          n/a / 1,599 LVT, 586    n/a / 2,654 LVT, 243
                                  SLVT                    SLVT
router violations                 0 / 0                   0 / 0
utilisation, routed               50.1 / 49.9%            51.9 / 51.8%
sign-off setup WNS, SS            -22.9 / -2.1 ps         -38.1 / +1.4 ps
sign-off setup WNS in bist, SS    -22.9 / -2.1 ps         -73.9 / +1.4 ps
link output setup, SS             -20.9 / -10.2 ps        -10.4 / met
sign-off hold WNS                 +11.4 / +6.3 ps         +13.3 / +0.6 ps
slew misses at SS                 13 / 5                  458 / 402
static IR drop                    0.98 / 0.85%            1.24 / 0.82%
register-file setup slack, func   65.2 / 73.4 ps in       0.0 / 69.2 ps in
SLVT share                        0 / 2.1%                0 / 1.1%
================================= ======================= =======================

The ECO's figures are in the flow's mode, with the 80 ps input margin and
the 50 ps register-file margin. Register-file slack comes from
``scripts/macro_slack.tcl`` and the SLVT share from
``scripts/check_vt_mix.py``, both on the routed netlists.

The quad's run::

    OPEN  slack  setup/func/SS: -0.00212 ns (at least 0), tag_replay_valid[1]
          to g_pair[0].u_pair.g_element[1].u_element.replay_slot[6][5]_reg/D; 1 of 6788 endpoints miss
    OPEN  slack  output_setup/func/SS: -0.010201 ns (at least 0),
          u_arbiter.mem_req_data[84]_reg/QN to mem_req_data[84]; 2 of 458 endpoints miss
    OPEN  electrical  slew/func/SS: 5 pins over; worst _37729_/A 0.3622 ns (at most 0.32)
    SIGNOFF OPEN lsu_quad (not signed off): 25 passed; open: slack, electrical

The port partition's first run::

    OPEN  electrical  slew/func/SS: 402 pins over; worst _24551_/A2 0.503 ns (at most 0.32)
    FAIL  slack  pending/*: nothing fails under the pending row lsu_port:slack: remove the row
    FAIL  ir  pending/*: nothing fails under the pending row lsu_port:ir: remove the row

and its second, with those rows removed::

    SIGNOFF OPEN lsu_port (not signed off): 26 passed; open: electrical

DRC, LVS, equivalence, gate-level simulation, crossings, routing, IR drop,
bench and coverage pass at both levels.

Diagnosis
---------

The port partition now meets setup and hold in every mode and corner, its
IR drop is 0.82%, and its register files keep 69 ps. Its slew misses
are the port buffers of ``quad_req_data`` inputs whose loads lie across the
partition: a BUFx2 drives 45 fF of extracted wire on ``quad_req_data[417]``.
Repair after global routing did not buffer them, and the ECO only swaps
flavours. The next pass should repair these nets with a slew margin after
global routing.

The quad misses by 2 ps on one credit path and 10 ps on two link outputs,
whose cells the ECO could not make faster. Its hold margin is 6.3 ps. The
port partition's hold margin is 0.6 ps on a scan path (a ``QN`` to the next
flop's ``SI``), which flat timing at the top may read a few ps worse.

Not run on these partitions: the top with their views (run r08 was built on
the views of r05), flat timing with them, and the scan-shift, four-state
reset and netlist BIST simulations of their routed netlists.

Runs
====

Every run that decided something, in order. Figures are at SS in ``func``
with 5% OCV and 30 ps setup uncertainty, and hold at FF. The port
partition's worst setup in r05 is in ``bist``, -73.9 ps. Hold, overflow and
DRC stay empty until a level has a clock tree and a route. DRC is the
router's marker count; sign-off's own DRC and LVS results are in the records.

====== ========= ============== ============== =========== ========== ====== ======== ====== ===================
Run    Commit    Level          Stage          WNS         TNS        Hold   Overflow DRC    Area (placed cells)
====== ========= ============== ============== =========== ========== ====== ======== ====== ===================
r01    7cb14f9   ``lsu_quad``   placement      -237 ps     -94.6 ns                          3,947 um2
r01    7cb14f9   ``lsu_port``   placement      -225 ps     -275.5 ns                         3,474 um2
r02    8a93ca5   ``lsu_quad``   placement      -31.5 ps    -313 ps                           4,129 um2
r02    8a93ca5   ``lsu_port``   placement      -0.1 ps     -0.1 ps                           3,572 um2
r02    8a93ca5   ``brunig_lsu`` placement      +18.4 ps    0                                 1,130 um2 own
r03    8a93ca5   ``lsu_port``   global route   -4.9 ps     -54 ps            0               3,572 um2
r04    1538bbf   ``lsu_quad``   sign-off       -47.4 ps    -1.5 ns    +3.0   0        0      3,440 um2
r04    1538bbf   ``lsu_port``   sign-off       -72.1 ps    -1.6 ns    -1.1   0        0      3,025 um2
r05    c10bf6f   ``lsu_quad``   sign-off       -22.9 ps    -1.1 ns    +11.4  0        0      3,473 um2
r05    c10bf6f   ``lsu_port``   sign-off       -38.1 ps    -1.1 ns    +13.3  0        0      3,152 um2
r06    c10bf6f   ``brunig_lsu`` global route   -123.3 ps   -4.3 ns    -9.5   10,758          1,130 um2 own
r07    91db3b5   ``lsu_quad``   sign-off       -10.2 ps    -18 ps     +6.3   0        0      3,458 um2
r07    91db3b5   ``lsu_port``   sign-off       +1.4 ps     0          +0.6   0        0      3,140 um2
r08    91db3b5   ``brunig_lsu`` sign-off       -58.5 ps    -591 ps    -20.6  0        10,393 1,130 um2 own
r08    91db3b5   hierarchy      flat timing    -48.1 ps               -25.4  0        10,393
r09    25db6c0   ``brunig_lsu`` global route   -146.5 ps              +9.1   0               1,130 um2 own
r09    25db6c0   hierarchy      flat timing    -13.0 ps               -30.0  0        10,218
r10    b66b509   ``lsu_quad``   global route   -52.4 ps    -21.7 ns   +6.8   0               3,564 um2
r10    b66b509   ``lsu_port``   global route   -88.0 ps    -17.5 ns   -3.0   0               3,274 um2
r11    e6a985b   ``lsu_quad``   global route   -33.7 ps    -15.3 ns   +9.0   0               3,513 um2
r11    e6a985b   ``lsu_port``   global route   -118.7 ps   -5.85 ns   -5.6   0               3,266 um2
r12    2191083   ``lsu_quad``   sign-off       +0.6 ps     0          +4.6   0        0      3,520 um2
r12    78fd897   ``lsu_port``   sign-off       -0.96 ps    -5.4 ps    -0.6   0        0      3,275 um2
r13    98415fa   ``brunig_lsu`` placement      -13.3 ps    -42.9 ps
r14    9eaf265   ``brunig_lsu`` global route   -95.1 ps    -428 ps    -7.3   0
r15    e22b531   ``brunig_lsu`` global route   -66.2 ps    -5.56 ns   +13.2  0
r16    97f1e41   ``lsu_quad``   sign-off       +0.37 ps    0          +5.4   0        0      3,520 um2
r16    97f1e41   ``lsu_port``   sign-off       -0.96 ps    -5.4 ps    -0.6   0        0      3,275 um2
r17    97f1e41   ``lsu_port``   ECO            +0.1 ps     0          -8.3   0        0
r18    f4ca0e2   ``brunig_lsu`` global route   -29.4 ps    -313 ps    +8.1   0
r18    f4ca0e2   ``brunig_lsu`` ECO            +2.0 ps     0          -0.3   0        0
r19    444075d   ``brunig_lsu`` global route   -19.9 ps    -189 ps    +0.1   0
r19    444075d   ``brunig_lsu`` sign-off       +6.4 ps     0          +2.8   0        0
r20    6ffa733   ``lsu_quad``   sign-off       +9.7 ps     0          +8.0   0        0      3,520 um2
r20    6ffa733   ``lsu_port``   sign-off       +8.9 ps     0          +6.4   0        0      3,275 um2
r21    4dc4bce   ``brunig_lsu`` global route   -18.4 ps    -61.7 ps   +9.0   0
r21    4dc4bce   ``brunig_lsu`` sign-off       +21.2 ps    0          +0.3   0        0
r22    ba7bf2a   ``lsu_quad``   sign-off       +9.3 ps     0          +7.7   0        0      3,520 um2
r22    ba7bf2a   ``lsu_port``   sign-off       +8.9 ps     0          +6.4   0        0      3,275 um2
r22    ba7bf2a   ``brunig_lsu`` global route   -47.4 ps    -1.40 ns   +13.7  0
r22    ba7bf2a   ``brunig_lsu`` sign-off       +11.8 ps    0          +10.4  0        0
r23    5be3335   ``lsu_port``   global route   -4.1 ps     -17.3 ps   -2.9   0               3,211 um2
r24    5be3335   ``lsu_port``   sign-off       +7.4 ps     0          +8.1   0        0      3,211 um2
r24    5be3335   ``brunig_lsu`` global route   -28.5 ps    -424 ps    +7.9   0
r25    4137f3f   ``lsu_quad``   sign-off       +9.7 ps     0          +8.0   0        0      3,520 um2
r25    4137f3f   ``lsu_port``   sign-off       +7.4 ps     0          +8.1   0        0      3,211 um2
r25    4137f3f   ``brunig_lsu`` global route   -38.8 ps    -846 ps    +12.9  0
r26    d8c05e7   ``brunig_lsu`` sign-off       +14.2 ps    0          +6.4   0        0
r26    d8c05e7   hierarchy      flat timing    +11.0 ps    0          +2.1   0        0
r27    bae4493   ``lsu_quad``   sign-off       +9.7 ps     0          +8.0   0        0      3,520 um2
r27    bae4493   ``lsu_port``   sign-off       +7.3 ps     0          +8.1   0        0      3,211 um2
r27    bae4493   ``brunig_lsu`` sign-off       +12.9 ps    0          +3.4   0        0      1,670 um2
r27    bae4493   hierarchy      flat timing    +10.9 ps    0          +1.9   0        0
r28    29d1ede   ``lsu_quad``   sign-off       +6.5 ps     0          +7.0   0        0      3,523 um2
r28    29d1ede   ``lsu_port``   sign-off       +7.3 ps     0          +8.1   0        0      3,211 um2
r28    29d1ede   ``brunig_lsu`` global route   -137.4 ps   -1.64 ns   +3.1   0
r29    fcba556   ``brunig_lsu`` sign-off       +11.2 ps    0          +11.0  0        0      1,677 um2
r29    fcba556   hierarchy      flat timing    -8.3 ps     -75 ps     +5.3   0        0
r30    ec59a9f   ``brunig_lsu`` sign-off       +13.6 ps    0          +9.0   0        0      1,676 um2
r30    ec59a9f   hierarchy      flat timing    -2.4 ps     -2.6 ps    +3.6   0        0
r31    b3884ea   ``lsu_quad``   sign-off       +6.5 ps     0          +8.1   0        0      3,540 um2
r31    b3884ea   ``brunig_lsu`` sign-off       +20.9 ps    0          +0.4   0        0      1,676 um2
r31    b3884ea   hierarchy      flat timing    +12.0 ps    0          -6.3   0        0
r31    48edcca   ``brunig_lsu`` sign-off       +20.9 ps    0          +8.5   0        0      1,679 um2
r31    48edcca   hierarchy      flat timing    +12.0 ps    0          +1.5   0        0
====== ========= ============== ============== =========== ========== ====== ======== ====== ===================

Records: ``r01_first_placement.rst``, ``r02_placement_at_budget.rst``,
``r03_port_global_route.rst``, ``r04_first_routed_partitions.rst``,
``r05_partitions_link_outputs.rst``, ``r06_top_first_route.rst``,
``r07_partitions_eco.rst``, ``r08_top_routed.rst``,
``r09_top_on_r07_views.rst``, ``r10_r11_partition_margins.rst``,
``r12_partitions_closed.rst``, ``r13_top_scratch_on_r07_views.rst`` and
``r14_r15_top_on_r12.rst``, ``r16_r19_rebuild_and_top.rst`` and
``r20_r22_closure.rst``, ``r23_r25_margins_and_release.rst`` and
``r27_release.rst`` (the release run), ``r28_r30_defect_mends.rst`` and
``r31_flat_budgets.rst``. r31's port partition is r28's, copied. r17 ran
with its flow SDC changed as its record says. r07's partitions were placed and routed with
the flow of a060fe9 and r08's top placed with that of e4a3659, as the
records say; the commit in the table is the one whose flow ran last. Pictures of the placed levels are in
``pictures/``. They are generated by ``scripts/layout_picture.py`` (run
under ``openroad -python``) from each level's ``8_place.odb`` of run r02,
``lsu_quad_routed.png`` from the quad's ``13_droute.odb`` of run r05, and
``brunig_lsu_routed.png`` from the top's ``17_final.odb`` of run r31,
``brunig_lsu_r30_routed.png`` from the top's ``16_final.odb`` of run r30,
``brunig_lsu_r27_routed.png`` from that of run r27,
``brunig_lsu_r22_routed.png`` from that of run r22,
``brunig_lsu_r26_routed.png`` from that of run r26, and
``brunig_lsu_r14_groute.png`` from the top's ``12_groute.odb`` of run r14.

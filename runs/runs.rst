Runs
====

Every run that decided something, in order. Figures are at SS in ``func``
with 5% OCV and 30 ps setup uncertainty. Hold, overflow and DRC stay empty
until a level has a clock tree and a route.

====== ========= ============== ============== =========== ========== ====== ======== ===== ==================
Run    Commit    Level          Stage          WNS         TNS        Hold   Overflow DRC   Area (placed cells)
====== ========= ============== ============== =========== ========== ====== ======== ===== ==================
r01    7cb14f9   ``lsu_quad``   placement      -237 ps     -94.6 ns                         3,947 um2
r01    7cb14f9   ``lsu_port``   placement      -225 ps     -275.5 ns                        3,474 um2
r02    8a93ca5   ``lsu_quad``   placement      -31.5 ps    -313 ps                          4,129 um2
r02    8a93ca5   ``lsu_port``   placement      -0.1 ps     -0.1 ps                          3,572 um2
r02    8a93ca5   ``brunig_lsu`` placement      +18.4 ps    0                                1,130 um2 own
r03    8a93ca5   ``lsu_port``   global route   -4.9 ps     -54 ps            0                3,572 um2
====== ========= ============== ============== =========== ========== ====== ======== ===== ==================

Records: ``r01_first_placement.rst``, ``r02_placement_at_budget.rst``,
``r03_port_global_route.rst``. Pictures of the placed levels are in
``pictures/``.

r05: partitions with link outputs at their pins
===============================================

Commit c10bf6f. Both partitions were rebuilt from placement with the fixes
that r04 called for, and each had a full ``signoff run --record``.

Changes
-------

* Each register that drives a link output (``pinned_outputs`` in the
  settings) is held at its pin while the rest of the partition is placed:
  545 cells in the quad and 784 in the port partition, counting the
  inverters and buffers between register and pin.
* Scan flops are free for the resizer once swapped, so a link output's
  register can be sized up.
* The repair stage buffers every port and repairs ``test_mode``'s net with
  its case analysis lifted.
* Global routing after repair starts afresh. The incremental route stopped
  the port partition with ``GRT-0228`` (an edge usage of 65535).

Results
-------

================================= ======================= =======================
Figure                            ``lsu_quad`` r04 / r05  ``lsu_port`` r04 / r05
================================= ======================= =======================
setup WNS at placement            -31.5 / -26.2 ps        -0.1 / -23.2 ps
setup WNS at global route         -34.4 / -32.9 ps        -38.8 / -100.1 ps
router violations                 0 / 0                   0 / 0
utilisation, routed               49.7 / 50.1%            50.3 / 51.9%
sign-off setup WNS, SS            -47.4 / -22.9 ps        -72.1 / -38.1 ps
sign-off hold WNS, FF             +3.0 / +11.4 ps         -1.1 / +13.3 ps
link output setup, SS             -47.4 / -20.9 ps        -28.4 / -10.4 ps
slew misses at SS                 20 / 13                 318 / 458
ports without a buffer            20 / 0                  450 / 0
static IR drop                    0.99 / 0.98%            1.24 / 1.24%
register-file setup slack, func   not run / 65.2 ps in    not run / 0.0 ps in
================================= ======================= =======================

The quad's run::

    FAIL  slack  setup/func/SS: -0.022908 ns (at least 0),
          mem_req_credit[2] to u_arbiter.mem_req_data[123]_reg/D; 61 of 6788 endpoints miss
    FAIL  slack  output_setup/func/SS: -0.020919 ns (at least 0),
          u_arbiter.mem_req_data[118]_reg/QN to mem_req_data[118]; 85 of 458 endpoints miss
    FAIL  electrical  slew/func/SS: 13 pins over; worst _44617_/B 0.4071 ns (at most 0.32)
    SIGNOFF FAIL lsu_quad (not signed off): 25 passed; failed: slack, electrical

The port partition's run::

    FAIL  slack  setup/func/SS: -0.038136 ns (at least 0), g_bank[1].u_staging.head_valid_reg/QN
          to u_return_crossbar.return_data_n[2][28]_reg/D; 64 of 7858 endpoints miss
    FAIL  slack  setup/bist/SS: -0.073943 ns (at least 0), u_ring_stop.in_data[3]_reg/QN
          to g_bank[0].u_staging.g_macro[1].u_sram.u_macro/wdata_in[30]; 72 of 7919 endpoints miss
    FAIL  slack  output_setup/func/SS: -0.010378 ns, return_data_n[1][11]_reg/QN to quad_rsp_data[87]
    FAIL  electrical  slew/func/SS: 458 pins over; worst _25115_/A2 0.5209 ns (at most 0.32)
    FAIL  ir  drop/VDD: 1.2353 % (at most 1), 8.65 mV at g_bank[3].u_staging.g_macro[1].u_sram.u_macro
    SIGNOFF FAIL lsu_port (not signed off): 24 passed; failed: ir, slack, electrical

DRC, LVS, equivalence, gate-level simulation, crossings, routing, bench,
coverage and mutants pass at both levels, and both runs wrote their figures
to ``runs/signoff.csv``.

Diagnosis
---------

Holding the request register at its pins halved the quad's output miss, and
the credit path improved by 5 ps. What is left on both is the clock: the
request register sits on a leaf about 30 ps before the mean arrival that the
port budgets count from, which the output path gains and the credit path
loses. The 13 slew misses are on a NOR2 with six loads behind a net that the
flow's mode holds constant during the global-route repair, where the case
analysis is not lifted.

In the port partition the flow's mode times the BIST enable register to
every collar mux, a path that no sign-off mode has, and repair spent its
effort there (-100 ps at global route). With the ring stop held at its
ring output pins, the ring stop's BIST write data now crosses the partition
to the staging macros, and misses by 74 ps in ``bist``. The port's slew
misses grew from 318 to 458 for the same reason as the quad's. The register-file check of the
project finds the port partition's read enables at 0.0 ps against the 50 ps
that the requirements ask.

Next
----

* Lift the case analysis for ``repair_design`` in the global-route stage
  too.
* Hold the BIST enable register in the flow's mode as ``func`` does, and
  time the collar paths in a second pass in ``bist``.
* Give the link registers a clock leaf at the mean arrival, or split the
  partitions' share of the link budget again from the top's measured wire
  delay, once the top is routed.

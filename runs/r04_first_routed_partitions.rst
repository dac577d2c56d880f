r04: first routed partitions
============================

Commit 1538bbf (flow of ccf5739 and a4dc766). Both partitions went from the
placed netlist through scan stitching, clock tree, repair, global and
detailed routing, fill, extraction and GDS, and each had a full
``signoff run``. The top was not routed in this run.

Flow
----

The chains were stitched by location, 8 a partition, and ``scan_en`` got a
tree of its own, because the resizer had buffered its 3,239 loads as a chain
of 26 buffers, 1.3 ns long. The register files were first hung on the
nearest leaf net of the register tree, which clocked them 108 ps after the
flops. Each now has a leaf buffer of its own on the branch above the nearest
leaf, and is clocked about 60 ps before the flops around it.

The first repair after the tree left ``test_mode`` free, and 3,165 endpoints
failed by up to 1,017 ps. They were paths from ``test_mode`` through the
output gating to ``mem_req_valid`` and ``pe_out_valid``, which no mode times
at speed (``test_mode`` is 0 in ``func`` and ``bist`` and 1 in ``shift``).
The flow's own mode now holds ``test_mode`` low and leaves only ``scan_en``
and the BIST enable free.

The port partition's global route with a quarter of every layer held back
did not converge in 50 rounds. With a tenth held back it routed without
overflow.

Results
-------

========================== ============ ============
Figure                     ``lsu_quad`` ``lsu_port``
========================== ============ ============
setup WNS after repair     -37.8 ps     -29.9 ps
setup WNS at global route  -34.4 ps     -38.8 ps
router violations          0            0
utilisation, routed        49.7%        50.3%
sign-off setup WNS, SS     -47.4 ps     -72.1 ps
sign-off hold WNS, FF      +3.0 ps      -1.1 ps
static IR drop             0.99%        1.24%
power (workload, TT)       35.5 mW      61.1 mW
verdict                    FAIL         FAIL
========================== ============ ============

The quad's run::

    FAIL  slack  output_setup/func/SS: -0.047365 ns (at least 0),
          u_arbiter.mem_req_data[127]_reg/QN to mem_req_data[127]; 80 of 458 endpoints miss
    FAIL  slack  setup/func/SS: -0.027476 ns (at least 0),
          mem_req_credit[2] to u_arbiter.mem_req_data[1]_reg/D; 63 of 6788 endpoints miss
    FAIL  electrical  slew/func/SS: 20 pins over; worst _45080_/B 0.3988 ns (at most 0.32)
    FAIL  electrical  port_buffers: 20 ports meet logic with no buffer or pad between
    FAIL  structure  constant_output: tag_log_data[6], tag_log_data[7]; unread_input: 11
    PASS  drc, lvs, routing, equiv, rtl, gatesim, bench, coverage, mutants, power, ir, crossings

The port partition's run::

    FAIL  slack  setup/func/SS: -0.07208 ns (at least 0),
          g_bank[0].u_staging.head_valid_reg/QN to u_return_crossbar.return_data_n[3][67]_reg/D
    FAIL  slack  output_setup/func/SS: -0.02842 ns, asleep_n_reg/QN to asleep
    FAIL  slack  hold/func/FF: -0.001142 ns, response_data[71]_reg/QN to a staging macro's wdata_in[25]
    FAIL  electrical  slew/func/SS: 318 pins over; port_buffers: 450 ports
    FAIL  ir  drop/VDD: 1.2353 % (at most 1), 8.65 mV at g_bank[3].u_staging.g_macro[1].u_sram.u_macro
    PASS  drc, lvs, routing, equiv, rtl, gatesim, bench, coverage, mutants, power, crossings, structure

Diagnosis
---------

The request register of the quad's arbiter was placed 30 um north of its
pins. Clock to QN of the scan flop is 100 ps at SS, and the inverter and two
buffers to the pin bring the path to 190 ps, against the 150 ps that the
partition's output budget leaves after uncertainty. The same register takes
the returning credit, so it cannot simply move toward the element logic.
The plan's estimate of 80 ps for a register and its output buffer was too
low by about half.

Both runs also failed ``record``, because ``runs/signoff.csv`` had no row
yet. The port partition's drop is highest under the staging macros of bank 3,
where the M5 straps are sparsest; its grid is not changed in the next run.

The slew misses are on the ``test_mode`` net, which the flow's repair skips
because case analysis holds it. Inputs that reach logic directly had no port
buffer, since the flow never ran ``buffer_ports``.

Fixes taken into the next run
-----------------------------

* ``buffer_ports`` and ``repair_design`` in the repair stage, with
  ``test_mode`` freed for the two commands.
* Link output registers held at their pins during global placement
  (``pinned_outputs`` in each partition's settings).
* Scan flops free for the resizer after the swap, since synthesis alone must
  keep them out.
* The constant outputs and unread inputs at ``BUFFER_DEPTH`` 64 listed under
  ``[[allow]]`` with their reasons.

Not checked in this run: the top level, flat timing, and the project's own
scripts on routed netlists of every level.

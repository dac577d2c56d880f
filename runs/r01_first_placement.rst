r01: first synthesis and placement of the partitions
=====================================================

The first full-size synthesis of every level and the first placement of
``lsu_quad`` and ``lsu_port`` ran on the RTL of commit 7cb14f9, with the flow's
``synth`` to ``place`` stages at 4 threads, SS corner, ``func`` mode, ideal
clocks, LVT and RVT cells, repair_design only.

Cell counts after synthesis:

================ ======== ======= =================== ======================
Level            Cells    Flops   Area with macros    Estimate
================ ======== ======= =================== ======================
``lsu_quad``     23,210   2,751   3,564 um2           21,000
``lsu_port``     18,584   3,466   2,962 um2           20,000
``brunig_lsu``   10,092   1,079   1,130 um2           10,000 of its own
================ ======== ======= =================== ======================

Placement of the partitions, with the cores sized from the synthesized area
to 54% after routing:

================ ======== =========== ============= =========================
Level            WNS      TNS         Utilization   Worst path
================ ======== =========== ============= =========================
``lsu_quad``     -237 ps  -94.6 ns    47.4%         ``mem_req_credit[2]`` to the quad request register
``lsu_port``     -225 ps  -275.5 ns   47.1%         ``quad_req_valid[0]`` to bank 3's queue entry
================ ======== =========== ============= =========================

From ``build/lsu_quad/reports/place_timing.txt``::

    Startpoint: mem_req_credit[2] (input port clocked by clk)
    Endpoint: u_arbiter.mem_req_data[120]_reg
    worst slack max -237.15
    tns max -94604.02

Both worst paths start at a port between partitions, whose input delay was
750 ps under the even 250/350/250 split of the plan. That leaves 220 ps after
uncertainty, which the quad spends on the returning credit, the bank arbiter
and the select of a 128-bit mux, and the port partition on fanning a valid bit
out to the enables of 128-bit queue entries across its width. The launching
side of these paths is only a flip-flop and an output buffer. The budget split
was moved to the receiver (180 ps to launch and 450 ps to receive, each with
its 30 ps uncertainty, and 250 ps of wire), and
the RTL was changed so that the bank queues load their data from registered
state and the quad uses the credit late in its grant logic (run r02).

The top's own placement stopped at ``check_setup`` on four unconstrained
endpoints, ``u_port/quad_req_data[7]`` and the same bit of the other quads:
tag entry bit 7 is a constant while ``BUFFER_DEPTH`` is 64, so the quad's
timing model has no arc for it. Not checked in this run: hold, clock tree,
routing, IR drop.

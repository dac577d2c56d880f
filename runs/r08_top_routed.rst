r08: the top routed to GDS
==========================

The top was rebuilt on the views of the r05 partitions, written again with
closed obstructions, and taken through detailed routing, the timing ECO and
fill to GDS, and a full ``signoff run --record``. It was placed and its
tree built with the flow of commit e4a3659 and the abstract obstructions of
5d6c964, routed globally with 5d6c964, and routed in detail, ECO'd and
filled with 91db3b5. Flat timing and the project's checks then ran on this
hierarchy.

Changes
-------

* The top's M7 straps start 1.0 um from the core edge. At 2.0 um the first
  strap lay over quad 0's west-edge ring pins, and with the partitions' own
  shapes as obstructions the grid stopped on ``PDN-0179``.
* The partitions' abstracts close M1 to M6 outside a 1 um strip along each
  edge, where the partition's own shapes stay (``flow/abstract_lef.py``).
  With only its own shapes as obstructions, the top's router entered the
  gaps inside the quads.
* The top is routed globally without leave to overflow, which had assigned
  a few nets that cross a quad to its closed layers.
* Detailed routing stops after four passes.

Results
-------

====================================== =================== ====================
Figure                                 r06 (follow-up)     r08
====================================== =================== ====================
global route overflow                  3,819               0
partition flops, clock arrival at SS   673.1 to 677.5 ps   701.9 to 706.5 ps
top flops, clock arrival at SS         676.5 ps            718.5 ps
hold buffers after the tree            3,138               2,174
setup WNS at global route (flow mode)  -97.2 ps            -113.6 ps
router violations after 4 passes       not routed          10,393
ECO swaps                              n/a                 139 LVT, 50 SLVT
sign-off setup WNS, SS                 n/a                 -58.5 ps
sign-off hold WNS, SS                  n/a                 -30.6 ps
static IR drop, VDD / VSS              n/a                 2.64 / 4.47%
====================================== =================== ====================

The violations of detailed routing fell from 41,244 after the first pass to
23,264, 22,124 and 10,393. All but 15 of the last lie within 1 um of a
partition's east or west edge (6,465 at the port partition, 3,913 at the
quads): end-of-line keep-out on M5 and M6, shorts on M4 to M6 and cut
spacing on V5, around the vias that reach the side pins.

The sign-off run::

    FAIL  slack  setup/func/SS: -0.058546 ns (at least 0), l1_rsp_valid[3] to u_port/l1_rsp_valid[3];
          24 of 4748 endpoints miss, by 0.591 ns in all
    FAIL  slack  hold/func/SS: -0.030601 ns (at least 0), scan_in[42] to
          u_cfg_decoder.ring_return_data[13]_reg/SI; 1 of 4748 endpoints miss
    FAIL  electrical  slew/func/SS: 1 pins over; worst place1971/Y 0.4006 ns (at most 0.32)
    FAIL  crossings  unlisted/func: 8 crossings with no [[crossing]] entry:
          u_quad0.tag_log_data[7] (asynchronous) to u_tag_fifo.log_data[7]_reg (clk), ...
    FAIL  ir  drop/VDD: 2.639 % (at most 2), 18.5 mV at u_port (228.186, 19.798)
    FAIL  ir  drop/VSS: 4.47 % (at most 2), 31.3 mV at u_port (228.096, 24.57)
    FAIL  routing  4 of 30 items passed
    FAIL  lvs  shorts: 61 shorts: VDD to _01827_ (...), ring_data[0] to ring_data[1] to ring_data[2] ...
    FAIL  drc  rule/V6.S.1-2-3: 28993 of 'Min. spacing between V6 : 45nm' ...
          (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)
    FAIL  drc  rule/M4.AUX.3: 554 of 'M4 may not bend' at (137.38, 39.26) ...
    FAIL  clocks  port_skew/func/SS/clk: 0.12015 ns (at most 0.05), u_clock_root.wake[3]_reg/CLK
          at 0.7998, mean 0.6797; 11 of 113 port registers over
    FAIL  levels  lsu_quad: build/signoff/lsu_quad/report.json says FAIL
    SIGNOFF FAIL brunig_lsu (not signed off): 20 passed; failed: crossings, routing, ir, drc,
          lvs, slack, clocks, electrical, levels

Bench, coverage, mutants, gate-level simulation, equivalence, placement,
the grid, power and the constraint checks pass. The other DRC markers (907
on M4, M5, M6, V4 and V5) lie at the partitions' side pins and along the
west edge, where the router left its violations.

Flat timing (``make flat-timing``, every level's routed netlist and SPEF)::

    flat_timing: FAIL func ss setup WNS -48.1 ps; func ss hold WNS -62.3 ps; func ff hold WNS -25.4 ps;
    bist ss setup WNS -74.0 ps; bist ss hold WNS -62.3 ps; bist ff hold WNS -25.4 ps;
    shift ss hold WNS -30.6 ps; shift ff hold WNS -20.6 ps

Its worst setup path is ``l1_rsp_valid[3]`` into the port partition's
staging registers, in ``bist`` the ring stop's write data into a staging
macro (the r05 port partition's own miss), and its worst hold paths are
``scan_in[43]`` and ``cfg_out_ready`` into the configuration decoder.

Diagnosis
---------

Every setup miss at the top is an input from the top's ports into a
partition or the decoder. The input delays count from a reference
register at the mean clock arrival, about 720 ps after the clock port at
SS, and the capturing registers sit behind the trunk and the partition's
own tree. 5% OCV on both clock paths, with no common path credited, costs
some 70 ps that the partitions' budgets do not hold. At global route the
misses were the L1 inputs into the port partition (-94.6 ps), the PE inputs
into the quads (-53 to -70 ps), ``pe_in_valid`` into the wake registers
(-79.4 ps) and the configuration inputs (-24 to -56 ps). The flow's mode
now closes the partitions' PE and L1 inputs 80 ps early (run r07), and the
top has not yet been built on those views.

The same OCV acts on hold at the inputs. Before repair, 918 PE data inputs
missed hold at FF by up to 18.8 ps, and the top's hold buffers for them sit
in the 3 um strip along the north edge with the PE ports' own buffers.
Since this run the top leaves ports that meet only partition pins
unbuffered (2,155 fewer cells there), and hold repair then adds about
1,050 buffers.

The router's violations come from the partitions' side pins, which the
pin script puts on every second M4 track along the east and west edges.
A via down to such a pin breaks the end-of-line and cut-spacing rules
against its neighbours. The side pins need a wider step, or a second
layer, which changes the partitions' pins and needs both partitions
routed again.

The drop at the top is largest over the port partition, whose staging
macros draw most of its 62 mW, from bumps on a 40 um grid at M9.

Two changes to the trunk were tried and dropped. Repeaters every 50 um
brought a partition's clock pin from 470 ps to 584 ps, since each BUFx12
stage took 50 ps, and BUFx24 drivers in place of BUFx12 gave 464 ps. Hold
repair without leave to spend setup took the configuration inputs from
-147.3 ps to -65.4 ps but left hold at -11.0 ps, so it stays allowed.

The tag FIFO's ``log_data[7:6]`` registers take constant quad outputs,
which the views give no arc. The top's configuration now lists them as a
static crossing, which has not yet run. The V6 markers sit in the grid's
stacked vias from the M2 rails to the M7 straps, which now take the wider
cut pitch that the partition grid already had. That change has not yet
been through DRC.

The project's checks on this hierarchy: scan shift through all 44 chains,
the four-state reset in RTL, synthesized and routed netlists, and BIST of
all 24 macros in 659 cycles on the routed netlists pass.
``make check-clock-balance`` passes at SS (28.1 ps between the groups'
mean arrivals) and fails at FF (32.2 ps, against 30 ps), and the top's own
registers spread from 652.9 to 810.7 ps at SS.

``make check-idle-power`` ran the workload on this hierarchy and then
stopped, because the idle run's window began at 513 ns in the netlist and
at 514 ns in RTL, which the script requires to match.

Not run: the top on the r07 partitions' views to detailed route (run r09
stops at global route), and the netlist simulations and checks with the
r07 partitions.

Brunig-LSU integration
======================

Brunig-LSU is the load-store ring on the memory side of one compute tile. It
takes address and store-data streams from the PE array on sixteen 64-bit
ports along its north edge, sends requests to four L1 bank ports along its
south edge and takes configuration packets from the tile router on its west
edge. You place it in the tile as one hard block with one clock, ``clk``, at
1.0 GHz, one synchronous active-low reset, ``rst_n``, and its supplies on M9.
Inside it, four ``lsu_quad`` partitions sit in a row along the north edge and
one ``lsu_port`` partition is centred under them, with the top's own logic in
the corners beside it. What the ports and registers do is specified in
"Brunig-LSU interface".

The figures in these notes come from run r31, the layout delivered from the
RTL of commit add9a71 and the flow of commit 48edcca, which is signed off.
The README lists what stays open. The LEF and Liberty that ``make handoff``
writes are the reference for positions and timing.

Outline and placement
---------------------

Place the block north up (R0), with the PE array against its north edge,
the L1 banks against its south edge and the tile router to its west. Its
origin is the south-west corner of the outline.

=============================== ============================================
Item                            Size
=============================== ============================================
block outline                   438.912 x 145.800 um
``lsu_quad`` outline, four      103.680 x 83.160 um
``lsu_port`` outline            177.120 x 44.280 um
channel between quads           6.048 um
channel above ``lsu_port``      9.720 um
strip inside each edge          3.024 um (west, east), 4.320 um (south, north)
=============================== ============================================

=========== =====================
Instance    Origin (um)
=========== =====================
``u_quad0`` (3.024, 58.320)
``u_quad1`` (112.752, 58.320)
``u_quad2`` (222.480, 58.320)
``u_quad3`` (332.208, 58.320)
``u_port``  (130.896, 4.320)
=========== =====================

The top routes signals on M2 to M7 and carries power on M8 and M9. The LEF
lists the top's own shapes as obstructions on M1 to M9, not one closed
block, so put a routing blockage over the whole outline on M1 to M8 for your
router. Otherwise it will take the gaps between the ring's own wires.

Pins
----

Every signal pin lies on the outline, on M5 on the north and south edges and
on M4 on the west edge, on every second track (0.096 um apart). Three pairs
of L1 bits on the south edge sit on adjacent tracks (0.048 um apart), where
the partition pins that they feed are that close. The east edge has no pins.
The table gives each group as the pin script places it, with its span along
the edge (x for the north and south edges, y for the west edge).

.. list-table::
   :header-rows: 1
   :widths: 8 30 40 22

   * - Edge
     - Ports
     - Order and place
     - Span (um)
   * - north
     - ``pe_in_*`` and ``pe_out_*`` of elements 0 to 3
     - Each pin lies straight above the quad pin that it feeds, so element e
       holds quarter ``e mod 4`` of quad ``e / 4`` from the west, with
       ``pe_in_valid``,
       ``pe_in_ready``, ``pe_in_data`` in bit order, ``pe_out_valid``,
       ``pe_out_ready`` and ``pe_out_data`` in bit order, from west to east.
     - 9.7 to 100.0
   * - north
     - the same of elements 4 to 7
     - over ``u_quad1``
     - 119.4 to 209.7
   * - north
     - the same of elements 8 to 11
     - over ``u_quad2``
     - 229.1 to 319.5
   * - north
     - the same of elements 12 to 15
     - over ``u_quad3``
     - 338.8 to 429.2
   * - north
     - ``scan_in[8q+7:8q]``, ``scan_out[8q+7:8q]``
     - over the west and east ends of quad q
     - see Scan
   * - south
     - ``l1_*`` of bank b, for b = 0 to 3
     - Under ``u_port``, bank 0 at the west, each bank with ``l1_req_valid``,
       ``l1_req_ready``, ``l1_req_data`` in bit order, ``l1_rsp_valid`` and
       ``l1_rsp_data`` in bit order.
     - 143.2 to 163.0, 187.5 to 207.3, 231.8 to 251.5, 276.0 to 295.7
   * - south
     - ``scan_in[39:32]``, ``scan_out[39:32]``
     - beside the west and east ends of ``u_port``
     - see Scan
   * - south
     - ``clk``
     - on the die's vertical centre line
     - 219.5
   * - west
     - ``cfg_in_valid``, ``cfg_in_ready``, ``cfg_in_data``, ``cfg_out_valid``,
       ``cfg_out_ready``, ``cfg_out_data``, ``rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in[43:40]``, ``scan_out[43:40]``
     - one row in this order from the south, with buses in bit order,
       centred halfway between the die's south edge and the quad row
     - 25.5 to 32.9

The block has 2,176 pins on the north edge, 845 on the south edge and 79 on
the west edge, 3,100 in all.

The clock port sits on the south edge on the die's vertical centre line, at
x = 219.468 um on M5, between the pins of banks 1 and 2. From there the clock
trunk reaches every partition's root gate within about 170 um.

Power
-----

The supply pins are the top's M9 straps, 2.4 um wide, which run the full
height of the block. Each net has a strap every 10 um, and the two nets
alternate 5 um apart. Connect your grid to every strap. The sign-off
analysis feeds each strap over its whole length as an ideal source.

======== ======= ===================================== =======================
Pin      Straps  Strap centres (x, um)                 Extent (y, um)
======== ======= ===================================== =======================
``VDD``  43      15.54, 25.54, ... 435.54 (10 um step) 0.531 to 145.269
``VSS``  43      10.54, 20.54, ... 430.54 (10 um step) 0.531 to 145.269
======== ======= ===================================== =======================

The power below comes from the sign-off power analysis of the testbench's
sustained workload, and the currents from the 0.7 V supply of the IR
analysis. The top counts each partition with the power of its own sign-off
run. The current is the same on ``VDD`` and ``VSS``.

====================================== ================ =================
Part                                   Power            Current
====================================== ================ =================
``lsu_quad``, each of four             35.8 mW          51.1 mA
``lsu_port``                           61.7 mW          88.1 mA
top's own cells                        3.4 mW           4.8 mA
block                                  208.2 mW         297.4 mA
mean per ``VDD`` strap (43)                             6.9 mA
mean per ``VSS`` strap (43)                             6.9 mA
====================================== ================ =================

The port partition draws most of its power in its staging macros, so the
straps over it (x = 131 to 308 um) carry more than the mean.

The static IR drop limit of 3% per rail is shared between the levels,
because their drops add. Each partition takes 1% and the top's grid 2%, all
counted from ideal supplies at the M9 straps ("Brunig-LSU plan", section
"Power"). The block therefore takes the whole 3% below its M9 pins, and any
drop in your grid up to those pins adds to it.

============== ====== ==============================================
Level          Share  Measured
============== ====== ==============================================
``lsu_quad``   1%     0.80% on VDD, 0.90% on VSS
``lsu_port``   1%     0.77% on VDD, 0.64% on VSS
top grid       2%     1.37% on VDD, 1.80% on VSS
============== ====== ==============================================

The top's drop is worst over the port partition, whose current the analysis
draws at its centre (219.456 um) on each of its M6 straps. A narrow VSS M7
strap sits right over that point to keep the VSS drop within its share.

Clock
-----

``clk`` drives a trunk from a buffer at the clock port to one root clock gate
per partition, and the top's own tree. The gates that stop the clock of an
idle partition (see Sleep and wake) sit behind the trunk, so the load at
``clk`` does not change with sleep. It is 1.18 fF at SS, 1.26 fF at TT and
1.39 fF at FF in the top's Liberty.

The insertion delay below runs from ``clk`` to the clock pins of every
register in the block, with a ``BUFx2_ASAP7_75t_R`` driving ``clk`` as the
SDC assumes, on extracted parasitics. The port budgets count from the mean
arrival at the top's own registers, which is the last column.

======== =========================== ================ ================ ====================
Corner   Every register, min to max  Mean             Partitions'      Top's own registers,
                                                      means apart      mean
======== =========================== ================ ================ ====================
SS       685.6 to 734.4 ps           700.7 ps         15.1 ps          707.4 ps
FF       395.7 to 428.3 ps           411.4 ps         9.4 ps           416.9 ps
======== =========================== ================ ================ ====================

``make check-clock-balance`` measures SS and FF only, and reads each
partition with the slew that the top delivers at its ``clk`` pin. The mean
is weighted by register count. The levels' means lie within 15.1 ps at SS
(quad 3 and the port partition) and 11.3 ps at FF (the port partition and
the top's registers), inside the 30 ps that the plan allows.

Your clock must deliver the following at ``clk``:

* A period of 1.000 ns in functional use and BIST, and of 10.0 ns in scan
  shift.
* Jitter and skew against your registers within the 30 ps of setup and 10 ps
  of hold uncertainty that the ring's constraints allow.
* A drive at least as strong as ``BUFx2_ASAP7_75t_R``, which every figure
  here assumes.
* An edge at your registers on the PE, L1 and configuration ports that
  matches the ring's reference arrival (the last column above), because the
  port budgets below count from it. Any difference comes out of those
  budgets.

The Liberty of the top carries the insertion delay as its clock tree path, so
a clock tree tool that reads it balances the ring against your registers
without further data.

Port budgets
------------

Every output of the block is driven from a register, and every input ends at
a register through at most a load enable, so the budgets leave most of the
cycle to the far side. The delays below count from the mean clock arrival at
the top's own registers (the reference arrival above). An input delay bounds when
your data reaches the ring's pin, from the earliest change (min) to the
latest arrival (max). An output delay bounds what your side needs after the
ring's pin, for its wire and setup (max) and its hold (min). The ring's
timing assumes a ``BUFx2_ASAP7_75t_R`` driving every input and a 5 fF load on
every output.

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 14 12

   * - Interface
     - Ports
     - Input delay
     - Output delay
     - Source
   * - PE array
     - ``pe_in_valid``, ``pe_in_data``, ``pe_out_ready`` in,
       ``pe_in_ready``, ``pe_out_valid``, ``pe_out_data`` out
     - 0 to 400 ps
     - 0 to 400 ps
     - specification
   * - L1 banks
     - ``l1_req_ready``, ``l1_rsp_valid``, ``l1_rsp_data`` in,
       ``l1_req_valid``, ``l1_req_data`` out
     - 0 to 450 ps
     - 0 to 450 ps
     - specification
   * - tile router
     - ``cfg_in_valid``, ``cfg_in_data``, ``cfg_out_ready`` in,
       ``cfg_in_ready``, ``cfg_out_valid``, ``cfg_out_data`` out
     - 0 to 550 ps
     - 0 to 550 ps
     - specification
   * - reset and test
     - ``rst_n``, ``test_mode``, ``scan_en``
     - 0 to 550 ps
     -
     - top SDC
   * - scan
     - ``scan_in`` in, ``scan_out`` out
     - 0 to 300 ps
     - 0 to 300 ps
     - top SDC

With these budgets the PE array has 400 ps after the reference edge to drive
``pe_in_*`` to the ring's pins, and 600 ps less its setup and uncertainty to
capture ``pe_out_*``. The same holds for the L1 banks with 450 ps and for the
tile router with 550 ps. A min delay of 0 means that your data must not
change before the reference edge, and that your registers must need no hold
time after it. The ring meets every budget in every mode and corner in its
own sign-off. Its outputs keep 120.8 ps of setup slack at SS and 69.5 ps of
hold slack at FF, and its inputs' thinnest margins are 49.9 ps of setup at
SS (``cfg_in_data[30]``) and 13.2 ps of hold at FF (``cfg_in_valid``). Flat
timing of the whole hierarchy, with every level's netlist, meets setup by
12.0 ps at SS and hold by 1.5 ps at FF, the latter on ``scan_in`` into a
quad's first scan flop. Flat timing counts the input delays from the mean
arrival of every register in the block, which lies about 7 ps before the
top's own at SS and 6 ps at FF, so it reads setup from the top's ports that
much better and hold that much worse than the ring's sign-off.

Reset
-----

``rst_n`` is sampled on the rising edge of ``clk``. Hold it low for at least
4 cycles. It is registered once in the top and once more in each partition,
so the logic enters reset on the third edge at which ``rst_n`` is sampled low
and runs again from the second edge after it is sampled high. A sleeping
partition sees the reset, because its root gate opens while any reset stage
is asserted. A transfer can still take place on ``cfg_in`` at the first edge
at which ``rst_n`` is sampled low, and on the PE and L1 ports at the first
three such edges. It is then lost with the rest of the state. ``cfg_in_ready``
is low from the second such edge, and ``l1_req_valid``, every ``pe_out_valid``
and every ``pe_in_ready`` from the fourth ("Brunig-LSU interface", section
"Reset").

The table counts edges from edge 0, the first rising edge of ``clk`` at which
``rst_n`` is sampled high.

.. list-table::
   :header-rows: 1
   :widths: 20 46 16 18

   * - Port
     - Behaviour after reset
     - First transfer
     - Source
   * - ``cfg_in``
     - ``cfg_in_ready`` rises after edge 1
     - edge 2
     - RTL, testbench
   * - ``l1_rsp``
     - responses sampled at edges up to 128 are dropped, because the L1 is
       not reset with the ring, and ``PORT_DROPPED`` counts those dropped at
       edges 1 to 128
     - edge 129
     - RTL, testbench
   * - ``pe_in``
     - ``pe_in_ready`` stays low for the 128-cycle drain, and then only
       rises for an element that has been given a mode
     - edge 131
     - testbench
   * - ``l1_req``, ``pe_out``, ``cfg_out``
     - valid stays low until reset ends, and rises only once there is a
       request, a word or a reply to send
     -
     - specification

After reset every element is off and every register holds its reset value.
Write each element's ``MODE`` through configuration packets, which the ring
takes from edge 2, and its ``pe_in_ready`` rises once it has a mode and the
drain is over. The L1 must answer every request within 128 cycles, so that no
answer to a request from before the reset arrives after the drain.

Configuration
-------------

The tile router sends 32-bit words on ``cfg_in`` and takes replies on
``cfg_out``, both valid/ready. A packet starts with a header word
``{op[1:0], 20'b0, address[9:0]}``, where the address is
``{stop[3:0], offset[5:0]}`` (quads 0 to 3 are stops 0 to 3, the port
partition stop 4 and the top stop 8). A write is the header and one data
word and gives no reply, and a read is the header alone and gives one reply
word. Packets are handled one at a time in arrival order, and
``cfg_in_ready`` is low while a reply is pending. The registers are listed in
"Brunig-LSU interface", section "Registers".

============================== ============== ======================================
Packet                         Header         Reply
============================== ============== ======================================
write ``MODE`` of element 0    ``0x00000000`` none (one data word follows the header)
read ``TOP_AWAKE``             ``0x40000204`` the register's value
read ``TOP_BIST_RESULT``       ``0x40000203`` the register's value
start BIST                     ``0x80000000`` ``TOP_BIST_RESULT`` when the test ends
============================== ============== ======================================

Sleep and wake
--------------

Each quad and the port partition stop their own clock when they have nothing
to do. After 16 idle cycles a partition lowers its ready outputs, and its
clock stops two cycles later. To the tile this shows only as
``pe_in_ready`` falling without a transfer, which the valid/ready rules
allow, and as a lower supply current.

A quad wakes on a ``pe_in_valid`` of any of its elements, on a pending replay
tag for one of its followers, and on a configuration packet that is not
addressed to the top, which wakes every partition (a packet to a top register
wakes none). Keep
``pe_in_valid`` high with its data stable until ``pe_in_ready`` is high, as
the handshake requires. Waking adds a few cycles before the first transfer,
which no run has measured. The port partition stays awake while any quad is
awake, so an L1 response never meets a sleeping partition, and a word left
on ``pe_out`` keeps its quad awake until the PE takes it. ``TOP_AWAKE``
shows which partitions are awake ("Brunig-LSU interface", section "Sleep and
wake").

BIST
----

A BIST start packet runs a March C- test of all 24 register files at the full
clock rate. Every element must be off when you send it, and every
``pe_in_ready`` stays low until the reply has been sent. The reply comes on
``cfg_out`` as one word equal to ``TOP_BIST_RESULT``, which you can also read
later. The buffer contents are undefined after the test.

====================== ================== ==========================================
Figure                 Value              Source
====================== ================== ==========================================
header to reply        659 cycles         RTL, synthesized and routed netlists
limit                  5,000 cycles       specification
reply with no failure  ``0x00000001``     RTL, synthesized and routed netlists
====================== ================== ==========================================

======= ======================================================================
Bits    ``TOP_BIST_RESULT``
======= ======================================================================
[0]     done
[1]     fail, the OR of every macro's fail bit
[31:8]  fail bit of macro 0 to 23, where macro ``4q + e`` is the buffer of
        element e in quad q and macro ``16 + 2b + k`` is staging macro k of
        bank b
======= ======================================================================

``QUAD_BIST`` in each quad and ``PORT_BIST`` in the port partition keep the
fail bits of their own macros until the next BIST start.

``make check-bist`` runs the RTL with bit 17 of word 5 stuck at 1 in the
buffer of element 2 in quad 2 (macro 10, instance
``u_quad2.g_pair[1].u_pair.g_buffer[0].u_buffer.u_macro``) and requires BIST
to flag that macro alone. Both BIST runs of the testbench reply
``0x00040003``, ``QUAD_BIST`` of quad 2 reads 4, and the other 23 macros pass.

Scan
----

Raise ``test_mode`` only while the ring is idle or in reset, and reset the
ring after scan, because functional operation is not defined while it is
high. ``test_mode`` opens every root clock gate and holds ``l1_req_valid``
and ``pe_out_valid`` low. With ``scan_en`` high the flip-flops shift at
100 MHz. There are 44 chains, each within one partition, and the longest
sets the shift length of 467 cycles.

============ =============== ======= ================== ============================
Bits         Partition       Chains  Flops a chain      Pins (x or y, um)
============ =============== ======= ================== ============================
0 to 7       ``u_quad0``     8       404 to 405         north, in 5.7, out 103.4
8 to 15      ``u_quad1``     8       404 to 405         north, in 115.5, out 213.1
16 to 23     ``u_quad2``     8       404 to 405         north, in 225.2, out 322.8
24 to 31     ``u_quad3``     8       404 to 405         north, in 334.9, out 432.5
32 to 39     ``u_port``      8       466 to 467         south, in 133.6, out 304.7
40 to 43     top             4       271 to 272         west, in 32.3, out 32.7
============ =============== ======= ================== ============================

Each group's eight (or four) pins of ``scan_in`` and of ``scan_out`` sit side
by side, 0.096 um apart, from the position given. ``make check-scan-shift``
shifts a pattern through all 44 chains of the routed netlists and passes.

Hand-off views
--------------

``make handoff`` writes every view under ``build/handoff/LEVEL`` for the
levels ``lsu_quad``, ``lsu_port`` and ``brunig_lsu``. It reads each level's
routed database, GDS, netlist and parasitics as they stand in ``build/``, and
on a clean checkout it first runs the whole flow, which takes hours. Run
``make flow-all`` first if a flow script has changed since the levels were
routed. With every level routed, ``make handoff`` writes the views in a few
minutes, most of it in the three sessions that write the top's LEF and
Liberty.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - File
     - Levels
     - Contents
   * - ``LEVEL.gds``
     - every level
     - Layout. The top merges its partitions' GDS. The kit has no layout for
       the register files, which are empty cells that their LEF obstructions
       stand in for.
   * - ``LEVEL.lef``
     - every level
     - Abstract. A partition's closes M1 to M6 except a 1 um strip along its
       edges and its M6 supply straps. The top's lists its own shapes (see
       Outline and placement).
   * - ``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - every level
     - Timing model, written in a session that reads that corner alone, in
       the flow's own mode (scan and BIST free, so the arcs of every mode are
       present), with no driving cell and no source latency. A partition's
       model starts its clock from the slew that the top's root gate drives
       into its ``clk`` pin. The top's reads its partitions' models and its own
       extracted parasitics. The models carry no power.
   * - ``LEVEL.v``
     - every level
     - Routed netlist without fill and tap cells. The top's instantiates
       ``lsu_quad`` and ``lsu_port``.
   * - ``LEVEL_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - every level
     - Extracted parasitics. ASAP7 has one extraction model, and its corners
       differ only in Liberty, so the three files hold the same extraction.
   * - ``LEVEL_func.sdc``, ``_bist.sdc``, ``_shift.sdc``, ``_flow.sdc``
     - every level
     - Constraints of each mode, with the level's shared file inlined. They
       still source the sign-off command's SDC procedures for the mean clock
       arrival.
   * - ``LEVEL_budget.toml``
     - partitions
     - Port budgets by port group: the delays of each mode, the tighter ones
       that the flow closed against, and the bound that sign-off holds.

``make check-handoff`` first runs its check on a copy of the views without the
top's fast Liberty and requires it to fail on that view. It then checks that
every view above is present and opens as its format, reads every LEF and
Liberty in OpenROAD, links the top's LEF and Liberty into an empty tile that
instantiates ``brunig_lsu`` once, and compares their pins. It also requires
each level's clock insertion to fall from the SS view to the FF view, which
fails for a view written with several corners loaded. It passes in about
4 s.

Figures that rest on the register files' typical-only models are estimates.
The kit has only a typical view of each register file, so every corner reads
that view with a 10% derate. This applies to:

* Every timing arc in the partitions' and the top's Liberty that passes a
  register file, and the flat timing built from them.
* The insertion delays at SS and FF, whose partition trees end at the
  register files' clock pins.
* The power, the supply currents and the IR drop, which count each 64x64
  register file at 1.5 mW and each 32x46 one at 1 mW, as the requirements
  set.

The BIST cycle count, the reset edges and the pin positions do not depend on
those models.

Brunig-LSU plan
===============

Brunig-LSU is the load-store ring on the memory side of one compute tile.
Sixteen load-store elements take address and store-data streams from the PE
array, tag every request, send it to four L1 bank ports ahead of the
computation and hand the returned data back in the order that the program
needs. The ring is built in ASAP7 at 1.0 GHz as four quad partitions and one
port partition under the top ``brunig_lsu``, with 24 SRAM macros, memory BIST
and scan, about 114,000 placed cells in all. The element follows the decoupled
access-execute element of "Design of Memory Access Structure for Coarse-Grained
Reconfigurable Array with Decoupled Access Execute" (Computer Engineering,
2021), sections 2.1 to 2.3.

What you see at the ports and in the registers is specified in "Brunig-LSU
interface" and is not repeated here.

Levels and units
----------------

================ ============== =============================== ================= ==========================
Level            Module         Instances                       Cells (estimate)  Macros
================ ============== =============================== ================= ==========================
quad partition   ``lsu_quad``   ``u_quad0`` to ``u_quad3``      21,000 each       4 x ``fakeregfile_64x64``
port partition   ``lsu_port``   ``u_port``                      20,000            8 x ``fakeregfile_32x46``
top              ``brunig_lsu``                                 10,000 of its own
================ ============== =============================== ================= ==========================

Every level has its own sign-off configuration in ``signoff/``. One quad
netlist serves all four instances, and a quad learns its index from its
``quad_id`` pins, which the top ties off.

``BUFFER_DEPTH`` in ``lsu_pkg`` sets the depth of the tags, ready tables and
element buffers. It is 64 as planned, and any value from 32 to 128 is accepted.
It is fixed after the first synthesis at the value that brings the quad nearest
to its estimate, and the macro follows it (``fakeregfile_128x64`` at 128, half
of the 64x64 macro at 32, because the kit has no 32-word macro of 64 bits).

==================== ============ ==================================================================
Unit                 Level        Function
==================== ============ ==================================================================
``lse_element``      quad         input skid, tag counter, request buffer, ready table, output
                                  register, 8-entry replay queue, configuration registers
``lse_pair``         quad         chain and align control of two elements
``lse_pick``         quad         ready-tag pick of a pair, one release per cycle
``quad_arbiter``     quad         one request per cycle from four elements, return decode by tag
``bist_collar``      quad, port   BIST muxes at the macro pins, compare, sticky fail bit
``ring_stop``        quad, port   ring registers, register reads and writes, ``bist_enable``
``request_crossbar`` port         bank credits, 4-entry bank queues, bank arbiters
``staging_buffer``   port         two 32x46 macros per bank, 32 entries and 32 credits, bypass
``return_crossbar``  port         one response per quad per cycle, round robin over the banks
``cfg_decoder``      top          configuration packets, register access, BIST start and result
``tag_fifo``         top          shared tag FIFO of 64 entries, a read pointer per follower
``bist_controller``  top          March C- sequence on the ring
``clock_root``       top          root clock gate per partition, sleep handshake, reset pipeline
==================== ============ ==================================================================

The SRAMs and clock gates are reached only through the wrappers
``sram_64x64_1r1w``, ``sram_32x46_1r1w`` and ``clock_gate``. The kit's
behavioral models of the register files do not match their LEF pins, so the
project keeps its own models with the LEF's pin names, used in simulation only.
There is one clock and no clock-domain crossing, so there is no synchronizer.

Element operation
-----------------

An element takes one 64-bit word per cycle from its ``pe_in`` port and gives
it the next tag from a counter as deep as its buffer. It takes a word only
while the buffer entry at that tag is free. A load goes out at once, and its
response is written into the 64x64 buffer at the tag's entry, which sets the
entry's ready bit. The ready table holds a valid and a ready bit per entry,
and the pair's pick chooses the entry to release in the order of the mode.
The modes (FIFO load, chain, store align, indirect align, follower load and
follower value) and their release orders are listed in "Brunig-LSU interface".

The pick of a pair releases one tag per cycle over 64 entries. Its result
drives the read address of both macros of the pair through the BIST collar
muxes with no register in between, because the return latency has no cycle to
spare for one. This path sets the quad's critical timing. In store align the
address and the data are both written into the pair's buffers at the iteration
tag, and the pick releases the oldest tag that has both halves straight from
the two macro reads into the quad request register.

In indirect align the leader pair logs the entry of every release to the tag
FIFO at the top. Each follower element replays that order from its own read
pointer through an 8-entry replay queue in the element.

Two structures keep these paths inside the cycle without adding a stage. The
indirect pick is computed one cycle ahead, from the ready table and the
response that is being written in that cycle, and held in a register that
drives the read address. A response written at stage 3 can therefore still be
picked at stage 4, as the return table requires. Each element also has a
64-bit catch register behind the macro output. A word that is read while the
output register is still full waits there, so a pick depends only on
registered state and ``pe_out_ready`` acts only as the load enable of the
output and catch registers.

Pipeline and latency
--------------------

Every partition and top output is driven straight from a register. A
receiver drives its ready from a register, set from the fill state of its
2-entry skid, and a sender uses the incoming ready directly as the load
enable of its output register. Every input therefore ends at a register
through at most that enable. Between the quads and the port partition,
requests move on credits and responses have no ready.

Latency is counted in register stages, as "Brunig-LSU interface" defines it.
Each row below is one edge after the previous one, and the last row is the
edge at which the far side first samples the word.

=================================================== ===== =====
Forward stage                                       Load  Store
=================================================== ===== =====
PE word sampled into the element input skid         0     0
buffer write, ready bit set                                1
pick, read of both macros                                  2
element request buffer                              1
quad request register, drives ``mem_req``           2     3
bank queue entry                                    3     4
L1 request register, drives ``l1_req``              4     5
L1 samples the request                              5     6
=================================================== ===== =====

=================================================== ======== ======
Return stage                                        Bypassed Staged
=================================================== ======== ======
L1 response sampled into the L1 response register   0        0
staging macro write                                          1
staging macro read                                           2
port return register, drives ``quad_rsp``           1        3
quad return register                                2        4
element buffer write, ready bit set                 3        5
pick, buffer read                                   4        6
element output register, drives ``pe_out``          5        7
PE samples the word                                 6        8
=================================================== ======== ======

The forward latencies of 5 and 6 cycles are within the limit of 7, and the
return latencies of 6 and 8 within the limit of 8. A response bypasses the
staging buffer when its bank's staging buffer is empty and its quad's return
port is free in that cycle. The staged return uses the whole limit, so no
register may be added on ``mem_req``, ``mem_rsp`` or the pick's read address,
and the floorplan must keep these routes within one cycle. The figures hold
without contention and with the partitions awake.

Flow control
------------

Bank credits
~~~~~~~~~~~~

Each bank's request queue has 4 entries, one for each quad, so every quad
holds exactly one credit per bank after reset and a queue can never overflow.
The port partition returns the credit of quad q for bank b on
``quad_req_credit[4q+b]``, a one-cycle pulse from a register, on the edge at
which that quad's entry leaves for the L1 request register. The quad may use
a returning credit in the cycle it arrives.

======= ===========================================================
Edge    Event
======= ===========================================================
n       request for bank b enters the quad request register
n+1     request enters the quad's entry in bank b's queue
n+2     entry leaves for the L1 request register, credit pulse set
n+3     next request for bank b enters the quad request register
======= ===========================================================

The credit loop is therefore 3 cycles. A quad sends one request per cycle
whenever its traffic covers at least three banks, and a stream confined to
one bank runs at one request every three cycles per quad.

The quad arbiter keeps a round-robin pointer over the elements for each bank
and grants round robin between the banks for which it holds a credit and has
a waiting head request. A bank that is blocked never holds back requests to
the other banks, and quads can't fall into step on one bank. A granted store
takes the quad request register on the next edge, from the store stage, so
no load can be granted in that cycle. While a load waits, no store is granted
in that cycle either, and loads and stores meet again in the next cycle's
round robin. A store pair alone still sends one store per cycle, and beside
waiting loads it gets at most one cycle in two. Each bank serves
its occupied queue entries round robin into its L1 request register, which
loads when ``!l1_req_valid || l1_req_ready``.

Staging credits
~~~~~~~~~~~~~~~

The L1 response has no ready, so each bank holds one credit for each of its
32 staging entries. A credit is taken when a request enters the L1 request
register and comes back when its response leaves the staging buffer or
bypasses it, which is the L1 round trip plus about four cycles. A bank
therefore takes one request per cycle only while the L1 round trip stays below
about 28 cycles, and beyond that it takes 32 requests per credit round trip. A
staging entry holds a 76-bit response across its two macros (46 and 30 bits).
The return crossbar gives each quad one response per cycle, round robin over
each bank's bypass and staged head.

The throughput targets of four requests and four returns per cycle, and of one
access per cycle for an element alone, hold for streams spread across the
banks. A leader pair's two loads share one quad port, so an indirect loop runs
at most one iteration every two cycles.

Tag FIFO and replay
~~~~~~~~~~~~~~~~~~~

The leader quad pulses ``tag_log_valid`` with the released entry on
``tag_log_data``, from a register, once per release of the pair whose leader
has the log bit set. Only one pair in the ring may have it set. The top raises
``tag_log_stop`` from a register while the tag FIFO has fewer than 8 free
entries (``TAG_LOG_STOP_LEVEL``), and the leader pair doesn't release while it
is high. Fewer than 8 entries can be in flight on the log path, so the FIFO
never overflows. An entry is freed when every enabled follower has read it.

The top sends a follower its next entry on ``tag_replay_valid[e]`` only while
it holds a credit for that follower and the follower's quad is awake. Each
follower has 8 credits (``REPLAY_DEPTH``), restored by a write to
``TOP_TAG_CONTROL`` or ``TOP_FOLLOWERS`` and by reset. The quad pulses
``tag_replay_credit[e]`` from a register when the element releases a replayed
tag. The longest route, from the tag FIFO in the east corner to quad 0, is
about 250 um and has a repeater register each way, so the credit loop is about
5 cycles and 8 entries let a follower replay one tag per cycle. A ``MODE``
write that clears a replay queue does not return its credits, so you must
write the tag FIFO registers again after changing a follower's mode.

On the edge after such a write the top sends a restart word, with entry bit 7
set, on every ``tag_replay_valid`` lane. It is no tag at any legal depth, and
it empties the element's replay queue, so that tags of the old loop, those
sent after a follower's ``MODE`` write included, are never replayed in the new
one. Credits that come back in the two cycles after the write belong to the
old loop and are dropped. A quad that is asleep misses the word, but its
replay queues are already empty, since a queued tag keeps an element busy.

Configuration ring
------------------

Configuration and BIST commands travel on a ring that runs from the top
through ``u_quad0`` to ``u_quad3``, then through ``u_port`` and back to the
top. A flit is ``{kind[1:0], address[9:0], data[31:0]}`` (``RING_BITS`` = 44)
with a valid bit. The ring has no back-pressure, and every flit moves one
register per cycle, with one register stage at the input and one at the output
of each partition. The top injects flits only while every partition is awake.

============== ==================================================================
Kind           Action at a stop
============== ==================================================================
``RING_WRITE`` the stop numbered ``address[9:6]`` writes register ``address[5:0]``
``RING_READ``  the addressed stop loads the register value and turns the kind
               into ``RING_REPLY``, and a read that nobody answers returns 0
``RING_BIST``  every stop acts on the command in ``data`` (see BIST)
============== ==================================================================

A quad's stop number is its ``quad_id`` and the port partition's is
``STOP_PORT``. The register map is in "Brunig-LSU interface".

Clocks and reset
----------------

There is one clock, ``clk``. The top gates it with one root clock gate per
partition, placed in the channel next to the partition's clock pin, and built
from the kit's ICG cell through the ``clock_gate`` wrapper with its scan
enable on ``test_mode``. Each root gate is enabled while its partition is
running, while any reset stage is asserted and while ``test_mode`` is high.
The gates put each partition behind a different insertion delay, so the top's
clock tree balances the partitions' internal latencies to within 30 ps at
their registers.

Sleep
~~~~~

A partition raises ``idle`` from a register when nothing is in flight in it:
no tag allocated in any ready table, no L1 request outstanding, every bank
credit home, every skid, queue and output register empty (every
``pe_out_valid`` low), every replay queue empty, the ring stop empty,
``bist_enable`` low and no mode change pending. The port partition is idle
when all 32 staging credits of every bank are home and its queues and
registers are empty.

======================= ==================================================================
Edge                    Action
======================= ==================================================================
W                       the top drops ``wake`` after 16 consecutive idle cycles
W+1                     the partition lowers every ready output
W+3                     the partition raises ``asleep`` if it took no input and is still idle
after ``asleep``        the top stops the partition's clock
======================= ==================================================================

A wake cause seen after ``wake`` has dropped cancels the sleep. The top
raises ``wake`` again, and the partition drops ``asleep`` and reopens its
readies. A quad wakes on an input valid of any of its elements, on a pending
replay tag for one of its followers, and on a configuration packet that is
not addressed to the top, which wakes every partition (a packet to a top
register wakes none). The port partition stays awake while any quad is awake.
The tag FIFO registers its pending replay cause for each quad, because it
lies in the east corner, far from the quads' clock roots, so that cause
acts one cycle later than a PE valid.

Reset
~~~~~

``rst_n`` is synchronous and active low, and resets the whole design, which
is one clock domain. Hold it low for at least 4 cycles. The top samples it
into one register and sends that copy to every partition, which samples it
again and uses only its own copy. The logic of a partition therefore enters
reset on the third edge at which ``rst_n`` is sampled low, and runs again from
the second edge after ``rst_n`` is first sampled high. A transfer can still
take place on ``cfg_in`` at the first edge at which ``rst_n`` is sampled low,
and on the PE and L1 ports at the first three such edges. It is then lost
with the rest of the state. ``cfg_in_ready`` is low from the second such
edge, and ``l1_req_valid``, every ``pe_out_valid`` and every ``pe_in_ready``
from the fourth. Every ready output resets to 0, so no
port accepts a transfer while the logic behind it is in reset. A sleeping partition sees the reset, because its root gate
opens while any reset stage is asserted.

The L1 is not reset with the ring and can still answer requests issued before
the reset. Each element therefore holds ``pe_in_ready`` low for 128 cycles
(``DRAIN_CYCLES``) after its own reset ends, and the port partition drops
every L1 response that arrives in reset or in the 128 cycles after, counting
them in ``PORT_DROPPED``. This relies on the L1 answering every request within
128 cycles.

Modes
-----

========= ======== ==========================================================
Mode      Period   Case analysis
========= ======== ==========================================================
``func``  1.0 ns   ``test_mode`` = 0, ``scan_en`` = 0, ``bist_enable`` = 0
``bist``  1.0 ns   ``test_mode`` = 0, ``scan_en`` = 0, ``bist_enable`` free
``shift`` 10.0 ns  ``test_mode`` = 1, ``scan_en`` = 1
========= ======== ==========================================================

``bist_enable`` is the single flop of that name in each partition's
``ring_stop`` instance, and in ``func`` the case analysis is set on its
output. It selects the collar muxes at every macro pin. It is left free in
``bist``, because it rises on the edge after ``BIST_ENTER`` reaches the ring
stop and the first March write is decoded in the next cycle, so its path to
several hundred collar selects in each partition must settle in one 1 ns
cycle. ``bist`` therefore times that path together with the functional paths
through the collars. Setup uncertainty is 30 ps and hold uncertainty 10 ps in
every mode. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF,
with 5% OCV. The macros have only a typical view, so they carry a 10% derate
and every figure that rests on them is an estimate. No timing exception is
needed beyond the case analysis.

Timing budgets
--------------

The external port delays count from the mean clock arrival. A path between
two partitions has one cycle from register to register. Every partition port
is driven straight from a register, so the launching side needs little of the
cycle, and most of it goes to the receiver, which has to use a returning credit
or a valid bit in the cycle it arrives.

=========================================== ========
Share of a path between partitions          Budget
=========================================== ========
launching partition, clock to pin           150 ps
top wire and repeaters                      250 ps
receiving partition, pin to register        420 ps
setup uncertainty                           30 ps
skew between partitions                     30 ps
OCV, 5% of one cycle                        50 ps
remaining margin                            70 ps
total                                       1000 ps
=========================================== ========

The first placement used an even split of 250 ps on each side and 350 ps of
wire. The quad then had 220 ps, after uncertainty, to use a returning bank
credit and load its 128-bit request register, and missed by 237 ps. The port
partition missed by 225 ps on the bank queue enables. The launching side of
every such path is a flip-flop and an output buffer, about 80 ps at SS, so the
split was moved to the receiver. Each partition's own timing applies the
30 ps uncertainty again, so its port delays leave 450 ps to the receiver and
180 ps to the launching side, uncertainty included. The longest top route, from quad 0 to the
port partition, is about 200 um, which the 250 ps of wire covers with
repeaters. Flat timing with extracted parasitics confirms the split.

Each partition is constrained as if the other side took the rest of the
cycle, which gives these port delays.

==================== ============== ============= ============== =================
Boundary             Level          Input delay   Output delay   Left for the level
==================== ============== ============= ============== =================
PE array             top            400 ps        400 ps         600 ps
L1 banks             top            450 ps        450 ps         550 ps
configuration        top            550 ps        550 ps         450 ps
between partitions   each partition 550 ps        820 ps         450 ps in, 180 ps out
PE array             ``lsu_quad``   450 ps        450 ps         550 ps
L1 banks             ``lsu_port``   500 ps        500 ps         500 ps
==================== ============== ============= ============== =================

The quads and the port partition sit against the die edge, and the 50 ps
between the top's and the partition's port delay covers the port buffers in
the 3 um edge strip. The same split applies to the top's own logic on the
tag FIFO, ring and sleep signals. Every
path into or out of a macro keeps 50 ps of setup slack in ``func`` with the
collars in place, and the macro inputs need 50 ps of hold, met with hold
buffers next to the macro pins.

Floorplan
---------

::

      0                                                                   439 um
  146 +------------------------------------------------------------------------+
      |       PE ports in element order, quad scan ports (north edge)          |
      | +-------------+   +-------------+   +-------------+   +-------------+  |
      | | u_quad0     |   | u_quad1     |   | u_quad2     |   | u_quad3     |  |
      | | 104 x 83    |   |             |   |             |   |             |  |
      | +-------------+   +-------------+   +-------------+   +-------------+  |
      |   root gates      channel 9.7 um: clock_root, trunk centre  root gates |
   58 | west corner        +-----------------------------+  tag_fifo  east    |
      | cfg_decoder        | u_port 177 x 44             |  48 x 48   corner  |
      | bist_controller    | banks 0 to 3, west to east  |                     |
      |                    +-----------------------------+                     |
    0 +------------------------------------------------------------------------+
        rst_n, cfg and test on the west edge    clk and L1 ports on the south edge

The die is about 439 x 146 um, with a strip of 3.0 to 4.3 um inside every
edge for the top's port buffers. The quads sit in a row along the north edge
with 6 um channels between them. The port partition is centred to the south
under a channel of at most 10 um. Every channel between partitions is at most
10 um wide. The corner regions west and east of the port partition hold the
top's logic, and the buses of quads 0 and 3 pass through them to the port
partition's west and east edges. Quads 1 and 2 drop straight into its north
edge.

The partitions' origins lie on the top's M4 tracks (a multiple of 48 nm),
so that their side pins, which sit on the partitions' own M4 tracks, also
sit on the top's. The port partition's origin therefore steps by 2.16 um
(the row height and the M4 pitch) and the quad row by 10.8 um above it (the
strap pitch and the M4 pitch). In runs r08 and r09 the origins were half a
pitch off, and the router left over 10,000 violations at the side pins.

The top's own units are placed in regions chosen from their connections.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Unit
     - Region
     - Reason
   * - ``cfg_decoder``, ``bist_controller``
     - west corner, 45 um wide
     - The configuration pins sit on the west edge, and the ring leaves the
       decoder for quad 0's west edge.
   * - ``tag_fifo``
     - 48 x 48 um square against the port partition's east edge, up to the
       channel
     - Its ports meet all four quads on their south edges. The channel above
       the port partition is nearer the middle but only 9.7 um high, and a
       FIFO drawn out along it missed setup by 131 ps in its own 64-entry
       read.
   * - ``clock_root``
     - 30 um of the channel above the port partition's gate
     - Its registers drive every root gate's enable and sample every quad's
       PE valids, and the trunk's centre buffer sits there.

The regions steer global placement only. The legaliser takes every region
as a fence, so they are released before it, and the units keep their
places from there on.

Inside a quad, the four macros lie in a band across the middle. Pair 0 takes
the west half and pair 1 the east half. In each pair the even element's macro
is mirrored (MY) so that the pin edges of both macros face the pick logic
between them. The PE datapath lies north of the band, and the request and
return logic south of it, next to the ``mem_*`` pins at the middle of the
south edge. Inside the port partition, each bank's two staging macros face
each other near that bank's L1 pins, with the crossbars above them. No macro
may sit on the vertical centre line. A strip of about 2 um along every macro
pin edge is kept for the hold buffers (two at each of 78 inputs of a 64x64
macro, about 11 um2 along a 28 um edge).

================ =================== ========================================================
Partition        Edge                Pins
================ =================== ========================================================
``lsu_quad``     north               ``pe_in_*``, ``pe_out_*`` in element order, scan
``lsu_quad``     south, middle       ``mem_*``, ``tag_log_*``, ``tag_replay_*``, clock,
                                     reset, sleep and test controls
``lsu_quad``     west, east          ``ring_in_*`` west and ``ring_out_*`` east, at the
                                     south end of the edge
``lsu_port``     north               ``quad_req_*``, ``quad_rsp_*`` of quads 1 and 2, clock,
                                     reset, sleep and test controls
``lsu_port``     west, east          quad 0 and ``ring_out_*`` west, quad 3 and
                                     ``ring_in_*`` east
``lsu_port``     south               ``l1_*`` in bank order, scan
================ =================== ========================================================

Pins lie on M5 on the north and south edges and on M4 on the west and east
edges, on every second track. Partitions route on M1 to M6, with M1 and M2
rails, M5 straps over the macros' M4 rails and M6 straps that serve as the
block's power pins. The top routes signals up to M7, which runs north to
south, and carries power on M8 and M9. Its horizontal routes can therefore
use only the channels and corner regions.

Derived sizes
-------------

Area
~~~~

Each partition's core is sized so that its utilization after placement and
routing, counting cells and macros, comes to 54%. The estimate starts from the
synthesized area, with logic cells of 0.075 um2 and flops of 0.29 um2, and adds
the growth of every flop to a scan flop (0.073 um2), two hold buffers of
0.073 um2 at every macro input, and 8 to 24% of the cell area for the clock
tree and repair. The flop counts are estimates from the unit registers (about
640 for each element).

=============================================== ============ ============
Item                                            ``lsu_quad`` ``lsu_port``
=============================================== ============ ============
cells                                           21,000       20,000
flops (estimate)                                3,100        4,000
logic cells at 0.075 um2                        1,342 um2    1,200 um2
flops at 0.29 um2                               904 um2      1,166 um2
scan growth at 0.073 um2 a flop                 226 um2      292 um2
hold buffers at 312 and 464 macro inputs        45 um2       68 um2
macros (8.36 x 28.0 and 6.08 x 16.8 um)         936 um2      817 um2
total with 8% for clock tree and repair         3,634 um2    3,732 um2
total with 24% for clock tree and repair        3,993 um2    4,111 um2
core at 54%, 8% allowance                       6,730 um2    6,911 um2
core at 54%, 24% allowance                      7,395 um2    7,612 um2
planned core                                    92 x 74 um   170 x 41 um
utilization of the planned core, 8% and 24%     53% and 59%  54% and 59%
=============================================== ============ ============

The planned cores of about 6,800 and 7,000 um2 hold 54% only at the low end
of the allowance. The floorplan step therefore sizes every core from its own
synthesized netlist with the allowances in the partition's settings, and the
arrangement above stays when the sizes change.

The first routed partitions (run r07) were sized with a 16% allowance for
repair and 3% for the clock tree, and came out at 49.9% (quad) and 51.8%
(port partition). Their cells grew 10% and 16% from the scan netlist to the
routed block. The allowance for repair is now taken from that growth, and
each side of the die snaps to the nearest grid step, not the next one up.

================================= ============== ==============
Item                              ``lsu_quad``   ``lsu_port``
================================= ============== ==============
synthesized cells                 2,909 um2      2,428 um2
scan growth                       236 um2        272 um2
hold buffers at macro inputs      83 um2         121 um2
repair allowance                  5%             10%
clock tree allowance              3%             3%
macros                            936 um2        817 um2
core at 54%                       8,239 um2      7,413 um2
die                               103.68 x 83.16 177.12 x 44.28
die area (goal)                   8,622 um2      7,843 um2
                                  (8,700)        (8,000)
================================= ============== ==============

The die steps are 4.32 um across and 1.08 um up. The next port partition
outline up from 7,843 um2 is 8,034 um2, over its goal, so the port partition
cannot come closer to 54% from above than its grid allows. The routed check
(``make check-routed-floorplan``) holds each partition's routed utilization
to 54% within 2%.

At that outline the port partition routed at 56.2% (runs r16, r20 and
r22). Its repair had put 2,200 BUFx2 hold buffers in (160 um2), about
twice what the sizing allowed for the macro inputs. Since commit 5be3335
the port partition's hold repair first uses the kit's HB4xp67 delay cell,
which gives about 2.3 times a BUFx2's delay at FF for 1.4 times its area,
wherever setup slack pays for it with 20 ps to spare, and buffers only
where it does not. 1,116 delay cells and 5 buffers then held what 2,200
buffers had (114 um2), and the block routes at 55.4% (run r24). A delay
cell is about three times as slow at SS as at FF, where a buffer is twice,
so letting the repair place them on paths without setup slack broke setup
by 99 ps (run r23).

The locked limits state ``cells`` as 42,000 for ``lsu_quad``, 40,000 for
``lsu_port`` and 20,000 for ``brunig_lsu``. The limits call this a ceiling at
twice the estimate, since synthesis settings alone move the count by half;
the size check does not hold the design to the estimates, and the comparison
below does.

Cell counts
~~~~~~~~~~~

================ ========================= ================================== ================
Level            Estimate                  First synthesis                    BUFFER_DEPTH
================ ========================= ================================== ================
``lsu_quad``     21,000                    23,210 (2,751 flops)               64
``lsu_port``     20,000                    18,584 (3,466 flops)               64
``brunig_lsu``   10,000 of its own         10,092 (1,079 flops)               64
================ ========================= ================================== ================

The counts are ASAP7 cells after the first synthesis with LVT and RVT, buffers
and ties included, from the flow's ``synth`` stage (run r01 in ``runs/``).
``BUFFER_DEPTH`` stays at 64. A generic synthesis of the quad at depth 32 gave
13,419 cells against 18,874 at depth 64, which maps to about 16,500 ASAP7
cells, 4,500 below the estimate, while depth 64 lies 2,210 above it. Depth 128
would be larger still. The timing changes of run r02 (catch registers and
registered look-ups in the pick) took the quad to 25,230 cells, the port
partition to 18,486 and the top to 10,166. The quad estimate is therefore
corrected to about 25,000 cells, and the ring to about 130,000 cells in all. The locked
limits' ``cells`` ceilings (42,000, 40,000 and 20,000) are twice the
estimates; the table above compares the synthesized counts with the
estimates themselves.

Pins and tracks
~~~~~~~~~~~~~~~

The track counts use the ASAP7 pitches of 48 nm on M4 and M5 and 64 nm on M6.

=============================================== ========= ===================================
Edge or cut                                     Nets      Tracks
=============================================== ========= ===================================
quad north edge, 92 um                          544       958 M5 pin slots
port partition south edge, 170 um               844       1,770 M5 pin slots
port partition west or east edge, 41 um         255       427 M4 pin slots
port partition vertical centre line, 41 um      816       854 M4 and 640 M6
channel under the quads, 8 um                   about 160 166 M4 and 125 M6
die north edge, 392 um                          2,176     4,083 M5 pin slots
=============================================== ========= ===================================

The 816 nets across the port partition's centre line are the 128-bit requests
of two quads and the 76-bit responses of two banks in each direction
(2 x 2 x 128 + 2 x 2 x 76). They need 55% of its 1,494 horizontal M4 and M6
tracks before power straps and local wiring, so the first global route of
``lsu_port`` checks the congestion map on that line. The channel under the
quads carries, at its busiest point, the tag FIFO buses of three quads (50
nets each) and the sleep, reset and gate controls, about 160 nets by estimate.
The load must stay under 60% of its 291 M4 and M6 tracks (174 nets), which the
first global route of the top checks.

The side pins keep their step of two M4 tracks. The top's router reaches
each pin along its own track, so the step needs only that the partitions'
tracks are the top's (see Floorplan). Where quad 0's and quad 3's buses turn
from the corner regions onto the port partition's side edges, 210 nets each
need 210 of the corner's horizontal M4 tracks over the 20 um that the pins
span (417 tracks) and the same number of vertical M5 tracks in the corner
(over 2,000 across its width), so the pins' step is not what limits routing
there. The north and south pins, on the same step of M5, routed clean in
every run.

Power
-----

The top's M8 straps lie over the partitions' M6 straps, so every partition's
M6 strap pitch and offset must line up with the top's M8 wherever the
partition is placed. The quads share one row, so one offset serves all four,
and the port partition's offset is set for its own row. The top's supply pins are
its M9 straps, 2.4 um wide, one of each net every 10 um. Sign-off feeds each
strap over its length, and draws each partition's power from one point of
it, so the port partition's 62 mW sets the grid above M6 (run r13).

That point is the partition's centre, on each of its M6 straps, and the
current then runs along the thin M6 strap to the nearest top M7 strap of its
net. With the regular M7 pairs every 2.7 um, the nearest VSS strap lay
0.78 um east of the port partition's centre and VSS read 2.42% against
1.38% on VDD (run r18). A narrow VSS M7 strap (0.288 um) in the gap of the
pair above that centre takes the current straight up (1.81% on the grid
alone). The rails of the top's rows reach M7 through via stacks, which
pdngen leaves out within a partition's halo. The row just below each quad has
its VSS rail on the edge of that halo, so it had stacks only in the channels,
108 um apart, and its cells saw 14.6 mV. That row is cut like the rows inside
the halo, and each quad's root gate sits one row lower.

The static IR drop of 3% per rail is split into 1% for each partition and 2%
for the top, because their drops add. Each 64x64 macro is counted at 1.5 mW
(6 mW per quad) and each 32x46 macro at 1 mW (8 mW in the port partition), so
the top's grid carries 32 mW of macro power besides the cells.

Synthesis maps to LVT and RVT cells. SLVT cells are used only where repair
needs them, and make up at most 35% of the cells at every level.

With the elements configured and no requests, the standard-cell power must be
at most 15% of the power of the workload run. Once the root gates are off, it
comes mainly from leakage and from the top's ungated clock tree.

Scan
----

Each partition has 8 scan chains and the top 4, declared in the RTL, and no
chain holds more than 800 flops or leaves its partition. At the top, bits 8q to
8q+7 of ``scan_in`` and ``scan_out`` belong to quad q, bits 32 to 39 to the port
partition and bits 40 to 43 to the top. The chains are stitched in the netlist,
and their ports sit on the die edge next to their partition. A partition's 8
chains hold up to 6,400 flops against the estimates of about 3,100 and 4,000.
The ASAP7 scan flop has no asynchronous reset, so every reset is synchronous.
Shift runs at 100 MHz.

BIST
----

The BIST controller at the top sends one March C- command per cycle on the
ring as a ``RING_BIST`` flit, with ``{address[10:4], value[3], op[2:0]}`` in
``data``. Every stop acts on it, ignoring the address field of the flit.

================= =================================================================
Command           Action at every collar of the stop
================= =================================================================
``BIST_ENTER``    sets ``bist_enable`` and clears the sticky fail bits
``BIST_WRITE``    writes the solid value to the address in every macro
``BIST_READ``     reads the address, compares every bit one cycle later, a mismatch
                  sets the sticky fail bit
``BIST_COLLECT``  ORs the fail bits into ``data`` from bit ``BIST_RESULT_LSB``, at
                  the macro's number
``BIST_EXIT``     clears ``bist_enable``
================= =================================================================

A command reaches the collars of a partition on the edge at which it enters
that partition's ring input register, and the collars act from registers, so
there is no path from ``ring_in`` to a macro pin. Every collar runs the same
sequence, delayed by its position on the ring. The 32x46 macros ignore
addresses 32 and above. The write masks are tied high, because every write is
a full word in both modes. While ``bist_enable`` is high every functional input
of the partition is closed and the partition is not idle.

March C- over 64 addresses takes 640 commands (64 x 10 operations), and the
enter, collect and exit commands, the ring of about 12 stages and the packet
handling add a few tens of cycles. The whole test of 24 macros is therefore
about 650 to 700 cycles against the limit of 5,000, and its result is read as
registers.

Implementation
--------------

Every level goes through the same stages, each a script in ``flow/stages``
that reads the previous stage's database and writes its own: synthesis,
floorplan, pins, macros, taps, power grid, scan swap, placement, scan
stitching, clock tree, repair, global route, detailed route, timing ECO and
final. The
top's floorplan reads the partitions' LEF and Liberty, which are written from
each routed partition with its extracted parasitics, one corner a session.

From placement on, the flow times a mode of its own, ``flow``, in which
``scan_en`` and the BIST enable register are free and ``test_mode`` is 0.
Placement holds ``scan_en`` at 0, since its tree is built only when the
chains are stitched. One repair then closes the at-speed paths, the BIST
paths and the shift paths together, and the partitions' timing views carry
the scan arcs that the top's ``shift`` mode needs. Sign-off judges ``func``,
``bist`` and ``shift`` as the modes table gives them. In the partitions the
flow's mode adds 50 ps of setup uncertainty at the register files' clock
pins, which is the slack that the requirements keep on every path into a
macro, and leaves it out of the timing views.

Scan stitching
~~~~~~~~~~~~~~

After placement the flops of a level are split into stripes of equal count
from west to east, one for each chain, and each stripe is chained as a
serpentine of 5.4 um rows. The quads' chains hold 405 flops at most and the
port partition's 467. ``scan_en`` gets a tree built by splitting its loads
into quadrants down to 16 loads a leaf buffer, because the resizer buffers a
net of 3,000 loads as one long chain.

Clock tree
~~~~~~~~~~

Each partition's tree starts at its ``clk`` pin and is built by the tree
builder with the register files taken off. Each register file then gets a
leaf buffer of its own, placed at its clock pins and driven from the branch
above the nearest leaf. Hung directly on a leaf, the macros were clocked about
100 ps after the flops around them. A partition's flops see about 230 ps
(quad) and 190 ps (port partition) of internal insertion at SS.

At the top, the clock enters on the south edge at the die's centre line. A
buffer at the port drives a trunk to a buffer at the die's centre in the
channel above the port partition. The global router does not take that wire
across the partition on M7 but around its east side on M4 and M5 (234 um
against 57 um in run r19), which adds some 80 ps to every branch alike and
170 ps of slew at the centre buffer's input. From there one branch
buffer between each pair of quads and one at the port partition's gate feed
the five root gates, which sit at the partitions' clock pins. The top's own
registers hang on trees of their own: one for the tag FIFO, one for the
configuration units, one for each clock root slice at its gate, and one for
each third of the die for what is left. Each tree's root is fed from a feed
buffer beside the nearest branch buffer, so the top's registers share the
trunk with the nearest partitions' flops as far as the centre, and each
branch buffer drives only its root gates. No trunk wire spans more than
45 um: a load further from its driver gets a repeater halfway, except where
that point lies inside a partition (the port buffer to the centre, 54 um
over the port partition on M7). The branch to the partitions with the least
internal insertion, and each region's root, get delay buffers one at a time
while that brings them closer to the latest partition's flops.

Every arrival in that balance is midway between the early and the late
arrival, which is how sign-off's mean arrival and the partitions' views
count. Balanced on the late arrival alone, the regions' flops ended 40 ps
before the partitions' at the clock tree of run r19. The trunk is estimated
at the resistance and capacitance per um that its 80 routed nets extract to
in run r19 (29.3 ohm and 0.172 fF per um of placement length, leaving out
the port buffer's wire), since they run on M4 through via stacks and read
about 10 ps slower to each branch than the M5 values give.

Sign-off holds the clock's slew at registers' clock pins to 60 ps at TT.
With one net from the west branch buffer to quad 0's and quad 1's gates and
to the west roots, quad 0's gate saw 67 ps at TT with placement parasitics,
and the centre buffer's 112 um wires to the branch buffers 78 ps; the
routed top of run r14 read up to 175 ps on seven clock pins. With feed
buffers and 45 um wires every trunk pin reads under 41 ps at the clock tree
(scratch build of the top on views written from the r16 partitions at global route), for
some 50 ps more insertion (17 repeaters).

The insertion that this gives at SS, from the clock port, in a scratch build
of this trunk on the r07 views (placement parasitics):

============================================= =============
Point on the path                             Arrival at SS
============================================= =============
port buffer output                            53 ps
centre buffer output                          120 ps
west and east branch buffer outputs           220 ps
partitions' clock pins, behind the root gates 282 to 301 ps
partitions' flops (own trees of 239, 254 ps)  510 to 523 ps
top's registers, by region                    503 to 515 ps
============================================= =============

With the west-edge clock of runs r08 and r09 the trunk alone took some
470 ps, and a balance loop that delayed every early branch each round put
eleven delay buffers on it. One tree over all of the top's registers spread
the FIFO's own flops over 182 ps, and its hold repair then broke setup by
327 ps. With a tree for each region the FIFO's flops lie within 18 ps.

Interface margins
~~~~~~~~~~~~~~~~~

Flat timing counts every input delay of the top from the register nearest
the hierarchy's mean clock arrival, which is a quad's flop. The top's own
analysis counts it from the mean of the top's own registers, which lies
about 21 ps earlier (664.7 against 685.7 ps at SS in run r30). Every path
from a top port into a top register is therefore read 21 ps worse flat
than in the top's sign-off. A path from a top port into a partition also
carries 5% OCV on the clock paths of the reference flop and the capturing
flop, which share only the trunk up to the centre buffer, so some 490 ps of
the launching side and 420 ps of the capturing side are unshared. The
partition's own analysis sees none of that. In r30 flat timing read such
paths 35 ps (quad PE inputs) to 44 ps (port L1 inputs) worse than the
partition's own ``func`` analysis.

The flows' own mode therefore closes each input early for setup by more
than that offset:

================================== ============ =========================
Inputs                             Level        Closed early (setup)
================================== ============ =========================
PE inputs                          ``lsu_quad`` 45 ps
L1 inputs                          ``lsu_port`` 45 ps
PE and L1 inputs (top wiring)      top          45 ps
Configuration inputs, ``rst_n``    top          40 ps
================================== ============ =========================

Each partition allows 50 ps for the top's wiring on these inputs, and the
top's margin makes its repair size the port buffers and wires within it.
The hold side of each partition's inputs is closed 15 ps early after the
flow's own hold repair, and only where setup allows. Outputs gain from the
later reference, and the top's configuration outputs close 10 ps early only
because sign-off read them 5 ps worse than the flow's ECO.

A partition's timing view starts its clock from the rising slew that the
top's root gate drives into its ``clk`` pin (quad 56, 35 and 25 ps, port
39, 25 and 18 ps at SS, TT and FF in r30). With an ideal edge, the quad's
clock tree in its view was 20 ps shorter at SS (235 against 255 ps in
r31). The top's tree balances its own registers against those views, so
since r31 the top's own mean arrival lies about 7 ps after the
hierarchy's at SS and 6 ps at FF. Flat timing then reads setup from the
top's ports that much better and hold that much worse than the top's own
analysis. After the patch, the top's port-hold stage therefore gives each
input port 12 ps of hold at FF, with an HB1xp67 delay cell where the port
keeps at least 60 ps of setup slack at SS.

Link outputs
~~~~~~~~~~~~

A register that drives a port between partitions is held next to its pin
during global placement. The scan flop's clock to QN is about 100 ps at SS,
so with an inverter and the port buffer the launching side needs about
170 ps, and any wire to the pin comes out of the receiver's share.

Routing and views
~~~~~~~~~~~~~~~~~

Partitions route signals on M2 to M6 and the top on M2 to M7, with the clock
on M4 and above. A partition's abstract closes M1 to M6 over the whole
partition except a 1 um strip along each edge, where the partition's own
shapes stand, so that the top's router reaches the pins but never enters
the partition. Global routing keeps a quarter of every layer back in the
quads and at the top, and a tenth in the port partition, where the four
request and return buses meet. ``make handoff`` collects each level's GDS,
netlist, SPEF and SDC, and each partition's LEF, Liberty per corner and port
budgets (the ``[[timing.port]]`` tables of its sign-off configuration).

Timing ECO
~~~~~~~~~~

After detailed routing the ECO stage extracts the routed parasitics and
times the flow's mode at SS and FF. Every cell on a path within 10 ps of
failing setup moves one flavour faster, from RVT to LVT or from LVT to SLVT,
and any swapped cell on a path with less than 8 ps of hold goes back unless
that takes setup below 3 ps. The
flavours of a cell share its pins and outline, so placement and routing stay
as they are. Extraction drops the router's patches from the database in
memory, so the swaps are written out and applied to the routed database in
a fresh session. Only the ECO may use SLVT. In run r07 it moved 2.1% of the
quad's cells and 1.1% of the port partition's to SLVT, against the 35%
that the requirements allow.

Every level's ECO is followed by a patch stage. Global routing reads long,
high-fanout nets lighter than extraction does, so a net can pass repair and
still be over the slew limit once routed, where a faster flavour of its
driver is not enough (20 pins of the tag FIFO's 72-load read index in run
r18). The patch stage extracts the routed top, splits the loads of every net
over the limit into groups of at most 16 by halving along the longer side,
and gives each group a buffer at its centre. Only the new buffers are
legalised, and the changed nets are routed again on the routed database.
The same stage puts a BUFx2 delay buffer beside each register input that is
within 5 ps of failing hold at either corner, where its setup slack is at
least 40 ps. Flavour swaps cannot mend a hold path that has no swapped cell
on it (the port partition's ``quad_req_data[216]`` input, -0.6 ps at FF in
run r16), and flat timing reads hold inside a partition 4 to 6 ps worse than
the partition alone.

In the partitions the flow's mode also closes the inputs that come from the
top's ports 45 ps early, as "Interface margins" above derives.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the ``rtl/`` of commit add9a71. It differs from that of
release 1.0 (commit 8a93ca5) by the mends of four defects that directed tests
found (review rows D1 to D3 and D6), and by a register on the tag FIFO's wake
cause for each quad, which the top's timing needed after those mends. A later RTL
change needs a reason from a report, a review or a failing test, named in its
commit message.

Decisions from the second review
--------------------------------

These rules were settled after the second review, and each is also stated in
"Brunig-LSU interface".

* An output register that still holds a word counts as busy, so an untaken
  ``pe_out`` word keeps its quad awake until the PE takes it.
* A pending replay tag wakes the follower's quad, and the tag FIFO sends to a
  follower only while its quad is awake.
* A ``MODE`` write closes the inputs of the pair and takes effect only when
  neither element has a request left to issue or an L1 request outstanding,
  stores included, and no skid word can still take a tag. Skid words that
  can never take one are discarded.
* The quad arbiter keeps a round-robin pointer per bank and grants round robin
  between the banks. A store stage that holds the request register blocks the
  stores too while a load waits.
* The order of requests between different elements is free. A store pair
  reports ``stores_done`` in its ``STATUS`` register, which software reads
  before it sends addresses that depend on the stores.

The message-level Murphi model (``model/murphi/lsu_messages.m``) and the
cycle-level model of the pair's pick (``model/murphi/lsu_pick.m``) run with
``make model``, outside CI. The message model checks that a ``MODE`` write
takes effect, and drops the skid words, when those words can never take a
tag, while a FIFO or chain element with a full buffer still waits for the PE.
It also checks that a rewrite of the tag FIFO leaves no tag of the old loop in
any replay queue, and that a load holding a credit sees at most 2 x
``BANKS`` - 1 store grants in a row. Each of these checks has a broken variant
with the rule of release 1.0, which must fail. The model holds one word in a
skid, and it leaves out the latency of the replay lanes and of the credit
loops, so the restart word and the dropped credits act in the step of the
rewrite.

Brunig-LSU interface
====================

Brunig-LSU connects the PE array of one compute tile to four L1 bank ports.
Sixteen load-store elements take address and store-data streams from the PE
array, tag each request with an iteration tag, issue it to the L1 ahead of the
computation and hand the returned data back in the order that the program needs.
This document gives everything that you can see at the ports and in the
software-visible registers. The element follows the decoupled access-execute
element of "Design of Memory Access Structure for Coarse-Grained Reconfigurable
Array with Decoupled Access Execute" (Computer Engineering, 2021), sections 2.1
to 2.3.

There is one clock, ``clk``, at 1.0 GHz, and one synchronous active-low reset,
``rst_n``. Every signal is sampled on the rising edge of ``clk``.

Ports
-----

===================== ===== ======= =========================================================
Port                  Dir   Width   Function
===================== ===== ======= =========================================================
``clk``               in    1       clock
``rst_n``             in    1       synchronous reset, active low, at least 4 cycles
``pe_in_valid``       in    16      element e input word valid
``pe_in_ready``       out   16      element e input word accepted
``pe_in_data``        in    1024    element e word at bits 64e+63 to 64e
``pe_out_valid``      out   16      element e output word valid
``pe_out_ready``      in    16      PE takes element e output word
``pe_out_data``       out   1024    element e word at bits 64e+63 to 64e
``l1_req_valid``      out   4       bank b request valid
``l1_req_ready``      in    4       bank b takes the request
``l1_req_data``       out   512     bank b request at bits 128b+127 to 128b
``l1_rsp_valid``      in    4       bank b response valid (no ready)
``l1_rsp_data``       in    304     bank b response at bits 76b+75 to 76b
``cfg_in_valid``      in    1       configuration word valid
``cfg_in_ready``      out   1       configuration word accepted
``cfg_in_data``       in    32      configuration word
``cfg_out_valid``     out   1       reply word valid
``cfg_out_ready``     in    1       tile router takes the reply word
``cfg_out_data``      out   32      reply word
``test_mode``         in    1       0 in functional use and BIST, 1 for scan
``scan_en``           in    1       scan shift enable, 0 in functional use
``scan_in``           in    44      scan chain inputs
``scan_out``          out   44      scan chain outputs
===================== ===== ======= =========================================================

Element e is element ``e mod 4`` of quad ``e / 4``. Elements 0 and 1, and 2
and 3, of each quad form a pair. The even element of a pair is its leader.

Handshakes
----------

The PE, L1 request and configuration ports use valid/ready. A word transfers
on every edge at which both valid and ready are high. A sender must keep valid
high and its data stable until the transfer, and Brunig-LSU does the same on
its outputs. Every ready output is driven from a register, and may fall in any
cycle without a transfer having taken place. Brunig-LSU never makes an output
transfer depend on a ready input being high first, and it accepts a ready input
that is high without a valid word.

L1 responses have no ready. A response is taken on every edge at which
``l1_rsp_valid[b]`` is high.

L1 request and response
-----------------------

A request carries ``{address[43:0], data[63:0], byte_mask[7:0], tag[11:0]}``
from bit 127 down to bit 0. A request with an all-zero byte mask is a load.
Address bits [4:3] select the bank, and a request always leaves on the bank
port that its address selects. Addresses are byte addresses of 64-bit words,
and bits [2:0] are passed through unchanged.

A response carries ``{data[63:0], tag[11:0]}`` from bit 75 down to bit 0, and
must return on the bank port that took the request. The tag is
``{quad[1:0], element[1:0], entry[7:0]}``.

The L1 must answer every request, stores included, with exactly one response
carrying the request's tag, within 128 cycles of taking it. Responses on one
bank port may come back in any order. The data of a store response is ignored.

Each bank port has at most 32 requests outstanding, because every response
needs an entry of the bank's return staging buffer. The L1 may hold
``l1_req_ready`` low for any number of cycles.

Element modes
-------------

Each element is configured by its ``MODE`` register. The mode of the leader
decides for the pair when it is chain, store align or indirect align, and the
partner's own ``MODE`` field is then ignored. Codes 2 to 4 in a partner's
``MODE`` behave as off while its leader is in no pair mode.

================= ===== ============================================ =============================== ==================================
Mode              Code  Input words                                  Buffer holds                    Release order
================= ===== ============================================ =============================== ==================================
off               0     none (``pe_in_ready`` stays low)             nothing                         none
FIFO load         1     load addresses                               load data at the tag's entry    tag order
chain             2     load addresses on the leader                 data in both buffers            tag order over 2 x depth tags
store align       3     addresses on the leader, data on the partner address and data at the tag     tag order, when both are present
indirect align    4     load addresses on both elements              load data in both buffers       oldest tag with both operands
follower load     5     load addresses                               load data at the tag's entry    replayed from the tag FIFO
follower value    6     values                                       the values                      replayed from the tag FIFO
================= ===== ============================================ =============================== ==================================

Code 7 behaves as off, and ``STATUS`` shows 7.

Input words
  A load address is the byte address in bits [43:0] of the input word, and
  bits [63:44] are ignored. In store align the leader takes
  ``{byte_mask[7:0]}`` in bits [55:48] and the address in bits [43:0], and
  ignores the other bits. A byte
  mask of zero there means all eight bytes, so a store never leaves with a zero
  mask. The partner takes the store data.

Tags
  Each element has a tag counter as deep as its buffer (64 entries, the
  ``BUFFER_DEPTH`` of the design). Every input word takes the next tag as it
  leaves the element's two-entry input skid, and the counter wraps. A word
  takes its tag only while the entry at that tag is free, so no more than 64
  iterations hold a tag in an element at once. Up to two more words can wait
  in the skid, so an element accepts at most 66 words that it has not
  released. In chain mode the leader counts to 128 and entries 64 to 127
  lie in the partner's buffer. The entry field of an L1 tag is the iteration
  tag, the element field is the element that issued the load (the leader for
  chain and store align), and the quad field is the quad's index.

Releases
  A released word is handed to the PE on the element's ``pe_out`` port, with
  its data exactly as the L1 returned it (or the value, for follower value),
  and the entry becomes free. In indirect align both elements of the pair hand
  over the words of the same iteration on the same edge, so the pair releases
  only when both output registers can take a word. The oldest complete
  iteration is chosen when the pair picks, up to two iterations ahead of the
  output registers, so an iteration that completes while the PE stalls can
  follow younger ones. A chain hands its words out on the leader's port. Store align releases a store to the L1 instead of to
  the PE, and neither element of the pair drives ``pe_out``.

Indirect align and followers
  The leader pair of an indirect loop is the pair whose leader has the log bit
  of ``MODE`` set. It writes the entry of every iteration that it releases to
  the shared tag FIFO at the top, in release order. Each follower element
  (modes 5 and 6, named in ``TOP_FOLLOWERS``) releases its own entries in the
  order that the tag FIFO replays to it. The leader stops releasing while the
  tag FIFO has fewer than 8 free entries. An entry of the tag FIFO is freed
  when every follower has read it. A follower that lags by the full depth
  therefore holds the leader back but loses nothing. A follower can hand over
  an iteration before the leader pair does, because the leader logs an
  iteration when it picks it.

Unit-stride throughput
  One element alone sustains one access per cycle when its stream spreads over
  at least three banks and the round trip stays below its buffer depth. A
  stream confined to one bank runs at one request every three cycles, because
  each quad holds one request credit for each bank and the credit loop is three
  cycles. The rate of such a stream is also bounded by the bank's 32 staging
  entries once the L1 round trip exceeds about 28 cycles.

  The elements of a quad share its one request per cycle, round robin on each
  bank. A store pair alone sends one store per cycle. While a load of its
  quad waits, a store pair gets at most one cycle in two, because a store
  holds the quad's request register for a second cycle in which nothing else
  is granted. Two unit-stride load streams beside a unit-stride store stream
  each get about a quarter of the cycles.

Latency
-------

Latency is the number of register stages on a path, counted from the edge that
samples the handshake at the input to the edge at which the far side can first
sample the output. With the ring awake and no contention:

============================================== ====== ==========
Path                                           Cycles Limit
============================================== ====== ==========
PE input to L1 request, load                   5      7
PE input to L1 request, store                  6      7
L1 response to PE output, staging bypassed     6      8
L1 response to PE output, staged               8      8
============================================== ====== ==========

A response is staged when its bank's staging buffer is not empty or its quad's
return path is taken by another bank in that cycle.

Ordering
--------

These rules apply wherever two requests can meet on one address or resource.

* Within one element, requests leave in tag order and data is released in the
  order of its mode. Responses may return in any order.
* Between different elements the order of requests to the L1 is free. A load
  from one element can overtake a store of another element to the same
  address, and it then returns the old value. To order a consumer after a
  producer, software reads the ``stores_done`` bit of the store pair until it
  is 1 before it sends the dependent addresses.
* Two banks that return to one quad in the same cycle are served round robin
  over the banks. The other response waits in its bank's staging buffer. Both
  are delivered, and their order is free.
* A ``MODE`` write to an element closes the inputs of the element and its
  partner (``pe_in_ready`` low) as soon as it reaches the quad, and ``STATUS``
  shows the inputs closed. Words already in a skid still take tags while an
  entry can be freed for them, and every request that holds a tag still
  issues, complete stores included. The elements keep releasing in the order
  of their old mode. Once neither element has a request waiting to issue or
  an L1 request outstanding, stores included, and no skid word can still take
  a tag, the pair stops releasing and the write takes effect within a few
  cycles. A skid word can still take a tag while a release that only the PE
  holds back would free its entry. A FIFO or chain element with a full
  buffer and words in its skid therefore waits until the PE takes words. A
  word whose entry holds a store half, an operand or a value that waits for a
  closed input or a replay tag can never take a tag, nor can a word behind a
  release that a full tag FIFO holds back. The write clears the tag counters,
  ready tables, skids and replay queues of both elements. Words left in a
  skid, a store half without its partner and data that was returned but not
  yet handed over are discarded. A word already in an output register is
  still handed over. A late store response can therefore never be taken as
  load data.
* A follower that lags by the full depth stalls the leader, as above. A full tag
  FIFO stalls the leader's releases and never drops a tag.
* Replay tags for a follower in a sleeping quad are held in the tag FIFO until
  the quad is awake, and a pending replay tag wakes the quad.
* A stale L1 response to a request issued before a reset is dropped if it
  arrives within 128 cycles after reset ends (see Reset).

Configuration packets
---------------------

The tile router sends 32-bit words on ``cfg_in``. Each packet starts with a
header word.

========== ============= ===============================================================
Bits       Field         Meaning
========== ============= ===============================================================
[31:30]    op            0 write, 1 read, 2 BIST start, 3 ignored (a header alone)
[29:10]    reserved      must be 0
[9:0]      address       register address, ``{stop[3:0], offset[5:0]}``
========== ============= ===============================================================

A write packet is the header followed by one data word, and gives no reply. A
read packet is the header alone, and gives one reply word on ``cfg_out`` with
the register's value. A BIST start packet is the header alone (address
ignored), and gives one reply word when the test ends, equal to
``TOP_BIST_RESULT``. Packets are handled one at a time in arrival order, so
replies come back in the order of their packets, and a write takes effect
before any later packet. ``cfg_in_ready`` is low while a reply is pending.
A read of an address that no register uses returns 0, and a write to it has no
effect.

Registers
---------

The stop field selects quad 0 to 3 (stops 0 to 3), the port partition (stop 4)
or the top (stop 8). Element e of a quad has its registers at offset ``4e``.
Bits outside the fields of a register are ignored on write and read as 0.

Element registers (offset ``4e + n`` in the quad's stop):

====== ========== ==== ========= ==================================================================
Offset Name       Type Reset     Fields
====== ========== ==== ========= ==================================================================
4e+0   MODE       RW   0         [2:0] mode, [3] log (leader in indirect align only: release order goes to the tag FIFO)
4e+1   STATUS     RO   0x600     [7:0] L1 requests outstanding, [8] inputs closed for a mode change,
                                 [9] stores_done, [10] idle, [18:16] mode in effect
====== ========== ==== ========= ==================================================================

The outstanding count covers requests that have left the quad and whose
response has not yet come back to it. A partner in a pair mode shows its own
``MODE`` field in [18:16]. ``stores_done`` is 1 when no store that the pair accepted (address or data) is
still waiting in the element, in its buffer or for its L1 response. It is read
on the leader of a store pair. ``idle`` is 1 when the element holds no tag, no
replay tag, no word in its skid and no word in its output register. A chain
leader's ``idle`` also covers its entries 64 to 127 in the partner's buffer,
and the partner's ``idle`` reads 0 while those entries hold words. The quad's ``idle`` bit
also reads 0 during the drain window after reset, because the quad stays awake
to count it.

Quad registers:

====== ============ ==== ===== ==========================================================
Offset Name         Type Reset Fields
====== ============ ==== ===== ==========================================================
0x10   QUAD_STATUS  RO   0x3d  [0] idle, [1] BIST enable, [5:2] bank credits held
0x11   QUAD_BIST    RO   0     [3:0] sticky BIST fail bit of element 0 to 3's buffer
====== ============ ==== ===== ==========================================================

Port partition registers (stop 4):

====== ============ ==== ===== ==========================================================
Offset Name         Type Reset Fields
====== ============ ==== ===== ==========================================================
0x00   PORT_STATUS  RO   0     [0] idle, [1] BIST enable
0x01   PORT_BIST    RO   0     [7:0] sticky BIST fail bit of staging macro 2b+k of bank b
0x02   PORT_DROPPED RO   0     [15:0] L1 responses dropped in the drain window (saturates)
====== ============ ==== ===== ==========================================================

Top registers (stop 8):

====== ================= ==== ============ ==================================================
Offset Name              Type Reset        Fields
====== ================= ==== ============ ==================================================
0x00   TOP_ID            RO   0x42524c01   identification
0x01   TOP_TAG_CONTROL   RW   0            [0] enable, [2:1] quad of the pair whose leader has the log bit (otherwise nothing is logged), [3] read back only
0x02   TOP_FOLLOWERS     RW   0            [15:0] follower element mask
0x03   TOP_BIST_RESULT   RO   0            [0] done, [1] fail, [31:8] fail bit of macro 0 to 23
0x04   TOP_AWAKE         RO   0x1f         [3:0] quad awake, [4] port partition awake
====== ================= ==== ============ ==================================================

A write to ``TOP_TAG_CONTROL`` or ``TOP_FOLLOWERS`` empties the tag FIFO and
the replay queue of every element, tags already on their way included, and
restarts every follower at its first entry. Configure the followers and the
tag FIFO before the leader pair takes its first address. A ``MODE`` write to a
follower clears its replay queue without returning the replay credits, and
the tag FIFO may still send it tags of the old loop, so write
``TOP_TAG_CONTROL`` or ``TOP_FOLLOWERS`` again after changing a follower's
mode. Do the same after a ``MODE`` write to a follower's partner, which
clears the follower's replay queue too. Do the same after changing the mode of the leader pair, once its
``STATUS`` no longer shows the inputs closed, because an iteration that the
leader logs while its write takes effect is discarded with the rest of its
data. Rewrite the tag FIFO only while every follower is idle or after its
``MODE`` has been written, because words that a busy follower still holds
would be released with tags of the new loop.

Macro numbering for BIST: macro ``4q + e`` is the buffer of element e in quad
q, and macro ``16 + 2b + k`` is staging macro k of bank b.

BIST
----

A BIST start packet runs a March C- test of all 24 macros at full clock rate:
``up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)`` over addresses 0
to 63 with solid all-zero and all-one data. The 32-entry staging macros ignore
addresses 32 to 63. Every element must be off when you start BIST, and every
``pe_in_ready`` stays low until the result word has been sent. The reply word
comes within 5,000 cycles of the header's transfer. After BIST the buffer
contents are undefined.

Sleep and wake
--------------

Each quad and the port partition stop their own clock when they have nothing
to do. A partition is idle when it has no tag allocated, no L1 request
outstanding, every credit home and every skid, queue and output register empty.
After 16 idle cycles the partition lowers its ready outputs, and its clock stops
two cycles later. A quad wakes on an input valid of any of its elements, on a
pending replay tag for one of its followers, and on a configuration packet
that is not addressed to the top, which wakes every partition (a packet to a
top register wakes none). The
port partition stays awake while any quad is awake. Waking adds a few cycles
of latency to the first transfer. A word left in an output register keeps its
quad awake, so a PE that stalls for any time still receives it exactly once.
``TOP_AWAKE`` shows the state.

Reset
-----

``rst_n`` resets the whole design, which is one clock domain. Hold it low for
at least 4 cycles. It is registered once at the top and once more in each
partition, so the logic enters reset on the third edge at which ``rst_n`` is
sampled low and leaves it two edges after ``rst_n`` is sampled high.
``cfg_in_ready`` is low from the second edge at which ``rst_n`` is sampled
low, and ``l1_req_valid``, every ``pe_out_valid`` and every ``pe_in_ready``
from the fourth. ``cfg_in_ready``, ``l1_req_valid`` and every
``pe_out_valid`` then stay low until reset ends, and every ``pe_in_ready``
until 128 cycles after ``rst_n`` rises. A transfer can still take place on
``cfg_in`` at the first edge at which ``rst_n`` is sampled low, and on the
PE and L1 ports at the first three such edges. It is then lost with the rest
of the state. After reset every register holds its reset value, every
element is off and the tag FIFO is empty.

The L1 is not reset with the ring and may still answer requests issued before
the reset. Every L1 response that arrives while the reset is in progress or
within 128 cycles after ``rst_n`` rises is dropped. The port partition stays
busy (``PORT_STATUS`` idle reads 0) through this drain window, and
``PORT_DROPPED`` counts the responses dropped at edges 1 to 128, where edge 0
is the first edge at which ``rst_n`` is sampled high. A sleeping
partition sees the reset, because the clock roots pass the clock while any
reset stage is asserted.

Test
----

``test_mode`` high enables every clock root and holds ``l1_req_valid`` and
``pe_out_valid`` low. Functional operation is not defined while it is high, so
raise it only while the ring is idle or in reset, and reset the design after
scan. With ``scan_en`` high the flip-flops shift. Bits 8q to
8q+7 of ``scan_in`` and ``scan_out`` belong to quad q, bits 32 to 39 to the port
partition and bits 40 to 43 to the top, with at most 800 flip-flops in a chain.

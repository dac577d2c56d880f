r02: every level placed within 50 ps of the period
===================================================

This run is the CI flow of commit 8a93ca5 (``make ci-flow``, 4 threads): every
level synthesized, floorplanned, placed with repair_design and repair_timing at
SS in ``func`` with 5% OCV, 30 ps uncertainty, scan flops in place and ideal
clocks, the partitions' abstracts written, and the top placed with them.

============== ======= ======= ============ ============== =========== ==========
Level          Cells   Flops   WNS          TNS            Placed util Cell area
============== ======= ======= ============ ============== =========== ==========
``lsu_quad``   25,230  3,239   -31.5 ps     -313 ps        46.3%       4,129 um2
``lsu_port``   18,486  3,730   -0.1 ps      -0.1 ps        46.1%       3,572 um2
``brunig_lsu`` 10,166  1,080   +18.4 ps     0              (no target) 1,130 um2
============== ======= ======= ============ ============== =========== ==========

Cells and flops are from synthesis. The partitions project to 53.5% and 53.6%
after routing with the plan's allowance. The top die is 473.5 x 144.7 um and
its channels are 6.0 um between quads and 8.6 um above the port partition.

Against r01 (quad -237 ps, port -225 ps) the changes were:

* The budget between partitions moved to the receiver (450 ps with its
  uncertainty) from an even 250/350/250 split. The launching side is a flip-flop
  and needs at most 180 ps.
* The quad registers ``quad_id``, uses a returning bank credit only in the last
  mux level of its grant, holds a word that cannot enter the output register in
  a 64-bit catch register per element so that the pick no longer waits for
  ``pe_out_ready``, keeps the ready bit at each head and the free bit at each
  allocation pointer in registers, and computes the indirect pick one cycle
  ahead. The first estimate of the pick-to-read-address path was -455 ps.
* The port partition's bank queue entries load their data whenever they are
  free, so a request's valid bit only sets the entry's valid flag, and its
  outputs come straight from flip-flops that hold the complement.
* The top registers its ring wake request.

The remaining quad paths, from ``build/lsu_quad/reports/place_timing.txt``,
run from the quad request register to the ``mem_req_data`` pins on the south
edge (-31 ps) and from ``mem_req_credit`` into that register. The register is
placed near its inputs, about 42 um from the pins, so the fix is a placement
region or pin move, not RTL.

The quad's cell count grew from 23,210 to 25,230, mostly the 256 catch flops
and the registered look-ups. Not checked in this run: hold, clock trees,
routing, IR drop, scan chains (the flops are swapped, not stitched).

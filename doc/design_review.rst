Brunig-LSU design review
========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it step by step: area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Rows R1 to R10 come from that
review, rows S1 to S5 from a second review worked the same way, rows I1 to I3
from the first routed implementation, rows I4 and I5 from the first
routed top, rows C1 to C13 from a reading of the records, pending list,
scripts and pictures of runs r07 to r09, rows D1 to D5 from defects of
release 1.0 that directed inputs and a reading of its constraints showed,
and row D6 from a directed input on the RTL of fcba556. Each row gives the failing case, its
severity, the fix now in "Brunig-LSU plan" and "Brunig-LSU interface" (or the
reason for none), and the test or run that covers it. Testbench runs are named
by their plusarg. A status of "passed" means that every named bench run passed
on the RTL of commit add9a71, and that the named model passed with
``make model``. "Not yet run" means that the run does not exist yet or has not
passed yet.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 16 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Ready is registered at both ends of a link. When the L1 drops
       ``l1_req_ready`` for one cycle, the port partition either pops its
       head request on the stale ready and loses it, or keeps it and sends it
       twice (a duplicated store, and a 33rd response for 32 staging
       entries), or sends only every other cycle (2.0 requests per cycle in
       all). ``pe_out`` and ``cfg_out`` fail the same way, and the skid
       between a quad and the port partition overflows or halves its rate.
     - high
     - A receiver drives ready from a register, and a sender uses the
       incoming ready directly as the load enable of its output register.
       Requests from the quads to the port partition move on credits.
     - ``+test=backpressure`` (one-cycle ready drops on ``pe_out``,
       ``l1_req`` and ``cfg_out``, checked for loss and duplication),
       ``+test=workload``
     - passed
   * - R2
     - Sixteen unit-stride streams start from 32-byte aligned bases. The
       round-robin merge in each quad sends runs of four requests to one
       bank, all four quads meet on bank 0 and then move from bank to bank
       together, giving 1.0 to 2.3 requests per cycle against 3.96. Random
       gathers stop at 2.6 per cycle because of head-of-line blocking.
     - high
     - Each bank's 4-entry queue keeps one entry for each quad, each quad
       holds one credit per bank, and the quad arbiter grants only elements
       whose head request goes to a bank for which it holds a credit.
     - ``+test=workload`` (common aligned start), ``+test=random``,
       ``make model`` (``lsu_messages.m``)
     - passed
   * - R3
     - Latency was counted from a sampling edge to a launching edge. Counted
       that way at the pins, a store takes 7 cycles and a staged return 8, so
       the spare cycle for a repeater register does not exist, and a register
       on the pick's read address misses both limits.
     - medium
     - Latency is the number of register stages. A store goes from the macro
       reads straight into the quad request register (6 cycles), a response
       bypasses an empty staging buffer (6 cycles back, 8 when staged), and
       no register may be added on ``mem_req``, ``mem_rsp`` or the pick's
       read address.
     - ``+test=single`` and ``+test=store`` (forward and return latency of
       loads and stores at the pins), flat timing with extracted parasitics
     - passed
   * - R4
     - A follower with a 4-entry replay queue faces a credit loop of 4 to 7
       cycles (the quad port register and repeaters on the 250 um route to
       quad 0). It replays only 0.57 to 0.8 tags per cycle, so the tag FIFO
       fills and holds the leader back.
     - medium
     - The replay queue has 8 entries, sized from a loop of about 5 cycles
       with a repeater register each way.
     - ``+test=indirect`` (leader pair in quad 3, follower in quad 0, full
       rate)
     - passed
   * - R5
     - Sleep strands a transfer. The top drops ``wake`` at edge W,
       ``pe_in_ready`` is still high at W+1 and takes a lone pointer-chase
       address, the clock stops at W+3, and no wake cause fires again, so the
       PE waits forever. A response owed to a sleeping partition has no ready
       to hold it.
     - high
     - Sleep is a handshake. ``idle`` requires no tag outstanding, every
       credit home and every skid empty. The partition lowers its readies and
       raises ``asleep`` only if nothing arrived, the top stops the clock only
       after ``asleep``, and any input valid after ``wake`` falls cancels the
       sleep.
     - ``+test=sleep`` (an access in every cycle of the shutdown window, a
       response owed at sleep time)
     - passed
   * - R6
     - Reset arrives with tags 0 to 9 outstanding at one bank. Credits and
       tags reset but the L1 does not, so the stale response for the old tag 0
       is released as the data of the first new load, and the bank later owes
       42 responses to 32 staging entries. A sleeping partition never sees a
       synchronous reset, so a one-cycle reset leaves it configured.
     - high
     - L1 responses are dropped for 128 cycles after reset and
       ``pe_in_ready`` stays low until then, and the interface requires the
       L1 to answer within 128 cycles. The root gates pass the clock while any
       reset stage is asserted, and ``rst_n`` must be held for at least 4
       cycles.
     - ``+test=reset`` (responses in flight and arriving after reset, quads
       asleep, an access in the first cycle after reset)
     - passed
   * - R7
     - One element alone with a stride of 32 bytes sends every request to
       bank 0, with an L1 latency of 40 cycles. Its tag loop of about 51
       cycles is within the depth of 64, but the bank's 32 staging credits
       allow 0.74 accesses per cycle, and one bank-queue entry per quad allows
       one request every three cycles.
     - medium
     - No design fix, because the requirements fix the 32-entry staging
       buffer and the 4-entry bank queue. The throughput targets are stated
       for streams spread across banks, and the one-bank rate is stated in
       the plan and the interface.
     - ``+test=single`` (one-bank rate reported beside the unit-stride rate)
     - passed (0.333 a cycle on one bank, as stated)
   * - R8
     - The port partition planned at 200 x 27 um has 2,099 um2 at 54% for
       20,000 cells and about 4,000 flops (0.04 um2 a cell). A vertical cut
       through its middle carries about 816 nets against about 900 M4 and M6
       tracks, fewer where it crosses a staging macro.
     - high
     - About 170 x 41 um (7,000 um2), with the staging macros kept off the
       centre line and the track use checked at the first global route.
     - First global route of ``lsu_port`` with its congestion map
     - passed (r03: no overflow, 1,178 nets across the centre line)
   * - R9
     - Partitions sized at 54% of the synthesized area. Scan flops (0.073 um2
       more each), hold buffers at 312 macro inputs, the clock tree and repair
       (8 to 24%) take a quad to about 59% after placement and 64% after
       routing.
     - medium
     - Each core is sized so that its utilization after placement and
       routing comes to 54% (quads about 6,800 um2, die about 392 x 129 um),
       and the floorplan step sizes it again from the synthesized netlist.
     - Utilization check at placement and after routing at every level
       (``scripts/check_floorplan.py``)
     - placement passed (r02), routing not yet run
   * - R10
     - Partition budgets of 300 ps on each side and 400 ps of top wire use
       the whole period and leave nothing for 30 ps of uncertainty, skew
       between partitions and OCV.
     - medium
     - 250 ps on each side and 350 ps of top wire, leaving 150 ps. Row B1
       moves the split towards the receiver.
     - Flat timing with extracted parasitics
     - planned, not yet run
   * - B1
     - With 250 ps on each side of a path between partitions, the quad has
       220 ps after uncertainty to use a returning bank credit, arbitrate and
       load its 128-bit request register, and the port partition has the same
       to fan a request's valid bit out to queue entries across its width.
       The first placement missed by 237 ps and 225 ps (run r01), while the
       launching side, a flip-flop and an output buffer, used about 80 ps.
     - medium
     - The split is 150 ps to launch, 250 ps of top wire and 420 ps to
       receive, with 180 ps left for uncertainty, skew, OCV and margin. Bank queue entries load their data
       from registered state, and the quad uses the credit late in its grant.
     - Placement of every level (run r02), flat timing with extracted
       parasitics
     - placement passed (r02), flat timing not yet run
   * - M1
     - A store pair that is already idle gets a ``MODE`` write. Its inputs
       close, both quads raise ``idle`` and go to sleep before the write has
       taken effect, and nothing wakes them again (deadlock found by the
       message model).
     - high
     - A pending ``MODE`` write keeps its quad from being idle.
     - ``make model`` (``lsu_messages.m``), ``+test=config``
     - passed (model and bench)
   * - M2
     - The leader pair keeps releasing while the followers read nothing. The
       stop signal reaches the pick only after the log and stop registers,
       so with a stop level of "the log path's depth" the tag FIFO overflows
       (cycle model counterexample).
     - high
     - The stop level is at least the number of log-path registers plus the
       stop-path registers plus one. At 8 free entries the design allows at
       most five registers on the log path, and it has three.
     - ``make model`` (``lsu_pick.m``), ``+test=indirect`` (followers
       holding their credits)
     - passed (model and bench)
   * - T1
     - The two-entry input skid lets an element accept two words beyond the
       64 that hold a tag, so a PE that counts on 64 sees 66 (found by the
       testbench).
     - low
     - The interface states that a word takes its tag when it leaves the
       skid and that an element accepts at most 66 words it has not released.
     - ``+test=store``, ``+test=indirect``, ``+test=mixed``
     - passed
   * - T2
     - After reset every quad is idle, sleeps after 16 cycles and stops its
       clock, so the 128-cycle input hold stops counting and ``pe_in_ready``
       rises about 100 cycles late (found by the testbench).
     - medium
     - A quad is not idle while its reset hold counts, in the same way as
       the port partition during its drain window.
     - ``+test=single``, ``+test=chain``, ``+test=reset``
     - passed
   * - W1
     - A ``MODE`` write reaches an indirect leader pair that logs its
       releases. An iteration picked in the cycle in which the pair is seen
       drained is logged to the tag FIFO, and its data is then discarded when
       the write takes effect, so followers could replay an iteration that no
       leader element handed over.
     - low
     - The interface tells software to write ``TOP_TAG_CONTROL`` or
       ``TOP_FOLLOWERS`` again once the leader's inputs are no longer closed,
       which empties the tag FIFO.
     - ``+test=indirect`` phases 8 to 11 (the last answer completes an
       iteration in the drain cycle, followers replay only what the pair
       handed over or held complete, and nothing after the rewrite)
     - passed at 1538bbf
   * - W2
     - Software rewrites ``TOP_TAG_CONTROL`` while a follower still holds
       tags in its 8-entry replay queue. The rewrite does not clear them, so
       the follower releases them afterwards, and each release returns a
       credit on top of the 8 that the rewrite restored. The 4-bit credit
       count can then wrap to 0 and stall that follower.
     - low
     - The interface tells software to rewrite the tag FIFO only once every
       follower is idle or has had its ``MODE`` written. Found by reading the
       RTL.
     - ``+test=indirect`` phases 13 (``MODE`` written first) and 14
       (followers idle first); with ``+skip_follower_mode`` the rule is
       broken and the follower stalls, which the phase reports
     - passed at 37bdab9
   * - S1
     - A PE holds ``pe_out_ready`` low while a word waits in an element's
       output register, and the quad goes to sleep. With its clock stopped
       the register keeps ``pe_out_valid`` high and can't clear, so once the
       PE raises ready it takes the same word at every edge.
     - high
     - ``idle`` includes every output register, so an untaken ``pe_out``
       word keeps its quad awake until it is taken, exactly once.
     - ``+test=sleep`` (``pe_out_ready`` held low across the sleep window)
     - passed
   * - S2
     - The tag FIFO replays entries to a follower whose quad is asleep. The
       pulses reach a partition without a clock and are lost, and the
       follower waits for a tag that never comes.
     - high
     - A pending replay tag wakes the follower's quad, and the tag FIFO sends
       to a follower only while its quad is awake.
     - ``make model`` (``lsu_messages.m``), ``+test=indirect``,
       ``+test=sleep``
     - passed
   * - S3
     - A ``MODE`` write turns a store pair into a load element while a store
       response is outstanding. The tag counter restarts, a new load takes the
       same tag, and the late store response is written as its load data.
     - high
     - A ``MODE`` write closes the inputs of the pair and takes effect only
       when neither element has a skid word left to issue or an L1 request
       outstanding, stores included.
     - ``+test=config`` (mode change with stores in flight),
       ``make model`` (``lsu_messages.m``)
     - passed
   * - S4
     - In one quad, elements 0 and 1 send to bank 0, element 2 to bank 1 and
       element 3 to bank 2. With one round-robin pointer over the elements
       the grants settle into 0, 2, 3, 0, 2, 3, because bank 0's credit comes
       back just as the pointer wraps to element 0. Element 1 is never
       granted.
     - high
     - The quad arbiter keeps a round-robin pointer over the elements for
       each bank, then grants round robin between the banks.
     - ``+test=config`` (arbiter fairness), ``make model``
       (``lsu_messages.m``)
     - passed
   * - S5
     - A load from one element reaches the L1 ahead of another element's
       store to the same address and returns the old value, and software has
       no way to learn when the store has completed.
     - medium
     - The order between elements is free, as the interface states. Each
       store pair reports ``stores_done`` in its ``STATUS`` register, which
       software reads before it sends dependent addresses.
     - ``+test=store`` (``stores_done`` read before dependent loads)
     - passed
   * - I1
     - A link output leaves the sender 150 ps after uncertainty. The scan
       flop's clock to QN is 100 ps at SS, and with its inverter and a port
       buffer the launching side needs about 170 ps, against the plan's
       estimate of 80 ps. The quad's request register also takes the
       returning credit, so it can't move away from the pins.
     - high
     - Link output registers are held at their pins in placement, and the
       resizer may size the scan flops. A timing ECO after routing swaps
       the cells of failing paths to LVT or SLVT. The quad's two worst link
       outputs still miss by 10.2 ps, and the split of the link budget is
       to be set again from the top's measured wire delay.
     - runs r04, r05 and r07 (``output_setup`` and ``setup`` at SS)
     - open
   * - I2
     - The top's partitions sit behind root gates and internal trees of
       about 230 ps (quad) and 190 ps (port partition), while the top's own
       flops sit on a tree of about 365 ps, so the partitions' flops and the
       top's flops missed each other by up to 290 ps.
     - high
     - The root gates hang on a trunk of their own, the earlier branches
       and the top's own tree get delay buffers, and the partitions' flops
       and the top's flops meet within 10 ps at SS.
     - run r21: the regions are balanced on the mid arrival that the
       partitions use (r19 balanced them on the late arrival, 40 ps
       early) and the trunk is estimated at its routed resistance; make
       check-clock-balance finds the levels' mean arrivals 27.4 ps apart
       at SS and 24.6 ps at FF in r21, and 27.1 and 23.2 ps in the
       release run r22, against 30 ps
     - passed (r21, r22)
   * - I3
     - The abstracts' obstructions were bloated over every occupied layer,
       which closed the quads' footprints to the top's router and covered
       the port partition's side-edge pins.
     - high
     - Abstracts close M1 to M6 outside a 1 um strip along each edge, where
       the partitions' own shapes stay, and the top's west pins sit below
       the quad row.
     - runs r06 and r08: global routing of the top has no overflow and no
       pin lacks an access point; detailed routing leaves 10,393 violations
       at the side pins (row I5)
     - passed at global route
   * - I4
     - The top's input delays count from a register at the mean clock
       arrival, about 720 ps after the clock port at SS, and the registers
       that capture the inputs sit behind the trunk and a partition's own
       tree. With 5% OCV on both clock paths and no common path credited,
       the L1, PE and configuration inputs miss setup by 24 to 95 ps at the
       top, and 918 PE inputs miss hold at FF by up to 18.8 ps before
       repair, though each partition meets its own budget.
     - high
     - The flow's mode closes the partitions' PE and L1 inputs 80 ps early.
       On those views the top's misses into the partitions fell to 5.3 ps
       at global route. The top's own configuration and wake paths and the
       hold side are not yet budgeted.
     - sign-off of r21 and r22 (slack met in every mode and corner, each
       partition by its Liberty view); make flat-timing meets setup by
       2.0 ps at SS on the r21 hierarchy and misses it by 7.3 ps on the
       release hierarchy r22 (L1 inputs into the port partition), where
       OCV on the clock paths that a quad's reference flop and the port
       partition's flops do not share takes about 45 ps against the
       15 ps margin. Since commit 5be3335 the port partition closes its L1
       inputs 45 ps early (flat timing had read them 36 ps worse than the
       block) and the top closes its PE and L1 inputs 20 ps early; make
       flat-timing on r26 meets setup by 11.0 ps at SS and hold by 2.1 ps
       at FF
     - passed (r26, and the release run r27: +10.9 ps setup, +1.9 ps hold); r22 failed flat timing
   * - I5
     - The partitions' side pins sit on every second M4 track along their
       east and west edges. Detailed routing of the top left 10,393
       violations there after four passes.
     - high
     - The pins were on the partitions' own tracks, half a pitch off the
       top's, because the partitions' origins were not whole numbers of
       the M4 pitch. The origins now are (row C2).
     - runs r18 and r19: no router violation, and sign-off drc and lvs
       of r18 pass
     - passed
   * - C1
     - Routed utilization was 49.9% in the quad and 51.8% in the port
       partition against 54%, so each quad was about 7% larger than planned.
       The routed check held utilization only to at most 54%, so any larger
       outline passed.
     - medium
     - The repair allowance is taken from r07's routed growth (5% quad, 10%
       port partition), the die snaps to the nearest step (103.68 x 83.16
       and 177.12 x 44.28 um, under the goals of 8,700 and 8,000 um2), and the
       routed check holds 54% within 2%, failing on r07's quad outline
       (``tests/cases/routed_bad_utilisation.json``). The port partition
       still routed at 56.2%, 2,200 of its cells being BUFx2 hold buffers;
       since commit 5be3335 its hold repair uses the HB4xp67 delay cell
       where setup pays for it (1,116 cells in place of 2,200 buffers).
     - make check-routed-floorplan on runs r20 and r21 (port 56.2%) and
       r26 (quad 54.9%, port 55.4%)
     - passed (r26, and the release run r27 at 54.9% and 55.4%); r22 failed it
   * - C2
     - The top's detailed routing stopped after four passes with over
       10,000 violations within 1 um of the partitions' east and west edges.
     - high
     - The cause was not the pin step: the partitions' origins lay half an
       M4 pitch off the top's M4 tracks (3.240 and 57.240 um against a 48 nm
       grid from 12 nm), so every side pin sat between two of the top's
       tracks. The arrangement now puts every partition's origin on the
       top's M4 grid, and the top's router runs to the end (row I5).
     - runs r18, r19 and r21: no router violation after 38, 15 and 9
       passes; sign-off drc and lvs of r18, r19 and r21
     - passed (r18, r19, r21)
   * - C3
     - The partitions' flops saw the clock about 800 ps after the port at
       SS, 470 ps of it in the trunk from the west edge, and the top's tree
       was padded with eleven delay buffers. The top's registers spread from
       653 to 811 ps.
     - high
     - The clock port is on the south edge at the die's centre line. The
       balance loop delays one branch at a time and takes out a delay
       that widens the spread. The tag FIFO, the configuration units and
       each clock root slice have trees of their own, fed from feed
       buffers beside the branch buffers, and no trunk wire spans more
       than 45 um. "Brunig-LSU plan", Clock tree, derives the insertion.
     - sign-off clocks of runs r18, r19 and r21 (every port register
       within its window, clock slew at TT within 60 ps); make
       check-clock-balance on r20 and r21 (27.4 ps at SS between levels)
     - passed (r21)
   * - C4
     - The setup side of the top's OCV was budgeted into the partitions, the
       hold side was not, and sign-off of r08 missed hold by 30.6 ps at SS on
       ``scan_in[42]``.
     - high
     - Both margins are derived from the new trunk (15 ps). The partitions
       close their top-facing inputs 15 ps early for setup, and for hold
       after their own hold repair where setup allows. A 30 ps hold margin
       in the SDC broke setup by up to 88 ps (runs r10 and r11).
     - sign-off of r20 (quad hold +8.0 ps, port +6.4 ps at FF, where the
       patch stage put delay buffers on the two inputs within 5 ps) and
       of the top of r21 (+0.3 ps) and r22 (+10.4 ps); flat hold +0.3 ps
       (r21) and +1.6 ps (r22)
     - passed (r20 to r22), with thin margins
   * - C5
     - All of the top's logic was placed freely in the west, 90 um from the
       PE pins, and the worst flat path ran from the tag FIFO across the die.
     - medium
     - The FIFO, the configuration units and the clock root are placed in
       regions chosen from their connections ("Brunig-LSU plan",
       Floorplan). A FIFO along the channel missed by 131 ps in its own
       read, so it takes a square beside the channel.
     - sign-off slack of r18 (+9.3 ps), r19 (+6.4 ps) and r21 (+21.2 ps)
     - passed (r18, r19, r21)
   * - C6
     - The top's static drop was 2.64% on VDD and 4.47% on VSS against 2%,
       over the port partition.
     - high
     - The M9 and M7 straps were sized for the port partition's draw (M9
       of each net every 10 um, M7 every 2.7 um, M8 2.0 um). In r18 VSS
       still read 2.42% against VDD's 1.38%. Sign-off draws the port
       partition's current at its centre on each M6 strap, and the
       nearest VSS M7 strap lay 0.78 um from it, so a narrow VSS M7
       strap now sits above that centre. The row below each quad, whose
       VSS rail had via stacks only in the channels, is cut.
     - sign-off ir of runs r18 (2.42% on VSS), r19 (1.38% and 1.81%) and
       r21 (1.38% and 1.82%)
     - passed (r19, r21)
   * - C7
     - The wider V6 cut pitch for r08's 28,993 V6 spacing markers had not
       been through DRC.
     - medium
     - None beyond the cut pitch. Sign-off's ``drc`` of the routed top runs
       it.
     - sign-off drc of runs r18, r19 and r21
     - passed (r18, r19, r21)
   * - C8
     - The static crossing entry for the quads' constant
       ``tag_log_data[7:6]`` had not run, and its reason holds only at the
       buffer depth of 64.
     - low
     - The entry names bits 6 and 7 only and states the depth. At depth 128
       bit 6 carries data and at 32 bit 5 is constant, so the entry's names
       would then match nothing or leave a crossing unlisted, and
       ``crossings`` would fail until the entry follows the depth.
     - signoff run --only crossings on the r08 netlist, and sign-off
       crossings of r18 and r19
     - passed
   * - C9
     - 402 pins in the port partition were over the slew limit at SS behind
       the port buffers of ``quad_req_data``, and its hold margin was 0.6 ps.
     - high
     - Setup repair removed the buffers that ``repair_design`` had placed
       (34 in the port's global-route stage), and routed afresh the request
       nets took detours. Setup repair now keeps those buffers, and slew
       repair runs again on the final global routes with a setup pass after
       it.
     - run r16 sign-off electrical (4 pins at 0.332 ns), run r17 (a 280
       ps slew target in the flow's mode left hold at -8.3 ps and was
       stopped), run r20 (the patch stage buffered the two nets: worst
       0.318 ns, and hold +6.4 ps)
     - passed (r20)
   * - C10
     - The quad missed setup by 2.1 ps (``tag_replay_valid[1]`` into a replay
       slot) and by 10.2 ps on the link output ``mem_req_data[84]``.
     - medium
     - The output's register sits at its pin and clocks 15 ps after the
       reference register, with an inverter and two buffers to the pin, so
       the flow closes the link outputs 10 ps early. The input path carries
       a hold buffer of 31 ps at the port; it is left to the ECO.
     - runs r12, r16 and r20: lsu_quad SIGNOFF PASS
     - passed
   * - C11
     - The idle-power check stopped on a one-cycle shift of the idle window
       between netlist and RTL (513 against 514 ns).
     - medium
     - The windows are aligned by clock cycles from the bench's
       ``window_on`` marker, and the check fails on windows of different
       length or a shift over two cycles
       (``tests/cases/idle_window_length``). The shift came from the idle
       bench raising reset on the rising clock edge, which the RTL and the
       netlist runs ordered differently against the design's own edge.
       Since commit 93124f7 reset rises on the falling edge, both runs open
       the window in cycle 513, and the check allows no shift
       (``tests/cases/idle_window_shift``).
     - make check-idle-power on the r20 and r21 hierarchy: 5.3% of full
       load (3.19 of 60.10 mW); on r22's hierarchy with the new bench:
       windows in cycle 513 in both runs, 5.2%
     - passed (r21, r22 with the bench of 93124f7)
   * - C12
     - The top's one slew miss (``place1971/Y``) and the ports that meet
       only partition pins, which r09 left unbuffered and which no
       ``signoff run`` had judged.
     - medium
     - Every top port gets a buffer again: sign-off's electrical check
       takes no partition pin as a port's buffer (2,075 ports in r14).
       The one net over the slew limit in r18, the tag FIFO's 72-load
       read index, is split by the patch stage after the ECO.
     - sign-off electrical of runs r18 (ports pass, 20 slew pins), r19
       and r21 (ports and slews pass)
     - passed (r19, r21)
   * - C13
     - The top's ``levels`` check needs each partition's own run to say PASS
       on the same GDS and RTL.
     - high
     - The partitions are closed first and the top is rebuilt on their
       views.
     - sign-off levels of run r21, which reads the PASS of both r20
       partitions, and of the release run r22
     - passed (r21, r22)
   * - D1
     - A ``MODE`` write never takes effect when a skid word can never take a
       tag. Store pair 4/5 with 66 addresses and no data: 64 take tags, 2
       wait in the skid behind entries that only the closed partner input
       could complete, ``STATUS`` stays 0x00030100 and both inputs stay
       closed until reset. The same with 65 data words and no address, an
       indirect pair with 65 answered loads on one element, and a follower
       value element with 66 values whose leader has taken no address.
     - high
     - The pair applies the write once no word takes a tag, nothing is
       outstanding and the pick has no release that only the PE holds back.
       Words left in a skid are discarded, and the skid is emptied when the
       write takes effect. A FIFO or chain element with a full buffer still
       waits until the PE takes words.
     - bench run ``config``, phases 12 to 16 (the four cases, then the FIFO
       element that must wait for the PE); they fail on the RTL of 8a93ca5
     - passed
   * - D2
     - The documented restart of a tag FIFO group lets a follower replay a
       tag of the old loop. After the follower's ``MODE`` write has cleared
       its replay queue, the tag FIFO still sends it old entries, and the
       rewrite of ``TOP_TAG_CONTROL`` leaves them queued, so the follower's
       first release of the new loop is an old iteration and every later
       word is paired with the wrong leader iteration.
     - high
     - On the edge after a rewrite the tag FIFO sends a restart word (entry
       bit 7 set) on every replay lane, which empties each element's replay
       queue, and it drops credits that return in the next two cycles.
     - bench run ``indirect``, phase 15 (lagging follower across the
       documented restart); it fails on the RTL of 8a93ca5
     - passed
   * - D3
     - A store pair that takes a word every cycle starves the load elements
       of its quad. The store stage masked the loads in the cycle after each
       store grant but not the stores, so a store granted every cycle kept
       the loads out of every round robin (0 loads in 2,000 cycles).
     - high
     - While the store stage holds the request register and a load waits,
       no store is granted either, so loads and stores meet in the next
       cycle's round robin. Each of two load streams and the store stream
       get a quarter of the cycles.
     - bench run ``store``, phases 16 and 17 (each stream at least 0.2
       requests a cycle); they fail on the RTL of 8a93ca5
     - passed
   * - D4
     - No sign-off mode timed the first cycle of at-speed BIST. The BIST
       enable register rises one cycle before the first March write, and
       its path to several hundred collar selects in each partition was
       held constant in ``bist`` and in flat timing.
     - medium
     - ``bist`` leaves the register free in the partitions' SDCs and in
       flat timing, so the path is timed at 1 GHz. The top's SDC states that
       the partitions' views come from the flow's mode.
     - sign-off timing in ``bist`` of runs r28 and r30, and
       ``scripts/bist_enable_path.tcl`` on r28's partitions: the register's
       paths meet by +160.3 ps (quad) and +202.2 ps (port) at SS, hold by
       +24.2 and +22.5 ps at FF
     - passed (r28, r30)
   * - D5
     - Flat timing derated the typical-only register files by 5%, where the
       partitions' sign-off uses 10%, so every path out of a register file
       had about 11 ps less derate than the integration notes state.
     - medium
     - The flat run applies the 10% derate to the register files.
     - flat timing of runs r29 to r31, whose worst paths pass no register
       file
     - passed (r31: +12.0 ps setup at SS, +1.5 ps hold at FF)
   * - D6
     - A chain leader's ``STATUS`` reads idle while its last word lies in the
       partner's buffer. With 65 iterations on chain 0/1 and the answer to
       iteration 64 (entry 64, in element 1's buffer) arriving three cycles
       after the header of a ``STATUS`` read, the reply reads 0x00020600
       (idle 1, nothing outstanding) while the word is returned and not yet
       handed over. Software that waits for idle before a ``MODE`` write
       would discard it.
     - high
     - The leader's ``idle`` bit also waits for the partner's table while
       the pair is a chain. The partner's own bit reads 0 while the leader's
       entries are there.
     - bench run ``chain``, phases 4 and 5 (the answer swept from 2 cycles
       before to 12 after the read header, on chains 0/1 and 6/7); they fail
       on the RTL of fcba556
     - passed

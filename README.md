# Brunig-LSU

Brunig-LSU is the decoupled load-store ring on the memory side of one compute
tile. Sixteen load-store elements in four quad partitions take address and
store-data streams from the PE array, tag every request, issue it ahead of the
computation and hand the returned data back in the order the program needs.
A port partition arbitrates the quads onto four L1 bank ports through a 4x4
request and return crossbar. The ring holds 24 register-file macros with
March C- BIST, scan, and per-partition root clock gates for idle power. It is
built hierarchically in ASAP7 at 1.0 GHz: `lsu_quad` (four instances),
`lsu_port` and the top `brunig_lsu`.

The current design is **not signed off**. Its RTL (commit fcba556) mends
three defects of release 1.0 (review rows D1 to D3), and its sign-off now
times the first cycle of at-speed BIST and derates the register files by 10%
in flat timing (D4, D5). The layout of runs r28 to r30
(`runs/r28_r30_defect_mends.rst`, flow of commit ec59a9f) gives SIGNOFF PASS
for `lsu_quad`, `lsu_port` and the top `brunig_lsu`, and every one of the
project's checks passes on that routed hierarchy except flat timing, which
misses setup by 2.4 ps at SS. That miss stands in `signoff/pending` with its
cause. The `signoff` command is the project's sign-off, and only its SIGNOFF
PASS is signed off.

Release 1.0 (commit bae4493, run r27, `runs/r27_release.rst`) was signed
off, but its RTL hangs a pair on a `MODE` write whose skid words can never
take a tag, lets a follower replay a tag of the old loop after the
documented restart, and lets a streaming store pair starve the loads of its
quad. Those defects are now covered by directed bench tests that fail on it.

![Routed top](runs/pictures/brunig_lsu_routed.png)

The picture shows the routed top of run r30 (438.9 x 145.8 um, north up):
the four quads in a row along the north edge, the port partition centred
under them, the tag FIFO beside the port partition's east edge and the
configuration units in the south-west corner. `runs/pictures/` also holds
the routed tops of runs r22, r26 and r27 (`brunig_lsu_r22_routed.png`,
`brunig_lsu_r26_routed.png`, `brunig_lsu_r27_routed.png`), the top of run
r14 at global route, the routed quad of run r05 and the placed levels of run
r02.

## Status

Runs r28 to r30 are recorded in `runs/r28_r30_defect_mends.rst`:

- r28 (29d1ede) built both partitions, which pass sign-off (`lsu_quad`
  after b457c03 took the replay lanes' bit 7 off its unread-input list),
  and was stopped at the top's detailed routing. Its global route read
  -137.4 ps on quad 1's idle counter, where synthesis had merged the tag
  FIFO's replay wake cause with the PE valids beside the tag FIFO. Commit
  fcba556 registers that cause.
- r29 (fcba556 on r28's partitions) closed the top, whose sign-off failed
  only its `record` check, since the recorded figures were those of the
  release RTL (r30's `--record` run renewed them). Flat timing failed setup by 8.3 ps
  behind two hold buffers of the top's patch stage, which commit ec59a9f
  withholds unless 80 ps of setup slack pays for them.
- r30 (ec59a9f) reran the top from its patch stage. Flat timing then reads
  -2.4 ps setup at SS on `cfg_out_ready` into the configuration decoder
  and -0.3 ps on `pe_out_ready[11]` into quad 2, and +3.6 ps hold at FF.
  The same paths read +18.7 and +39.9 ps in the top's own timing: the
  hierarchy's mean arrival lies 21 ps after the top's, and the quads'
  views assume an ideal clk edge. The top's flow closes its PE and L1
  inputs 20 ps early and its configuration inputs not at all, which is the
  next change to make.

The release run r27 (commit bae4493) is recorded in `runs/r27_release.rst`.
Runs r23 to r26 (`runs/r23_r25_margins_and_release.rst`, at commits 5be3335
to d8c05e7) led to it; `runs/r20_r22_closure.rst` records r20 to r22, `runs/runs.rst`
lists every run with its commit, and `runs/signoff.csv` holds the
`--record` figures (the top's of r30, the port partition's of r24, and
the quad's of r20 and r21).

- Flat timing read the port partition's L1 inputs 36 ps worse than the
  block's own analysis did in r22, where the flow closed them 15 ps early.
  The port partition now closes them 45 ps early, and the top's flow closes
  its PE and L1 inputs 20 ps early, which sizes its port buffers for the
  OCV that the partitions' views do not carry (`pe_in_valid[6]` had met by
  1.2 ps). Flat timing of r26: +11.0 ps setup at SS, +2.1 ps hold at FF;
  of the release run r27: +10.9 ps and +1.9 ps.
- The port partition's hold repair first uses the HB4xp67 delay cell where
  setup slack pays for it with 20 ps to spare, and buffers only where it
  does not: 1,116 delay cells and 5 buffers in place of 2,200 buffers, and
  55.4% routed in place of 56.2% (r24, r26). Let onto paths without setup
  slack, a delay cell broke setup by 99 ps (r23).
- The release run r25 stopped at the top's patch stage, which had named a
  slew net's load by the database's escaped name, inserted nothing, and
  then hit DRT-1231 on a pin that no edit touched. The stage now names
  loads as the timer does, stops on a load it cannot find, unroutes the
  net of a pin without an access point and routes again, and puts the
  buffer of a one-group net halfway along its wire. Its incremental route
  of the r25 top ends with 25 of the router's spacing markers between the
  top's clock-region nets, which carry a double-spacing rule, and the rails;
  a second route of those nets left 25 again. Sign-off's DRC, which holds
  those nets to the LEF's spacing, passes.
- The idle bench raises reset on the falling edge; RTL and netlist then
  open the idle window in the same cycle, and the check allows no shift.

Earlier work, as of run r22:

- The ECO's path margins had been given in seconds where OpenROAD takes
  picoseconds, so they were zero. With them in ps the setup pass runs to
  its 10 ps margin and swapped cells near a hold miss go back, which closed
  `lsu_port`'s credit outputs (-0.96 ps in r16, +8.9 ps in r20 and r22).
- A patch stage after every level's ECO splits nets over the slew limit
  and puts a delay buffer beside each register input within 5 ps of hold.
  In the port partition it buffered the two input nets behind the four
  slew pins (0.332 ns in r16, worst 0.318 ns since) and the hold path that
  missed by 0.6 ps (+6.4 ps since).
- The top's clock tree balances its regions on the mid arrival that the
  partitions' flops and sign-off's mean arrival use, and estimates the
  trunk at its routed resistance. The levels' mean arrivals lie within
  27.1 ps at SS and 23.2 ps at FF in r22 (67.1 and 30.4 ps in r19).
- Flat timing stays within a few ps of zero on the L1 inputs into the port
  partition (-12.6 ps in r19, +2.0 ps in r21, -7.3 ps in r22). Its input
  delay counts from a quad's flop, whose clock path shares only the trunk
  to the centre with the port partition's, so OCV takes about 45 ps where
  the port partition closes those inputs 15 ps early.
- The top's detailed routing ends with no violation (16 passes in r22).
  Static drop is 0.86% (quad) and 0.75% (port) against 1%, and 1.38% on
  VDD and 1.82% on VSS at the top against 2%.

The RTL is frozen at the RTL of commit fcba556 (see "RTL freeze" below). The table gives run r30 (partitions of r28).

| Target (requirements) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput, four quads, spread streams | 4 requests and 4 returns a cycle | 4.00 and 4.00 | bench `+test=workload`, RTL, every level |
| One element alone, unit stride | 1 access a cycle | 1.00 | bench `+test=single`, RTL |
| Forward latency, PE input to bank port | at most 7 cycles | 6 (stores), 5 (loads) | bench `+test=single`, RTL |
| Return latency, bank response to PE output | at most 8 cycles | 8 (staged), 6 (bypassed) | bench `+test=single`, RTL |
| BIST of all 24 macros at 1 GHz | within 5,000 cycles, RTL and netlist | 659 cycles, all 24 pass, in RTL, on the synthesized top and on the routed hierarchy (r30); a stuck bit in one buffer fails that macro alone | `make check-bist` |
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 0 ps | quad +6.5 ps, port +7.3 ps (r28), top +13.6 ps (r30); flat **-2.4 ps** (r30, open) | `signoff run`, `make flat-timing` |
| Hold at SS and FF, 10 ps uncertainty | 0 ps | quad +7.0 ps, port +8.1 ps at FF (r28), top +9.0 ps (r30); flat +3.6 ps at FF (r30) | `signoff run`, `make flat-timing` |
| Partition die area (goal of the locked limits) | quad 8,700 um2, port 8,000 um2 | quad 8,622 um2, port 7,843 um2 (r28) | `signoff run` |
| Utilization per partition | 54% (routed check: 52 to 56%) | 54.9% quad, 55.4% port (routed, r28) | `make check-routed-floorplan` |
| Top channels | at most 10 um | 6.0 um between quads, 9.7 um above the port partition (r30) | `scripts/check_floorplan.py` |
| SLVT share | at most 35% of cells | quad 3.4% (968 of 28,466 cells), port 1.9% (426 of 22,621), top 1 of 14,891 cells, hierarchy 2.8% (r30) | `make check-vt-mix` |
| Idle standard-cell power | at most 15% of full load | 5.3% (3.16 of 59.30 mW) on the routed, extracted hierarchy (r30), windows in the same cycle in RTL and netlist | `make check-idle-power` |
| Static IR drop | 1% per partition, 2% at the top | quad 0.73%, port 0.77% (r28), top 1.80% (r30) | `signoff run` |
| Scan chains | within partitions, at most 800 flops | 8 chains of at most 405 (quad) and 467 (port); 4 of at most 272 at the top; all 44 chains of the routed hierarchy shift (r30) | stitch stage; `make check-scan-shift` |
| Functional SRAM paths | 50 ps setup slack in `func` | quad 129.8 ps in, 361.5 ps out; port 84.8 ps in, 209.1 ps out (r30, routed, extracted) | `make check-macro-slack` |
| Modes | `func`, `bist`, `shift` | timed at SS, TT and FF in every `signoff run`; `bist` leaves the BIST enable register free, whose paths to the collars meet by +160.3 ps (quad) and +202.2 ps (port) at SS (r28) | `scripts/bist_enable_path.tcl` |
| Registers of different partitions (plan) | within 30 ps | 28.2 ps at SS (top and quad 2), 26.1 ps at FF (port partition and quad 1) (r30) | `make check-clock-balance` |
| No control output unknown after reset | four-state simulation | passes in RTL, synthesized and routed netlists (r30) | `make check-reset-x` |

Mutants: 27 of 30 and 15 of 20 at `lsu_quad`, 26 of 30 and 17 of 20 at
`lsu_port`, and 27 of 30 and 20 of 20 at the top. Coverage: 99.6% of lines
and 99.4% of branches at the top, 99.6% and 99.6% at `lsu_quad`, 97.9% and
98.0% at `lsu_port`, with no exclusion (local CI at edca145). `make model`
passed at 67617a0: both Murphi models pass, and each of their nine broken
variants, three of them the rules of release 1.0 that D1 to D3 mend, gives
its counterexample. The local run of `.ci/run` on a clean clone of edca145
with an empty HOME gave 9 passed, 0 failed (1,057 s, 4 threads, beside the
layout runs); later commits change the top's patch setting, the records and
documents only.

## Current layout and release 1.0

| Item | Current layout (runs r28 to r30) | Release 1.0 (run r27) |
| --- | --- | --- |
| Commit | RTL fcba556, flow ec59a9f, and the records of runs r28 to r30 with the top's renewed `--record` figures in the commit that adds `runs/r28_r30_defect_mends.rst` | bae4493; the repository has no remote, so no tag is pushed, and the commit is the release's name |
| Build | `make signoff THREADS=7 -j2` from clean clones: partitions in r28 (29d1ede), the top in r29 (fcba556) and from its patch stage in r30 (ec59a9f), on the folder of the run before | `make signoff THREADS=7 -j2`, clean clone, empty build folder, 2 h 39 min, status 0 |
| `signoff run` | SIGNOFF PASS for `lsu_quad` and `lsu_port` (r30's build), and for `brunig_lsu` in its `--record` run (28 passed), which renewed the top's row of `runs/signoff.csv` after the RTL change | SIGNOFF PASS at every level |
| `signoff run --release` | SIGNOFF PASS for `lsu_quad` and `lsu_port` on r29's build, whose partitions r30 copied (r30 wrote their GDS again, and their plain runs passed on it); and SIGNOFF PASS for `brunig_lsu` on r30 (29 passed, `record` against the renewed figures included; 04:22 to 04:52) | SIGNOFF PASS for `lsu_quad` (857 s), `lsu_port` (741 s) and `brunig_lsu` (1,402 s) |
| Project checks | every check passes except flat timing (setup -2.4 ps at SS) | every check passes |
| Hand-off views | `make handoff` built 41 views, and `make check-handoff` passed (r29, r30) | 41 views, `make check-handoff` passed |

Release 1.0 carries the RTL defects of review rows D1 to D3, and its
sign-off held the BIST enable register constant in `bist` (D4). The earlier
candidate, run r22 at ba7bf2a, is superseded by both.

Open items:

- Flat timing misses setup by 2.4 ps at SS (r30), listed in
  `signoff/pending` with its cause. The block is not signed off until it
  passes. The next change is for the top's flow to close its configuration
  inputs, and its PE inputs into the quads, as far early as flat timing
  reads them late (21 ps and about 40 ps on r30's worst paths).
- `doc/integration.rst` still gives the figures of run r22, whose outlines,
  pins, straps and budgets are those of r30; its timing, power and clock
  figures differ by the amounts in the run records (for example the port
  partition's 62.1 mW in r22 and 61.7 mW in r28).
- The quad's detailed routing is not repeatable from run to run at one
  thread count: r20, r25 and r27 gave one result, r22 and r24 another;
  all pass.
- Thin margins: the clock balance at 28.2 ps against 30 ps at SS (r30),
  flat hold +3.6 ps at FF, the top's hold, and the port partition's worst
  slew near its 0.32 ns limit.
- Surviving mutants: sign-off's mutant check passes and lists its
  survivors (7 at `lsu_quad`, among them `bist_op == BIST_EXIT` in the ring
  stop and the test-mode gating of `mem_req_valid`, and 3 at the top). Tests
  were written for the top's two control survivors, which are now caught;
  for the quad's no short test at the ports was found (the bench's notes
  name why for each).
- The partitions' timing views are written with an ideal edge at `clk`,
  while the top drives the quads' pins with about 55 ps of slew; the
  clock-balance check applies that slew, the top's tree does not see it,
  and flat timing reads a quad's inputs about 20 ps worse than the top.
- The GDS step of `flow/flow.mk` is remade when its script is newer than
  its output, so a new checkout writes every level's GDS again (with new
  time stamps), and each level's sign-off must then run again.
- No earlier ECO or metal patch is kept outside the flow: the ECO and patch
  stages run on every build from committed settings.

## RTL freeze

The RTL is frozen at the `rtl/` of commit fcba556. It differs from release
1.0's (8a93ca5) by the mends of review rows D1 to D3 (commit 29d1ede) and by
a register on the tag FIFO's replay wake cause (fcba556), which r28's top
timing called for. Later RTL changes need a reason from a report, a review
or a failing test.

## Using the repository

The CI test command is `bash .ci/run`. It runs the locked-limit check, the
reference-model vectors, the testbench, mutants and coverage at every level
through the sign-off command, every level's flow through placement, the
floorplan check and the early constraint checks of every level, and ends
with a line `N passed, N failed`.

| Command | What it does |
| --- | --- |
| `make bench` | testbench (twelve runs) at every level through `signoff run --only lock,design,bench` |
| `make mutants` | mutant runs of the sign-off command |
| `make gds-lsu_quad` (`lsu_port`, `brunig_lsu`) | one level from synthesis to routed GDS |
| `make abstract-lsu_quad` (`lsu_port`) | LEF and Liberty per corner of a routed partition |
| `make handoff` | GDS, netlist, SPEF per corner and SDC per mode of every level, LEF and Liberty at SS, TT and FF of both partitions and of the top, and each partition's budget, in `build/handoff`; it takes the routed levels as they stand, so run `make flow-all` first |
| `make check-handoff` | checks that every hand-off view is there and reads in OpenROAD, with the top's LEF and Liberty linked into an empty design |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, then the project's checks (hours, outside CI) |
| `make check-floorplan` | floorplan and scan targets of the placed levels, with the check's own bad inputs |
| `make check-reports` | routed utilisation and channels, SLVT share, register-file slack, clock balance, flat timing and idle power |
| `make check-scan-shift`, `check-reset-x`, `check-bist` | scan shift through every chain, four-state reset in Icarus, BIST in RTL and netlist |
| `make model` | Murphi models of the ordering and replay rules (outside CI) |
| `make vectors` | regenerates the bench's vectors from the Python reference model and compares |

Each of the project's checks first runs its bad input from `tests/cases` and
requires it to fail. Build results go to `build/`, which may be a link to a
cache folder. Stages rebuild when the content of their inputs changes.

Tools the project needs: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD, OpenSTA, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout, Python 3 and, for `make model`, `rumur`
(Debian package). The ASAP7 platform files are read from
`$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds behavioural models of the register files with the LEF's pins, used in simulation only |
| `tb/` | self-checking top-level testbench, its vectors, and the benches of the project's checks |
| `model/` | Python reference model, vector generator and Murphi models |
| `constraints/` | SDC per level and mode, and the flow's own mode |
| `flow/` | Yosys and OpenROAD scripts per stage, settings per level, `flow.mk` and the checks' make files |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | plan, interface specification, integration notes and design review |
| `runs/` | run table, run records and pictures |
| `scripts/` | the project's own checks |
| `tests/cases/` | bad inputs that each check must reject |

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

Release 1.0 is built from commit ba7bf2a: `make signoff` from a clean
checkout (run r22) gave SIGNOFF PASS for `lsu_quad`, `lsu_port` and the top
`brunig_lsu`, and `signoff run --release` passed on every level. That
release is **not signed off**, because two of the project's own checks fail
on its hierarchy: flat timing misses setup by 7.3 ps at SS on an L1 input of
the port partition, and the port partition's routed utilisation is 56.2%
against the 52 to 56% band.

Commits 5be3335 to d8c05e7 close both. Run r26 is the build of the release
run r25 (`make signoff` from a clean clone of 4137f3f, which stopped at the
top's patch stage) with that stage run again at d8c05e7 and the rest of the
top, sign-off and the project's checks run on it. In r26 every level says
SIGNOFF PASS and every check that was run passes: flat timing meets setup
by 11.0 ps at SS and hold by 2.1 ps at FF, and the port partition routes
at 55.4%. r26 is **not a release**: it was not made by one `make signoff`
from a clean checkout, and its last stages, sign-off runs and checks were
invoked by hand in a scratch checkout. The release run is to be repeated
at the current commit; `signoff/pending` lists it. The `signoff` command is
the project's sign-off, and only its SIGNOFF PASS is signed off.

![Routed top](runs/pictures/brunig_lsu_routed.png)

The picture shows the routed top of the release run r22 (438.9 x 145.8 um,
north up): the four quads in a row along the north edge, the port partition
centred under them, the tag FIFO beside the port partition's east edge and
the configuration units in the south-west corner. `runs/pictures/` also
holds the routed top of run r26 (`brunig_lsu_r26_routed.png`), the top of
run r14 at global route, the routed quad of run r05 and the placed levels
of run r02.

## Status

Runs r23 to r26 (`runs/r23_r25_margins_and_release.rst`, at commits 5be3335 to d8c05e7) follow the
release; `runs/r20_r22_closure.rst` records r20 to r22, `runs/runs.rst`
lists every run with its commit, and `runs/signoff.csv` holds the
`--record` figures (the port partition's of r24, the rest of r20 and r21).

- Flat timing read the port partition's L1 inputs 36 ps worse than the
  block's own analysis did in r22, where the flow closed them 15 ps early.
  The port partition now closes them 45 ps early, and the top's flow closes
  its PE and L1 inputs 20 ps early, which sizes its port buffers for the
  OCV that the partitions' views do not carry (`pe_in_valid[6]` had met by
  1.2 ps). Flat timing of r26: +11.0 ps setup at SS, +2.1 ps hold at FF.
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

Earlier work, as of the release run r22:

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

The RTL is frozen at the RTL of commit 8a93ca5 (see "RTL freeze" below).

| Target (requirements) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput, four quads, spread streams | 4 requests and 4 returns a cycle | 4.00 and 4.00 | bench `+test=workload`, RTL, every level |
| One element alone, unit stride | 1 access a cycle | 1.00 | bench `+test=single`, RTL |
| Forward latency, PE input to bank port | at most 7 cycles | 6 (stores), 5 (loads) | bench `+test=single`, RTL |
| Return latency, bank response to PE output | at most 8 cycles | 8 (staged), 6 (bypassed) | bench `+test=single`, RTL |
| BIST of all 24 macros at 1 GHz | within 5,000 cycles, RTL and netlist | 659 cycles, all 24 pass, in RTL, on the synthesized top and on the routed hierarchy (r22, r26); a stuck bit in one buffer fails that macro alone | `make check-bist` |
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 0 ps | quad +9.7 ps, port +7.4 ps, top +14.2 ps; flat +11.0 ps (r26); flat -7.3 ps in release 1.0 (r22) | `signoff run`, `make flat-timing` |
| Hold at SS and FF, 10 ps uncertainty | 0 ps | quad +8.0 ps, port +8.1 ps, top +6.4 ps; flat +2.1 ps (r26) | `signoff run`, `make flat-timing` |
| Partition die area (goal of the locked limits) | quad 8,700 um2, port 8,000 um2 | quad 8,622 um2, port 7,843 um2 (r22, r26) | `signoff run` |
| Utilization per partition | 54% (routed check: 52 to 56%) | 54.9% quad, 55.4% port (routed, r26); 56.2% port in release 1.0 (r22) | `make check-routed-floorplan` |
| Top channels | at most 10 um | 6.0 um between quads, 9.7 um above the port partition (r22, r26) | `scripts/check_floorplan.py` |
| SLVT share | at most 35% of cells | quad 3.6% (1,032 of 28,526 cells), port 1.9% (426 of 22,621), top 0.4% (60 of 14,899), hierarchy 3.0% (r26) | `make check-vt-mix` |
| Idle standard-cell power | at most 15% of full load | 5.3% (3.16 of 59.46 mW) on the routed, extracted hierarchy (r26), windows in the same cycle in RTL and netlist | `make check-idle-power` |
| Static IR drop | 1% per partition, 2% at the top | quad 0.86%, port 0.77%, top 1.37% on VDD and 1.80% on VSS (r26) | `signoff run` |
| Scan chains | within partitions, at most 800 flops | 8 chains of at most 405 (quad) and 467 (port); 4 of 270 at the top; all 44 chains of the routed hierarchy shift (r22, r26) | stitch stage; `make check-scan-shift` |
| Functional SRAM paths | 50 ps setup slack in `func` | quad 117.2 ps in, 340.1 ps out; port 84.9 ps in, 210.3 ps out (r26, routed, extracted) | `make check-macro-slack` |
| Modes | `func`, `bist`, `shift` | timed at SS, TT and FF in every `signoff run` | |
| Registers of different partitions (plan) | within 30 ps | 23.2 ps at SS (top's registers and quad 1), 23.2 ps at FF (port partition and quad 1) (r26) | `make check-clock-balance` |
| No control output unknown after reset | four-state simulation | passes in RTL, synthesized and routed netlists (r22, r26) | `make check-reset-x` |

Mutants: 27 of 30 and 15 of 20 at `lsu_quad`, 26 of 30 and 17 of 20 at
`lsu_port`, and 27 of 30 and 18 of 20 at the top (r22). Coverage: 99.6%
of lines and 99.3% of branches at the top, 99.6% and 99.6% at `lsu_quad`,
97.9% and 98.0% at `lsu_port`, with no exclusion. The Murphi models
of the message protocol and of the pair's pick passed `make model` at 8a93ca5; it was not run again. The
local runs of `.ci/run` on clean clones with an empty HOME gave 9 passed,
0 failed at f2bd6ce (1,079 s, 4 threads) and at d8c05e7 (2,060 s at 2
threads beside sign-off runs); later commits change documents only.

## Release 1.0

| Item | Result |
| --- | --- |
| Commit | ba7bf2a (tag `v1.0` in this repository; it has no remote to push it to) |
| `make signoff THREADS=6 -j2`, clean checkout | 3 h 34 min (19:29 to 23:04, beside other runs); SIGNOFF PASS at every level; the project's checks as in the table above, two of them failing |
| `signoff run --release` | PASS for `lsu_quad` (933 s), `lsu_port` (857 s) and `brunig_lsu` (1,817 s) |
| Hand-off views | `make handoff` built 41 views of the three levels within `make signoff`; `make check-handoff`, run on the same build afterwards, passes (every view is there and reads) |

At ba7bf2a, `make signoff` ended with status 0 although two checks
failed, and it left out the hand-off check. Since commits ee9e963 and
4e027fc it runs that check too and fails unless every level says SIGNOFF
PASS and every check passed. The release's `make signoff` ran the clock-balance check of ba7bf2a, which
drives each partition's `clk` with an ideal edge (12.7 ps at SS). The
figure in the table is the check of 2105705, which applies the slew that
the top delivers at each partition's pin, run afterwards on the same build.

After the release, run r25 repeated `make signoff THREADS=7 -j2` from a
clean clone of 4137f3f (01:20 to 03:01): both partitions built and passed
`signoff run --release` (771 s and 700 s), and the top stopped at its
patch stage, so the `make` target ran no sign-off and no check. The tag
`v1.0` stays on ba7bf2a.

Open items:

- The release run at the current commit (in `signoff/pending`). Release
  1.0 (r22) fails flat timing (-7.3 ps) and the port partition's routed
  utilisation (56.2%); r26 passes both, but it is r25's clean build with
  the top's patch stage and everything after it run again by hand at the
  later commits, not one `make signoff` from a clean checkout. The next
  step is that run, then `signoff run --release` on every level, and the
  tag.
- The quad's detailed routing is not repeatable from run to run at one
  thread count: r20 and r25 gave one result (2,982 cells swapped by the
  ECO), r22 and r24 another (3,034); both pass. The port partition and the
  top's stages before routing repeat exactly.
- Thin margins: flat hold +2.1 ps at FF (r26), the port partition's worst
  slew 0.320 ns against 0.32 ns (r25), the partitions' hold +8.0 ps and
  +8.1 ps.
- The top's patch route leaves 25 of the router's own spacing markers on
  the clock-region nets' double-spacing rule (r26); sign-off's DRC passes.
- The partitions' timing views are written with an ideal edge at `clk`,
  while the top drives the quads' pins with 55 ps of slew, which adds
  20.3 ps inside a quad at SS in the clock-balance check (14.7 ps in the
  port partition at 39 ps). The top's tree does not see that. The clock
  trunk's first wire, from the clock port's buffer to the centre buffer,
  is routed around the port partition (234 um) rather than across it.

## RTL freeze

The RTL is frozen at the `rtl/` of commit 8a93ca5, which no later commit
changes. This pass called for no RTL change: the one finding in the RTL
(review row W2) is a software rule in the interface. Later RTL changes need a
reason from a report, a review or a failing test.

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

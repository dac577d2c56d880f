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
`brunig_lsu`, and `signoff run --release` passed on every level. The design
is **not signed off**, because two of the project's own checks fail on that
hierarchy: flat timing misses setup by 7.3 ps at SS on an L1 input of the
port partition, and the port partition's routed utilisation is 56.2%
against the 52 to 56% band. Both stand in `signoff/pending`.

![Routed top](runs/pictures/brunig_lsu_routed.png)

The picture shows the routed top of the release run r22 (438.9 x 145.8 um,
north up): the four quads in a row along the north edge, the port partition
centred under them, the tag FIFO beside the port partition's east edge and
the configuration units in the south-west corner. `runs/pictures/` also
holds the top of run r14 at global route, the routed quad of run r05 and
the placed levels of run r02.

## Status

Run r22 is `make signoff THREADS=6 -j2` from a clean clone of ba7bf2a into
an empty build folder, then `signoff run --release` on every level. The
run before it, r21 (commit 4dc4bce, the top on the partitions of r20,
commit 6ffa733), built the same flow incrementally and passed every project
check but the routed utilisation, flat timing included (+2.0 ps).
`runs/r20_r22_closure.rst` records both, `runs/runs.rst` lists every run
with its commit, and `runs/signoff.csv` holds the `--record` figures of r20
and r21. The hierarchy holds 117,708 cells over all levels and draws
208.4 mW in the sustained workload (r22).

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
| BIST of all 24 macros at 1 GHz | within 5,000 cycles, RTL and netlist | 659 cycles, all 24 pass, in RTL, on the synthesized top and on the routed hierarchy (r22); a stuck bit in one buffer fails that macro alone | `make check-bist` |
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 0 ps | quad +9.3 ps, port +8.9 ps, top +11.8 ps; flat -7.3 ps (r22) | `signoff run`, `make flat-timing` |
| Hold at SS and FF, 10 ps uncertainty | 0 ps | quad +7.7 ps, port +6.4 ps, top +10.4 ps; flat +1.6 ps (r22) | `signoff run`, `make flat-timing` |
| Partition die area (goal of the locked limits) | quad 8,700 um2, port 8,000 um2 | quad 8,622 um2, port 7,843 um2 (r22) | `signoff run` |
| Utilization per partition | 54% (routed check: 52 to 56%) | 54.9% quad, 56.2% port (routed, r22) | `make check-routed-floorplan` |
| Top channels | at most 10 um | 6.0 um between quads, 9.7 um above the port partition (r22) | `scripts/check_floorplan.py` |
| SLVT share | at most 35% of cells | quad 3.7% (1,056 of 28,528 cells), port 2.0% (472 of 23,775), top 0.4% (53 of 14,851), hierarchy 3.1% (r22) | `make check-vt-mix` |
| Idle standard-cell power | at most 15% of full load | 5.2% (3.15 of 60.04 mW) on the routed, extracted hierarchy (r22) | `make check-idle-power` |
| Static IR drop | 1% per partition, 2% at the top | quad 0.86%, port 0.75%, top 1.38% on VDD and 1.82% on VSS (r22) | `signoff run` |
| Scan chains | within partitions, at most 800 flops | 8 chains of at most 405 (quad) and 467 (port); 4 of 270 at the top; all 44 chains of the routed hierarchy shift (r22) | stitch stage; `make check-scan-shift` |
| Functional SRAM paths | 50 ps setup slack in `func` | quad 118.9 ps in, 340.7 ps out; port 144.7 ps in, 198.4 ps out (r22, routed, extracted) | `make check-macro-slack` |
| Modes | `func`, `bist`, `shift` | timed at SS, TT and FF in every `signoff run` | |
| Registers of different partitions (plan) | within 30 ps | 27.1 ps at SS (top's registers and quad 1), 23.2 ps at FF (r22, check of 2105705) | `make check-clock-balance` |
| No control output unknown after reset | four-state simulation | passes in RTL, synthesized and routed netlists (r22) | `make check-reset-x` |

Mutants: 27 of 30 and 15 of 20 at `lsu_quad`, 26 of 30 and 17 of 20 at
`lsu_port`, and 27 of 30 and 18 of 20 at the top (r22). Coverage: 99.6%
of lines and 99.3% of branches at the top, 99.6% and 99.6% at `lsu_quad`,
97.9% and 98.0% at `lsu_port`, with no exclusion. The Murphi models
of the message protocol and of the pair's pick passed `make model` at 8a93ca5; it was not run again. The
local run of `.ci/run` on a clean clone of 8ec5665, with an empty HOME,
gave 9 passed, 0 failed, in 931 s; later commits change documents only.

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

Open items:

- Flat timing of the release hierarchy misses setup by 7.3 ps at SS on
  `l1_rsp_valid[1]` into the port partition (in `signoff/pending`). The
  next step is to budget the L1 inputs for the unshared clock path to a
  reference register in another partition, or to give the top's flat
  reference a register on the trunk's common part.
- Routed utilisation of `lsu_port`, 56.2% against 54 +/- 2% (in
  `signoff/pending`). The next outline up at the plan's shape is over the
  die-area goal of 8,000 um2.
- Thin margins: flat hold +1.6 ps at FF, the partitions' hold +6.4 ps and
  +7.7 ps, and the port partition's worst slew 0.318 ns against 0.32 ns.
  In r21 the top's hold was +0.3 ps on `cfg_in_data[4]`, which r22's patch
  stage buffered.
- The partitions' timing views are written with an ideal edge at `clk`,
  while the top drives the quads' pins with 55 ps of slew, which adds
  20.3 ps inside a quad at SS in the clock-balance check (14.7 ps in the
  port partition at 39 ps). The top's tree does not see that. The clock
  trunk's first wire, from the clock port's buffer to the centre buffer,
  is routed around the port partition (234 um) rather than across it.
- The patch stage places a delay buffer for a partition's input pin at the
  partition's corner rather than at the pin (one PE input of quad 1 in
  r22), since it takes the location of the pin's instance.
- The idle-power check's netlist reaches the end of configuration one cycle
  before RTL does; the check allows that shift, and its cause is not yet
  known.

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

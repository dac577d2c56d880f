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

Every level says SIGNOFF PASS: `lsu_quad` and `lsu_port` in run r20 and
the top `brunig_lsu`, built on their views, in run r21. Flat timing, clock
balance, scan shift, four-state reset, BIST, idle power, the Vt mix, the
register-file slack and the hand-off check pass on that routed hierarchy.
The design is still **not signed off**, because one project check fails
(the port partition's routed utilisation is 56.2% against the 52 to 56%
band) and the release run, `make signoff` from a clean checkout, has not
yet finished.

![Routed top](runs/pictures/brunig_lsu_routed.png)

The picture shows the routed top of run r21 (438.9 x 145.8 um, north up):
the four quads in a row along the north edge, the port partition centred
under them, the tag FIFO beside the port partition's east edge and the
configuration units in the south-west corner. `runs/pictures/` also holds
the top of run r14 at global route, the routed quad of run r05 and the
placed levels of run r02.

## Status

The partitions of run r20 are the routed databases of run r16 (commit
97f1e41) taken again from their ECO stage with the flow of commit 6ffa733.
The top of run r21 was built from its floorplan at commit 4dc4bce on the
r20 views. Sign-off ran on the same databases with `--record`, whose
figures are in `runs/signoff.csv`, and the project's checks ran at commit
2105705. `runs/runs.rst` lists every run with its commit, and
`runs/r20_r22_closure.rst` records this pass. The hierarchy holds 117,708
cells over all levels and draws 208.5 mW in the sustained workload.

- The ECO's path margins had been given in seconds where OpenROAD takes
  picoseconds, so they were zero. With them in ps the setup pass runs to
  its 10 ps margin and swapped cells near a hold miss go back, which closed
  `lsu_port`'s credit outputs (-0.96 ps in r16, +8.9 ps in r20).
- A patch stage after every level's ECO splits nets over the slew limit
  and puts a delay buffer beside each register input within 5 ps of hold.
  In the port partition it buffered the two input nets behind the four
  slew pins (0.332 ns in r16, worst 0.318 ns in r20) and the hold path that
  missed by 0.6 ps (+6.4 ps in r20).
- The top's clock tree balances its regions on the mid arrival that the
  partitions' flops and sign-off's mean arrival use, and estimates the
  trunk at its routed resistance. The levels' mean arrivals lie within
  27.4 ps at SS and 24.6 ps at FF (67.1 and 30.4 ps in r19), and flat timing
  meets setup by 2.0 ps (-12.6 ps in r19).
- The top's detailed routing ends with no violation after 9 passes. Its
  sign-off setup is +21.2 ps and hold +0.3 ps at FF, on the configuration
  input `cfg_in_data[4]`.
- Static drop is 0.86% (quad) and 0.75% (port) against 1%, and 1.38% on
  VDD and 1.82% on VSS at the top against 2%.

The RTL is frozen at the RTL of commit 8a93ca5 (see "RTL freeze" below).

| Target (requirements) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput, four quads, spread streams | 4 requests and 4 returns a cycle | 4.00 and 4.00 | bench `+test=workload`, RTL, every level |
| One element alone, unit stride | 1 access a cycle | 1.00 | bench `+test=single`, RTL |
| Forward latency, PE input to bank port | at most 7 cycles | 6 (stores), 5 (loads) | bench `+test=single`, RTL |
| Return latency, bank response to PE output | at most 8 cycles | 8 (staged), 6 (bypassed) | bench `+test=single`, RTL |
| BIST of all 24 macros at 1 GHz | within 5,000 cycles, RTL and netlist | 659 cycles, all 24 pass, in RTL, on the synthesized top and on the routed hierarchy (r20, r21); a stuck bit in one buffer fails that macro alone | `make check-bist` |
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 0 ps | quad +9.7 ps, port +8.9 ps (r20); top +21.2 ps (r21); flat +2.0 ps (r20, r21) | `signoff run`, `make flat-timing` |
| Hold at SS and FF, 10 ps uncertainty | 0 ps | quad +8.0 ps, port +6.4 ps (r20); top +0.3 ps (r21); flat +0.3 ps (r20, r21) | `signoff run`, `make flat-timing` |
| Partition die area (goal of the locked limits) | quad 8,700 um2, port 8,000 um2 | quad 8,622 um2, port 7,843 um2 (r20) | `signoff run` |
| Utilization per partition | 54% (routed check: 52 to 56%) | 54.9% quad, 56.2% port (routed, r20) | `make check-routed-floorplan` |
| Top channels | at most 10 um | 6.0 um between quads, 9.7 um above the port partition (r21) | `scripts/check_floorplan.py` |
| SLVT share | at most 35% of cells | quad 3.6% (1,032 of 28,526 cells), port 2.0% (472 of 23,775), top 0.3% (51 of 14,909), hierarchy 3.0% (r20, r21) | `make check-vt-mix` |
| Idle standard-cell power | at most 15% of full load | 5.3% (3.19 of 60.10 mW) on the routed, extracted hierarchy (r20, r21) | `make check-idle-power` |
| Static IR drop | 1% per partition, 2% at the top | quad 0.86%, port 0.75% (r20); top 1.38% on VDD, 1.82% on VSS (r21) | `signoff run` |
| Scan chains | within partitions, at most 800 flops | 8 chains of at most 405 (quad) and 467 (port); 4 of 270 at the top; all 44 chains of the routed hierarchy shift (r20, r21) | stitch stage; `make check-scan-shift` |
| Functional SRAM paths | 50 ps setup slack in `func` | quad 117.2 ps in, 340.1 ps out; port 144.7 ps in, 198.4 ps out (r20, routed, extracted) | `make check-macro-slack` |
| Modes | `func`, `bist`, `shift` | timed at SS, TT and FF in every `signoff run` | |
| Registers of different partitions (plan) | within 30 ps | 27.4 ps at SS (top's registers and quad 2), 24.6 ps at FF (port partition and quad 2) (r20, r21) | `make check-clock-balance` |
| No control output unknown after reset | four-state simulation | passes in RTL, synthesized and routed netlists (r20, r21) | `make check-reset-x` |

Mutants: 27 of 30 and 15 of 20 at `lsu_quad`, 26 of 30 and 17 of 20 at
`lsu_port`, and 27 of 30 and 18 of 20 at the top (r20, r21). Coverage: 99.6%
of lines and 99.3% of branches at the top, 99.6% and 99.6% at `lsu_quad`,
97.9% and 98.0% at `lsu_port`, with no exclusion. The Murphi models
of the message protocol and of the pair's pick passed `make model` at 8a93ca5; it was not run again. The
local run of `.ci/run` at 3bab86a gave 9 passed, 0 failed, in 1,306 s
beside the flow's runs.

Open items:

- Routed utilisation of `lsu_port`, 56.2% against 54 +/- 2% (in
  `signoff/pending`). The next outline up at the plan's shape is over the
  die-area goal of 8,000 um2.
- The release run (`make signoff` from a clean checkout, then `signoff run
  --release` on every level) has not finished.
- Thin margins: the top's hold is +0.3 ps at FF on `cfg_in_data[4]`, flat
  timing's setup +2.0 ps on `l1_req_ready[3]` into the port partition and
  flat hold +0.3 ps, and the port partition's worst slew 0.318 ns against
  0.32 ns.
- The partitions' timing views are written with an ideal edge at `clk`,
  while the top drives the quads' pins with 55 ps of slew, which adds
  20.3 ps inside a quad at SS in the clock-balance check (14.7 ps in the
  port partition at 39 ps). The top's tree does not see that. The clock
  trunk's first wire, from the clock port's buffer to the centre buffer,
  is routed around the port partition (234 um) rather than across it.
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

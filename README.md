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

The design is **not signed off**. `lsu_quad` signs off (SIGNOFF PASS, run
r16). `lsu_port` ends SIGNOFF OPEN on sub-picosecond timing misses and four
slew pins after four attempts (run r16, which repeats r12). The top of run
r19, built on those partitions, meets every check of its `signoff run` but
`levels`, which stays open while `lsu_port` is open (SIGNOFF OPEN).
Flat timing of the routed hierarchy misses setup by 12.6 ps, and the
clock arrivals of the top's registers and the partitions' flops lie
67.1 ps apart at SS against the plan's 30 ps.

![Routed top](runs/pictures/brunig_lsu_routed.png)

The picture shows the routed top of run r19 (438.9 x 145.8 um, north up):
the four quads in a row along the north edge, the port partition centred
under them, the tag FIFO beside the port partition's east edge and the
configuration units in the south-west corner. `runs/pictures/` also holds
the top of run r14 at global route, the routed quad of run r05 and the
placed levels of run r02.

## Status

All figures below come from the build of this pass, which started from an
empty build folder. The partitions were built at commit 97f1e41 (run r16)
and the top at commit 444075d (run r19), whose partition inputs are those
of 97f1e41. Sign-off ran on the same databases; `runs/signoff.csv` holds
the `--record` figures of each level. `runs/runs.rst` lists every run with
its commit, and `runs/r16_r19_rebuild_and_top.rst` records this pass. The
hierarchy holds 117,708 cells over all levels and draws 208.0 mW in the
sustained workload (sign-off of r19).

- `lsu_quad` meets every check (setup +0.37 ps, hold +5.4 ps, IR drop
  0.86%, 54.9% routed utilisation).
- `lsu_port` misses output setup by 0.96 ps on 12 `quad_req_credit`
  outputs and hold by 0.6 ps at FF on one `quad_req_data` input, and four
  pins are at 0.332 ns of slew against 0.32 ns. Run r17 closed its quad
  outputs 10 ps early and repaired to a 280 ps slew target, which left hold
  at -8.3 ps and was stopped. Its routed utilisation is 56.2% against the
  band's 56%, and the next outline up is over its die-area goal.
- The top's clock enters on the south edge at the centre line. Each clock
  root slice and each region of the top's own registers has a tree of its
  own, fed from a feed buffer beside a branch buffer, and no trunk wire
  spans more than 45 um, so every clock pin is within sign-off's slew limit
  at TT and every port register within its window of the mean arrival.
- The top's detailed routing ends with no violation (r18 after 38 passes,
  r19 after 15). Sign-off setup is +6.4 ps and hold +2.8 ps (r19).
- A patch stage after the top's ECO buffers nets that are over the slew
  limit once extracted. In r18 it split the tag FIFO's 72-load read index
  (20 pins at up to 350 ps); r19 had no such net.
- The top's static drop is 1.38% on VDD and 1.81% on VSS against 2% (r19).
  r18 read 2.42% on VSS over the port partition, whose current ran along
  its M6 straps to a VSS M7 strap 0.78 um away. Its next worst point
  (2.09%) was the row under the quads, whose VSS rail had via stacks only
  in the channels. A narrow VSS strap over the port partition's centre and
  a cut row fixed both.
- Flat timing of the routed hierarchy (both levels with their extracted
  parasitics) meets hold in every mode and misses setup in func and bist at
  SS by 12.6 ps, on L1 ready inputs into the port partition's bank queues.
  The clock tree balances the levels on placement parasitics, and once
  routed the port partition's flops see the clock 21 ps before the quads'
  and the top's registers 65 ps before them (`make check-clock-balance`).

The RTL is frozen at the RTL of commit 8a93ca5 (see "RTL freeze" below).

| Target (requirements) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput, four quads, spread streams | 4 requests and 4 returns a cycle | 4.00 and 4.00 | bench `+test=workload`, RTL, every level |
| One element alone, unit stride | 1 access a cycle | 1.00 | bench `+test=single`, RTL |
| Forward latency, PE input to bank port | at most 7 cycles | 6 (stores), 5 (loads) | bench `+test=single`, RTL |
| Return latency, bank response to PE output | at most 8 cycles | 8 (staged), 6 (bypassed) | bench `+test=single`, RTL |
| BIST of all 24 macros at 1 GHz | within 5,000 cycles, RTL and netlist | 659 cycles, all 24 pass, in RTL, on the synthesized top and on the routed hierarchy (r16, r19); a stuck bit in one buffer fails that macro alone | `make check-bist` |
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 0 ps | quad +0.37 ps, port -0.96 ps (output, 12 endpoints) (r16); top +6.4 ps (r19); flat -12.6 ps (r19) | `signoff run`, `make flat-timing` |
| Hold at SS and FF, 10 ps uncertainty | 0 ps | quad +5.4 ps, port -0.6 ps at FF (r16); top +2.8 ps (r19); flat +2.8 ps (r19) | `signoff run`, `make flat-timing` |
| Partition die area (goal of the locked limits) | quad 8,700 um2, port 8,000 um2 | quad 8,622 um2, port 7,843 um2 (r16) | `signoff run` |
| Utilization per partition | 54% (routed check: 52 to 56%) | 54.9% quad, 56.2% port (routed, r16) | `make check-routed-floorplan` |
| Top channels | at most 10 um | 6.0 um between quads, 9.7 um above the port partition (r19) | `scripts/check_floorplan.py` |
| SLVT share | at most 35% of cells | quad 2.2% (634 of 28,526 cells), port 0.7% (168 of 23,771), top 0.0% (1 of 14,979), hierarchy 1.8% (r16, r19) | `make check-vt-mix` |
| Idle standard-cell power | at most 15% of full load | 5.2% (3.08 of 59.57 mW) on the routed, extracted hierarchy (r16, r19) | `make check-idle-power` |
| Static IR drop | 1% per partition, 2% at the top | quad 0.86%, port 0.75% (r16); top 1.38% on VDD, 1.81% on VSS (r19) | `signoff run` |
| Scan chains | within partitions, at most 800 flops | 8 chains of at most 405 (quad) and 467 (port); 4 of 270 at the top; every chain of the routed hierarchy shifts (r16, r19) | stitch stage; `make check-scan-shift` |
| Functional SRAM paths | 50 ps setup slack in `func` | quad 117.3 ps in, 333.3 ps out; port 118.6 ps in, 195.6 ps out (r16, routed, extracted) | `make check-macro-slack` |
| Modes | `func`, `bist`, `shift` | timed at SS, TT and FF in every `signoff run` | |
| Registers of different partitions (plan) | within 30 ps | 67.1 ps at SS, 30.4 ps at FF between the top's registers and quad 2's flops; 21 ps between the port partition and the quads at SS (r19) | `make check-clock-balance` |
| No control output unknown after reset | four-state simulation | passes in RTL, synthesized and routed netlists (r16, r19) | `make check-reset-x` |

Mutants: 27 of 30 and 15 of 20 at `lsu_quad`, 26 of 30 and 17 of 20 at
`lsu_port`, and 27 of 30 and 18 of 20 at the top (r16, r19). Coverage: 99.6%
of lines and 99.3% of branches at the top, 99.6% and 99.6% at `lsu_quad`,
97.9% and 98.0% at `lsu_port`, with no exclusion. The Murphi models
of the message protocol and of the pair's pick passed `make model` at 8a93ca5; it was not run again. The
local run of `.ci/run` at 3bab86a gave 9 passed, 0 failed, in 1,306 s
beside the flow's runs.

Open items, each also in `signoff/pending`:

- `lsu_port` (run r16): output setup -0.96 ps, hold -0.6 ps at FF and four
  pins at 0.332 ns of slew, after attempts r05, r07, r12 and r17. The ECO
  can swap flavours but not add a buffer, which the hold path and the slew
  net need.
- The top's `levels`, open while `lsu_port` is.
- Routed utilisation of `lsu_port`, 56.2% against 54 +/- 2%.
- Clock balance between levels (67.1 ps at SS against 30 ps) and flat
  timing (-12.6 ps at SS). The next step is to balance the trunk and the
  regions' roots on routed or global-route parasitics.
- The release run (`make signoff` from a clean checkout and `signoff run
  --release` on every level) has not been made, because the design is not
  signed off.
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

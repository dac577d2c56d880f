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
r12). `lsu_port` ends SIGNOFF OPEN on sub-picosecond timing misses and four
slew pins (run r12). The top has not been signed off on these partitions:
its last sign-off (run r08, on older partitions) failed, and the top built on
the r12 partitions (run r14) reached detailed routing in this pass.

![Routed top](runs/pictures/brunig_lsu_routed.png)

The picture shows the routed top of run r08 (456.2 x 146.9 um, north up),
the last top routed to GDS: the four quads in a row along the north edge,
the port partition centred under them, and the top's own cells, which that
run left in the south-west. `runs/pictures/` also holds the top of run r14
at global route, with its cells in their new regions, the routed quad of
run r05 and the placed levels of run r02.

## Status

The partitions of run r12 are sized from their routed growth to the die-area
goals, and the quad meets every check of its `signoff run` (commit 2191083).
The port partition misses output setup by 0.96 ps and hold by 0.6 ps, and
four pins are at 0.332 ns of slew against 0.32 ns (ECO of 78fd897). Both
misses are listed in `signoff/pending` with their causes and the attempts
made.

The top was rebuilt on the r12 partitions with a new floorplan and clock
(runs r13 to r15, "Brunig-LSU plan", Floorplan and Clock tree):

- The partitions' origins now lie on the top's M4 tracks. In runs r08 and
  r09 they lay half a pitch off, which put every side pin between two of the
  top's tracks, and the router left over 10,000 violations there.
- The clock enters on the south edge at the die's centre line. The trunk
  reaches the partitions' clock pins 282 to 301 ps after the port at SS
  (470 ps and eleven delay buffers from the west edge in r09), and the
  partitions' flops and the top's regions meet within 30 ps at SS.
- The tag FIFO, the configuration units and the clock root's slices sit in
  regions chosen from their connections, each on a clock tree of its own.
- The grid above M6 is sized for the port partition's draw. The same
  analysis as sign-off's reads 1.67% and 1.85% on this floorplan, against
  2.64% and 4.47% in r08.

Run r14 reached global route with no overflow and -95.1 ps of setup, all on
one clock root slice that the placer had put in the wrong third of the die,
and its detailed routing was still converging when this pass ended. Run r15,
with every slice held at its gate, reached global route at -66.2 ps, on
paths from the east slices to the configuration decoder in the west.

Figures of the earlier tops (r08 signed off, r09 flat-timed) are kept below
where r14 has none yet. The commits that gave each run: r08 91db3b5 (placed
with e4a3659), r09 25db6c0, r12 2191083 (the port partition's second ECO and
views with 78fd897), r13 a2f37e4 to 98415fa, r14 9eaf265, r15 e22b531;
`runs/runs.rst` lists them all. The RTL is frozen at the RTL of commit 8a93ca5 (see
"RTL freeze" below).

| Target (requirements) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput, four quads, spread streams | 4 requests and 4 returns a cycle | 4.00 and 4.00 | bench `+test=workload`, RTL, every level |
| One element alone, unit stride | 1 access a cycle | 1.00 | bench `+test=single`, RTL |
| Forward latency, PE input to bank port | at most 7 cycles | 6 (stores), 5 (loads) | bench `+test=single`, RTL |
| Return latency, bank response to PE output | at most 8 cycles | 8 (staged), 6 (bypassed) | bench `+test=single`, RTL |
| BIST of all 24 macros at 1 GHz | within 5,000 cycles, RTL and netlist | 659 cycles, all 24 pass, in RTL, on the synthesized top and on the routed hierarchy of r08 (r05 partitions) | `make check-bist` |
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 0 ps | quad +0.6 ps, port -0.96 ps (output, 12 endpoints) (r12); top -58.5 ps (r08), -95.1 ps at global route (r14); flat -48.1 ps (r08) | `signoff run`, `make flat-timing` |
| Hold at SS and FF, 10 ps uncertainty | 0 ps | quad +4.6 ps, port -0.6 ps at FF (r12); top -30.6 ps at SS (r08); flat -62.3 ps (r08) | `signoff run`, `make flat-timing` |
| Partition die area (goal of the locked limits) | quad 8,700 um2, port 8,000 um2 | quad 8,622 um2, port 7,843 um2 (r12) | `signoff run` |
| Utilization per partition | 54% (routed check: 52 to 56%) | 54.9% quad, 56.2% port (routed, r12) | `scripts/check_floorplan.py --routed` |
| Top channels | at most 10 um | 6.0 um between quads, 9.7 um above the port partition (r14) | `scripts/check_floorplan.py` |
| SLVT share | at most 35% of cells | quad 2.3% (644 of 28,528 cells), port 0.7% (168 of 23,771), from the ECO (r12, counted in the routed netlists); top 0.3% (r08) | routed netlists; `scripts/check_vt_mix.py` has not run on r12 |
| Idle standard-cell power | at most 15% of full load | 5.1% (2.98 of 58.93 mW) on the routed, extracted hierarchy of r08 (r05 partitions) | `make check-idle-power` |
| Static IR drop | 1% per partition, 2% at the top | quad 0.85%, port 0.75% (r12); top 2.64% on VDD and 4.47% on VSS (r08), 1.67% and 1.85% in the same analysis of r14's grid (r13) | `signoff run` |
| Scan chains | within partitions, at most 800 flops | 8 chains of at most 405 (quad) and 467 (port); 4 of 270 at the top | stitch stage; `make check-scan-shift` shifts every chain of the routed hierarchy of r08 (r05 partitions) and passes |
| Functional SRAM paths | 50 ps setup slack in `func` | quad 109.9 ps in, 333.9 ps out; port 118.6 ps in, 195.6 ps out (r12, routed, extracted) | `make check-macro-slack` |
| Modes | `func`, `bist`, `shift` | timed at SS, TT and FF in every `signoff run` | |
| Registers of different partitions (plan) | within 30 ps | 28.1 ps at SS, 32.2 ps at FF (r08 on r05 partitions); 18.3 ps at SS at the clock tree (r14) | `make check-clock-balance`, `cts:` lines |
| No control output unknown after reset | four-state simulation | passes in RTL, synthesized and routed netlists (r08 on r05 partitions) | `make check-reset-x` |

Mutants: 27 of 30 and 15 of 20 at `lsu_quad`, the bars met at `lsu_port`
(26 of 30, 17 of 20) and 27 of 30 at the top. Coverage: 99.6% of lines and
99.4% of branches at the top, 99.6% and 99.6% at `lsu_quad`, 97.9% and 98.0%
at `lsu_port`, with no exclusion. The Murphi models of the message protocol
and of the pair's pick pass (`make model`). The local run of `.ci/run` at
6be5b31 gave 9 passed, 0 failed, in 2,663 s beside the flow's runs.

Open items:

- The top on the r12 partitions: detailed routing, ECO, sign-off, flat
  timing and the project's checks of the routed hierarchy (scan shift,
  four-state reset, BIST, clock balance, idle power, Vt mix) have not run on
  it. The figures above for those checks come from the hierarchy of r08.
- Top timing at global route (r14, r15): the clock root's slices and the
  configuration decoder sit at opposite ends of the die, and either the PE
  valid inputs of a slice or the slices' paths to the decoder miss, by
  66 to 95 ps.
- Top routing: r14's detailed routing went from 6,591 violations after its
  first pass to 2,647 during its second (r09: 41,749 after its first); it
  had not finished when this pass ended.
- The port partition: output setup -0.96 ps, hold -0.6 ps at FF and four
  pins at 0.332 ns of slew (r12), and routed utilization 56.2% against the
  band's 56%. The next outline up on the die grid is over its die-area goal.
- The hand-off views of `make handoff` and `make check-handoff` have run on
  the hierarchy of r08 only. The release run (`make signoff` from a clean
  checkout and `signoff run --release` on every level) has not been made.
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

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

![Routed quad partition](runs/pictures/lsu_quad_routed.png)

The picture shows the cells of the routed `lsu_quad` of run r05 (108.0 x
86.4 um, north up): the four 64x64 register files in two facing pairs across the middle, the request
register and its link outputs along the south edge, and the PE ports on the
north edge. Pictures of the placed levels of run r02 are in `runs/pictures/`.

## Status

The design is **not signed off**. Both partitions are routed to GDS and have
had full `signoff run`s (runs r04 and r05, verdict FAIL, every miss listed
below and in `signoff/pending`). DRC, LVS, equivalence, gate-level
simulation, crossings, routing, bench, coverage and mutants pass at both. The top is placed, has its clock tree and trunk, and is
routed only with overflow in the channel between the quads and the port
partition, which the floorplan must widen or relieve. The RTL is frozen at
the RTL of commit 8a93ca5 (see "RTL freeze" below). The figures come from
runs r04 (commit 1538bbf), r05 (c10bf6f) and r06 (c10bf6f, with its
follow-up at 03098a2), as each row names; the records are in `runs/`.

| Target (requirements) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput, four quads, spread streams | 4 requests and 4 returns a cycle | 4.00 and 4.00 | bench `+test=workload`, RTL, every level |
| One element alone, unit stride | 1 access a cycle | 1.00 | bench `+test=single`, RTL |
| Forward latency, PE input to bank port | at most 7 cycles | 6 (stores), 5 (loads) | bench `+test=single`, RTL |
| Return latency, bank response to PE output | at most 8 cycles | 8 (staged), 6 (bypassed) | bench `+test=single`, RTL |
| BIST of all 24 macros at 1 GHz | within 5,000 cycles, RTL and netlist | 659 cycles, all 24 pass, in RTL and on the synthesized top with both routed partition netlists | `make check-bist` (routed top netlist not simulated yet) |
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 0 ps | quad -22.9 ps; port -38.1 ps in `func`, -73.9 ps in `bist` (r05); top -97.2 ps at global route (r06 follow-up) | `signoff run` |
| Hold at SS and FF, 10 ps uncertainty | 0 ps | quad +11.4 ps, port +13.3 ps (r05; port -1.1 ps in r04) | `signoff run` |
| Utilization per partition | 54% | 50.1% quad, 51.9% port (routed, r05) | flow reports, `make check-reports` |
| Top channels | at most 10 um | 6.0 um between quads, 8.6 um above the port partition | `scripts/check_floorplan.py` |
| SLVT share | at most 35% of cells | 0% at every level: the flow loads LVT and RVT only | `scripts/check_vt_mix.py` on synthesized netlists |
| Idle standard-cell power | at most 15% of full load | 12.3% (2.97 of 24.17 mW) on synthesized netlists without parasitics, an estimate | `scripts/check_idle_power.py --stage synth` |
| Static IR drop | 1% per partition, 2% at the top | quad 0.98%, port 1.24% (r05); top not measured | `signoff run` |
| Scan chains | within partitions, at most 800 flops | 8 chains of at most 405 (quad) and 467 (port); 4 of 270 at the top | stitch stage, `make check-scan-shift` |
| Functional SRAM paths | 50 ps setup slack in `func` | quad 65.2 ps in, 322.4 ps out; port 0.0 ps in, 131.0 ps out (r05, routed, extracted) | `scripts/macro_slack.tcl` |
| Modes | `func`, `bist`, `shift` | timed at SS, TT and FF in every `signoff run` | |

Mutants: 27 of 30 and 15 of 20 at `lsu_quad`, the bars met at `lsu_port`
(26 of 30, 17 of 20) and 27 of 30 at the top. Coverage: 99.6% of lines and
99.4% of branches at the top, 99.6% and 99.6% at `lsu_quad`, 97.9% and 98.0%
at `lsu_port`, with no exclusion. The Murphi models of the message protocol
and of the pair's pick pass (`make model`).

Open items:

- Top: global routing overflowed (10,758) where the west-edge pins sat
  beside quad 0. With those pins below the quad row it falls to 3,819, all
  inside the quads' footprints, which the partitions' bloated abstracts
  close. The abstracts are now written with the partitions' own shapes, and
  the top has not been rebuilt on them. Detailed routing also stopped on a
  port-partition pin with no access point (`DRT-0073`).
- Top: the top's own clock tree spreads its flops by about 70 ps, so the
  configuration inputs miss setup by up to 184 ps after hold repair, and
  hold repair needs some 3,100 buffers.
- Partitions (r05): setup misses of 10 to 40 ps on the link outputs, the
  credit that loads the quad's request register and the port's return
  crossbar, and 74 ps in `bist` on the port's collar write data; slew misses
  on nets that case analysis holds during repair (13 in the quad, 458 in the
  port partition); the port partition's IR drop under the bank 3 staging
  macros and its register-file read enables at 0.0 ps of the 50 ps asked.
- The full sign-off of the top, flat timing and the project's checks on the
  routed hierarchy have not run.
- The locked limits give `cells` as twice the estimates of the requirements
  (`signoff/pending`, row `cells_limit`).
- Synthesis stalled several times when CI ran here under load: Yosys and
  its long-lived `yosys-abc` each waited on the other's pipe, a fragility
  of that protocol that is known upstream. Synthesis now names ABC through
  `flow/abc.sh`, so that Yosys starts ABC afresh for each run with a script
  file.
- Review row W2: a rewrite of the tag FIFO while a follower still holds
  replay tags would return more credits than the follower counts; the
  interface tells software how to avoid it, and no bench run covers it.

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
| `make handoff` | GDS, netlist, SPEF and SDC of every level and the partitions' views and budgets, in `build/handoff` |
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
| `doc/` | plan, interface specification and design review |
| `runs/` | run table, run records and pictures |
| `scripts/` | the project's own checks |
| `tests/cases/` | bad inputs that each check must reject |

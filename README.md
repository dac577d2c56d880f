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

The current design, the layout of run r31 (RTL of commit add9a71, flow of
commit 48edcca), is **signed off**: `signoff run` says SIGNOFF PASS for `lsu_quad`, `lsu_port` and the top
`brunig_lsu`, and every one of the project's checks passes on the routed
hierarchy, flat timing included. Its RTL (commit add9a71) mends four defects
of release 1.0 that directed tests found (review rows D1 to D3 and D6), its
sign-off times the first cycle of at-speed BIST and derates the register
files by 10% in flat timing (D4, D5), and its flows close every input of a
top port early by the amount that flat timing reads it late, for setup in
every level's flow mode and for hold in the top's port-hold stage. The `signoff`
command is the project's sign-off, and only its SIGNOFF PASS is signed off.

![Routed top](runs/pictures/brunig_lsu_routed.png)

The picture shows the routed top of run r31 (438.9 x 145.8 um, north up):
the four quads in a row along the north edge, the port partition centred
under them, the tag FIFO beside the port partition's east edge and the
configuration units in the south-west corner. `runs/pictures/` also holds
the routed tops of runs r22, r26, r27 and r30, the top of run r14 at global
route, the routed quad of run r05 and the placed levels of run r02.

## Status

Run r31 is recorded in `runs/r31_flat_budgets.rst`. It built the quad and
the top from the RTL of add9a71 and the flow of 48edcca, and reused the port
partition of r28, whose RTL and flow did not change. `runs/runs.rst` lists
every run with its commit, the other records in `runs/` give the earlier
runs, and `runs/signoff.csv` holds the `--record` figures (the top's of r30,
the port partition's of r24, and the quad's of r20 and r21), which r31's
sign-off runs compared against.

The table gives run r31.

| Target (requirements) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput, four quads, spread streams | 4 requests and 4 returns a cycle | 4.00 and 4.00 | bench `+test=workload`, RTL, every level |
| One element alone, unit stride | 1 access a cycle | 1.00 | bench `+test=single`, RTL |
| Forward latency, PE input to bank port | at most 7 cycles | 6 (stores), 5 (loads) | bench `+test=single`, RTL |
| Return latency, bank response to PE output | at most 8 cycles | 8 (staged), 6 (bypassed) | bench `+test=single`, RTL |
| BIST of all 24 macros at 1 GHz | within 5,000 cycles, RTL and netlist | 659 cycles, all 24 pass, in RTL, on the synthesized top and on the routed hierarchy; a stuck bit in one buffer fails that macro alone | `make check-bist` |
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 0 ps | quad +6.5 ps, port +7.3 ps, top +20.9 ps; flat +12.0 ps | `signoff run`, `make flat-timing` |
| Hold at SS and FF, 10 ps uncertainty | 0 ps | quad +8.1 ps, port +8.1 ps, top +8.5 ps at FF; flat +1.5 ps at FF | `signoff run`, `make flat-timing` |
| Partition die area (goal of the locked limits) | quad 8,700 um2, port 8,000 um2 | quad 8,622 um2, port 7,843 um2 | `signoff run` |
| Utilization per partition | 54% (routed check: 52 to 56%) | 55.1% quad, 55.4% port (routed) | `make check-routed-floorplan` |
| Top channels | at most 10 um | 6.0 um between quads, 9.7 um above the port partition | `scripts/check_floorplan.py` |
| SLVT share | at most 35% of cells | quad 3.7% (1,049 of 28,567 cells), port 1.9% (426 of 22,621), top 0.8% (117 of 14,857), hierarchy 3.1% | `make check-vt-mix` |
| Idle standard-cell power | at most 15% of full load | 5.4% (3.24 of 59.67 mW) on the routed, extracted hierarchy, windows in the same cycle in RTL and netlist | `make check-idle-power` |
| Static IR drop | 1% per partition, 2% at the top | quad 0.91%, port 0.77%, top 1.80% | `signoff run` |
| Scan chains | within partitions, at most 800 flops | 8 chains of at most 405 (quad) and 467 (port); 4 of at most 272 at the top; all 44 chains of the routed hierarchy shift | stitch stage; `make check-scan-shift` |
| Functional SRAM paths | 50 ps setup slack in `func` | quad 141.3 ps in, 334.9 ps out; port 84.8 ps in, 209.1 ps out (routed, extracted) | `make check-macro-slack` |
| Modes | `func`, `bist`, `shift` | timed at SS, TT and FF in every `signoff run`; `bist` leaves the BIST enable register free, whose paths to the collars met by +160.3 ps (quad) and +202.2 ps (port) at SS on the partitions of r28 | `scripts/bist_enable_path.tcl` |
| Registers of different partitions (plan) | within 30 ps | 15.1 ps at SS (quad 3 and port partition), 11.3 ps at FF (port partition and top) | `make check-clock-balance` |
| No control output unknown after reset | four-state simulation | passes in RTL, synthesized and routed netlists | `make check-reset-x` |

Mutants: 27 of 30 and 15 of 20 at `lsu_quad`, 26 of 30 and 17 of 20 at
`lsu_port`, and 27 of 30 and 20 of 20 at the top. Coverage: 99.6% of lines
and 99.4% of branches at the top, 99.6% and 99.6% at `lsu_quad`, 97.9% and
98.0% at `lsu_port`, with no exclusion. `make model` passed at 67617a0: both
Murphi models pass, and each of their nine broken variants, three of them
the rules of release 1.0 that D1 to D3 mend, gives its counterexample; the
models do not represent the `STATUS` idle bit of D6. The local run of `.ci/run` on a clean clone of 86677c0 with an empty HOME gave 9 passed, 0 failed (1,206 s, 4 threads, beside the sign-off runs); the later commit changes the README and the run record only.

## Release

| Item | Current layout (run r31) | Release 1.0 (run r27) |
| --- | --- | --- |
| Commit | RTL add9a71, flow 48edcca, and the record of r31 in the commit that adds `runs/r31_flat_budgets.rst` | bae4493; the repository has no remote, so no tag is pushed, and the commit is the release's name |
| Build | from a clean clone of b3884ea into an empty build folder with r28's routed port partition copied in: `make flow-all handoff THREADS=12 -j2`, then the top's last two stages with `make flow-all THREADS=8` at 48edcca, and `make handoff` | `make signoff THREADS=7 -j2`, clean clone, empty build folder, 2 h 39 min, status 0 |
| `signoff run` | SIGNOFF PASS for `lsu_quad` (28 passed), `lsu_port` (28 passed) and `brunig_lsu` (29 passed) | SIGNOFF PASS at every level |
| `signoff run --release` | SIGNOFF PASS for `lsu_quad` (28 passed, 1,326 s), `lsu_port` (28 passed, 883 s; its first run was stopped by a stray kill and repeated) and `brunig_lsu` (29 passed, `record` included; 09:05 to 09:39) | SIGNOFF PASS for `lsu_quad` (857 s), `lsu_port` (741 s) and `brunig_lsu` (1,402 s) |
| Project checks | every check passes (`make -k check-reports check-scan-shift check-reset-x check-bist check-handoff`) | every check passes |
| Hand-off views | `make handoff` built 41 views, and `make check-handoff` passed | 41 views, `make check-handoff` passed |

Release 1.0 carries the RTL defects of review rows D1 to D3 and D6, and its
sign-off held the BIST enable register constant in `bist` (D4). The earlier
candidate, run r22 at ba7bf2a, is superseded by both.

Open items and weaknesses:

- Thin margins: flat hold +1.5 ps at FF on `scan_in` ports into the quads'
  first scan flops (timed in `func` although the scan enable is low there),
  the top's own hold +8.5 ps, the quad's IR drop at 0.91% against 1%,
  and the port partition's worst slew near its 0.32 ns limit.
- The quad's detailed routing is not repeatable from run to run at one
  thread count: r20, r25 and r27 gave one result, r22 and r24 another;
  all pass. r31's quad ran at 12 threads.
- Surviving mutants: sign-off's mutant check passes and lists its
  survivors (8 at `lsu_quad`, among them `bist_op == BIST_EXIT` in the ring
  stop and the test-mode gating of `mem_req_valid`, 7 at `lsu_port` and 3 at
  the top). For the quad's no short test at the ports was found (the
  bench's notes name why for each).
- The GDS step of `flow/flow.mk` is remade when its script is newer than
  its output, so a new checkout writes every level's GDS again (with new
  time stamps), and each level's sign-off must then run again.
- `make flow-all handoff -j2` can copy a partition's old timing views into
  `build/handoff` before the flow writes them again, because the views have
  no rule of their own; run `make handoff` after `make flow-all`.
- `make signoff` was not run as one run from an empty build folder on this
  layout (the build above reused r28's port partition).
- No earlier ECO or metal patch is kept outside the flow: the ECO, patch and
  port-hold stages run on every build from committed settings.

## RTL freeze

The RTL is frozen at the `rtl/` of commit add9a71. It differs from release
1.0's (8a93ca5) by the mends of review rows D1 to D3 (commit 29d1ede) and D6
(add9a71), and by a register on the tag FIFO's replay wake cause (fcba556),
which r28's top timing called for. Later RTL changes need a reason from a
report, a review or a failing test.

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

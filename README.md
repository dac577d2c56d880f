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

![Routed top](runs/pictures/brunig_lsu_routed.png)

The picture shows the routed top of run r08 (456.2 x 146.9 um, north up):
the four quads in a row along the north edge, the port partition centred
under them, and the top's own cells (configuration decoder, tag FIFO, BIST
controller and clock roots) in the south-west. `runs/pictures/` also holds
the routed quad of run r05 and the placed levels of run r02.

## Status

The design is **not signed off**. Every level is routed to GDS and has had
a full `signoff run`. Both partitions (run r07) end in SIGNOFF OPEN, every
open item listed in `signoff/pending`: the quad misses setup by 2.1 ps and
its link outputs by 10.2 ps, and both have slew misses. The port partition
meets setup and hold in every mode and corner, its IR drop limit and the
register-file margin. The top (run r08, built on the partitions of r05)
ends in SIGNOFF FAIL on its interface timing, its port registers' clock
skew, its IR drop, 10,393 routing violations and the LVS shorts they cause
at the partitions' side pins, and a constant partition output that its
crossing list lacked. Flat timing of the routed hierarchy fails on the same
interface paths. The RTL is frozen at the RTL of commit 8a93ca5 (see "RTL
freeze" below).

Runs r07 to r09 were made during one working session while the flow
changed. r07's partitions were placed and routed with the flow of commit
a060fe9 and ECO'd, filled and viewed with that of 91db3b5. r08's top was
placed with the flow of e4a3659 and routed, ECO'd and filled with that of
91db3b5. r09's top, on the views of r07, used the flow of 25db6c0
throughout. The records in `runs/` give the details and each figure's
run.

| Target (requirements) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput, four quads, spread streams | 4 requests and 4 returns a cycle | 4.00 and 4.00 | bench `+test=workload`, RTL, every level |
| One element alone, unit stride | 1 access a cycle | 1.00 | bench `+test=single`, RTL |
| Forward latency, PE input to bank port | at most 7 cycles | 6 (stores), 5 (loads) | bench `+test=single`, RTL |
| Return latency, bank response to PE output | at most 8 cycles | 8 (staged), 6 (bypassed) | bench `+test=single`, RTL |
| BIST of all 24 macros at 1 GHz | within 5,000 cycles, RTL and netlist | 659 cycles, all 24 pass, in RTL, on the synthesized top and on the routed hierarchy of r08 (r05 partitions) | `make check-bist` |
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 0 ps | quad -2.1 ps, link outputs -10.2 ps; port +1.4 ps in every mode (r07); top -58.5 ps (r08); flat -48.1 ps in `func`, -74.0 ps in `bist` (r08 on r05 partitions), -13.0 ps (r09 on r07 partitions) | `signoff run`, `make flat-timing` |
| Hold at SS and FF, 10 ps uncertainty | 0 ps | quad +6.3 ps, port +0.6 ps (r07); top -30.6 ps at SS (r08); flat -62.3 ps (r08), -69.6 ps (r09) at SS | `signoff run`, `make flat-timing` |
| Utilization per partition | 54% | 49.9% quad, 51.8% port (routed, r07) | `signoff run` |
| Top channels | at most 10 um | 6.0 um between quads, 8.6 um above the port partition | `scripts/check_floorplan.py` |
| SLVT share | at most 35% of cells | 2.1% quad, 1.1% port (r07), 0.3% top (r08), 1.8% across the hierarchy | `scripts/check_vt_mix.py` on routed netlists |
| Idle standard-cell power | at most 15% of full load | 12.3% (2.97 of 24.17 mW) on synthesized netlists without parasitics, an estimate; on the routed hierarchy of r08 the check stopped, because the netlist's idle window began at 513 ns and the RTL's at 514 ns, which it requires to match | `scripts/check_idle_power.py` |
| Static IR drop | 1% per partition, 2% at the top | quad 0.85%, port 0.82% (r07); top 2.64% on VDD and 4.47% on VSS (r08) | `signoff run` |
| Scan chains | within partitions, at most 800 flops | 8 chains of at most 405 (quad) and 467 (port); 4 of 270 at the top | stitch stage; `make check-scan-shift` shifts every chain of the routed hierarchy of r08 (r05 partitions) and passes |
| Functional SRAM paths | 50 ps setup slack in `func` | quad 73.4 ps in, 313.6 ps out; port 69.2 ps in, 180.2 ps out (r07, routed, extracted) | `scripts/macro_slack.tcl` |
| Modes | `func`, `bist`, `shift` | timed at SS, TT and FF in every `signoff run` | |
| Registers of different partitions (plan) | within 30 ps | 28.1 ps at SS, 32.2 ps at FF (r08 on r05 partitions) | `make check-clock-balance` |
| No control output unknown after reset | four-state simulation | passes in RTL, synthesized and routed netlists (r08 on r05 partitions) | `make check-reset-x` |

Mutants: 27 of 30 and 15 of 20 at `lsu_quad`, the bars met at `lsu_port`
(26 of 30, 17 of 20) and 27 of 30 at the top. Coverage: 99.6% of lines and
99.4% of branches at the top, 99.6% and 99.6% at `lsu_quad`, 97.9% and 98.0%
at `lsu_port`, with no exclusion. The Murphi models of the message protocol
and of the pair's pick pass (`make model`).

Open items:

- Top interface timing (review row I4): the top's input delays count from a
  register at the mean clock arrival, about 720 ps after the clock port,
  and 5% OCV on both clock paths with no common path credited costs some
  70 ps that the partitions' budgets do not hold. The L1, PE and
  configuration inputs miss setup by 24 to 95 ps at the top, and the PE
  inputs need some 1,700 hold buffers along the north edge. The partitions'
  flow now closes their PE and L1 inputs 80 ps early (r07). Built on those
  views (r09), the top's misses into the partitions fell to 5.3 ps at most
  at global route, and the ECO closed the top's own configuration paths.
  Flat timing of that routed hierarchy misses setup by 13.0 ps (a quad's
  replay slot, behind the tag FIFO) and hold by 69.6 ps at SS on the top's
  scan and PE inputs. That top has had no `signoff run`.
- Top routing (review row I5): 10,393 violations after four passes of
  detailed routing, all within 1 um of the partitions' east and west edges,
  where the side pins sit on every second M4 track.
- Top IR drop: 2.64% on VDD and 4.47% on VSS against 2%, over the port
  partition, fed from bumps on a 40 um grid at M9.
- Top crossings: the quads tie `tag_log_data[7:6]` low and their views give
  those outputs no arc. The top's configuration now lists them as a static
  crossing, which has not yet run.
- Top hold: `scan_in[42]` into the configuration decoder misses by 30.6 ps
  at SS, and flat timing reads up to 62.3 ps on the scan and configuration
  inputs.
- Top clocks: the top's own tree spreads its registers from 653 to 811 ps
  at SS, so its port registers lie up to 120 ps from the mean arrival (50
  ps asked), and `make check-clock-balance` finds the partitions' mean
  arrivals 32.2 ps apart at FF (30 ps asked; 28.1 ps at SS).
- Partitions (r07): the quad's credit path (-2.1 ps) and two link outputs
  (-10.2 ps); slew misses on one OR5x1 net in the quad (5 pins) and on the
  port buffers of `quad_req_data` inputs in the port partition (402 pins);
  the port partition's hold margin is 0.6 ps on a scan path.
- The top built on the r07 partitions (r09) is routed to GDS with 10,218
  router violations and has had flat timing only. The top's sign-off, the
  checks of the routed hierarchy and the table above read the r05
  partitions under the top of r08.
- Idle power on the routed netlists: `make check-idle-power` ran the
  workload on the routed hierarchy of r08 and then stopped, because the
  idle run's window began 1 ns earlier in the netlist than in RTL. The
  idle figure is still the estimate from synthesized netlists.
- Synthesis stalled several times when CI ran here under load: Yosys and
  its long-lived `yosys-abc` each waited on the other's pipe, a fragility
  of that protocol that is known upstream. Synthesis now names ABC through
  `flow/abc.sh`, so that Yosys starts ABC afresh for each run with a script
  file.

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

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

![Placed top level](runs/pictures/brunig_lsu_place.png)

The picture shows the placed top level of run r02 (473.5 x 144.7 um): the
four quads along the north edge, the port partition centred to the south, and
the top's own cells in the channels and the south-west corner. Pictures of the
placed partitions are in `runs/pictures/`.

## Status

The design is **not signed off**. Every level is synthesized at full size and
placed on its floorplan. Clock trees, routing, GDS and the full sign-off runs
are not done yet, and the RTL is not frozen. Figures below come from commit
8a93ca5 (bench in CI, flow run r02) unless a row says otherwise.

| Target (requirements) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput, four quads, spread streams | 4 requests and 4 returns a cycle | 4.00 and 4.00 (`bench_requests_per_cycle`, `bench_returns_per_cycle`) | bench `+test=workload`, RTL |
| One element alone, unit stride | 1 access a cycle | 1.00 (`bench_element_accesses_per_cycle`) | bench `+test=single`, RTL |
| Forward latency, PE input to bank port | at most 7 cycles | 6 (stores), 5 (loads) | bench `+test=single`, RTL |
| Return latency, bank response to PE output | at most 8 cycles | 8 (staged), 6 (bypassed) | bench `+test=single`, RTL |
| BIST of all 24 macros at 1 GHz | within 5,000 cycles, RTL and netlist | 659 cycles in RTL; netlist not simulated | bench `+test=bist` |
| Clock, setup at SS 0.63 V 100 C | 1.0 GHz, 5% OCV, 30 ps uncertainty | placed WNS: quad -31.5 ps, port -0.1 ps, top +18.4 ps (ideal clocks, before clock trees and routing); port after global route -4.9 ps | r02, r03 |
| Hold at SS and FF | 10 ps uncertainty | not measured (no clock tree yet) | |
| Utilization per partition | 54% | placed 46.3% (quad) and 46.1% (port), projected 53.5% and 53.6% after routing | r02 |
| Top channels | at most 10 um | 6.0 um between quads, 8.6 um above the port partition (widest in the layout) | r02, `scripts/check_floorplan.py` |
| SLVT share | at most 35% of cells | 0%: synthesis and placement load only the LVT and RVT libraries | r02 |
| Idle standard-cell power | at most 15% of full load | not measured | |
| Static IR drop | 1% per partition, 2% at the top (3% in all) | not measured | |
| Scan chains | within partitions, at most 800 flops | flops swapped to scan cells; chains not stitched yet | |
| Functional SRAM paths | 50 ps setup slack in `func` | not measured at sign-off | |
| Modes | `func`, `bist`, `shift` | constrained at every level | `signoff run --early` |

The bench passes its twelve runs at every level. Mutants: 27 of 30 and 15 of
20 caught at `lsu_quad`, the bar met at `lsu_port`, and 23 of 30 at the top,
which is below the bar of 26 and listed in `signoff/pending`. The Murphi
models of the message protocol and of the pair's pick pass (`make model`).

Open items:

- Clock trees, routing, GDS, hold, IR drop, idle power, scan stitching and the
  full `signoff run` of every level have not been done.
- Top-level mutants: 23 of 30 caught (26 needed).
- The locked limits give `cells` as twice the estimates of the requirements
  (`signoff/pending`, row `cells_limit`).
- The quad came to 25,230 cells against the estimate of 21,000, at the
  planned `BUFFER_DEPTH` of 64, which is the depth nearest to the estimate.
- The top's own cells are placed in the south-west corner. The plan puts the
  tag FIFO in the south-east corner, and no placement region holds it there
  yet.
- A `MODE` write to a logging indirect leader can log one iteration whose data
  is then discarded (review row W1); the interface tells software to reset the
  tag FIFO after such a change, and no test covers it.
- Review findings and their status are in `doc/design_review.rst`.

## Using the repository

The CI test command is `bash .ci/run`. It runs the locked-limit check, the
testbench at every level through the sign-off command, the reference-model
vectors, the `lsu_quad` flow through placement, the floorplan check and the
early constraint checks of every level, and ends with a line
`N passed, N failed`.

| Command | What it does |
| --- | --- |
| `make bench` | testbench (twelve runs) at every level through `signoff run --only lock,design,bench` |
| `make mutants` | mutant runs of the sign-off command |
| `make place-lsu_quad` (`lsu_port`, `brunig_lsu`) | synthesis to detailed placement of one level |
| `make abstract-lsu_quad` | LEF and Liberty of a placed partition for the top |
| `make check-floorplan` | floorplan and scan targets, with the check's own bad inputs |
| `make model` | Murphi models of the ordering and replay rules (outside CI) |
| `make vectors` | regenerates the bench's vectors from the Python reference model and compares |

Build results go to `build/`, which may be a link to a cache folder. Stages
rebuild when the content of their inputs changes.

Tools the project needs: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout, Python 3 and, for `make model`, `rumur` (Debian
package). The ASAP7 platform files are read from `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds behavioural models of the register files with the LEF's pins, used in simulation only |
| `tb/` | self-checking top-level testbench and its vectors |
| `model/` | Python reference model, vector generator and Murphi models |
| `constraints/` | SDC per level and mode |
| `flow/` | Yosys and OpenROAD scripts per stage, settings per level, `flow.mk` |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | plan, interface specification and design review |
| `runs/` | run table and run records |
| `scripts/` | the project's own checks |

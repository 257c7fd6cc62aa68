# Prespa-BTB

Prespa-BTB is the branch target buffer of a server core. It takes one fetch
address a cycle on its west edge and returns a prediction (hit, taken,
target, slot) five cycles later on its east edge. It is four-way
skewed-associative with 4,096 entries of two branch slots, each way a
hardened partition (`btb_way`, four SRAMs and a 14-entry pending-update
buffer) placed four times under the top (`btb_top`), which adds a
correlating direction table in four SRAMs, the global history with
checkpoint repair, the update queue, victim choice and AXI4-Lite control
registers. It is built on ASAP7 without SLVT cells for 800 MHz at SS,
0.63 V, 100 C.

![Routed top level](runs/btb_top_final.png)

**Status.** Both levels are routed to GDS, `signoff run` gives
`SIGNOFF PASS` on each (`btb_way` and `btb_top`, runs/signoff.csv), and the
project's own checks (flat timing, scan shift, four-state reset, Vt,
floorplan targets) pass on the same layouts. Each step of `make signoff`
was run on its own at commit `88ff0d9`; one end-to-end run of `make signoff`
from a clean checkout is still to be made before the design is declared
signed off. RTL freeze is declared at commit `1d4c6d7`: later RTL
changes need a reason from a report, a review or a failing test, recorded
with the change.

## Targets and results

The layout figures come from commit `88ff0d9` (RTL `1d4c6d7`), built with
`make gds-way gds-top` and judged by `signoff run` on each level
(runs/signoff.csv). The SRAM views are typical only, so the timing, power
and IR figures that involve them are estimates.

| target | limit | measured | from |
|---|---|---|---|
| setup at SS, func, 5% OCV, 40 ps uncertainty | no negative slack | `btb_way` +45.1 ps, `btb_top` +33.1 ps | sign-off `slack` |
| hold at FF, func and shift | no negative slack | `btb_way` +12.4 ps, `btb_top` +14.9 ps | sign-off `slack` |
| flat timing across the hierarchy, SS and FF, both modes | no negative slack | setup +32.2 ps (func, SS), hold +14.2 ps (func, FF), reset to ready +40.5 ps | `make flat-timing` |
| lookup latency | at most 6 cycles | 5 cycles | bench `+test=workload` |
| hold-off rate in the sustained workload | at most 3% | 0.0% | bench `+test=workload` |
| partition cells | about 19,000 | 19,174 synthesized, 24,807 placed | sign-off `size`, `placement` |
| top cells | about 14,000 | 11,405 synthesized, 17,065 placed; 88,054 over all levels | sign-off `size`, `placement`, `levels` |
| SLVT cells | none | none in either level's netlist, DEF or GDS | `make vt-final` |
| RVT share of standard cells | at least 30% | `btb_way` 98.9%, `btb_top` 98.6% | `make vt-final` |
| partition outline | rectangle, 54% starting utilization | 92.9 x 175.0 um, 54% | `make check-way` |
| top outline | about 2:1 | 420.3 x 205.2 um, 2.05:1 | `make check-top` |
| plain channels between partitions | at most 12 um | 4.32 um | `make check-top` |
| routing layers | M1-M6 partition, M1-M7 top, supplies to M9 | as set, no wire above | sign-off `routing` |
| static IR drop | 1% partition, 2% top | 0.26%, 1.13% with the partitions' power | sign-off `ir` |
| power in the workload | reported | 97.2 mW for the block, of which 19.85 mW in each partition (estimates) | sign-off `power` |
| DRC, LVS | clean | clean at both levels | sign-off `drc`, `lvs` |
| scan chains | 8 in the partition, 8 + 1 at the top | all flush in simulation | `make scan-sim` |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 28 and 30 of 30, 20 and 17 of 20 | sign-off `coverage`, `mutants` |

The buffer depth is the one nearest 19,000 partition cells among the depths
whose workload hold-off rate is at most 3% (`scripts/size_buffer.sh`):

| depth | cells | hold-off |
|---|---|---|
| 8 | 11,776 | 0.0% |
| 10 | 13,999 | 0.0% |
| 12 | 16,408 | 0.0% |
| 13 | 18,273 | 0.0% |
| 14 | 19,209 | 0.0% |

## What is open

- One end-to-end run of `make signoff` from a clean checkout.
- The reset pins reach the ready outputs only through the synchronizers'
  asynchronous clear, which sign-off's timer does not trace. Those paths
  are timed by the flat timing check alone (+40.5 ps at SS).
- The partition's global route leaves one gcell edge one track over the
  reserved capacity, with free tracks left; detailed routing is clean.
- Not yet built: the top's own abstract and timing views for hand-off.

## Using it

| command | what it does |
|---|---|
| `make place-way`, `make place-top` | synthesis, floorplan, grid, scan and placement of a level |
| `make gds-way`, `make gds-top` | clock tree, routing, fill, Vt recovery and GDS of a level |
| `make abstract-way` | the partition's abstract and its slow, typical and fast timing views |
| `make check-way`, `make check-top` | gate checks and the floorplan, pin and scan targets of a placed level |
| `make equiv-way` | equivalence of the placed partition netlist against its RTL |
| `make vt-report`, `make vt-final` | cells by threshold voltage, placed or final |
| `make flat-timing` | the top and its four partitions timed flat, both modes, SS and FF |
| `make scan-sim` | a pattern flushed through every scan chain of the routed netlists |
| `make xcheck` | the reset runs in four-state simulation |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command and the own checks |
| `make handoff` | GDS, netlists, parasitics, constraints, partition views and pin orders in build/handoff |
| `bash tests/run_bench.sh` | the twelve testbench runs of `design.json` |
| `make ci` | the test command that `.ci/run` calls |

The project needs the synthesis, place-and-route, simulation and
equivalence tools described in [tools/README.rst](tools/README.rst),
OpenROAD, OpenSTA, Yosys and KLayout, Verilator, Python 3, the ASAP7
platform of OpenROAD-flow-scripts and the `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from it counts as signed off.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its floorplan,
  clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and visible behaviour
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each
- [pins/](pins/): the pin orders of the west and east edges
- [runs/](runs/): the table of runs and a record of each run that decided something

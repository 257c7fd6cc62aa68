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

![Placed top level](runs/btb_top_place.png)

The design is **not signed off**. Both levels are placed at the real clock
(the trial netlist); clock trees, routing, GDS and the full sign-off run
are still to come.

## Targets and results

Figures come from commit `3d0f95a`, rebuilt with `make place-top`,
`make vt-report`, `scripts/size_buffer.sh` and the testbench runs named
below. Placement figures use ideal clocks and the typical-only SRAM views
with a 10% derate, so they are estimates.

| target | limit | measured | from |
|---|---|---|---|
| placed WNS at SS, scan, OCV 5%, uncertainty 40 ps | at least -62 ps (trial netlist) | `btb_way` +71.7 ps, `btb_top` +81.5 ps, TNS 0 at both | `make place-way`, `make place-top` |
| setup and hold at SS and FF after routing | no negative slack | not run | open |
| lookup latency | at most 6 cycles | 5 cycles | bench `+test=workload` |
| hold-off rate in the sustained workload | at most 3% | 0.0% | bench `+test=workload` |
| partition cells | about 19,000 | 19,209 synthesized, 21,655 placed | `scripts/size_buffer.sh`, `make place-way` |
| top cells | about 14,000 | 11,776 synthesized, 14,234 placed | `make place-top` |
| SLVT cells | none | none in either netlist or placed DEF | `make vt-report` |
| RVT share of standard cells | at least 30% | `btb_way` 95.1%, `btb_top` 89.3% (placed) | `make vt-report` |
| partition outline | rectangle, 54% starting utilization | 93.3 x 175.0 um, 54.0% | `make check-way` |
| top outline | about 2:1 | 422.1 x 205.2 um, 2.06:1 | `make check-top` |
| plain channels between partitions | at most 12 um | 4.32 um | `make check-top` |
| routing layers | M1-M6 partition, M1-M7 top, supplies to M9 | set in the flow; nothing routed yet | open |
| static IR drop | 1% partition, 2% top | not run | open |
| DRC, LVS, antennas | clean | not run | open |
| sign-off | SIGNOFF PASS at both levels | function checks only (see below) | open |

The buffer depth is the one nearest 19,000 partition cells among the depths
whose workload hold-off rate is at most 3%:

| depth | cells | hold-off |
|---|---|---|
| 8 | 11,776 | 0.0% |
| 10 | 13,999 | 0.0% |
| 12 | 16,408 | 0.0% |
| 13 | 18,273 | 0.0% |
| 14 | 19,209 | 0.0% |

## What is open

- Mutants: the top's draw catches 25 of 30 (85% needed) and passes the
  control draw. The survivors are listed in `signoff/pending`.
- Clock trees, hold repair, routing, GDS, the partition's routed views,
  power and IR drop, DRC and LVS, and the full `signoff run` of both levels.
- Coverage, gate-level simulation, scan shift simulation, the four-state
  reset check and flat timing across the hierarchy.

Every miss that sign-off reports stands in `signoff/pending` with its
figure.

## Using it

| command | what it does |
|---|---|
| `make place-way`, `make place-top` | synthesis, floorplan, grid, scan and placement of a level |
| `make abstract-way` | the partition's abstract and its slow, typical and fast timing views |
| `make check-way`, `make check-top` | gate checks and the floorplan and scan targets of a placed level |
| `make equiv-way` | equivalence of the placed partition netlist against its RTL |
| `make vt-report` | cells by threshold voltage at both levels |
| `bash tests/run_bench.sh` | the testbench runs of `design.json` |
| `make ci` | the test command that `.ci/run` calls |

The project needs the synthesis, place-and-route, simulation and
equivalence tools described in [tools/README.rst](tools/README.rst),
OpenROAD and KLayout for pictures and checks, Verilator, Python 3, the
ASAP7 platform of OpenROAD-flow-scripts and the `signoff` command, which is
the project's sign-off. Only `SIGNOFF PASS` from it counts as signed off.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its floorplan,
  clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and visible behaviour
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each
- [runs/](runs/): the table of runs and a record of each run that decided something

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

**Release 1.0** is commit `ab1ba1c`. From a clean checkout of that commit,
`make signoff` built both levels to GDS, `signoff run` gave `SIGNOFF PASS`
for `btb_way` and `btb_top`, and every own check passed on the same layouts
(run 14, `runs/009_signoff_from_clean_checkout.rst`). `signoff run --release`
then passed on each level (run 15, `runs/010_release.rst`). The design is
signed off at that commit. RTL freeze was declared at commit `1d4c6d7`, and
the RTL has not changed since.

Chip integration takes the block from `make handoff` (every view of both
levels, with a manifest) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Targets and results

All figures come from run 14, `make signoff` on a clean checkout of
`ab1ba1c`, unless another run is named. The SRAM views are typical only,
so the timing, power and IR figures that involve them are estimates.

| target | limit | measured | from |
|---|---|---|---|
| setup at SS, func, 5% OCV, 40 ps uncertainty | no negative slack | `btb_way` +43.1 ps, `btb_top` +26.3 ps | sign-off `slack` |
| hold at FF, func and shift | no negative slack | `btb_way` +13.2 ps, `btb_top` +13.2 ps | sign-off `slack` |
| flat timing across the hierarchy, SS and FF, both modes | no negative slack | setup +34.4 ps (func, SS), hold +13.2 ps (func, FF), reset to ready +43.1 ps | `make flat-timing` |
| lookup latency | at most 6 cycles | 5 cycles | bench `+test=workload` |
| hold-off rate in the sustained workload | at most 3% | 0.0% | bench `+test=workload` |
| partition cells | about 19,000 synthesized | 19,174 synthesized, 25,334 placed | sign-off `size`, `placement` |
| top cells | about 11,900 synthesized (first estimate 14,000, see the specification) | 11,902 synthesized, 18,251 placed; 88,551 synthesized over all levels | sign-off `size`, `placement`, `levels` |
| SLVT cells | none | none in either level's netlist, DEF or GDS | `make vt-final` |
| RVT share of standard cells | at least 30% | `btb_way` 98.2%, `btb_top` 98.8% | `make vt-final` |
| partition outline | 16,100 to 16,410 um2 (54% starting utilization) | 92.88 x 174.96 um, 16,250 um2 | sign-off `goals` |
| top outline | at most 86,300 um2, about 2:1 | 420.336 x 205.2 um, 86,253 um2, 2.05:1 | sign-off `goals`, `make check-top` |
| plain channels between partitions | at most 12 um | 4.32 um | `make check-top` |
| routing layers | M1-M6 partition, M1-M7 top, supplies to M9 | as set, no wire above | sign-off `routing` |
| global route | no edge over the reserved capacity | `btb_way` none, `btb_top` one edge (open) | flow log, runs 12 and 13 |
| static IR drop | 1% partition, 2% top | 0.41%, 1.14% with the partitions' power | sign-off `ir` |
| power in the workload | reported | 97.8 mW for the block, of which 19.9 mW in each partition (estimates) | sign-off `power` |
| DRC, LVS | clean | clean at both levels | sign-off `drc`, `lvs` |
| scan chains | 8 in the partition, 8 + 1 at the top | all flush in simulation | `make scan-sim` |
| coverage, mutants | 90%; 85% of the whole draw, 70% of the control draw | 100% lines and branches; 30 and 30 of 30, 20 and 17 of 20 | sign-off `coverage`, `mutants` |
| hand-off views | every view of both levels reads back | 12 of 12 | `make handoff-check` |

The buffer depth stays 14. Neither the workload nor its update-heavy form
is held off at any depth from 8 to 14, and update stalls in the
update-heavy form rise below 10 entries (specification, Update stalls;
`scripts/size_buffer.sh`).

## What is open

- Top global route: one gcell edge under the clock pin of `u_way2` stays
  one track over the reserve at both global routes, with detailed routing
  clean. The cause and the trials are in
  `runs/008_global_route_overflow.rst`; the partition has none. It
  stands in `signoff/pending` as a row of the project's own, which the
  sign-off command does not judge (a release run of the partition passed
  with it).
- The reset pins reach the ready outputs only through the synchronizers'
  asynchronous clear, which sign-off's timer does not trace, and the
  hand-off Liberty views hold no such arc. The flat timing check alone
  times those paths (+43.1 ps at SS).
- Three mutants of the top's control draw survive (17 of 20): two are
  equivalent by reasoning that sign-off's prover did not confirm, and one
  sits in bit 28 of a statistics counter, out of reach of a short run
  (doc/verification.rst). The clear of the recent-allocation table by an
  invalidation cannot be seen at the pins.
- The hand-off constraint files hold plain numbers for setup at SS and hold
  at FF only. `timing_comparison.txt` trusts `build/flat` to come from
  sign-off's extraction of the same layouts, which `make signoff` ensures
  by its order.
- Not derived: the offset between `clk` and `axi_clk` that the block
  tolerates at its pins, and the least assertion time of the resets
  (doc/integration.rst, Gaps).
- The kit has no LVS deck, so sign-off's LVS traces metal to the cells'
  pins, and the SRAMs have typical views only, so every timing, power and
  IR figure that involves them is an estimate.

## Using it

| command | what it does |
|---|---|
| `make place-way`, `make place-top` | synthesis, floorplan, grid, scan and placement of a level |
| `make gds-way`, `make gds-top` | clock tree, routing, fill, Vt recovery and GDS of a level |
| `make abstract-way` | the partition's abstract and its slow, typical and fast timing views for the top's flow |
| `make check-way`, `make check-top` | gate checks and the floorplan, pin and scan targets of a placed level |
| `make equiv-way` | equivalence of the placed partition netlist against its RTL |
| `make vt-report`, `make vt-final` | cells by threshold voltage, placed or final |
| `make flat-timing` | the top and its four partitions timed flat, both modes, SS and FF |
| `make scan-sim` | a pattern flushed through every scan chain of the routed netlists |
| `make xcheck` | the reset runs in four-state simulation |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command, the own checks and the hand-off (`SIGNOFF_FLAGS` passes flags such as `--record` to the sign-off runs) |
| `make handoff`, `make handoff-check` | every view of both levels in build/handoff with a manifest, and their read-back; the hand-off needs the routed layouts and the flat timing, which `make signoff` builds first |
| `bash scripts/size_buffer.sh` | the pending-update buffer's depth table |
| `python3 scripts/cell_breakdown.py DEF` | a layout's cells by the step that added them |
| `bash tests/run_bench.sh` | the twelve testbench runs of `design.json` |
| `make ci` | the test command that `.ci/run` calls |

CI (`.ci/run`, which calls `make ci`, `scripts/ci.sh`) runs the partition's
flow to placement with its gate checks, equivalence and early sign-off
checks, the four-state reset check, the partition's views, sign-off's
function checks (lock, design, bench, coverage and mutants) of both levels,
the top's flow to placement with its targets and early checks, the Vt
report, and the bad inputs of the own checks, the hand-off read-back
included. On clean clones with an empty `HOME` it passed 18 of 18 steps in
673 s at commit `b6ff9f3` and in 826 s at `e2f886c` (11.2 and 13.8 minutes,
against an aim of 20), one step after another, so the steps are not run side
by side. The routing, sign-off's layout checks, flat timing,
scan shift and the hand-off run in `make signoff`, not in CI.

The project needs the synthesis, place-and-route, simulation and
equivalence tools described in [tools/README.rst](tools/README.rst),
OpenROAD, OpenSTA, Yosys and KLayout, Verilator, Python 3, the ASAP7
platform of OpenROAD-flow-scripts and the `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from it counts as signed off.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its sizes,
  floorplan, clocking, budgets and the buffer's stall analysis
- [doc/interface.rst](doc/interface.rst): ports, registers and visible behaviour
- [doc/integration.rst](doc/integration.rst): how a chip places, supplies,
  clocks, resets, tests and constrains the block
- [doc/verification.rst](doc/verification.rst): the testbench runs and the
  mutants that survive
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each
- [pins/](pins/): the pin orders of the west and east edges
- [runs/](runs/): the table of runs, a record of each run that decided
  something, the layout pictures and excerpts of the sign-off reports

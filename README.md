# Prespa-BTB

Prespa-BTB is the branch target buffer of a server core. It takes one fetch
address a cycle on its west edge and returns a prediction (hit, taken,
target, slot) five cycles later on its east edge. It is four-way
skewed-associative with 4,096 entries of two branch slots. The block has two
levels. Each way is a hardened partition (`btb_way`, four SRAMs and a
14-entry pending-update buffer) placed four times under the top (`btb_top`),
which adds a correlating direction table in four SRAMs, the global history
with checkpoint repair, the update queue, victim choice and AXI4-Lite control
registers. The core runs on `clk` and the control registers on `axi_clk`, at
half its rate. The block is built on ASAP7 without SLVT cells at SS, 0.63 V,
100 C, in two speed grades: 800 MHz (releases 1.0 and 1.1) and 1 GHz
(release 2.0, and release 2.1 with its power recovered).

![Routed top level of release 2.1](runs/btb_top_lp_final.png)

## Targets and results of release 2.1

Release 2.1 is commit `24269e6`. Its figures come from run 38 (`make signoff
SIGNOFF_FLAGS=--release` on `2b6f5a8`) and run 40 (the same on `24269e6`),
which built the same final DEFs and netlists by hash and gave the same
sign-off results. The SRAM views are typical only, so timing, power and IR
are estimates.

| target | limit | measured | check | run |
|---|---|---|---|---|
| power in the workload, partition | at most 18.0 mW | 16.05 mW | sign-off `power`, `goals` | 38, 40 |
| power in the workload, block | at most 88.0 mW, each partition from its own report | 77.84 mW | sign-off `power`, `goals` | 38, 40 |
| setup at SS, release 2.0's constraints | no negative slack | `btb_way_lp` +42.1 ps, `btb_top_lp` +4.5 ps | sign-off `slack` | 38, 40 |
| hold at FF, func and shift | no negative slack | +13.7 ps, +16.6 ps | sign-off `slack` | 38, 40 |
| flat timing, SS and FF, both modes, both clock offsets | no negative slack | func SS setup +8.9 ps, func FF hold +8.0 ps, shift FF hold +12.5 ps, reset to ready +10.0 ps | `make lp-grade-flat-timing` | 38 |
| clock-offset window at the pins | release 2.0's, held at both ends | held, with `axi_clk` 39.5 ps late the crossings keep 12.4 ps of setup into `clk` and 25.0 ps of hold into `axi_clk`, with it 86.3 ps early 66.3 ps of hold into `clk` | `make lp-grade-flat-timing` | 38 |
| function | release 2.0's, cycle for cycle | release 1.1's twelve bench runs pass at both levels, each patched module is proved equal to release 2.0's, and no unknown from an idle SRAM read reaches a register or pin of release 2.0 in the workload | sign-off `bench`, `make lp-equiv`, `make idle-read-check` | 38 |
| outlines, top pins and pin order | release 2.0's | equal to release 2.0's routed top | sign-off `goals`, `frozen` | 38, 40 |
| partition cell area | 3,076 to 3,238 um2 synthesized, spares not counted | 3,197.5 um2, 54.25% | `make lp-grade-targets` | 38 |
| SLVT cells, RVT share | none, at least 30% at each level | none, RVT 97.4% (partition, 688 LVT of 26,065), 92.2% (top, 1,487 LVT of 19,148) | `make lp-grade-vt` | 38 |
| static IR drop | 1% partition, 2% top | 0.61%, 0.87% with the partitions' power | sign-off `ir` | 38, 40 |
| leakage (TT) | reported | 0.521 mW, 0.520 mW | sign-off `power` | 38, 40 |
| spare cells | clusters within about 30 um of every register, about 1% of the cell area | partition 35 clusters, 385 cells, 34.2 um2 (0.90% of the cells at placement, 0.83% of the final cells), every register within 18.5 um; top 22 clusters, 242 cells, 21.5 um2 (1.01%, 0.85%), within 21.0 um | `make lp-grade-spare-check` | 38 |
| hand-off views against flat timing | no more slack than flat in any path class, within 10 ps | met, 8.9 ps of setup at SS over the whole design with the views and flat, every class 0.0 to 7.5 ps below flat | `make lp-grade-handoff-bound` | 40 |
| global route | no edge over the reserved capacity | partition 6 edges over by 6 tracks, top 12 edges by 12 tracks, none short of real tracks (open) | flow log | 33, 34, 38 |
| synthesized, placed cells | reported | 19,460 and 26,065 (partition), 12,112 and 19,148 (top), 89,905 synthesized over all levels | sign-off `size`, `placement`, `levels` | 38, 40 |
| DRC, LVS | clean | clean at both levels | sign-off `drc`, `lvs` | 38, 40 |
| coverage, mutants | 90%, and 85% of the whole draw, 70% of the control draw | 100% lines and branches, bars met at both levels | sign-off `coverage`, `mutants` | 38, 40 |

Release 2.2 figures: pending.

The power by kind, the targets of the earlier releases and the history of
each release are in Release history (doc/releases.rst), one section for each
release.

## Releases

| release | commit | configurations | verdict | run |
|---|---|---|---|---|
| 1.0 | ab1ba1c | btb_way, btb_top | signed off | 14, 15 |
| 1.1 | 9a0a3cc | btb_way, btb_top, btb_top-eco | signed off | 19 |
| 2.0 | c71dd36 | btb_way_1ghz, btb_top_1ghz, with btb_way, btb_top, btb_top-eco rebuilt | signed off | 31 |
| 2.1 | 24269e6 | btb_way_lp, btb_top_lp, with btb_way_1ghz, btb_top_1ghz, and btb_way, btb_top, btb_top-eco in `make signoff-800` | signed off | 40, 41 (layouts of run 38) |
| 2.2 | pending | btb_top_mo | open | - |

Signed off means `SIGNOFF PASS` with the release bars on a clean checkout of
the commit, with every own check passed on the same layouts. The ECO's
configuration is btb_top-eco, in `signoff/btb_top_eco.toml`. Release 2.2, a
metal-only change of release 2.1's top, is not signed off yet.

## What is open

Each item is given in full in Release history, section What is open.

- `signoff/pending`, `flow:btb_top:global_route`: releases 1.0 and 1.1 leave one gcell edge of the top one track over the reserve.
- `signoff/pending`, `flow:btb_way_1ghz:global_route`: release 2.0's partition leaves one edge one track over the reserve.
- `signoff/pending`, `flow:btb_top_1ghz:global_route`: release 2.0's top leaves 22 edges, 23 tracks, over the reserve after three trials.
- `signoff/pending`, `flow:btb_way_lp:global_route`: release 2.1's partition leaves 6 edges over the reserve by one track each.
- `signoff/pending`, `flow:btb_top_lp:global_route`: release 2.1's top leaves 12 edges over the reserve, none short of real tracks.
- The reset pins reach the ready outputs only through the synchronizers' clear, which flat timing alone times.
- Mutants 91, 99 and 108 of the top's control draw survive sign-off in releases 1.0 to 2.0 (17 of 20), with 99 proved equivalent and 91 undecided.
- The hand-off's timing comparison trusts the flat timing folder to come from sign-off's extraction of the same layouts.
- The least reset assertion rests on flat timing and the Liberty tables, and no bench pulse is shorter than a cycle.
- The ECO's own check is a random simulation, and sign-off's `equiv` is the proof.
- `+test=disable` checks `DROPPED` within 8 cycles, hold-off from 16 cycles, and leaves two cases unexercised.
- Ten flow scripts of the 1 GHz grade differ from release 1.1's only in names, so a change to those steps goes into both.
- The flow steps and early checks of the frozen layouts of releases 1.0, 1.1 and 2.0 run in `make signoff` and `make signoff-800`, not in CI.
- Release 2.0's hand-off views read up to 6.6 ps more hold slack than flat timing from the ways into the top.
- The router's own column of the hand-off comparison reads less setup slack on the outputs, and is shown, not bounded.
- Release 2.1's flat hold at FF is 8.0 ps from `upd_pc[39]`, against 16.6 ps in the top's own sign-off.
- Run 35 was cut off when its machine was shut down, and its logs are lost.
- Release 2.1's top keeps 4.5 ps of setup at SS, against 15.2 ps in release 2.0, after a longer partition insertion delay.
- Release 2.1's proofs against release 2.0 use a bridge model, prove `btb_top` only through `btb_dir_table` and leave scan mode out.
- Release 2.1's top control draw keeps survivor 98, and the partition's 18 of 20 in runs 33 and 34 is not explained.
- The spare cells' tie cells drive several pins, which the repair steps warn about and the spares' dont-touch keeps.
- No item of the locked bench needed listing for the grade, so there is no `tb/pending`.
- The kit has no LVS deck, so sign-off's LVS traces metal to the cells' pins, and the SRAM views are typical only.

## Using it

| command | what it does |
|---|---|
| `make signoff` | every release from a clean checkout to GDS, sign-off of the grade's four configurations, the rebuild comparison of releases 1.0, 1.1 and 2.0, and release 2.1's own checks and hand-off |
| `make signoff-800` | releases 1.0 and 1.1 to GDS, sign-off of btb_way, btb_top and btb_top-eco, their own checks and hand-offs |
| `make signoff SIGNOFF_FLAGS=--release` | the release run, with the release bars (`SIGNOFF_FLAGS` passes any flag to the sign-off runs, `--record` for one) |
| `make handoff`, `make handoff-check` | every view of both levels in build/handoff with a manifest, and their read-back, after `make signoff` |
| `make grade-handoff`, `make lp-grade-handoff` | the hand-offs of releases 2.0 and 2.1 |
| `make lp-grade-handoff-bound` | release 2.1's hand-off views against flat timing |
| `make lp-TARGET` | any target of the 1 GHz grade for release 2.1, in its own build folders |
| `make ci` | the test command, which `.ci/run` calls |
| `bash tests/run_bench.sh` | the twelve testbench runs of `design.json` |

Every other target is listed in Release history, section Make targets.

CI runs release 2.1's partition flow to global placement, the function
checks of sign-off at both levels of every release but 2.0, and the bad
inputs of the own checks. On a clean clone of `24269e6` it passed 29 of 29
steps in 938 s. Routing, layout checks, flat timing and the hand-offs run in
`make signoff` alone (Release history, section Continuous integration).

`make signoff` took 4,397 s (1 hour 13 minutes) on a clean checkout of
`e3150f7` with nothing beside it (run 42), and 6,913 s on `24269e6` with
`make signoff-800` beside it, which took 7,802 s there (2 hours 10 minutes,
run 41).

The project needs the `signoff` command, which is the project's sign-off.
Only `SIGNOFF PASS` from it counts as signed off. It also needs the
synthesis, place-and-route, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), OpenROAD, OpenSTA, Yosys, KLayout,
Verilator, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts.

The figures in this file belong to commit `24269e6` (runs 40 and 41), whose
release 2.1 layouts equal by hash those of run 38 on `2b6f5a8`. The commits
after it add records, documents and, in `e3150f7`, the hand-off
bound's bad case as a step of `make signoff`, which run 42 passed with the
same layouts by hash.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its sizes,
  floorplan, clocking, budgets and the buffer's stall analysis
- [doc/interface.rst](doc/interface.rst): ports, registers and visible behaviour
- [doc/integration.rst](doc/integration.rst): how a chip places, supplies,
  clocks, resets, tests and constrains the block
- [doc/verification.rst](doc/verification.rst): the testbench runs and the
  mutants that survive
- [doc/releases.rst](doc/releases.rst): each release's history, targets and
  results, power breakdowns, what is open, the make targets and CI
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each
- [pins/](pins/): the pin orders of the west and east edges
- [runs/](runs/): the table of runs, a record of each run that decided
  something, the layout pictures and excerpts of the sign-off reports

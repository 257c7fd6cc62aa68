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
(release 2.0, release 2.1 with its power recovered, release 2.2, a
metal-only change of release 2.1's top that adds `CTRL.recent_dis`,
release 2.3, a new layout of the top that mends three faults of release
2.2, and release 2.4, a new layout of the top that holds a register write
taken at the first `axi_clk` edge of a core reset).

![Routed top level of release 2.4](runs/btb_top_r24_final.png)

## Targets and results of release 2.4

Release 2.4 is release 2.3's top with one function fault mended
(`r24/rtl.patch`): a register write is done only while the core is out of
reset and past its sweep, so a `CTRL` or `CMD` write taken at the first
`axi_clk` edge of a core reset now waits and takes effect after the sweep.
The top is laid out afresh by the grade's flow with release 2.3's reset pin
hold ECO and a new input hold ECO, on release 2.1's partition, byte for
byte. Its figures come from the sign-off runs 65 (partition) and 70 (top)
and the own checks of run 71, on the layout of `596b839`, which the later
commits do not change. `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of `b899bf9`
(run 72) gave `SIGNOFF PASS` with the release bars for all five
configurations (`btb_top_r24` 31 passed, its record 23 of 23), rebuilt
releases 1.0 to 2.1 equal to their records and rebuilt release 2.4's top
with the same final DEF, and passed every own check that it reached. It
was stopped before its flat timing and hand-off steps (What is open). The SRAM views are typical only, so timing, power and IR are estimates.

| target | limit | measured | check | run |
|---|---|---|---|---|
| function | the mend; release 2.3 otherwise | twelve bench runs pass, with a test of the mend that fails on release 2.3 | sign-off `bench`, `gatesim`, `equiv`, `rtl` | 70 |
| coverage, mutants | 90%; 85% of the whole draw, 70% of the control draw | 100% of 810 lines and 313 branches; 100% (30 of 30) and 85% (17 of 20) | sign-off `coverage`, `mutants` | 70 |
| drop-in for release 2.3 | ports, pins, pin order and outline of release 2.1's top | held | sign-off `frozen`, `goals` | 70 |
| setup at SS, hold at FF | no negative slack | +13.3 ps, +15.2 ps | sign-off `slack` | 70 |
| `scan_en` in shift | setup at SS with the 4 ns budget | top +2,795.6 ps; partition +3,783.1 ps | sign-off `slack` | 65, 70 |
| flat timing, SS and FF, both modes, both clock offsets | no negative slack (missed) | func SS setup +10.7 ps (`rst_n` to `upd_ready`), func FF hold +1.3 ps (`scan_in[7]`), func SS hold +22.0 ps, shift SS setup +1,542.2 ps; misses in shift at FF, removal from `rst_n` at the core reset synchronizer -11.1 ps (What is open); the clock-offset window held, with setup into `clk` 22.3 ps and hold into `axi_clk` 18.3 ps at `axi_clk` 39.5 ps late, and hold into `clk` 84.1 ps at 86.3 ps early | `make r24-grade-flat-timing` | 71 |
| power in the workload, block | at most 88.0 mW | 78.11 mW | sign-off `power`, `goals` | 70 |
| static IR drop, top | at most 2% | 0.89% | sign-off `ir` | 70 |
| SLVT cells, RVT share | none, at least 30% | none, RVT 92.4% (1,550 LVT of 20,359) | `make r24-grade-vt` | 71 |
| scan | every register on a chain, chains flushed | 9 chains pass, each flushed; the `axi_clk` chain 91 flops, the others 316 or 317 | `make r24-grade-targets`, `make r24-grade-scan-sim` | 71 |
| hand-off | views read back; no view class above flat timing, none over 10 ps below | 20 of 20 views read back; every class within the bound (hold over the whole design: views 1.3 ps, flat 1.3 ps) | `make r24-grade-handoff`, `-handoff-check`, `-handoff-bound` | 71 |
| DRC, LVS | clean | clean | sign-off `drc`, `lvs` | 70 |
| cells | reported | 20,359 placed at the top, 11,876 synthesized | sign-off `size`, `placement` | 70 |

The mend, the input hold ECO and the runs are in
`runs/019_release_2_4.rst`, and the targets and history of every release in
Release history (doc/releases.rst).

## Releases

| release | commit | configurations | verdict | run |
|---|---|---|---|---|
| 1.0 | ab1ba1c | btb_way, btb_top | signed off | 14, 15 |
| 1.1 | 9a0a3cc | btb_way, btb_top, btb_top-eco | signed off | 19 |
| 2.0 | c71dd36 | btb_way_1ghz, btb_top_1ghz, with btb_way, btb_top, btb_top-eco rebuilt | signed off | 31 |
| 2.1 | 24269e6 | btb_way_lp, btb_top_lp, with btb_way_1ghz, btb_top_1ghz, and btb_way, btb_top, btb_top-eco in `make signoff-800` | signed off | 40, 41 (layouts of run 38) |
| 2.2 | f537571 | btb_top_mo on release 2.1's btb_way_lp, with the five configurations of the 1 GHz grade and the three of `make signoff-800` | signed off | 48, 49 |
| 2.3 | 9511a43 | btb_top_r23 on release 2.1's btb_way_lp | `SIGNOFF PASS` of both levels and own checks, no release run; replaced by 2.4 | 56, 59, 61 |
| 2.4 | 596b839 | btb_top_r24 on release 2.1's btb_way_lp, with the configurations of releases 2.0 and 2.1 | `SIGNOFF PASS` with the release bars (run 72); own checks with one miss (flat timing, shift, FF, run 71); release run stopped before flat timing | 65, 70, 71, 72 |

Signed off means `SIGNOFF PASS` with the release bars on a clean checkout of
the commit, with every own check passed on the same layouts. The ECO's
configuration is btb_top-eco, in `signoff/btb_top_eco.toml`, release 2.2's
is btb_top_mo, in `signoff/btb_top_mo.toml`, release 2.3's btb_top_r23, in
`signoff/btb_top_r23.toml`, and release 2.4's btb_top_r24, in
`signoff/btb_top_r24.toml`. Release 2.2's metal-only change (`eco/mo/`,
`flow/btb_top_mo/`, `make mo-layout` and its checks) stays in the tree but
leaves `make signoff` and CI. It runs at `f537571`, and at this tree it
still rebuilds release 2.2's top equal to run 48's. Release 2.3's top
(`make r23-TARGET`, `signoff/btb_top_r23.toml`) also leaves both. Its
layout is that of `9511a43`, where its figures were taken, and it still
builds at this tree. Release 2.4 applies release 2.3's patches and adds
its own.

## What is open

Each item is given in full in Release history, section What is open.

- Run 72 (`make signoff SIGNOFF_FLAGS=--release` on `b899bf9`) was stopped
  after its sign-off runs and layout checks, so that the work could land
  within the session. Flat timing, the hand-offs and their bad cases of
  releases 2.1 and 2.4 did not run in it. Release 2.4's ran one by one on the
  same layout (run 71, the same final DEF), and release 2.1's layouts
  rebuilt equal to the release run 40 in which they passed.
- `make signoff-800 SIGNOFF_FLAGS=--release` has not been run since release
  2.2, so releases 1.0 and 1.1 were not signed off whole on the new shift
  constraints. Their `constrained` and `exceptions` checks passed and
  renewed their records (run 55).
- Flat timing fails in the shift mode at FF: removal from `rst_n` at the
  core reset synchronizer misses by 11.1 ps (`u_core_reset.stage1_n`) and
  11.0 ps (`stage2_n`) at both clock offsets, where sign-off reads +19.5 ps
  (run 71, `signoff/pending`). Flat timing counts the pin's budget from a
  spare flop in `u_way3`, 66 ps ahead of the synchronizer's clock at FF, and
  the pin's bound to `upd_ready` at SS, +10.7 ps in flat timing, leaves no
  room for a hold buffer, whose delay is about 30 ps at SS and 11 ps at FF.
- The hand-off bound's whole-design hold class still takes flat timing's
  ends inside the ways (release 2.3's miss). On release 2.4 the worst hold
  lies in the top, so the bound passes (run 71). Flat timing's bad case
  (`make r24-grade-flat-timing-bad`) fails, because it first requires the
  table to pass on the run's own summaries, which the shift miss above
  fails.
- Flat timing's hold at FF is +1.3 ps, on `scan_in[7]` to
  `u_predict.pred_target[0]` in the functional mode, and the input ends
  that the input hold ECO held back for setup keep 2.6 to 10.4 ps there
  (`upd_valid` to `u_update_queue.count[1]` the least). Flat
  timing counts the port budgets from a register in a way, about 35 to
  40 ps earlier at FF than the top's own reference (run 71).
- The reset pin hold ECO leaves 19.5 ps of removal slack at the core reset
  synchronizer at FF in sign-off (shift mode), and flat timing's setup from
  `rst_n` to `upd_ready` is +10.7 ps.
- `signoff/pending`, global route: releases 1.0 and 1.1 leave one gcell
  edge of the top one track over the reserve, release 2.0 one edge
  (partition) and 22 (top), release 2.1 6 and 12, and release 2.4's top 318
  edges, 325 tracks, after the second global route (55 after the first),
  every one with free tracks and detailed routing clean. Release 2.3's top
  left 27.
- Release 2.4 has no proof against release 2.3, nor release 2.3 against
  release 2.2, whose behaviour each changes. Release 2.2's top is proved
  equal to release 2.1's module by module (`btb_csr`, `btb_update_queue`)
  with bit 3 clear, not as a whole.
- The locked bench expects the write readies two edges after an AXI reset
  and writes taken during a core reset, which release 2.3 changes; its bench
  patch moves those checks, and release 2.4's bench patch teaches the model
  that a write taken in a core reset is done after the sweep. Nothing of the
  patched bench fails, so no `tb/pending` row stands. The bench patches'
  own weaknesses are listed in the verification notes.
- Mutants 91, 98 and 107 of the top's control draw survived up to release
  2.2 (17 of 20); the draws of releases 2.3 and 2.4 catch 17 of 20 too,
  with one set aside.
- The reset pins reach the ready outputs only through the synchronizers'
  clear, which flat timing alone times, and the least reset pulse rests on
  flat timing and the Liberty tables.
- Release 2.1's proofs against release 2.0 use a bridge model, prove
  `btb_top` only through `btb_dir_table`, and leave scan mode out.
- Eight flow scripts are shared by releases 1.x and the 1 GHz grade; the
  others differ in settings as well as names, so a change to those steps
  goes into both.
- The flow steps of the frozen layouts of releases 1.0 to 2.1 run in `make
  signoff` and `make signoff-800`, not in CI.
- Runs 35, 43 and 44 were cut off when their machines were shut down, and
  their logs are lost.
- The kit has no LVS deck, so sign-off's LVS traces metal to the cells'
  pins, and the SRAM views are typical only.

## Using it

| command | what it does |
|---|---|
| `make signoff` | every release but 2.2 and 2.3 from a clean checkout to GDS, sign-off of the 1 GHz grade's five configurations (releases 2.0, 2.1 and 2.4), the rebuild comparison of releases 1.0 to 2.1, and the own checks and hand-offs of releases 2.1 and 2.4 |
| `make signoff-800` | releases 1.0 and 1.1 to GDS, sign-off of btb_way, btb_top and btb_top-eco, their own checks and hand-offs |
| `make signoff SIGNOFF_FLAGS=--release` | the release run, with the release bars (`SIGNOFF_FLAGS` passes any flag to the sign-off runs, `--record` for one) |
| `make r24-TARGET` | any target of the 1 GHz grade for release 2.4 (`make r24-gds-top1g`, `make r24-grade-flat-timing`, for example), on release 2.1's partition |
| `make r23-TARGET` | the same for release 2.3, outside `make signoff` |
| `make lp-TARGET` | any target of the 1 GHz grade for release 2.1, in its own build folders |
| `make mo-layout`, `make mo-grade-TARGET` | release 2.2's metal-only change and its checks, outside `make signoff` |
| `make handoff`, `make grade-handoff`, `make lp-grade-handoff`, `make r24-grade-handoff` | the hand-offs of releases 1.x, 2.0, 2.1 and 2.4, after `make signoff` |
| `make ci` | the test command, which `.ci/run` calls |
| `bash tests/run_bench.sh` | the twelve testbench runs of `design.json` |

Every other target is listed in Release history, section Make targets.

CI runs release 2.1's partition flow to global placement, the function
checks of sign-off at both levels of every release but 2.0 and of release
2.4's top, release 2.4's four-state check, and the bad inputs of the own
checks. On a clean clone of `b899bf9` with an empty `HOME` it passed 34 of
34 steps in 2,331 s beside the release run of release 2.4 (run 73), and
on a clean clone of `6f05e2a` 34 of 34 in 1,846 s alone (run 74). Routing, layout checks, flat timing and the hand-offs run
in `make signoff` alone (Release history, section Continuous integration).

`make signoff` took 8,218 s (2 hours 17 minutes) on a clean checkout of
`f537571`, with release 2.2's steps in place of release 2.4's, beside `make
signoff-800`, which took 6,665 s there (runs 48 and 49).

The project needs the `signoff` command, which is the project's sign-off.
Only `SIGNOFF PASS` from it counts as signed off. It also needs the
synthesis, place-and-route, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), OpenROAD, OpenSTA, Yosys, KLayout,
Verilator, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts.

The figures in this file belong to the layout of commit `596b839` (runs 65,
70 and 71) and the release run on `b899bf9` (run 72). The commits after
`596b839` add sign-off's records, excerpts and documents, and change no
layout.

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

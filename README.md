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
metal-only change of release 2.1's top that adds `CTRL.recent_dis`, and
release 2.3, a new layout of the top that mends three faults of release
2.2).

![Routed top level of release 2.3](runs/btb_top_r23_final.png)

## Targets and results of release 2.3

Release 2.3 is release 2.2's top with three function faults mended
(`r23/rtl.patch`), laid out afresh by the grade's flow with a scripted reset
pin hold ECO, on release 2.1's partition, byte for byte. The shift
constraints of both levels now time `scan_en`, and flat timing derates the
partitions' SRAMs by 10%. Its figures come from the sign-off runs 56
(partition) and 59 (top) and the own checks of run 61, on the layout of
`9511a43`, which the later commits do not change. `make signoff
SIGNOFF_FLAGS=--release` has not been run on release 2.3 (What is open).
The SRAM views are typical only, so timing, power and IR are estimates.

| target | limit | measured | check | run |
|---|---|---|---|---|
| function | the three mends; release 2.2 otherwise | twelve bench runs pass, with a test of each mend that fails on release 2.2 | sign-off `bench`, `gatesim`, `equiv`, `rtl` | 59 |
| coverage, mutants | 90%; 85% of the whole draw, 70% of the control draw | 100% of 810 lines and 313 branches; 100% (30 of 30) and 85% (17 of 20) | sign-off `coverage`, `mutants` | 59 |
| drop-in for release 2.2 | ports, pins, pin order and outline of release 2.1's top | held | sign-off `frozen`, `goals` | 59 |
| setup at SS, hold at FF | no negative slack | +8.8 ps, +17.5 ps | sign-off `slack` | 59 |
| `scan_en` in shift | setup at SS, hold at FF with the 4 ns budget | top +2,549.5 ps, +34.5 ps; partition +3,783.1 ps, +26.1 ps | sign-off `slack` | 56, 59 |
| flat timing, SS and FF, both modes, both clock offsets | no negative slack | func SS setup +5.4 ps (`rst_n` to `upd_ready`), func FF hold +13.7 ps, shift SS setup +1,538.6 ps, shift FF hold +13.7 ps; the clock-offset window held, with setup into `clk` 27.2 ps and hold into `axi_clk` 18.4 ps at `axi_clk` 39.5 ps late, and hold into `clk` 58.4 ps at 86.3 ps early | `make r23-grade-flat-timing` | 61 |
| power in the workload, block | at most 88.0 mW | 77.98 mW | sign-off `power`, `goals` | 59 |
| static IR drop, top | at most 2% | 0.93% | sign-off `ir` | 59 |
| SLVT cells, RVT share | none, at least 30% | none, RVT 93.9% (1,190 LVT of 19,653) | `make r23-grade-vt` | 61 |
| scan | every register on a chain, chains flushed | 9 chains pass, each flushed; the `axi_clk` chain 91 flops (90 in release 2.2), the others 316 or 317 | `make r23-grade-targets`, `make r23-grade-scan-sim` | 61 |
| hand-off | views read back; no view class above flat timing, none over 10 ps below | 20 of 20 views read back; the bound fails on hold over the whole design (views 17.5 ps, flat 13.7 ps inside a way), every other class within it (What is open) | `make r23-grade-handoff`, `-handoff-check`, `-handoff-bound` | 61 |
| DRC, LVS | clean | clean | sign-off `drc`, `lvs` | 59 |
| cells | reported | 19,653 placed at the top, 12,140 synthesized | sign-off `size`, `placement` | 59 |

The mends, the ECO and the runs are in `runs/018_release_2_3.rst`, and the
targets and history of every release in Release history
(doc/releases.rst).

## Releases

| release | commit | configurations | verdict | run |
|---|---|---|---|---|
| 1.0 | ab1ba1c | btb_way, btb_top | signed off | 14, 15 |
| 1.1 | 9a0a3cc | btb_way, btb_top, btb_top-eco | signed off | 19 |
| 2.0 | c71dd36 | btb_way_1ghz, btb_top_1ghz, with btb_way, btb_top, btb_top-eco rebuilt | signed off | 31 |
| 2.1 | 24269e6 | btb_way_lp, btb_top_lp, with btb_way_1ghz, btb_top_1ghz, and btb_way, btb_top, btb_top-eco in `make signoff-800` | signed off | 40, 41 (layouts of run 38) |
| 2.2 | f537571 | btb_top_mo on release 2.1's btb_way_lp, with the five configurations of the 1 GHz grade and the three of `make signoff-800` | signed off | 48, 49 |
| 2.3 | 9511a43 | btb_top_r23 on release 2.1's btb_way_lp | `SIGNOFF PASS` of both levels and own checks; release run open | 56, 59, 61 |

Signed off means `SIGNOFF PASS` with the release bars on a clean checkout of
the commit, with every own check passed on the same layouts. The ECO's
configuration is btb_top-eco, in `signoff/btb_top_eco.toml`, release 2.2's
is btb_top_mo, in `signoff/btb_top_mo.toml`, and release 2.3's btb_top_r23,
in `signoff/btb_top_r23.toml`. Release 2.2's metal-only change
(`eco/mo/`, `flow/btb_top_mo/`, `make mo-layout` and its checks) stays in the
tree but leaves `make signoff` and CI. It runs at `f537571`, and at this
tree it still rebuilds release 2.2's top equal to run 48's.

## What is open

Each item is given in full in Release history, section What is open.

- `make signoff SIGNOFF_FLAGS=--release` and `make signoff-800
  SIGNOFF_FLAGS=--release` have not been run on release 2.3's tree. Its
  layouts were signed off by single sign-off runs and its own checks run one
  by one (runs 56, 59 and 61), and releases 1.0 to 2.2 were rebuilt equal to
  their records by hand (runs 55 and 60).
- The hand-off bound fails on hold over the whole design: flat timing's
  worst hold, 13.7 ps, ends inside a way (`u_way3`, a scan path of the
  pending buffer, the partition's own figure), which the top's views cannot
  time, so the views read 3.7 ps more there. Every class that the views
  time is within the bound (`build/handoff_r23/timing_comparison.txt`, run
  61). The comparison's whole-design class does not yet leave out the ends
  inside the ways. The bad cases of the hand-off's read-back and bound were
  not run on release 2.3.
- The register port closes its write channels at the first `axi_clk` edge
  after `rst_n` falls, not at once. A write whose handshake falls on that
  edge is still taken and its `way_disable` value cleared, since a path from
  the core reset's clear to the write readies could not meet the port
  budget (interface note, Way disable).
- The configurations of releases 1.0 to 2.1 were not signed off whole on
  the new shift constraints. Their `constrained` and `exceptions` checks
  passed on them and renewed their records (run 55); release 2.1's
  partition passed whole (run 56).
- Release 2.3's reset pin hold ECO leaves 23.2 ps of removal slack at the
  core reset synchronizer at FF, 3.9 ps of setup from `rst_n` to `upd_ready`
  in the flow's figures.
- `signoff/pending`, global route: releases 1.0 and 1.1 leave one gcell edge of the top one track over the reserve, release 2.0 one edge (partition) and 22 (top), release 2.1 6 and 12, none short of real tracks; release 2.3's top leaves 27 edges, one track each, after the second global route (90 after the first, 3 of them short of tracks), none short of real tracks and detailed routing clean, listed here and not in the file.
- Release 2.2's top is proved equal to release 2.1's module by module (`btb_csr`, `btb_update_queue`) with bit 3 clear, not as a whole. Release 2.3 has no proof against release 2.2, whose faults it mends.
- The locked bench expects the write readies two edges after an AXI reset and writes taken during a core reset, which release 2.3 changes; its bench patch moves those checks. Nothing of the patched bench fails, so no `tb/pending` row stands. The bench patch's own weaknesses are listed in the verification notes.
- Mutants 91, 98 and 107 of the top's control draw survived up to release 2.2 (17 of 20); release 2.3's draw catches 17 of 20 too, with one set aside.
- The flat hold at FF comes from a port path whose budget flat timing counts from a register in a way, below the top's own sign-off figure.
- The reset pins reach the ready outputs only through the synchronizers' clear, which flat timing alone times, and the least reset pulse rests on flat timing and the Liberty tables.
- Release 2.1's proofs against release 2.0 use a bridge model, prove `btb_top` only through `btb_dir_table`, and leave scan mode out.
- Eight flow scripts are shared by releases 1.x and the 1 GHz grade; the others differ in settings as well as names, so a change to those steps goes into both.
- The flow steps of the frozen layouts of releases 1.0 to 2.1 run in `make signoff` and `make signoff-800`, not in CI.
- Runs 35, 43 and 44 were cut off when their machines were shut down, and their logs are lost.
- The kit has no LVS deck, so sign-off's LVS traces metal to the cells' pins, and the SRAM views are typical only.

## Using it

| command | what it does |
|---|---|
| `make signoff` | every release but 2.2 from a clean checkout to GDS, sign-off of the 1 GHz grade's five configurations (releases 2.0, 2.1 and 2.3), the rebuild comparison of releases 1.0 to 2.1, and the own checks and hand-offs of releases 2.1 and 2.3 |
| `make signoff-800` | releases 1.0 and 1.1 to GDS, sign-off of btb_way, btb_top and btb_top-eco, their own checks and hand-offs |
| `make signoff SIGNOFF_FLAGS=--release` | the release run, with the release bars (`SIGNOFF_FLAGS` passes any flag to the sign-off runs, `--record` for one) |
| `make r23-TARGET` | any target of the 1 GHz grade for release 2.3 (`make r23-gds-top1g`, `make r23-grade-flat-timing`, for example), on release 2.1's partition |
| `make lp-TARGET` | any target of the 1 GHz grade for release 2.1, in its own build folders |
| `make mo-layout`, `make mo-grade-TARGET` | release 2.2's metal-only change and its checks, outside `make signoff` |
| `make handoff`, `make grade-handoff`, `make lp-grade-handoff`, `make r23-grade-handoff` | the hand-offs of releases 1.x, 2.0, 2.1 and 2.3, after `make signoff` |
| `make ci` | the test command, which `.ci/run` calls |
| `bash tests/run_bench.sh` | the twelve testbench runs of `design.json` |

Every other target is listed in Release history, section Make targets.

CI runs release 2.1's partition flow to global placement, the function
checks of sign-off at both levels of every release but 2.0 and of release
2.3's top, release 2.3's four-state check, and the bad inputs of the own
checks. On a clean clone of `fffed2f` with an empty `HOME` it passed 34 of 34
steps in about 2,280 s beside the sign-off and own-check runs of release
2.3 (run 62). Routing, layout checks, flat timing and the hand-offs run
in `make signoff` alone (Release history, section Continuous integration).

`make signoff` took 8,218 s (2 hours 17 minutes) on a clean checkout of
`f537571`, with release 2.2's steps in place of release 2.3's, beside `make
signoff-800`, which took 6,665 s there (runs 48 and 49).

The project needs the `signoff` command, which is the project's sign-off.
Only `SIGNOFF PASS` from it counts as signed off. It also needs the
synthesis, place-and-route, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), OpenROAD, OpenSTA, Yosys, KLayout,
Verilator, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts.

The figures in this file belong to the layout of commit `9511a43` (runs 56
to 61). The commits after it add records, documents, the floorplan check's
target for release 2.3's top and sign-off's records, and change no layout.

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

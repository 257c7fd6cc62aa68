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
(release 2.0, release 2.1 with its power recovered, and release 2.2, a
metal-only change of release 2.1's top that adds `CTRL.recent_dis`).

![Routed top level of release 2.2](runs/btb_top_mo_final.png)

## Targets and results of release 2.2

Release 2.2 is commit `f537571`, signed off there. Its figures come from
run 48 (`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of that
commit, 70 of 70 steps, `SIGNOFF PASS` for all five configurations of the
1 GHz grade). The partition is release 2.1's, byte for byte, with its views
and sign-off report (run 40). The SRAM views are typical only, so timing, power and IR
are estimates.

| target | limit | measured | check | run |
|---|---|---|---|---|
| layout against release 2.1's routed top | ports, pins, pin order, outline, base layers, M6 to M9 and V5 to V8 unchanged; no cell added, removed, resized or moved | 13 of 13 held, 0 cells changed | sign-off `frozen` | 48 |
| nets routed again | at most 42, the change's own nets | 42 (20 new, 12 joined, 10 only cut) | sign-off `frozen`, `goals` | 48 |
| masks changed | listed | 9 of 48 GDS layers: M1 to M5, V1 to V4 | `make mo-grade-handoff` | 48 |
| spares used | 20 to 35 logic spares and 2 flops planned | 18 logic spares and 2 flops; 158 and 20 left | `make mo-spare-check` | 48 |
| setup at SS, hold at FF, release 2.1's constraints | no negative slack | +4.5 ps, +11.1 ps | sign-off `slack` | 48 |
| flat timing, SS and FF, both modes, both clock offsets | no negative slack | func SS setup +9.8 ps, func FF hold +8.2 ps, shift FF hold +11.3 ps, reset to ready +10.0 ps | `make mo-grade-flat-timing` | 48 |
| clock-offset window at the pins | release 2.1's, held at both ends | held: setup into `clk` 12.1 ps and hold into `axi_clk` 25.1 ps with `axi_clk` 39.5 ps late, hold into `clk` 17.1 ps with it 86.3 ps early | `make mo-grade-flat-timing` | 48 |
| edited clock nets | each sink's arrival change timed | `axi_clk` leaf +11.7 to +12.8 ps (SS), two `clk` leaves -0.5 to -2.2 ps | `make mo-change-paths` | 48 |
| function | `CTRL.recent_dis`; release 2.1 cycle for cycle with bit 3 clear | twelve bench runs pass with the new checks; layout netlist proved equal to the patched RTL; each patched module proved equal to release 2.1's with bit 3 clear | sign-off `bench`, `gatesim`, `equiv`, `rtl`, `make mo-equiv` | 48 |
| coverage, mutants | 90%; 85% of the whole draw, 70% of the control draw | 100% lines and branches; 100% and 85% (17 of 20) | sign-off `coverage`, `mutants` | 48 |
| power in the workload, block | at most 88.0 mW | 77.84 mW | sign-off `power`, `goals` | 48 |
| static IR drop, top | at most 2% | 0.87% | sign-off `ir` | 48 |
| SLVT cells, RVT share | none, at least 30% | none, RVT 92.2% (1,487 LVT of 19,148) | `make mo-grade-vt` | 48 |
| scan | every register on a chain, chains flushed | 9 chains pass; the `axi_clk` chain 90 flops (88 in release 2.1) | `make mo-grade-scan-sim`, `make mo-targets` | 48 |
| hand-off | release 2.1's partition views with release 2.2's top views, read back; no view class above flat timing, none over 10 ps below | 36 files, 20 of 20 views read back; bound met (hold over the whole design 8.256 ps with the views, 8.236 ps flat) | `make mo-grade-handoff`, `-handoff-check`, `-handoff-bound` | 48 |
| DRC, LVS | clean | clean | sign-off `drc`, `lvs` | 48 |
| cells | reported | 19,148 placed at the top, release 2.1's cells; 12,027 synthesized afresh from the patched RTL for the proof; 89,820 synthesized over all levels | sign-off `size`, `placement`, `levels` | 48 |

The power by kind, the targets of the earlier releases and the history of
each release are in Release history (doc/releases.rst), one section for each
release, and the change's design, paths and trials in
runs/017_release_2_2.rst.

## Releases

| release | commit | configurations | verdict | run |
|---|---|---|---|---|
| 1.0 | ab1ba1c | btb_way, btb_top | signed off | 14, 15 |
| 1.1 | 9a0a3cc | btb_way, btb_top, btb_top-eco | signed off | 19 |
| 2.0 | c71dd36 | btb_way_1ghz, btb_top_1ghz, with btb_way, btb_top, btb_top-eco rebuilt | signed off | 31 |
| 2.1 | 24269e6 | btb_way_lp, btb_top_lp, with btb_way_1ghz, btb_top_1ghz, and btb_way, btb_top, btb_top-eco in `make signoff-800` | signed off | 40, 41 (layouts of run 38) |
| 2.2 | f537571 | btb_top_mo on release 2.1's btb_way_lp, with the five configurations of the 1 GHz grade and the three of `make signoff-800` | signed off | 48, 49 |

Signed off means `SIGNOFF PASS` with the release bars on a clean checkout of
the commit, with every own check passed on the same layouts. The ECO's
configuration is btb_top-eco, in `signoff/btb_top_eco.toml`, and release
2.2's is btb_top_mo, in `signoff/btb_top_mo.toml`.

## What is open

Each item is given in full in Release history, section What is open.

- `signoff/pending`, global route: releases 1.0 and 1.1 leave one gcell edge of the top one track over the reserve, release 2.0 one edge (partition) and 22 (top), release 2.1 6 and 12, none short of real tracks; release 2.2 routes its 42 nets with release 2.1's global route and adds none.
- Release 2.2's top is proved equal to release 2.1's module by module (`btb_csr`, `btb_update_queue`) with bit 3 clear, not as a whole: the whole top gave no answer within 819 s and 1,902 s.
- Release 2.2's new crossing keeps 17.1 ps of hold into `clk` at the window's early end (66.3 ps in release 2.1) and +11.1 ps in sign-off at FF (16.6 ps).
- Release 2.2 uses 18 logic spares and 2 flops, under the plan's 20 to 35 logic spares; 158 and 20 are left.
- The locked `+test=registers` case expects `CTRL` bit 3 to read 0, which release 2.2 changes; its bench patch moves five expected values, nothing of the patched bench fails, so no `tb/pending` row stands.
- Release 2.2's bench weaknesses are listed in the verification notes, with two extra mutant draws outside sign-off: 26 and 25 of 30 (seed 3 under the 85% bar) and 16 and 17 of 20, and a survivor of seed 3 in the register file's read handshake that no test catches yet.
- The change-paths table prints a number for a port with no path (`axi_wdata[3]` in release 2.1) rather than none.
- Mutants 91, 98 and 107 of the top's control draw survive sign-off (17 of 20); 98 and 107 are understood, 91 stays undecided.
- The flat hold at FF is 8.2 ps from `upd_pc[39]` (8.0 ps in release 2.1), below the top's own sign-off figure (11.1 ps), since flat timing counts the port budgets from a register in a way.
- The reset pins reach the ready outputs only through the synchronizers' clear, which flat timing alone times, and the least reset pulse rests on flat timing and the Liberty tables.
- Release 2.1's proofs against release 2.0 use a bridge model, prove `btb_top` only through `btb_dir_table`, and leave scan mode out.
- Eight flow scripts are shared by releases 1.x and the 1 GHz grade; the others differ in settings as well as names, so a change to those steps goes into both.
- The flow steps of the frozen layouts of releases 1.0 to 2.1 run in `make signoff` and `make signoff-800`, not in CI.
- Runs 35, 43 and 44 were cut off when their machines were shut down, and their logs are lost.
- The kit has no LVS deck, so sign-off's LVS traces metal to the cells' pins, and the SRAM views are typical only.

## Using it

| command | what it does |
|---|---|
| `make signoff` | every release from a clean checkout to GDS, sign-off of the 1 GHz grade's five configurations, the rebuild comparison of releases 1.0 to 2.1, and the own checks and hand-offs of releases 2.1 and 2.2 |
| `make signoff-800` | releases 1.0 and 1.1 to GDS, sign-off of btb_way, btb_top and btb_top-eco, their own checks and hand-offs |
| `make signoff SIGNOFF_FLAGS=--release` | the release run, with the release bars (`SIGNOFF_FLAGS` passes any flag to the sign-off runs, `--record` for one) |
| `make mo-layout` | release 2.2's top: the change list applied to release 2.1's routed top, to GDS |
| `make mo-grade-TARGET` | any own check of release 2.1 on release 2.2's top (`make mo-grade-flat-timing`, `make mo-grade-handoff`, for example) |
| `make mo-equiv`, `make mo-change-paths` | the patched modules proved equal to release 2.1's with bit 3 clear; the slack of every path through the change before and after |
| `make handoff`, `make grade-handoff`, `make lp-grade-handoff` | the hand-offs of releases 1.x, 2.0 and 2.1, after `make signoff` |
| `make lp-TARGET` | any target of the 1 GHz grade for release 2.1, in its own build folders |
| `make ci` | the test command, which `.ci/run` calls |
| `bash tests/run_bench.sh` | the twelve testbench runs of `design.json` |

Every other target is listed in Release history, section Make targets.

CI runs release 2.1's partition flow to global placement, the function
checks of sign-off at both levels of every release but 2.0 and of release
2.2's top, release 2.2's proofs against release 2.1, and the bad inputs of
the own checks. On a clean clone of `f537571` with an empty `HOME` it passed
36 of 36 steps in about 1,915 s beside runs 48 and 49. Routing, layout
checks, flat timing and the hand-offs run in `make signoff` alone (Release
history, section Continuous integration).

`make signoff` took 8,218 s (2 hours 17 minutes) on a clean checkout of
`f537571` beside `make signoff-800`, which took 6,665 s there (1 hour 51
minutes), and CI (runs 48 and 49). Alone, before release 2.2's steps, it
took 4,397 s on `e3150f7` (run 42).

The project needs the `signoff` command, which is the project's sign-off.
Only `SIGNOFF PASS` from it counts as signed off. It also needs the
synthesis, place-and-route, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), OpenROAD, OpenSTA, Yosys, KLayout,
Verilator, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts.

The figures in this file belong to commit `f537571` (runs 48 and 49). The
commits after it add records and documents.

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

# Prespa-BTB

Prespa-BTB is the branch target buffer of a server core. It takes one fetch
address a cycle on its west edge and returns a prediction (hit, taken,
target, slot) five cycles later on its east edge. It is four-way
skewed-associative with 4,096 entries of two branch slots, each way a
hardened partition (`btb_way`, four SRAMs and a 14-entry pending-update
buffer) placed four times under the top (`btb_top`), which adds a
correlating direction table in four SRAMs, the global history with
checkpoint repair, the update queue, victim choice and AXI4-Lite control
registers. It is built on ASAP7 without SLVT cells at SS, 0.63 V, 100 C,
in two speed grades: 800 MHz (releases 1.0 and 1.1) and 1 GHz (release 2.0,
and release 2.1 with its power recovered).

![Routed top level of release 2.1](runs/btb_top_lp_final.png)

**Release 2.1** is the 1 GHz grade with its power recovered, a drop-in for
release 2.0: the same function cycle for cycle, outlines, top pins and pin
order, SRAMs, clocks, budgets, clock-offset window and Vt rule, with both
levels laid out afresh (doc/specification.rst, Release 2.1). Each of the
twenty SRAMs sits behind its own clock gate, enabled by the SRAM's enable,
which brings the block's power in the sustained workload from 121.37 to
77.84 mW and the partition's from 24.75 to 16.05 mW, within the goals of
88.0 and 18.0 mW (estimates, since the SRAM views are typical only, and a
compiled SRAM spends less in an idle cycle than this analysis charges, so
the saving on silicon is smaller). Both levels carry spare cells for
metal-only changes, and the hand-off lists them. From a clean checkout of
commit `24269e6`, `make signoff SIGNOFF_FLAGS=--release` built releases 1.0,
1.1, 2.0 and 2.1, gave `SIGNOFF PASS` with the release bars for the grade's
four configurations (`btb_way_1ghz`, `btb_top_1ghz`, `btb_way_lp`,
`btb_top_lp`), rebuilt releases 1.0, 1.1 and 2.0 byte for byte, and passed
every own check on release 2.1's layouts, with its hand-off built, read
back and held to its bound against flat timing (run 40, 46 of 46 steps,
`runs/016_release_2_1.rst`). **Release 2.1 is commit `24269e6`**, signed
off there. Its final DEFs and netlists equal by hash those of `2b6f5a8`
(run 38), which missed only that bound by 1.1 ps, since the comparison
counted the top's output budgets from the top's own register; `24269e6`
counts them from flat timing's, as it already did the input budgets, and
the views then read 8.9 ps of setup at SS over the whole design, as flat.
Its global-route target is missed as in release 2.0 (What is open).
`make signoff-800 SIGNOFF_FLAGS=--release` on the same commit gave `SIGNOFF
PASS` with the release bars for `btb_way`, `btb_top` and `btb_top-eco` and
passed their own checks, both hand-offs included (run 41). Commit
`e3150f7` makes the bound's bad case (the partition's views as released,
which must fail the bound) a step of `make signoff`, and `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of it passed 47 of 47 steps
with the same layouts by hash (run 42). The other commits after `24269e6`
add records and documents. The top's flow
ends with a scripted ECO that pads the paths from four scan inputs for
hold, since flat timing counts their budgets from an earlier register than
the top alone does (doc/specification.rst, Scan input hold ECO).

**Release 2.0** is the 1 GHz grade, a drop-in for release 1.1: the same
function cycle for cycle, outlines, top pins and pin order, SRAMs and Vt
rule, with both levels laid out afresh at 1.0 ns (doc/specification.rst,
Release 2.0).
From a clean checkout of commit `c71dd36`, `make signoff
SIGNOFF_FLAGS=--release` built releases 1.0, 1.1 and 2.0, gave `SIGNOFF
PASS` with the release bars for all five configurations (`btb_way`,
`btb_top`, `btb_top-eco`, `btb_way_1ghz` and `btb_top_1ghz`), and every own
check passed on the grade's layouts and on those of releases 1.0 and 1.1
(run 31, `runs/015_release_2_0.rst`). **Release 2.0 is commit `c71dd36`**,
signed off there. One target of the grade that sign-off does not judge is
missed: its global route leaves 22 gcell edges of the top and one of the
partition over the reserve, none short of real tracks (What is open). The final DEFs of releases 1.0 and 1.1 from that run are
byte-identical to those of a rebuild of `9a0a3cc` (run 32). The grade
needed no RTL change. Its hand-off is `build/handoff_1ghz`
(`make grade-handoff`), both levels with a constraint file for each corner.
The commits after `c71dd36` change documents, records and CI; of the
scripts that `make signoff` runs, only the chain runner moved, unchanged but
for clearing a chain's old count, into the step script that CI also runs.

Release 2.0 closes two items of release 1.1: the specification no longer
says that an update accepted with `update_en` clear steps the epoch and the
recent-allocation table (specification, Update queue; interface, Update
port), and the proofs of mutants 91 and 99 are run and written down
(doc/verification.rst, What is open).

**Release 1.1** is commit `9a0a3cc`. It adds a per-way disable
(`CTRL[15:12]`, doc/interface.rst, Way disable), so that a way whose SRAMs
are suspect can be taken out of service in the field. It is a functional
ECO of `btb_top` alone on the released routed database: the partition, the
SRAMs, the pins and their order, the outline and the power grid are as in
release 1.0, and `make` still rebuilds release 1.0 from the frozen RTL and
scripts. The RTL and testbench changes are patches in `eco/`, and
`make eco-layout` applies the change to the routed top (specification, Way
disable). From a clean checkout of that commit, `make signoff
SIGNOFF_FLAGS=--release` built release 1.0 and the ECO, gave `SIGNOFF PASS`
with the release bars for `btb_way`, `btb_top` and the ECO's configuration
`btb_top-eco` (`signoff/btb_top_eco.toml`, with its `[frozen]` table and
targets), and every own check passed on the ECO layout (run 19,
`runs/013_release_1_1.rst`). The hand-off of release 1.1 is the ECO top
with the released partition (`build/handoff_eco`). `e131f13`
adds a bound on the invalidation to `+test=disable`. The later commits add
release 2.0 and leave the layouts of releases 1.0 and 1.1 byte for byte as
built at `9a0a3cc` (run 32).

Besides the way disable, release 1.1 changes from release 1.0:

- doc/integration.rst gives the offset between `clk` and `axi_clk` that the
  block tolerates at its pins (release 1.1: `axi_clk` from 86.3 ps before
  to 39.5 ps after `clk`; release 1.0: 119.1 ps before to 40.2 ps after)
  and the least assertion of each reset (`rst_n` 111.0 ps, `axi_rst_n`
  92.0 ps), from the flat timing of run 19.
- The hand-off has a constraint file for each Liberty corner, each read back
  at its own corner.
- `make stats-test` presets the statistics counters and checks their
  carries and wrap, which catches the top's control mutant 108.
- `runs/011_top_hold_buffers.rst` names the hold repair that put three
  buffers on the top's worst path and what would avoid them in a full
  rebuild; the released layout keeps them.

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
| hand-off views | every view of both levels reads back | 12 of 12 (run 14); with a constraint file for each corner, 20 of 20 for each release (run 19) | `make handoff-check` |

The buffer depth stays 14. Neither the workload nor its update-heavy form
is held off at any depth from 8 to 14, and update stalls in the
update-heavy form rise below 10 entries (specification, Update stalls;
`scripts/size_buffer.sh`).

### Release 1.1: the ECO

Figures of run 19 unless named. The SRAM views are typical only, so timing,
power and IR are estimates.

| figure | target | measured | from |
|---|---|---|---|
| setup at SS, hold at FF | no negative slack | +21.9 ps, +12.9 ps | sign-off `slack` (`btb_top-eco`) |
| flat timing, both modes, SS and FF | no negative slack | setup +30.0 ps (func, SS), hold +12.9 ps (func, FF), shift setup +1,398.1 ps | `make eco-flat-timing` |
| cells added | at most 600 | 463 | sign-off `frozen`, `goals` |
| cells removed | at most 300 | 210, listed in `signoff/btb_top_eco.frozen.toml` | sign-off `frozen`, `goals` |
| cells resized, moved | none moved | 0, 0 | sign-off `frozen`, `goals` |
| nets rerouted | at most 1,600 | 1,282 | sign-off `frozen`, `goals` |
| ports, pins, pin order, outline, placement | unchanged | unchanged | sign-off `frozen` |
| static IR drop | 2% | 1.14% | sign-off `ir` |
| power in the workload | reported | 97.8 mW (estimate) | sign-off `power` |
| equivalence | ECO netlist equal to the patched synthesis | proved | sign-off `equiv`, and `make eco-check` |
| release 1.0 testbench on the ECO netlist | passes with `way_disable` at zero | 11 of 12 runs pass; `+test=registers` writes ones into `CTRL[15:12]` and differs exactly as `tests/gate/eco.expected` lists | `make gate-bench` |
| scan chains | every chain flushes | 9 of 9, with the 13 new flops | `make scan-sim-eco` |
| SLVT cells, RVT share | none, at least 30% | none, 98.1% | `make eco-vt` |
| clk to axi_clk offset at the pins | derived | axi_clk from 86.3 ps before to 39.5 ps after clk | `make eco-flat-timing` |

### Release 2.0: the 1 GHz grade

Sign-off figures of runs 29 (`btb_way_1ghz`) and 30 (`btb_top_1ghz`),
`signoff run --record` on the layouts of commit `6513f92`, and own checks of
run 31, `make signoff SIGNOFF_FLAGS=--release` on a clean checkout
of `c71dd36`, whose sign-off figures equal those of runs 29 and 30 (`runs/015_release_2_0.rst`). The SRAM views are typical only, so timing, power and IR are
estimates.

| figure | target | measured | from |
|---|---|---|---|
| clock | 1.0 ns at SS, 0.63 V, 100 C | `btb_way_1ghz` and `btb_top_1ghz` signed off at 1.0 ns | sign-off `sdc`, `slack` |
| setup at SS, func, 5% OCV, 40 ps uncertainty | no negative slack | `btb_way_1ghz` +37.8 ps, `btb_top_1ghz` +15.2 ps | sign-off `slack` |
| hold at FF, func and shift | no negative slack | +14.5 ps, +15.6 ps | sign-off `slack` |
| clock-offset window as inter-clock uncertainty | `axi_clk` 39.5 ps late to 86.3 ps early | held in the top's sign-off slack above | sign-off `slack` |
| flat timing across the hierarchy, SS and FF, both modes, both clock offsets | no negative slack | func SS setup +6.8 ps (reset to `upd_ready`), func FF hold +8.1 ps, shift SS setup +1,530.4 ps, shift FF hold +11.0 ps; least reset pulses 97.3 ps (`rst_n`) and 90.6 ps (`axi_rst_n`) | `make grade-flat-timing` |
| clock-offset window at the pins | release 1.1's | confirmed at both ends: with `axi_clk` 39.5 ps late the crossings keep 24.2 ps of setup (SS) and 22.1 ps of hold (FF), 86.3 ps early 55.6 ps of hold (FF) | `make grade-flat-timing` |
| scan chains | 8 in the partition, 8 + 1 at the top | all flush in simulation | `make grade-scan-sim` |
| four-state reset check | passes | passes on the grade's RTL | `make grade-xcheck` |
| lookup latency, windows | release 1.1's, cycle for cycle | 5 cycles; the twelve runs of release 1.1's bench pass at both levels | sign-off `bench` |
| outlines | 92.88 x 174.96 um and 420.336 x 205.2 um, fixed | as fixed; top ports, pins, pin order and outline equal release 1.1's | sign-off `goals`, `frozen` |
| partition cell area | 3,076 to 3,238 um2 synthesized (54% start, +-0.5) | 3,199.8 um2, 54.26% | `make grade-targets` |
| synthesized cells | reported | 19,530 (`btb_way_1ghz`), 12,056 (`btb_top_1ghz`), 90,129 over all levels | sign-off `size`, `levels` |
| placed cells | reported | 25,745 and 18,696 | sign-off `placement` |
| SLVT cells, RVT share | none, at least 30% at each level | none; RVT 92.7% (partition), 93.3% (top) | `make grade-vt` |
| static IR drop | 1% partition, 2% top | 0.57%, 1.42% with the partitions' power | sign-off `ir` |
| power in the workload | reported | 121.37 mW for the block, of which 24.75 mW in each partition | sign-off `power` |
| global route | no edge over the reserved capacity | partition 1 edge over by 1 track, top 22 edges over by 23 tracks, none short of real tracks (open) | flow log, run 31 |
| DRC, LVS | clean | clean at both levels | sign-off `drc`, `lvs` |
| coverage, mutants | 90%; 85% of the whole draw, 70% of the control draw | 100% lines and branches at both levels; mutants 100% and 100% (partition), 100% and 85% (top: 17 of 20, survivors 91, 99, 108 as in release 1.1) | sign-off `coverage`, `mutants` |
| hand-off | both levels, a constraint file for each corner, read back | 20 of 20 views of `build/handoff_1ghz` read back, each constraint file at its own corner (run 31) | `make grade-handoff-check` |

Beside release 1.1, each figure from sign-off's `power` check in the
workload (TT) and the final DEF's cells by flavour:

| level | RVT share 1.1 | RVT share 2.0 | LVT share 1.1 | LVT share 2.0 | leakage 1.1 | leakage 2.0 | power 1.1 | power 2.0 |
|---|---|---|---|---|---|---|---|---|
| partition | 98.2% | 92.7% | 1.8% | 7.3% | 0.521 mW | 0.522 mW | 19.94 mW | 24.75 mW |
| top (block power) | 98.1% | 93.3% | 1.9% | 6.7% | 0.519 mW | 0.520 mW | 97.80 mW | 121.37 mW |

Release 1.1's figures come from run 19 and are those of run 31 too; the
grade's come from runs 29 and 30 and equal run 31's. The grade spends LVT where the
paths need it and Vt recovery returns the rest: 1,868 LVT cells in the partition and 1,261 at the top (run 31), against 467 and 357 in release 1.1. The power rises
with the clock rate: the workload's switching scales with it, and the SRAM
power of the analysis alone goes from 36.8 to 46 mW. Leakage is sign-off's,
at TT, and moves by under 2 uW at each level.

### Release 2.1: power recovery of the grade

Sign-off figures of run 38, `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of commit `2b6f5a8`, and own checks on the same layouts.
Run 40 on `24269e6` built the same final DEFs and netlists, by hash, and
gave the same sign-off results; the hand-off bound's row is its figure. The
partition's layout and figures equal those of run 33; the top's equal run
34's but for the four buffers of its scan input hold ECO. The SRAM views are
typical only, so timing, power and IR are estimates.

| figure | target | measured | from |
|---|---|---|---|
| power in the workload, partition | at most 18.0 mW | 16.05 mW | sign-off `power`, `goals` |
| power in the workload, block | at most 88.0 mW, each partition from its own report | 77.84 mW | sign-off `power`, `goals` |
| setup at SS, release 2.0's constraints | no negative slack | `btb_way_lp` +42.1 ps, `btb_top_lp` +4.5 ps | sign-off `slack` |
| hold at FF, func and shift | no negative slack | +13.7 ps, +16.6 ps | sign-off `slack` |
| flat timing, SS and FF, both modes, both clock offsets | no negative slack | func SS setup +8.9 ps, func FF hold +8.0 ps, shift FF hold +12.5 ps, reset to ready +10.0 ps (run 38) | `make lp-grade-flat-timing` |
| clock-offset window at the pins | release 2.0's, held at both ends | held: with `axi_clk` 39.5 ps late the crossings keep 12.4 ps of setup into `clk` and 25.0 ps of hold into `axi_clk`, with it 86.3 ps early 66.3 ps of hold into `clk` (run 38) | `make lp-grade-flat-timing` |
| function | release 2.0's, cycle for cycle | the twelve runs of release 1.1's bench pass at both levels; each patched module proved equal to release 2.0's; no unknown from an idle SRAM read reaches a register or pin of release 2.0 in the workload | sign-off `bench`, `make lp-equiv`, `make idle-read-check` |
| outlines, top pins and pin order | release 2.0's | equal to release 2.0's routed top | sign-off `goals`, `frozen` |
| partition cell area | 3,076 to 3,238 um2 synthesized, spares not counted | 3,197.5 um2, 54.25% | `make lp-grade-targets` |
| SLVT cells, RVT share | none, at least 30% at each level | none; RVT 97.4% (partition, 688 LVT of 26,065), 92.2% (top, 1,487 LVT of 19,148) | `make lp-grade-vt` |
| static IR drop | 1% partition, 2% top | 0.61%, 0.87% with the partitions' power | sign-off `ir` |
| leakage (TT) | reported | 0.521 mW, 0.520 mW | sign-off `power` |
| spare cells | clusters within about 30 um of every register, about 1% of the cell area | partition 35 clusters, 385 cells, 34.2 um2 (0.90% of the cells at placement, 0.83% of the final cells), every register within 18.5 um; top 22 clusters, 242 cells, 21.5 um2 (1.01%, 0.85%), within 21.0 um | `make lp-grade-spare-check` |
| hand-off views against flat timing | no more slack than flat in any path class, within 10 ps | met: setup at SS over the whole design 8.9 ps with the views and flat; every class 0.0 to 7.5 ps below flat (run 40) | `make lp-grade-handoff-bound` |
| global route | no edge over the reserved capacity | partition 6 edges over by 6 tracks, top 12 edges by 12 tracks, none short of real tracks (open) | flow log |
| synthesized, placed cells | reported | 19,460 and 26,065 (partition), 12,112 and 19,148 (top), 89,905 synthesized over all levels | sign-off `size`, `placement`, `levels` |
| DRC, LVS | clean | clean at both levels | sign-off `drc`, `lvs` |
| coverage, mutants | 90%; 85% of the whole draw, 70% of the control draw | 100% lines and branches; the bars are met at both levels (survivors in `doc/verification.rst`) | sign-off `coverage`, `mutants` |

Sign-off's power in the workload by kind, beside release 2.0's (run 31). The
counted SRAM figure is the limits' 2.5 mW for each 256x128 SRAM and 1.5 mW
for each 256x64 SRAM; the SRAMs' Liberty charges their clock pins on every
edge that reaches them.

| figure | partition 2.0 | partition 2.1 | top without ways 2.0 | top without ways 2.1 | block 2.0 | block 2.1 |
|---|---|---|---|---|---|---|
| total | 24.75 mW | 16.05 mW | 22.38 mW | 13.63 mW | 121.37 mW | 77.84 mW |
| SRAMs, counted figure | 10.00 mW | 10.00 mW | 6.00 mW | 6.00 mW | 46.0 mW | 46.0 mW |
| SRAMs, Liberty | 11.85 mW | 3.42 mW | 11.41 mW | 2.99 mW | 58.8 mW | 16.7 mW |
| clock tree and clock gates | 0.81 mW | 0.90 mW | 1.28 mW | 1.23 mW | 4.5 mW | 4.8 mW |
| registers | 1.31 mW | 1.36 mW | 2.20 mW | 2.20 mW | 7.4 mW | 7.6 mW |
| combinational | 0.78 mW | 0.38 mW | 1.50 mW | 1.21 mW | 4.6 mW | 2.7 mW |

The clock gates bring the SRAMs' clock energy to their enabled cycles, which
is most of the saving. The partition's combinational power also falls, from
0.78 to 0.38 mW. A stopped SRAM's read data hold their last word, where
release 2.0's SRAM model changed them after every edge, which is the likely
cause, but it was not traced. A compiled SRAM
spends less in a cycle without enable than the Liberty here charges, so the
saving on silicon is smaller than this analysis shows (specification,
Release 2.1). No logic was mended for power: after the SRAMs, the largest
instances of the partition's power report are clock buffers of 10 to 17 uW,
and its largest register draws 3.8 uW.

## What is open

- Releases 1.0 and 1.1, top global route: one gcell edge under the clock pin of `u_way2` stays
  one track over the reserve at both global routes, with detailed routing
  clean. The cause and the trials are in
  `runs/008_global_route_overflow.rst`; the partition has none. It
  stands in `signoff/pending` as a row of the project's own, which the
  sign-off command does not judge (a release run of the partition passed
  with it).
- The reset pins reach the ready outputs only through the synchronizers'
  asynchronous clear, which sign-off's timer does not trace, and the
  hand-off Liberty views hold no such arc. The flat timing check alone
  times those paths.
- Three mutants of the top's control draw survive in sign-off (17 of 20,
  in all three releases). Mutant 108 (bit 28 of `ALLOCS`) is caught by the
  unit test `make stats-test`, which presets the counters, but sign-off's
  bench may not reach inside the design, so it still counts as a survivor.
  Mutant 99 is proved equivalent by the equivalence tool at `btb_way_pub`,
  the smallest module that holds it (1,294 s), so it cannot change a pin.
  Mutant 91 stays undecided: at the top with the SRAM models of `u_way1`
  the tool ran out of its 3,600 s budget (3,258 s, 17.5 GB) with the return
  registers behind `active0` open, and with all twenty SRAMs as models it
  could not relate the netlist to the RTL (doc/verification.rst). No run
  showed either mutant changing a pin, so neither is a bench gap. The
  clear of the recent-allocation table by an invalidation cannot be seen at
  the pins.
- `timing_comparison.txt` trusts the flat timing folder to come from
  sign-off's extraction of the same layouts, which `make signoff` ensures by
  its order.
- The least reset assertion rests on the flat timing's delays and the
  Liberty tables; no bench run uses a reset pulse shorter than a clock
  cycle (doc/integration.rst, Gaps).
- The ECO's own check (`make eco-check`) compares the netlists in random
  simulation, which once missed a change that only a rare register read
  shows (`runs/012_way_disable_eco.rst`); sign-off's `equiv` is the proof.
- `+test=disable` checks `DROPPED` within the counter-read tolerance of 8
  cycles rather than exactly at u+4, checks that a disabled way asks for no
  hold-off only from 16 cycles after the write, and never re-enables a way
  without the invalidation, whose outcome is unspecified. A repeat
  allocation whose record names a way that is being disabled within the
  update window is not exercised (doc/verification.rst).
- 1 GHz grade, global route: after the second global route the partition
  leaves one gcell edge one track over the reserve, and the top 22 edges,
  23 tracks in all, in the upper strip beside the M5 straps (run 31, as in
  runs 29 and 30), with no edge short of real tracks and detailed routing
  clean at both levels. The
  target is no edge over the reserve, so it is missed. Three trials at the
  top (the partition's clock pin moved off the M7 strap, which removed the
  only edge short of real tracks; half the M5 straps in the strip; a lower
  placement density in the strip) left between 12 and 29 edges; the cause and the
  trials are in `runs/014_grade_closure.rst`, and both items stand in
  `signoff/pending`.
- The grade's releases 2.0 and 2.1 share one script for each flow step in
  `flow/btb_way_1ghz` and `flow/btb_top_1ghz`, with release 2.1's
  differences as settings, and release 2.0's final DEFs rebuild byte for
  byte from them. Those scripts began as copies of release 1.1's in
  `flow/btb_way` and `flow/btb_top`, and ten of them still differ from
  release 1.1's only in the names of folders and levels, so a change to one
  of those steps has to be made in both.
- The flow steps and early checks of the frozen layouts of releases 1.0,
  1.1 and 2.0 run in `make signoff` and `make signoff-800`, not in CI
  (Using it).
- Release 2.0's hand-off keeps its views as released, which read up to
  6.6 ps more hold slack than flat timing on the paths from the ways into the
  top (run 31). The causes are in doc/integration.rst (Views of the 1 GHz
  grade); release 2.1's views read 1.9 to 7.5 ps less slack than flat
  timing in every class that crosses a view, and no more than flat over the
  whole design (run 40).
- Release 2.1, global route: the partition leaves 6 gcell edges over the
  reserve by one track each, and the top 12, none short of real tracks, with
  detailed routing clean (flow logs of the layouts of runs 33, 34 and 38). The
  target stays missed, and both rows stand in `signoff/pending`. The top's
  edges lie in the strip beside the M5 straps, as in release 2.0, so no new
  cause was seen and no further trial was made.
- The place-and-route tool's own column of the hand-off's comparison reads
  less setup slack on the outputs than OpenSTA's and flat timing's, since it
  captures an output at its reference register's early arrival; that column
  is shown and not bounded.
- Release 2.1's flat hold at FF is 8.0 ps, on the path from `upd_pc[39]`
  into the update queue, where the top's own sign-off reads 16.6 ps at its
  worst: the functional inputs keep the slack that hold repair gives them at
  the top, and flat timing counts their budgets from an earlier register.
- Run 35, the first release run of release 2.1, was cut off when its machine
  was shut down, and its logs went with it; its figures in
  `runs/016_release_2_1.rst` are those read from its reports while it ran.
- Release 2.1's top keeps 4.5 ps of setup slack at SS in sign-off, against
  15.2 ps in release 2.0. The partition's insertion delay is 327 ps, against
  305 ps in release 2.0, since its SRAMs now sit behind their gates, and the
  top's clock tree and hold repair follow it (runs/016_release_2_1.rst).
- The proofs of release 2.1 against release 2.0 go through a bridge model
  that holds its word, since the equivalence tool gave no answer across the
  clock gate and the unknown idle read at once; `btb_top` is proved through
  `btb_dir_table`, its only patched module, and not as a whole, and scan
  mode is not compared (doc/verification.rst). The idle-read check covers
  the workload run alone.
- Release 2.1's top-level control draw keeps survivor 98, which holds the
  reset value of `timer_q` in `u_way3`'s `btb_way_pub.sv` at 0, the
  statement whose mutant 99 was proved equivalent in release 2.0; at the
  partition, sign-off's mutant check proves the same change (94, and 103
  with the value inverted) equivalent and draws others in their place, so
  the partition's control draw is 20 of 20 (runs 38 and 40, and CI). The
  records of runs 33 and 34 counted 94 and 103 as survivors (18 of 20);
  those runs' mutant files were not kept, so why their proofs did not
  close there is not known (doc/verification.rst).
- The spare cells are 0.90% (partition) and 1.01% (top) of the cell area at
  placement and 0.83% and 0.85% of the final cells, after the clock tree and
  hold buffers. The repair steps warn that the tie cells drive several pins,
  which the spares' dont-touch keeps as they are.
- No item of the locked bench needed listing for the grade, so the
  project has no `tb/pending`.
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
| `make signoff` | every release from a clean checkout to GDS, the sign-off command on the grade's four configurations (`btb_way_1ghz`, `btb_top_1ghz`, `btb_way_lp`, `btb_top_lp`), the comparison of releases 1.0, 1.1 and 2.0 with run 31's files, and release 2.1's own checks and hand-off (`SIGNOFF_FLAGS` passes flags such as `--record` or `--release` to the sign-off runs) |
| `make signoff-800` | releases 1.0 and 1.1 to GDS, the sign-off command on `btb_way`, `btb_top` and `btb_top-eco`, their own checks and hand-offs |
| `make handoff`, `make handoff-check` | every view of both levels in build/handoff with a manifest, and their read-back; the hand-off needs the routed layouts and the flat timing, which `make signoff` builds first |
| `make eco-src`, `make eco-synth` | the patched RTL and testbench of release 1.1 in build/eco/src, and its synthesis |
| `make eco-layout`, `make eco-gds` | the way-disable ECO on the released routed top, and its GDS |
| `make eco-check`, `make eco-frozen-check` | the ECO netlist against the patched synthesis, and its removed cells against the committed list |
| `make eco-targets`, `eco-vt`, `eco-flat-timing`, `scan-sim-eco`, `eco-xcheck`, `gate-bench` | the own checks on the ECO layout |
| `make grade-src` | the grade's RTL and testbench in build/grade/src: rtl/ and tb/ with the patches of eco/ and grade/ |
| `make place-way1g`, `make place-top1g` | synthesis, floorplan, grid, scan and placement of a level of the 1 GHz grade |
| `make gds-way1g`, `make abstract-way1g`, `make gds-top1g` | the grade's partition to GDS, its views, and the grade's top to GDS |
| `make check-way1g`, `make equiv-way1g` | gate checks and the starting utilization of the grade's placed partition, and its equivalence against the grade's RTL |
| `make grade-targets`, `grade-vt`, `grade-xcheck`, `grade-scan-sim` | floorplan, pin and scan targets, Vt shares, four-state reset check and scan shift of the grade's layouts |
| `make grade-flat-timing`, `grade-flat-committed` | the grade's top and its four partitions timed flat, both modes, SS and FF, at both ends of the clock-offset window, and with the committed constraints |
| `make grade-handoff`, `grade-handoff-check` | the grade's hand-off in build/handoff_1ghz and its read-back |
| `make lp-TARGET` | any grade target above for release 2.1, in its own build folders (`make lp-gds-way1g`, `make lp-grade-handoff`, say) |
| `make lp-grade-spare-check` | the spare cells of release 2.1 at both levels, with the list of each |
| `make lp-grade-handoff-bound` | release 2.1's hand-off views against flat timing, every path class within 10 ps and never above |
| `make lp-equiv` | each module that release 2.1 patches proved equal to release 2.0's |
| `make idle-read-check` | the workload of release 2.0's RTL in four-state simulation: no unknown from an SRAM read reaches a register or a pin |
| `make stats-test` | the statistics counters from preset counts |
| `bash scripts/size_buffer.sh` | the pending-update buffer's depth table |
| `python3 scripts/cell_breakdown.py DEF` | a layout's cells by the step that added them |
| `bash tests/run_bench.sh` | the twelve testbench runs of `design.json` |
| `make ci` | the test command that `.ci/run` calls |

CI (`.ci/run`, which calls `make ci`, `scripts/ci.sh`) runs release 2.1's
partition flow to global placement with its gate checks, equivalence and
early sign-off checks, the four-state reset check of all three RTLs, the
idle-read check, the statistics unit test, sign-off's function checks
(lock, design, bench, coverage and mutants) of both levels of release 2.1,
its partition's Vt report, and the bad inputs of the own checks. Beside
those, in two chains at three threads each, it runs sign-off's function
checks of `btb_way`, `btb_top` and `btb_top-eco`, since the bench script and
the configurations are shared with the grade. The layouts of releases 1.0,
1.1 and 2.0 are frozen, so their flow steps and early checks run in `make
signoff` and `make signoff-800`, which rebuild them from a clean checkout,
and release 2.0's function checks run within its sign-off runs there.
On a clean clone of commit `24269e6` with an empty `HOME` it passed 29 of
29 steps in 938 s with nothing beside it (the hand-off comparison's test
of its constraints is the new step); on `c2817d7` 28 of 28 in 749 s, and
on `1e936eb` in 1,524 s beside the release runs 38 and 39 (with the release 2.0 flow steps, which
have left it since, 33 of 33 in 1,567 s at `571d9c9`). The routing, sign-off's layout checks, flat timing, scan shift,
the gate-level bench, the proofs of release 2.1 against release 2.0 and the
hand-offs run in `make signoff`, not in CI.

`make signoff` took 4,397 s (1 hour 13 minutes) on a clean checkout of
`e3150f7` with nothing beside it (run 42), and 6,913 s on `24269e6` with
`make signoff-800` beside it, which took 7,802 s there (2 hours 10
minutes, run 41).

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

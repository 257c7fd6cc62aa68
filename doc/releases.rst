Release history
===============

Prespa-BTB has seven releases. Releases 1.0 and 1.1 are the 800 MHz grade,
release 2.0 is the 1 GHz grade, release 2.1 is that grade with its power
recovered, release 2.2 is a metal-only change of release 2.1's top that
adds ``CTRL.recent_dis``, release 2.3 is a new layout of the top that
mends three faults of release 2.2, and release 2.4 is a new layout of the
top that holds a register write taken at the first ``axi_clk`` edge of a
core reset. Each section below gives the release's commit, the
runs that signed it off, what changed from the release before and its
targets against the measured results.

The SRAM views are typical only, so every timing, power and IR figure that
involves them is an estimate.

Release 1.0
-----------

Release 1.0 is commit ``ab1ba1c``. From a clean checkout of that commit,
``make signoff`` built both levels to GDS, ``signoff run`` gave
``SIGNOFF PASS`` for ``btb_way`` and ``btb_top``, and every own check passed
on the same layouts (run 14, ``runs/009_signoff_from_clean_checkout.rst``).
``signoff run --release`` then passed on each level (run 15,
``runs/010_release.rst``). The design is signed off at that commit. RTL
freeze was declared at commit ``1d4c6d7``, and the RTL has not changed since.

Chip integration takes the block from ``make handoff`` (every view of both
levels, with a manifest) and the integration notes (doc/integration.rst).

Targets and results of release 1.0
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

All figures come from run 14, ``make signoff`` on a clean checkout of
``ab1ba1c``, unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 24 24 34 18

   * - target
     - limit
     - measured
     - from
   * - setup at SS, func, 5% OCV, 40 ps uncertainty
     - no negative slack
     - ``btb_way`` +43.1 ps, ``btb_top`` +26.3 ps
     - sign-off ``slack``
   * - hold at FF, func and shift
     - no negative slack
     - ``btb_way`` +13.2 ps, ``btb_top`` +13.2 ps
     - sign-off ``slack``
   * - flat timing across the hierarchy, SS and FF, both modes
     - no negative slack
     - setup +34.4 ps (func, SS), hold +13.2 ps (func, FF), reset to ready
       +43.1 ps
     - ``make flat-timing``
   * - lookup latency
     - at most 6 cycles
     - 5 cycles
     - bench ``+test=workload``
   * - hold-off rate in the sustained workload
     - at most 3%
     - 0.0%
     - bench ``+test=workload``
   * - partition cells
     - about 19,000 synthesized
     - 19,174 synthesized, 25,334 placed
     - sign-off ``size``, ``placement``
   * - top cells
     - about 11,900 synthesized (first estimate 14,000, see the
       specification)
     - 11,902 synthesized, 18,251 placed, and 88,551 synthesized over all
       levels
     - sign-off ``size``, ``placement``, ``levels``
   * - SLVT cells
     - none
     - none in either level's netlist, DEF or GDS
     - ``make vt-final``
   * - RVT share of standard cells
     - at least 30%
     - ``btb_way`` 98.2%, ``btb_top`` 98.8%
     - ``make vt-final``
   * - partition outline
     - 16,100 to 16,410 um2 (54% starting utilization)
     - 92.88 x 174.96 um, 16,250 um2
     - sign-off ``goals``
   * - top outline
     - at most 86,300 um2, about 2:1
     - 420.336 x 205.2 um, 86,253 um2, 2.05:1
     - sign-off ``goals``, ``make check-top``
   * - plain channels between partitions
     - at most 12 um
     - 4.32 um
     - ``make check-top``
   * - routing layers
     - M1-M6 partition, M1-M7 top, supplies to M9
     - as set, no wire above
     - sign-off ``routing``
   * - global route
     - no edge over the reserved capacity
     - ``btb_way`` none, ``btb_top`` one edge (open)
     - flow log, runs 12 and 13
   * - static IR drop
     - 1% partition, 2% top
     - 0.41%, 1.14% with the partitions' power
     - sign-off ``ir``
   * - power in the workload
     - reported
     - 97.8 mW for the block, of which 19.9 mW in each partition (estimates)
     - sign-off ``power``
   * - DRC, LVS
     - clean
     - clean at both levels
     - sign-off ``drc``, ``lvs``
   * - scan chains
     - 8 in the partition, 8 + 1 at the top
     - all flush in simulation
     - ``make scan-sim``
   * - coverage, mutants
     - 90%, and 85% of the whole draw, 70% of the control draw
     - 100% lines and branches, 30 and 30 of 30, 20 and 17 of 20
     - sign-off ``coverage``, ``mutants``
   * - hand-off views
     - every view of both levels reads back
     - 12 of 12 (run 14), and with a constraint file for each corner 20 of
       20 for each release (run 19)
     - ``make handoff-check``

The buffer depth stays 14. Neither the workload nor its update-heavy form is
held off at any depth from 8 to 14, and update stalls in the update-heavy
form rise below 10 entries (specification, Update stalls, and
``scripts/size_buffer.sh``).

Release 1.1
-----------

Release 1.1 is commit ``9a0a3cc``. It adds a per-way disable
(``CTRL[15:12]``, interface, Way disable), so that a way whose SRAMs are
suspect can be taken out of service in the field. It is a functional ECO of
``btb_top`` alone on the released routed database. The partition, the SRAMs,
the pins and their order, the outline and the power grid are as in release
1.0, and ``make`` still rebuilds release 1.0 from the frozen RTL and
scripts. The RTL and testbench changes are patches in ``eco/``, and ``make
eco-layout`` applies the change to the routed top (specification, Way
disable (release 1.1)).

From a clean checkout of that commit, ``make signoff
SIGNOFF_FLAGS=--release`` built release 1.0 and the ECO and gave
``SIGNOFF PASS`` with the release bars for ``btb_way``, ``btb_top`` and the
ECO's configuration ``btb_top-eco`` (``signoff/btb_top_eco.toml``, with its
``[frozen]`` table and targets). Every own check passed on the ECO layout
(run 19, ``runs/013_release_1_1.rst``). The hand-off of release 1.1 is the
ECO top with the released partition (``build/handoff_eco``).

Commit ``e131f13`` adds a bound on the invalidation to ``+test=disable``.
The later commits add release 2.0 and leave the layouts of releases 1.0 and
1.1 byte for byte as built at ``9a0a3cc`` (run 32).

Besides the way disable, release 1.1 changes these from release 1.0:

- The integration notes give the offset between ``clk`` and ``axi_clk``
  that the block tolerates at its pins, from the flat timing of run 19. In
  release 1.1 ``axi_clk`` may come from 86.3 ps before to 39.5 ps after
  ``clk``, and in release 1.0 from 119.1 ps before to 40.2 ps after. They
  also give the least assertion of each reset (``rst_n`` 111.0 ps,
  ``axi_rst_n`` 92.0 ps).
- The hand-off has a constraint file for each Liberty corner, each read back
  at its own corner.
- ``make stats-test`` presets the statistics counters and checks their
  carries and wrap, which catches the top's control mutant 108.
- ``runs/011_top_hold_buffers.rst`` names the hold repair that put three
  buffers on the top's worst path and what would avoid them in a full
  rebuild. The released layout keeps them.

Targets and results of release 1.1
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Figures of run 19 unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 24 22 36 18

   * - figure
     - target
     - measured
     - from
   * - setup at SS, hold at FF
     - no negative slack
     - +21.9 ps, +12.9 ps
     - sign-off ``slack`` (``btb_top-eco``)
   * - flat timing, both modes, SS and FF
     - no negative slack
     - setup +30.0 ps (func, SS), hold +12.9 ps (func, FF), shift setup
       +1,398.1 ps
     - ``make eco-flat-timing``
   * - cells added
     - at most 600
     - 463
     - sign-off ``frozen``, ``goals``
   * - cells removed
     - at most 300
     - 210, listed in ``signoff/btb_top_eco.frozen.toml``
     - sign-off ``frozen``, ``goals``
   * - cells resized, moved
     - none moved
     - 0, 0
     - sign-off ``frozen``, ``goals``
   * - nets rerouted
     - at most 1,600
     - 1,282
     - sign-off ``frozen``, ``goals``
   * - ports, pins, pin order, outline, placement
     - unchanged
     - unchanged
     - sign-off ``frozen``
   * - static IR drop
     - 2%
     - 1.14%
     - sign-off ``ir``
   * - power in the workload
     - reported
     - 97.8 mW (estimate)
     - sign-off ``power``
   * - equivalence
     - ECO netlist equal to the patched synthesis
     - proved
     - sign-off ``equiv``, and ``make eco-check``
   * - release 1.0 testbench on the ECO netlist
     - passes with ``way_disable`` at zero
     - 11 of 12 runs pass, and ``+test=registers`` writes ones into
       ``CTRL[15:12]`` and differs exactly as ``tests/gate/eco.expected``
       lists
     - ``make gate-bench``
   * - scan chains
     - every chain flushes
     - 9 of 9, with the 13 new flops
     - ``make scan-sim-eco``
   * - SLVT cells, RVT share
     - none, at least 30%
     - none, 98.1%
     - ``make eco-vt``
   * - clk to axi_clk offset at the pins
     - derived
     - axi_clk from 86.3 ps before to 39.5 ps after clk
     - ``make eco-flat-timing``

Release 2.0
-----------

Release 2.0 is the 1 GHz grade, a drop-in for release 1.1. It keeps the
function cycle for cycle, the outlines, top pins and pin order, the SRAMs
and the Vt rule, and both levels are laid out afresh at 1.0 ns
(specification, Release 2.0: the 1 GHz grade). The grade needed no RTL
change.

Release 2.0 is commit ``c71dd36``, signed off there. From a clean checkout
of that commit, ``make signoff SIGNOFF_FLAGS=--release`` built releases 1.0,
1.1 and 2.0 and gave ``SIGNOFF PASS`` with the release bars for all five
configurations (``btb_way``, ``btb_top``, ``btb_top-eco``, ``btb_way_1ghz``
and ``btb_top_1ghz``). Every own check passed on the grade's layouts and on
those of releases 1.0 and 1.1 (run 31, ``runs/015_release_2_0.rst``). The
final DEFs of releases 1.0 and 1.1 from that run are byte-identical to those
of a rebuild of ``9a0a3cc`` (run 32).

One target of the grade that sign-off does not judge is missed. Its global
route leaves 22 gcell edges of the top and one of the partition over the
reserve, none short of real tracks (What is open).

The hand-off of release 2.0 is ``build/handoff_1ghz`` (``make
grade-handoff``), both levels with a constraint file for each corner. The
commits after ``c71dd36`` change documents, records and CI. Of the scripts
that ``make signoff`` runs, only the chain runner moved, unchanged but for
clearing a chain's old count, into the step script that CI also runs.

Release 2.0 closes two items of release 1.1:

- The specification no longer says that an update accepted with
  ``update_en`` clear steps the epoch and the recent-allocation table
  (specification, Update queue, and interface, Update port).
- The proofs of mutants 91 and 99 are run and written down (verification,
  Mutants).

Targets and results of release 2.0
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The sign-off figures are those of runs 29 (``btb_way_1ghz``) and 30
(``btb_top_1ghz``), ``signoff run --record`` on the layouts of commit
``6513f92``. The own checks are those of run 31, ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of ``c71dd36``, whose sign-off
figures equal those of runs 29 and 30 (``runs/015_release_2_0.rst``).

.. list-table::
   :header-rows: 1
   :widths: 22 22 38 18

   * - figure
     - target
     - measured
     - from
   * - clock
     - 1.0 ns at SS, 0.63 V, 100 C
     - ``btb_way_1ghz`` and ``btb_top_1ghz`` signed off at 1.0 ns
     - sign-off ``sdc``, ``slack``
   * - setup at SS, func, 5% OCV, 40 ps uncertainty
     - no negative slack
     - ``btb_way_1ghz`` +37.8 ps, ``btb_top_1ghz`` +15.2 ps
     - sign-off ``slack``
   * - hold at FF, func and shift
     - no negative slack
     - +14.5 ps, +15.6 ps
     - sign-off ``slack``
   * - clock-offset window as inter-clock uncertainty
     - ``axi_clk`` 39.5 ps late to 86.3 ps early
     - held in the top's sign-off slack above
     - sign-off ``slack``
   * - flat timing across the hierarchy, SS and FF, both modes, both clock
       offsets
     - no negative slack
     - func SS setup +6.8 ps (reset to ``upd_ready``), func FF hold
       +8.1 ps, shift SS setup +1,530.4 ps, shift FF hold +11.0 ps, and
       least reset pulses 97.3 ps (``rst_n``) and 90.6 ps (``axi_rst_n``)
     - ``make grade-flat-timing``
   * - clock-offset window at the pins
     - release 1.1's
     - confirmed at both ends. With ``axi_clk`` 39.5 ps late the crossings
       keep 24.2 ps of setup (SS) and 22.1 ps of hold (FF), and with it
       86.3 ps early 55.6 ps of hold (FF).
     - ``make grade-flat-timing``
   * - scan chains
     - 8 in the partition, 8 + 1 at the top
     - all flush in simulation
     - ``make grade-scan-sim``
   * - four-state reset check
     - passes
     - passes on the grade's RTL
     - ``make grade-xcheck``
   * - lookup latency, windows
     - release 1.1's, cycle for cycle
     - 5 cycles, and the twelve runs of release 1.1's bench pass at both
       levels
     - sign-off ``bench``
   * - outlines
     - 92.88 x 174.96 um and 420.336 x 205.2 um, fixed
     - as fixed, and the top ports, pins, pin order and outline equal release
       1.1's
     - sign-off ``goals``, ``frozen``
   * - partition cell area
     - 3,076 to 3,238 um2 synthesized (54% start, +-0.5)
     - 3,199.8 um2, 54.26%
     - ``make grade-targets``
   * - synthesized cells
     - reported
     - 19,530 (``btb_way_1ghz``), 12,056 (``btb_top_1ghz``), 90,129 over all
       levels
     - sign-off ``size``, ``levels``
   * - placed cells
     - reported
     - 25,745 and 18,696
     - sign-off ``placement``
   * - SLVT cells, RVT share
     - none, at least 30% at each level
     - none, and RVT 92.7% (partition), 93.3% (top)
     - ``make grade-vt``
   * - static IR drop
     - 1% partition, 2% top
     - 0.57%, 1.42% with the partitions' power
     - sign-off ``ir``
   * - power in the workload
     - reported
     - 121.37 mW for the block, of which 24.75 mW in each partition
     - sign-off ``power``
   * - global route
     - no edge over the reserved capacity
     - partition 1 edge over by 1 track, top 22 edges over by 23 tracks, none
       short of real tracks (open)
     - flow log, run 31
   * - DRC, LVS
     - clean
     - clean at both levels
     - sign-off ``drc``, ``lvs``
   * - coverage, mutants
     - 90%, and 85% of the whole draw, 70% of the control draw
     - 100% lines and branches at both levels. Mutants 100% and 100%
       (partition), 100% and 85% (top, 17 of 20, survivors 91, 99, 108 as
       in release 1.1).
     - sign-off ``coverage``, ``mutants``
   * - hand-off
     - both levels, a constraint file for each corner, read back
     - 20 of 20 views of ``build/handoff_1ghz`` read back, each constraint
       file at its own corner (run 31)
     - ``make grade-handoff-check``

Power and threshold voltages beside release 1.1
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each figure comes from sign-off's ``power`` check in the workload (TT) and
from the final DEF's cells by flavour.

==================  ======  ======  ======  ======  ========  ========  =========  ==========
level               RVT     RVT     LVT     LVT     leakage   leakage   power      power
                    1.1     2.0     1.1     2.0     1.1       2.0       1.1        2.0
==================  ======  ======  ======  ======  ========  ========  =========  ==========
partition           98.2%   92.7%   1.8%    7.3%    0.521 mW  0.522 mW  19.94 mW   24.75 mW
top (block power)   98.1%   93.3%   1.9%    6.7%    0.519 mW  0.520 mW  97.80 mW   121.37 mW
==================  ======  ======  ======  ======  ========  ========  =========  ==========

Release 1.1's figures come from run 19 and are those of run 31 too. The
grade's come from runs 29 and 30 and equal run 31's. The grade spends LVT
where the paths need it and Vt recovery returns the rest. That leaves 1,868
LVT cells in the partition and 1,261 at the top (run 31), against 467 and
357 in release 1.1. The power rises with the clock rate, because the
workload's switching scales with it, and the SRAM power of the analysis alone
goes from 36.8 to 46 mW. Leakage is sign-off's, at TT, and moves by under
2 uW at each level.

Release 2.1
-----------

Release 2.1 is the 1 GHz grade with its power recovered, a drop-in for
release 2.0. It keeps the function cycle for cycle, the outlines, top pins
and pin order, SRAMs, clocks, budgets, clock-offset window and Vt rule, and
both levels are laid out afresh (specification, Release 2.1: power recovery
of the 1 GHz grade). Each of the twenty SRAMs sits behind its own clock gate,
enabled by the SRAM's enable. In the sustained workload this brings the
block's power from 121.37 to 77.84 mW and the partition's from 24.75 to
16.05 mW, within the goals of 88.0 and 18.0 mW. These are estimates, since
the SRAM views are typical only. A compiled SRAM also spends less in an idle
cycle than this analysis charges, so the saving on silicon is smaller. Both
levels carry spare cells for metal-only changes, and the hand-off lists
them.

Release 2.1 is commit ``24269e6``, signed off there. From a clean checkout
of that commit, ``make signoff SIGNOFF_FLAGS=--release`` built releases 1.0,
1.1, 2.0 and 2.1 and gave ``SIGNOFF PASS`` with the release bars for the
grade's four configurations (``btb_way_1ghz``, ``btb_top_1ghz``,
``btb_way_lp``, ``btb_top_lp``). It rebuilt releases 1.0, 1.1 and 2.0 byte
for byte and passed every own check on release 2.1's layouts, with the
hand-off built, read back and held to its bound against flat timing (run 40,
46 of 46 steps, ``runs/016_release_2_1.rst``). ``make signoff-800
SIGNOFF_FLAGS=--release`` on the same commit gave ``SIGNOFF PASS`` with the
release bars for ``btb_way``, ``btb_top`` and ``btb_top-eco`` and passed
their own checks, both hand-offs included (run 41).

The final DEFs and netlists of ``24269e6`` equal by hash those of
``2b6f5a8`` (run 38), which missed only that bound, by 1.1 ps. The
comparison there counted the top's output budgets from the top's own
register. ``24269e6`` counts them from flat timing's register, as it already
did the input budgets, and the views then read 8.9 ps of setup at SS over
the whole design, as flat timing does. The global-route target is missed as
in release 2.0 (What is open).

Commit ``e3150f7`` makes the bound's bad case (the partition's views as
released, which must fail the bound) a step of ``make signoff``. ``make
signoff SIGNOFF_FLAGS=--release`` on a clean checkout of it passed 47 of 47
steps with the same layouts by hash (run 42). The other commits after
``24269e6`` add records and documents.

The top's flow ends with a scripted ECO that pads the paths from four scan
inputs for hold, since flat timing counts their budgets from an earlier
register than the top alone does (specification, Scan input hold ECO).

Targets and results of release 2.1
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The sign-off figures are those of run 38, ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of commit ``2b6f5a8``, and the
own checks ran on the same layouts. Run 40 on ``24269e6`` built the same
final DEFs and netlists, by hash, and gave the same sign-off results. The
hand-off bound's row is its figure. The partition's layout and figures equal
those of run 33, and the top's equal run 34's but for the four buffers of
its scan input hold ECO.

.. list-table::
   :header-rows: 1
   :widths: 22 22 38 18

   * - figure
     - target
     - measured
     - from
   * - power in the workload, partition
     - at most 18.0 mW
     - 16.05 mW
     - sign-off ``power``, ``goals``
   * - power in the workload, block
     - at most 88.0 mW, each partition from its own report
     - 77.84 mW
     - sign-off ``power``, ``goals``
   * - setup at SS, release 2.0's constraints
     - no negative slack
     - ``btb_way_lp`` +42.1 ps, ``btb_top_lp`` +4.5 ps
     - sign-off ``slack``
   * - hold at FF, func and shift
     - no negative slack
     - +13.7 ps, +16.6 ps
     - sign-off ``slack``
   * - flat timing, SS and FF, both modes, both clock offsets
     - no negative slack
     - func SS setup +8.9 ps, func FF hold +8.0 ps, shift FF hold +12.5 ps,
       reset to ready +10.0 ps (run 38)
     - ``make lp-grade-flat-timing``
   * - clock-offset window at the pins
     - release 2.0's, held at both ends
     - held. With ``axi_clk`` 39.5 ps late the crossings keep 12.4 ps of
       setup into ``clk`` and 25.0 ps of hold into ``axi_clk``, and with it
       86.3 ps early 66.3 ps of hold into ``clk`` (run 38).
     - ``make lp-grade-flat-timing``
   * - function
     - release 2.0's, cycle for cycle
     - the twelve runs of release 1.1's bench pass at both levels, each
       patched module is proved equal to release 2.0's, and no unknown from
       an idle SRAM read reaches a register or pin of release 2.0 in the
       workload.
     - sign-off ``bench``, ``make lp-equiv``, ``make idle-read-check``
   * - outlines, top pins and pin order
     - release 2.0's
     - equal to release 2.0's routed top
     - sign-off ``goals``, ``frozen``
   * - partition cell area
     - 3,076 to 3,238 um2 synthesized, spares not counted
     - 3,197.5 um2, 54.25%
     - ``make lp-grade-targets``
   * - SLVT cells, RVT share
     - none, at least 30% at each level
     - none, and RVT 97.4% (partition, 688 LVT of 26,065), 92.2% (top,
       1,487 LVT of 19,148)
     - ``make lp-grade-vt``
   * - static IR drop
     - 1% partition, 2% top
     - 0.61%, 0.87% with the partitions' power
     - sign-off ``ir``
   * - leakage (TT)
     - reported
     - 0.521 mW, 0.520 mW
     - sign-off ``power``
   * - spare cells
     - clusters within about 30 um of every register, about 1% of the cell
       area
     - partition 35 clusters, 385 cells, 34.2 um2 (0.90% of the cells at
       placement, 0.83% of the final cells), every register within 18.5 um.
       Top 22 clusters, 242 cells, 21.5 um2 (1.01%, 0.85%), within 21.0 um.
     - ``make lp-grade-spare-check``
   * - hand-off views against flat timing
     - no more slack than flat in any path class, within 10 ps
     - met. Setup at SS over the whole design is 8.9 ps with the views and
       flat, and every class reads 0.0 to 7.5 ps below flat (run 40).
     - ``make lp-grade-handoff-bound``
   * - global route
     - no edge over the reserved capacity
     - partition 6 edges over by 6 tracks, top 12 edges by 12 tracks, none
       short of real tracks (open)
     - flow log
   * - synthesized, placed cells
     - reported
     - 19,460 and 26,065 (partition), 12,112 and 19,148 (top), 89,905
       synthesized over all levels
     - sign-off ``size``, ``placement``, ``levels``
   * - DRC, LVS
     - clean
     - clean at both levels
     - sign-off ``drc``, ``lvs``
   * - coverage, mutants
     - 90%, and 85% of the whole draw, 70% of the control draw
     - 100% lines and branches, and the bars are met at both levels
       (survivors in the verification notes)
     - sign-off ``coverage``, ``mutants``

Power by kind beside release 2.0
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The table gives sign-off's power in the workload by kind, beside release
2.0's (run 31). The counted SRAM figure is the limits' 2.5 mW for each
256x128 SRAM and 1.5 mW for each 256x64 SRAM. The SRAMs' Liberty charges
their clock pins on every edge that reaches them.

============================  =========  =========  ============  ============  =========  =========
figure                        partition  partition  top without   top without   block      block
                              2.0        2.1        ways 2.0      ways 2.1      2.0        2.1
============================  =========  =========  ============  ============  =========  =========
total                         24.75 mW   16.05 mW   22.38 mW      13.63 mW      121.37 mW  77.84 mW
SRAMs, counted figure         10.00 mW   10.00 mW   6.00 mW       6.00 mW       46.0 mW    46.0 mW
SRAMs, Liberty                11.85 mW   3.42 mW    11.41 mW      2.99 mW       58.8 mW    16.7 mW
clock tree and clock gates    0.81 mW    0.90 mW    1.28 mW       1.23 mW       4.5 mW     4.8 mW
registers                     1.31 mW    1.36 mW    2.20 mW       2.20 mW       7.4 mW     7.6 mW
combinational                 0.78 mW    0.38 mW    1.50 mW       1.21 mW       4.6 mW     2.7 mW
============================  =========  =========  ============  ============  =========  =========

The clock gates bring the SRAMs' clock energy to their enabled cycles, which
is most of the saving. The partition's combinational power also falls, from
0.78 to 0.38 mW. A stopped SRAM's read data hold their last word, where
release 2.0's SRAM model changed them after every edge. That is the likely
cause, but it was not traced. A compiled SRAM spends less in a cycle without
enable than the Liberty here charges, so the saving on silicon is smaller
than this analysis shows (specification, Release 2.1: power recovery of the
1 GHz grade). No logic was mended for power. After the SRAMs, the largest
instances of the partition's power report are clock buffers of 10 to 17 uW,
and its largest register draws 3.8 uW.

Release 2.2
-----------

Release 2.2 adds ``CTRL.recent_dis`` (interface note, Update port) to
release 2.1 as a metal-only change of release 2.1's routed top: every cell
of release 2.1, fillers and decaps included, keeps its master and place, the
base layers and M6 to M9 with the vias above M5 stay as released, and the
function is carried by 18 logic spares and 2 spare flops of the top with new
wiring on M1 to M5 (specification, Release 2.2: a metal-only change of the
1 GHz grade's top). The partition is release 2.1's, byte for byte, with its
views and sign-off report. With bit 3 of ``CTRL`` never set, release 2.2 is
release 2.1 cycle for cycle at every pin.

Release 2.2 is commit ``f537571``. From a clean checkout of that commit,
``make signoff SIGNOFF_FLAGS=--release`` built releases 1.0 to 2.2 and gave ``SIGNOFF PASS`` with the release bars
for the grade's five configurations (``btb_way_1ghz``, ``btb_top_1ghz``,
``btb_way_lp``, ``btb_top_lp`` and ``btb_top_mo``), rebuilt releases 1.0 to
2.1 byte for byte, and passed every own check of release 2.1 on release
2.2's top, with its hand-off built, read back and held to its bound against
flat timing, 70 of 70 steps in 8,218 s (run 48,
``runs/017_release_2_2.rst``). ``make signoff-800 SIGNOFF_FLAGS=--release``
on the same commit gave ``SIGNOFF PASS`` with the release bars for ``btb_way``, ``btb_top``
and ``btb_top-eco`` and passed their own checks and both hand-offs, 33 of 33
steps in 6,665 s beside run 48 (run 49), since eight flow scripts of
releases 1.x and 2.x became one each in this release (Flow scripts shared
between the grades).

The first release run, on ``98b7fd1`` (run 45), failed two steps, and the
commits after it mend them without touching the layout:

- Sign-off's gate-level bench failed ``+test=races`` on both netlists: the
  write-window case reached no allocation 4 cycles after a write that clears
  the bit, since from its 42nd trial the distances came one cycle off the
  RTL run's. No trial took a wrong value. ``1029017`` adds a bounded search
  for each distance that the grid misses (verification, Release 2.2).
  Sign-off's ``record`` found no row of ``btb_top_mo`` in
  ``runs/signoff.csv``; ``e6caa20`` adds the row of ``signoff run
  --record`` on the layout of ``1bdbbbc`` (run 47, ``SIGNOFF PASS``).
- The hand-off bound failed by 0.1 ps on hold over the whole design: the
  comparison subtracted flat timing's figure, rounded to 0.1 ps (8.2), from
  the views' to 0.001 ps (8.256). Flat timing is 8.236 ps, so the views read
  0.020 ps more, which the bound's 0.1 ps step does not count. ``5fc7981``
  makes flat timing write its worst slacks to 0.001 ps beside the summary
  and the comparison read them there, and ``tests/flat_levels`` checks the
  reading and three bad inputs.
- ``f537571`` corrects ``make mo-change-paths``, whose session counted the
  port budgets without the clock tree and whose shell dropped the scan pin's
  name; its table is in ``runs/017_release_2_2.rst``.

Run 46, ``make signoff-800 SIGNOFF_FLAGS=--release`` on ``98b7fd1``, passed
33 of 33 steps. Runs 43 and 44, the first release runs on ``98b7fd1``, were
cut off when their machine was shut down.

The change
^^^^^^^^^^

The change list (``eco/mo/changes.tsv``) names each spare pin, the net that
it joins and the RTL signal that it carries. ``make mo-layout`` applies it to
release 2.1's routed database (``flow/btb_top_mo``): it connects the pins,
routes the changed nets in a scratch session where every other net is held
as it is, splices their wiring into the patched layout and writes the final
database, DEF, netlist and GDS. The change touches 42 nets: 20 new, 12 of
release 2.1 that gain a pin and 10 that only lose one (two ``clk`` leaves and
eight tie nets). Sign-off's ``frozen`` check counts 42 nets routed again and
no cell added, removed, resized or moved, and the mask list of the hand-off
counts 9 of the 48 layers of the GDS changed: M1 to M5 and V1 to V4.

The field joins the recent-allocation table at the reset input of the
table's own reset-or-clear gate, whose paths had about 230 ps of setup to
spare in release 2.1, and not at the table's clear or the reset trunk that
reaches ``upd_ready`` (design review, findings 28 to 32). The two new
registers are spare flops moved to a plain ``axi_clk`` leaf, each with a
hold mux, a reset gate and a scan mux of spares, and the ``axi_clk`` scan
chain takes both between two flops of ``u_csr`` (90 flops, 88 before).

Flow scripts shared between the grades
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Eight pairs of flow scripts of releases 1.x (``flow/btb_way``,
``flow/btb_top``) and the 1 GHz grade (``flow/btb_way_1ghz``,
``flow/btb_top_1ghz``) that differed only in folder and level names became
one script each in the 1.x folders: the power grid and the scan settings of
both levels, the GDS stream of both levels, the top's pins and the
partition's final stage, which reads the corners of the level that
``LEVEL_FLOW`` names. The grade's folders keep the scripts that differ in
settings as well as names (the scan enable's setup, the hold repair's setup
guard, the spares, the partition's clock pin, the top's routing and final
stages). Releases 1.0, 1.1, 2.0 and 2.1 rebuild from them byte-equal: final
DEFs and synthesized netlists by hash against ``runs/release_hashes.tsv``,
GDS by geometry (``make signoff`` steps rebuild-1x, rebuild-2.0 and
rebuild-2.1, runs 45 and 48).

Targets and results of release 2.2
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The figures come from run 48, ``make signoff SIGNOFF_FLAGS=--release`` on a
clean checkout of ``f537571``, whose top is the same by hash as runs 45
and 47. The partition is release 2.1's, byte for byte (run 40).

.. list-table::
   :header-rows: 1
   :widths: 22 22 38 18

   * - figure
     - target
     - measured
     - from
   * - layout against release 2.1's routed top
     - ports, pins, pin order, outline, base layers, M6 to M9 and V5 to
       V8 unchanged; no cell added, removed, resized or moved
     - 13 of 13 held, 0 cells changed (run 48)
     - sign-off ``frozen``
   * - nets routed again
     - at most 42, the change's own nets
     - 42 (20 new, 12 joined, 10 only cut) (run 48)
     - sign-off ``frozen``, ``goals``
   * - masks changed
     - listed
     - 9 of 48 GDS layers: M1 to M5, V1 to V4 (run 48)
     - ``make mo-grade-handoff``
   * - spares used
     - 20 to 35 logic spares and 2 flops planned
     - 18 logic spares and 2 flops; 158 and 20 left (run 48)
     - ``make mo-spare-check``
   * - setup at SS, hold at FF, release 2.1's constraints
     - no negative slack
     - +4.5 ps, +11.1 ps (run 48)
     - sign-off ``slack``
   * - flat timing, SS and FF, both modes, both clock offsets
     - no negative slack
     - func SS setup +9.8 ps, func FF hold +8.2 ps, shift FF hold +11.3
       ps, reset to ready +10.0 ps (run 48)
     - ``make mo-grade-flat-timing``
   * - clock-offset window at the pins
     - release 2.1's, held at both ends
     - held: setup into ``clk`` 12.1 ps and hold into ``axi_clk`` 25.1 ps
       with ``axi_clk`` 39.5 ps late, hold into ``clk`` 17.1 ps with it
       86.3 ps early (run 48)
     - ``make mo-grade-flat-timing``
   * - edited clock nets
     - each sink's arrival change timed
     - ``axi_clk`` leaf +11.7 to +12.8 ps (SS), two ``clk`` leaves -0.5
       to -2.2 ps (run 48)
     - ``make mo-change-paths``
   * - function
     - ``CTRL.recent_dis``; release 2.1 cycle for cycle with bit 3 clear
     - twelve bench runs pass with the new checks; layout netlist proved
       equal to the patched RTL; each patched module proved equal to
       release 2.1's with bit 3 clear (run 48)
     - sign-off ``bench``, ``gatesim``, ``equiv``, ``rtl``, ``make mo-
       equiv``
   * - coverage, mutants
     - 90%; 85% of the whole draw, 70% of the control draw
     - 100% lines and branches; 100% and 85% (17 of 20) (run 48)
     - sign-off ``coverage``, ``mutants``
   * - power in the workload, block
     - at most 88.0 mW
     - 77.84 mW (run 48)
     - sign-off ``power``, ``goals``
   * - static IR drop, top
     - at most 2%
     - 0.87% (run 48)
     - sign-off ``ir``
   * - SLVT cells, RVT share
     - none, at least 30%
     - none, RVT 92.2% (1,487 LVT of 19,148) (run 48)
     - ``make mo-grade-vt``
   * - scan
     - every register on a chain, chains flushed
     - 9 chains pass; the ``axi_clk`` chain 90 flops (88 in release 2.1)
       (run 48)
     - ``make mo-grade-scan-sim``, ``make mo-targets``
   * - hand-off
     - release 2.1's partition views with release 2.2's top views, read
       back; no view class above flat timing, none over 10 ps below
     - 36 files, 20 of 20 views read back; bound met (hold over the whole
       design 8.256 ps with the views, 8.236 ps flat) (run 48)
     - ``make mo-grade-handoff``, ``-handoff-check``, ``-handoff-bound``
   * - DRC, LVS
     - clean
     - clean (run 48)
     - sign-off ``drc``, ``lvs``
   * - cells
     - reported
     - 12,027 synthesized and 19,148 placed at the top, as release 2.1's;
       89,820 synthesized over all levels (run 48)
     - sign-off ``size``, ``placement``, ``levels``

Release 2.3
-----------

Release 2.3 mends three function faults of release 2.2's top and two checks
that were weaker than stated, in one new layout of the top on release 2.1's
partition, byte for byte:

- An allocation decided inside a ``way_disable`` write's update window
  could follow a record of the way being disabled and write a fresh valid
  record of it, which the next cycle's allocation followed again. The
  recent-allocation table now writes such a record invalid, so outside the
  window no valid record names a disabled way.
- The parity-inject flag was taken when an update left the queue. Each of
  the four queue entries now holds the flag of its acceptance cycle, and the
  head sends it with the update.
- The register port took ``CTRL`` and ``CMD`` writes while the core was in
  reset and lost them. A registered flag that the core is out of reset and
  past its initial sweep now gates the write address and data readies
  (interface note, Way disable and Clocks and resets).
- Both shift constraint files held ``scan_en`` at 1, so no sign-off mode
  timed it. It is now free in shift and times with its 4 ns budget.
- Flat timing derated the partitions' SRAMs by 5%. Each session now gives
  them the partition's 10%.

The top is built by the grade's flow from release 2.2's sources with the
patches of ``r23/`` (``make r23-gds-top1g``), with release 2.1's settings and
a scripted reset pin hold ECO on the routed database before the final stage
(``flow/btb_top_1ghz/reset_hold_eco.tcl``), which took one of six hold
buffers off ``rst_n``. The change of the shift files renewed the timed
endpoints and exceptions in the records of the seven configurations that
read them (run 55). The runs, the ECO and the figures are in
``runs/018_release_2_3.rst``. Release 2.2's metal-only change, its checks
and its proofs leave ``make signoff`` and CI and run at ``f537571``.

Release 2.3's layout is that of ``9511a43``. Its partition and top each gave
``SIGNOFF PASS`` in a whole sign-off run (runs 56 and 59), and its own checks
ran one by one (run 61). ``make signoff SIGNOFF_FLAGS=--release`` and ``make
signoff-800 SIGNOFF_FLAGS=--release`` were not run on it (What is open).

Targets and results of release 2.3
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The targets, figures and runs are those of the README's table. Against
release 2.2 (run 48): setup +8.8 ps against +4.5 ps at SS, hold +17.5 ps
against +11.1 ps at FF, power 77.98 mW against 77.84 mW, IR 0.93% against
0.87%, RVT 93.9% against 92.2%, 19,653 cells placed at the top against
19,148, and the ``axi_clk`` scan chain of 91 flops against 90, with
``u_csr.core_ready_q``.

Release 2.4
-----------

Release 2.3 closed the register port's write channels at the first
``axi_clk`` edge after ``rst_n`` fell. A ``CTRL`` or ``CMD`` write whose
address and data were taken at that edge was done there, answered OKAY and
lost: ``way_disable`` was cleared by the core reset at the same edge, and a
command reached the controller in its initial sweep, which ignores it.
Release 2.4 does a write only while the core's own ready flag is high
(``r24/rtl.patch``). The flag falls at once with ``rst_n``, through the
synchronizer's asynchronous clear, so a write taken at that edge is held
like a later one and done at the first ``axi_clk`` edge after the sweep.
The change adds paths from ``rst_n`` to ``axi_clk`` registers only, none to
a pin. A metal-only change of release 2.3's top was not tried.

The top is built by the grade's flow from release 2.3's sources with the
patch of ``r24/`` (``make r24-gds-top1g``), with release 2.3's settings and
its reset pin hold ECO, on release 2.1's partition, byte for byte. Its
first layout passed sign-off but failed flat timing's hold on the update
inputs by up to 16.8 ps at FF (run 67). The top counts the port budgets
from a register near its own registers' mean clock arrival, and flat timing
from one in a way, about 35 ps earlier at FF on that layout. An input hold
ECO after the scan input hold ECO (``flow/btb_top_1ghz/input_hold_eco.tcl``,
release 2.4 only) buffers each fetch and update input end that keeps under
20 ps of hold at FF with the inputs 25 ps earlier, as far as its setup
slack allows (698 buffers on 392 nets). The runs are in
``runs/019_release_2_4.rst``. Release 2.3's top leaves ``make signoff`` and
CI, and still builds at this tree (``make r23-TARGET``).

Release 2.4's layout is that of ``596b839``. Its partition and top each gave
``SIGNOFF PASS`` in a whole sign-off run (runs 65 and 70), and its own
checks ran one by one (run 71). ``make signoff SIGNOFF_FLAGS=--release`` on
a clean checkout of ``b899bf9`` (run 72) gave ``SIGNOFF PASS`` with the
release bars for all five configurations of the grade (``btb_top_r24`` 31
passed, its record 23 of 23), rebuilt releases 1.0 to 2.1 equal to their
records and release 2.4's top with the same final DEF as run 69, and passed
every own check that it reached before it was stopped ahead of flat timing
and the hand-offs.

Targets and results of release 2.4
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The targets, figures and runs are those of the README's table. Against
release 2.3 (runs 59 and 61): setup +13.3 ps against +8.8 ps at SS, hold
+15.2 ps against +17.5 ps at FF, power 78.11 mW against 77.98 mW, IR 0.89%
against 0.93%, RVT 92.4% against 93.9%, 20,359 cells placed at the top
against 19,653 (698 of them the input hold ECO's buffers), and flat
timing's hold at FF +1.3 ps against +13.7 ps.

What is open
------------

Release 2.4:

- Run 72 was stopped after its sign-off runs and layout checks, so that
  the work could land within the session. Flat timing, the hand-offs and
  their bad cases of releases 2.1 and 2.4 did not run in it. Release 2.4's ran one by
  one on the same layout (run 71).
- Flat timing fails in the shift mode at FF: removal from ``rst_n`` at the
  core reset synchronizer misses by 11.1 ps (``stage1_n``) and 11.0 ps
  (``stage2_n``) at both clock offsets, where sign-off reads +19.5 ps
  (run 71). Flat timing counts the pin's budget from a spare flop in
  ``u_way3``, 66 ps ahead of the synchronizer's clock at FF. The pin's bound
  to ``upd_ready`` at SS keeps +10.7 ps in flat timing, and a hold buffer
  costs about 30 ps there, so none fits. The row stands in
  ``signoff/pending``.
- The hand-off bound's whole-design hold class still takes flat timing's
  ends inside the ways, release 2.3's miss. On release 2.4 the worst hold
  lies in the top (views 1.3 ps, flat 1.3 ps), so the bound passes (run
  71). Flat timing's bad case fails, since it first requires the table to
  pass on the run's own summaries.
- Flat timing's hold at FF in the functional mode is +1.3 ps
  (``scan_in[7]``), and the input ends that the input hold ECO held back
  for setup keep 2.6 to 10.4 ps there.
- The top's global route leaves 318 gcell edges, 325 tracks, over the
  reserve after the second global route (55 after the first), in the logic
  strip along the pin edge, all with free tracks and detailed routing clean.
  The row stands in ``signoff/pending``. No trial was made.
- ``make signoff-800 SIGNOFF_FLAGS=--release`` has not been run since
  release 2.2, so releases 1.0 and 1.1 were not signed off whole on the new
  shift constraints (their ``constrained`` and ``exceptions`` checks passed,
  run 55).
- Release 2.4 has no proof against release 2.3, whose behaviour it changes.
  Its bench patch teaches the model that a write taken in a core reset is
  done after the sweep (verification, Release 2.4).

Release 2.3:

- ``make signoff SIGNOFF_FLAGS=--release`` and ``make signoff-800
  SIGNOFF_FLAGS=--release`` have not been run on release 2.3's tree. The
  partition and the top each passed a whole sign-off run, the own checks ran
  one by one, and releases 1.0 to 2.2 were rebuilt equal to their records by
  hand, not in one run from a clean checkout.
- The write channels close at the first ``axi_clk`` edge after ``rst_n``
  falls, not at once, so a write whose handshake falls on that edge is
  taken and its ``way_disable`` value cleared. Closing at once puts the core
  reset's asynchronous clear on the write readies, and the first layout
  built so missed the pin's bound to them by 574.7 ps (run 50). Release 2.4
  mends it by holding such a write until the sweep has ended.
- The configurations of releases 1.0 to 2.1 were not signed off whole on
  the new shift constraints. Their ``constrained`` and ``exceptions`` checks
  passed and renewed their records (run 55), and release 2.1's partition
  passed whole (run 56).
- The hand-off bound fails on hold over the whole design, since flat
  timing's worst hold (13.7 ps) ends inside a way, where the top's views
  cannot time, and the views read 17.5 ps. Every class that the views time
  is within the bound (run 61).
- The reset pin hold ECO leaves 23.2 ps of removal slack at the core reset
  synchronizer at FF and 3.9 ps of setup from ``rst_n`` to ``upd_ready`` at
  SS, in the flow's figures.
- The top's global route leaves 27 gcell edges one track over the reserve
  after the second global route, none short of real tracks, with detailed
  routing clean. It is listed here, not in ``signoff/pending``.
- Release 2.3 has no proof against release 2.2, whose behaviour it changes,
  and the locked bench's checks of the write readies after an AXI reset and
  of writes during a core reset are moved by its bench patch (verification,
  Release 2.3).

Global route, in ``signoff/pending``:

- Releases 1.0 and 1.1, top global route. One gcell edge under the clock pin
  of ``u_way2`` stays one track over the reserve at both global routes, with
  detailed routing clean. The cause and the trials are in
  ``runs/008_global_route_overflow.rst``, and the partition has none. It
  stands in ``signoff/pending`` as a row of the project's own, which the
  sign-off command does not judge (a release run of the partition passed
  with it).
- 1 GHz grade, global route. After the second global route the partition
  leaves one gcell edge one track over the reserve, and the top 22 edges,
  23 tracks in all, in the upper strip beside the M5 straps (run 31, as in
  runs 29 and 30). No edge is short of real tracks, and detailed routing is
  clean at both levels. The target is no edge over the reserve, so it is
  missed. Three trials at the top left between 12 and 29 edges: the
  partition's clock pin moved off the M7 strap (which removed the only edge
  short of real tracks), half the M5 straps in the strip, and a lower
  placement density in the strip. The cause and the trials are in
  ``runs/014_grade_closure.rst``, and both items stand in
  ``signoff/pending``.
- Release 2.1, global route. The partition leaves 6 gcell edges over the
  reserve by one track each, and the top 12, none short of real tracks, with
  detailed routing clean (flow logs of the layouts of runs 33, 34 and 38).
  The target stays missed, and both rows stand in ``signoff/pending``. The
  top's edges lie in the strip beside the M5 straps, as in release 2.0, so
  no new cause was seen and no further trial was made.
- Release 2.2 routes only its 42 nets, in a scratch session with every
  other wire held, and keeps release 2.1's global route, so its rows are
  release 2.1's.

Timing:

- The reset pins reach the ready outputs only through the synchronizers'
  asynchronous clear, which sign-off's timer does not trace, and the
  hand-off Liberty views hold no such arc. The flat timing check alone times
  those paths.
- ``timing_comparison.txt`` trusts the flat timing folder to come from
  sign-off's extraction of the same layouts, which ``make signoff`` ensures
  by its order.
- The least reset assertion rests on the flat timing's delays and the
  Liberty tables. No bench run uses a reset pulse shorter than a clock cycle
  (integration notes, Gaps).
- Release 2.0's hand-off keeps its views as released, which read up to
  6.6 ps more hold slack than flat timing on the paths from the ways into
  the top (run 31). The causes are in the integration notes (Views of the
  1 GHz grade). Release 2.1's views read 1.9 to 7.5 ps less slack than flat
  timing in every class that crosses a view, and no more than flat over the
  whole design (run 40).
- The place-and-route tool's own column of the hand-off's comparison reads
  less setup slack on the outputs than OpenSTA's and flat timing's, since it
  captures an output at its reference register's early arrival. That column
  is shown and not bounded.
- Release 2.1's flat hold at FF is 8.0 ps, on the path from ``upd_pc[39]``
  into the update queue, where the top's own sign-off reads 16.6 ps at its
  worst. The functional inputs keep the slack that hold repair gives them at
  the top, and flat timing counts their budgets from an earlier register.
- Release 2.1's top keeps 4.5 ps of setup slack at SS in sign-off, against
  15.2 ps in release 2.0. The partition's insertion delay is 327 ps, against
  305 ps in release 2.0, since its SRAMs now sit behind their gates, and the
  top's clock tree and hold repair follow it (``runs/016_release_2_1.rst``).
- Release 2.2's new crossing, from the field into the recent-allocation
  table, keeps 17.1 ps of hold into ``clk`` at the window's early end
  (66.3 ps in release 2.1, on another path) and sets the top's hold at FF in
  sign-off, +11.1 ps against release 2.1's +16.6 ps. A spare buffer delays
  it; metal cannot add a larger one.
- Release 2.2's flat hold at FF is 8.2 ps, from ``upd_pc[39]`` as in
  release 2.1 (8.0 ps).
- The change-paths table prints the timer's number for a port that drives
  nothing (``axi_wdata[3]`` in release 2.1: -1513.7 and 235.9 ps), which is
  no path's slack, rather than none (``runs/017_release_2_2.rst``).

Verification:

- Three mutants of the top's control draw survive in sign-off (17 of 20, in
  all three releases). Mutant 108 (bit 28 of ``ALLOCS``) is caught by the
  unit test ``make stats-test``, which presets the counters, but sign-off's
  bench may not reach inside the design, so it still counts as a survivor.
  Mutant 99 is proved equivalent by the equivalence tool at
  ``btb_way_pub``, the smallest module that holds it (1,294 s), so it cannot
  change a pin. Mutant 91 stays undecided. At the top with the SRAM models
  of ``u_way1`` the tool ran out of its 3,600 s budget (3,258 s, 17.5 GB)
  with the return registers behind ``active0`` open, and with all twenty
  SRAMs as models it could not relate the netlist to the RTL (verification,
  Mutants). No run showed either mutant changing a pin, so neither is a
  bench gap. The clear of the recent-allocation table by an invalidation
  cannot be seen at the pins.
- The ECO's own check (``make eco-check``) compares the netlists in random
  simulation, which once missed a change that only a rare register read
  shows (``runs/012_way_disable_eco.rst``). Sign-off's ``equiv`` is the
  proof.
- ``+test=disable`` checks ``DROPPED`` within the counter-read tolerance of
  8 cycles rather than exactly at u+4. It checks that a disabled way asks
  for no hold-off only from 16 cycles after the write, and it never
  re-enables a way without the invalidation, whose outcome is unspecified.
  A repeat allocation whose record names a way that is being disabled within
  the update window is not exercised (verification, What the runs do not
  check).
- The proofs of release 2.1 against release 2.0 go through a bridge model
  that holds its word, since the equivalence tool gave no answer across the
  clock gate and the unknown idle read at once. ``btb_top`` is proved
  through ``btb_dir_table``, its only patched module, and not as a whole,
  and scan mode is not compared (verification, Proofs against release 2.0).
  The idle-read check covers the workload run alone.
- Release 2.1's top-level control draw keeps survivor 98, which holds the
  reset value of ``timer_q`` in ``u_way3``'s ``btb_way_pub.sv`` at 0. That
  is the statement whose mutant 99 was proved equivalent in release 2.0. At
  the partition, sign-off's mutant check proves the same change (94, and 103
  with the value inverted) equivalent and draws others in their place, so
  the partition's control draw is 20 of 20 (runs 38 and 40, and CI). The
  records of runs 33 and 34 counted 94 and 103 as survivors (18 of 20).
  Those runs' mutant files were not kept, so why their proofs did not close
  there is not known (verification, Coverage and mutants of release 2.1).
- No item of the locked bench needed listing for the grade, so the project
  has no ``tb/pending``.
- Release 2.2's top is proved equal to release 2.1's module by module:
  ``btb_csr`` and ``btb_update_queue``, each with bit 3 held clear. A proof
  of the whole top with ``axi_wdata[3]`` at 0 gave no answer within budgets
  of 819 s and 1,902 s, so the top's wiring of the field is covered by the
  bench and by sign-off's ``equiv`` of the layout against the patched RTL
  only (verification, Proofs against release 2.1).
- Release 2.2's bench patch changes five expected values of the locked
  ``+test=registers`` case (bit 3 of ``CTRL`` now reads back as written).
  The locked case is wrong for release 2.2 in that point alone; the patched
  copy passes, and a pending row under which nothing fails is not kept, so
  ``tb/pending`` has none.
- Release 2.2's bench weaknesses, as written, are listed in the
  verification notes (Release 2.2). Two extra mutant draws of the patched
  top outside sign-off (seeds 2 and 3) caught 26 and 25 of 30 of the whole
  draw and 16 and 17 of 20 of the control draw; 25 of 30 is under the whole
  draw's 85%. Seed 3's survivor 100 holds ``axi_arready`` high out of
  reset, which the bench's one-at-a-time AXI master cannot see, and no test
  for it was added.
- Release 2.2 uses 18 logic spares and 2 flops of the top's 176 and 22,
  under the plan's 20 to 35 logic spares, since the read and the table
  join each take one AO21 or NAND (design review, finding 32).

Flow and records:

- The grade's releases 2.0 and 2.1 share one script for each flow step in
  ``flow/btb_way_1ghz`` and ``flow/btb_top_1ghz``, with release 2.1's
  differences as settings. Eight scripts are shared with releases 1.x since
  release 2.2 (Flow scripts shared between the grades). The others differ
  from release 1.1's in settings as well as names, so a change to one of
  those steps has to be made in both.
- The flow steps and early checks of the frozen layouts of releases 1.0 to
  2.2 run in ``make signoff`` and ``make signoff-800``, not in CI
  (Continuous integration).
- Runs 35 (release 2.1) and 43 and 44 (release 2.2) were cut off when
  their machines were shut down, and their logs went with them. Run 35's
  figures in ``runs/016_release_2_1.rst`` are those read from its reports
  while it ran; runs 43 and 44 decided nothing that runs 45 and 46 did not
  repeat.
- The spare cells are 0.90% (partition) and 1.01% (top) of the cell area at
  placement, and 0.83% and 0.85% of the final cells, after the clock tree
  and hold buffers. The repair steps warn that the tie cells drive several
  pins, which the spares' dont-touch keeps as they are.
- The kit has no LVS deck, so sign-off's LVS traces metal to the cells'
  pins. The SRAMs have typical views only, so every timing, power and IR
  figure that involves them is an estimate.

Make targets
------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - command
     - what it does
   * - ``make place-way``, ``make place-top``
     - synthesis, floorplan, grid, scan and placement of a level
   * - ``make gds-way``, ``make gds-top``
     - clock tree, routing, fill, Vt recovery and GDS of a level
   * - ``make abstract-way``
     - the partition's abstract and its slow, typical and fast timing views
       for the top's flow
   * - ``make check-way``, ``make check-top``
     - gate checks and the floorplan, pin and scan targets of a placed level
   * - ``make equiv-way``
     - equivalence of the placed partition netlist against its RTL
   * - ``make vt-report``, ``make vt-final``
     - cells by threshold voltage, placed or final
   * - ``make flat-timing``
     - the top and its four partitions timed flat, both modes, SS and FF
   * - ``make scan-sim``
     - a pattern flushed through every scan chain of the routed netlists
   * - ``make xcheck``
     - the reset runs in four-state simulation
   * - ``make signoff``
     - every release but 2.2 and 2.3 from a clean checkout to GDS, the sign-off
       command on the grade's five configurations (``btb_way_1ghz``,
       ``btb_top_1ghz``, ``btb_way_lp``, ``btb_top_lp``, ``btb_top_r24``),
       the comparison of releases 1.0 to 2.1 with
       ``runs/release_hashes.tsv``, and the own checks and hand-offs of
       releases 2.1 and 2.4. ``SIGNOFF_FLAGS``
       passes flags such as ``--record`` or ``--release`` to the sign-off
       runs.
   * - ``make signoff-800``
     - releases 1.0 and 1.1 to GDS, the sign-off command on ``btb_way``,
       ``btb_top`` and ``btb_top-eco``, their own checks and hand-offs
   * - ``make handoff``, ``make handoff-check``
     - every view of both levels in build/handoff with a manifest, and their
       read-back. The hand-off needs the routed layouts and the flat timing,
       which ``make signoff`` builds first.
   * - ``make eco-src``, ``make eco-synth``
     - the patched RTL and testbench of release 1.1 in build/eco/src, and its
       synthesis
   * - ``make eco-layout``, ``make eco-gds``
     - the way-disable ECO on the released routed top, and its GDS
   * - ``make eco-check``, ``make eco-frozen-check``
     - the ECO netlist against the patched synthesis, and its removed cells
       against the committed list
   * - ``make eco-targets``, ``eco-vt``, ``eco-flat-timing``,
       ``scan-sim-eco``, ``eco-xcheck``, ``gate-bench``
     - the own checks on the ECO layout
   * - ``make grade-src``
     - the grade's RTL and testbench in build/grade/src, which are rtl/ and
       tb/ with the patches of eco/ and grade/
   * - ``make place-way1g``, ``make place-top1g``
     - synthesis, floorplan, grid, scan and placement of a level of the
       1 GHz grade
   * - ``make gds-way1g``, ``make abstract-way1g``, ``make gds-top1g``
     - the grade's partition to GDS, its views, and the grade's top to GDS
   * - ``make check-way1g``, ``make equiv-way1g``
     - gate checks and the starting utilization of the grade's placed
       partition, and its equivalence against the grade's RTL
   * - ``make grade-targets``, ``grade-vt``, ``grade-xcheck``,
       ``grade-scan-sim``
     - floorplan, pin and scan targets, Vt shares, four-state reset check
       and scan shift of the grade's layouts
   * - ``make grade-flat-timing``, ``grade-flat-committed``
     - the grade's top and its four partitions timed flat, both modes, SS
       and FF, at both ends of the clock-offset window, and with the
       committed constraints
   * - ``make grade-handoff``, ``grade-handoff-check``
     - the grade's hand-off in build/handoff_1ghz and its read-back
   * - ``make lp-TARGET``
     - any grade target above for release 2.1, in its own build folders
       (``make lp-gds-way1g`` or ``make lp-grade-handoff``, for example)
   * - ``make lp-grade-spare-check``
     - the spare cells of release 2.1 at both levels, with the list of each
   * - ``make lp-grade-handoff-bound``
     - release 2.1's hand-off views against flat timing, every path class
       within 10 ps and never above
   * - ``make lp-equiv``
     - each module that release 2.1 patches, proved equal to release 2.0's
   * - ``make r24-TARGET``
     - any grade target above for release 2.4, whose top is built in
       build/btb_top_r24 on release 2.1's partition (``make r24-gds-top1g``,
       ``make r24-grade-flat-timing``, for example)
   * - ``make r23-TARGET``
     - outside ``make signoff`` and CI: the same for release 2.3, in
       build/btb_top_r23
   * - ``make mo-src``
     - outside ``make signoff`` and CI: release 2.2's RTL and bench in build/mo/src: release 2.1's with
       ``eco/mo/rtl.patch`` and ``eco/mo/tb.patch``
   * - ``make mo-layout``
     - release 2.2's top: the change list ``eco/mo/changes.tsv`` applied to
       release 2.1's routed top (``flow/btb_top_mo``), to GDS
   * - ``make mo-grade-TARGET``
     - any own check of release 2.1 on release 2.2's top, with release
       2.1's partition (``make mo-grade-flat-timing``,
       ``mo-grade-scan-sim``, ``mo-grade-handoff``, for example)
   * - ``make mo-targets``, ``mo-spare-check``, ``mo-spare-check-bad``
     - the top's floorplan, pin and scan chain targets on release 2.2's
       layout, and its spares checked against the change list
   * - ``make mo-equiv``, ``mo-equiv-bad``
     - each module that release 2.2 patches, proved equal to its RTL and
       to release 2.1's with ``CTRL`` bit 3 held clear
   * - ``make mo-change-paths``
     - the slack through every net and pin that the change touches, and
       the clock arrival at every sink of its edited clock nets, on release
       2.1's and release 2.2's layouts
   * - ``bash tests/masks/run.sh``, ``bash tests/flat_levels/run.sh``
     - the mask list and the hand-off comparison's reading of flat timing,
       each with its bad inputs
   * - ``make idle-read-check``
     - the workload of release 2.0's RTL in four-state simulation, where no
       unknown from an SRAM read may reach a register or a pin
   * - ``make stats-test``
     - the statistics counters from preset counts
   * - ``bash scripts/size_buffer.sh``
     - the pending-update buffer's depth table
   * - ``python3 scripts/cell_breakdown.py DEF``
     - a layout's cells by the step that added them
   * - ``bash tests/run_bench.sh``
     - the twelve testbench runs of ``design.json``
   * - ``make ci``
     - the test command that ``.ci/run`` calls

Continuous integration
----------------------

CI (``.ci/run``, which calls ``make ci``, ``scripts/ci.sh``) runs these
steps:

- release 2.1's partition flow to global placement, with its gate checks,
  equivalence and early sign-off checks
- the four-state reset check of all three RTLs, the idle-read check and the
  statistics unit test
- sign-off's function checks (lock, design, bench, coverage and mutants) of
  both levels of release 2.1
- its partition's Vt report
- release 2.4's sources, sign-off's function checks of ``btb_top_r24``
  (lock, design, bench, coverage and mutants) and its four-state reset
  check
- the bad inputs of the own checks, among them release 2.4's four-state
  check and the hand-off comparison's reading of flat timing

Beside those, in two chains at three threads each, it runs sign-off's
function checks of ``btb_way``, ``btb_top`` and ``btb_top-eco``, since the
bench script and the configurations are shared with the grade. The layouts
of releases 1.0, 1.1 and 2.0 are frozen, so their flow steps and early
checks run in ``make signoff`` and ``make signoff-800``, which rebuild them
from a clean checkout, and release 2.0's function checks run within its
sign-off runs there. The routing, release 2.4's layout, sign-off's
layout checks, flat timing, scan shift, the gate-level bench, the proofs of
release 2.1 against release 2.0 and the hand-offs run in ``make signoff``,
not in CI.

CI passed on these commits:

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - commit
     - steps passed
     - time
     - conditions
   * - ``6f05e2a``
     - 34 of 34
     - 1,846 s
     - a clean clone with an empty ``HOME`` (run 74). The commit changes the
       interface note alone.
   * - ``b899bf9``
     - 34 of 34
     - 2,331 s
     - a clean clone with an empty ``HOME``, beside the release run 72.
       Release 2.4's sources, function checks and four-state check take the
       place of release 2.3's.
   * - ``f537571``
     - 36 of 36
     - about 1,915 s
     - a clean clone with an empty ``HOME``, beside the release runs 48 and
       49. The new steps are release 2.2's sources, function checks,
       four-state check and proofs, and the bad inputs of its proof, the
       mask list and the reading of flat timing.
   * - ``24269e6``
     - 29 of 29
     - 938 s
     - a clean clone with an empty ``HOME`` and nothing beside it. The new
       step is the hand-off comparison's test of its constraints.
   * - ``c2817d7``
     - 28 of 28
     - 749 s
     - nothing beside it
   * - ``1e936eb``
     - all
     - 1,524 s
     - beside the release runs 38 and 39
   * - ``571d9c9``
     - 33 of 33
     - 1,567 s
     - with the release 2.0 flow steps, which have left CI since

Release 2.1: the grade's power recovery
=======================================

Release 2.1 puts each of the twenty SRAMs behind its own clock gate, enabled
by the SRAM's enable, and adds spare cells to both levels. Runs 33 and 34
are ``signoff run --record`` on the layouts of commit ``ef6f153``, built in
the working build folder.

Sign-off
--------

::

   SIGNOFF PASS btb_way_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS btb_top_lp: 30 passed; not applicable: antenna, rebuilt, faults, record

=================  ============  ============  ============  ============
figure             btb_way_1ghz  btb_way_lp    btb_top_1ghz  btb_top_lp
=================  ============  ============  ============  ============
setup at SS        +37.8 ps      +42.1 ps      +15.2 ps      +4.5 ps
hold at FF         +14.5 ps      +13.7 ps      +15.6 ps      +16.6 ps
IR drop            0.57%         0.61%         1.42%         0.87%
power (estimate)   24.75 mW      16.05 mW      121.37 mW     77.84 mW
synthesized cells  19,530        19,460        12,056        12,112
cell area          4,097.4 um2   4,142.3 um2   2,511.2 um2   2,548.1 um2
wire length        303,135 um    334,613 um    260,969 um    255,832 um
=================  ============  ============  ============  ============

The release 2.0 columns are run 31's. The sign-off run of ``btb_way_lp``
took 1,460 s at eight threads with a peak of 4.8 GB, and that of
``btb_top_lp`` 2,144 s with a peak of 5.5 GB, so two of them fit side by
side.

The SRAM branches of the partition's clock tree
-----------------------------------------------

The grade's clock-tree stage takes each SRAM's clock pin off the clock net,
builds the register tree and hangs the SRAM on a buffer of its own beside
the pin, driven from the net above the nearest leaf. With the SRAMs behind
their gates, that stage needed three changes, each found on a layout of its
own.

1. The first 2.1 partition took the SRAM's pin off the gate's output and
   hung it on the free tree, so the gates stood idle. Sign-off's ``equiv``
   and ``rtl`` failed on it (``4 of 556 macro inputs differ from the
   synthesised netlist: g_bank[3].u_sram.u_macro/clk`` and the other three).
   The stage now takes off the gate's clock pin instead, behind a setting
   of release 2.1.
2. With the gate's clock pin on the SRAM's buffer, the x1 gate drove the
   SRAM's pin from the gate's placed spot and took 187.5 ps, so the SRAMs'
   edge came 542.6 ps after the clock pin, against 308 to 323 ps at the
   registers from the tree builder. The partition's view then carried an
   insertion delay of 489 ps, and the top built on it missed setup by 53 ps
   after its clock tree. The gate is now sized to x4 and placed beside the
   SRAM's pin. It still takes about 80 ps, against a buffer's 45 ps, so the
   SRAM's buffer hangs one level above the leaf's parent and drives the gate.
3. The spare flops on ``clk`` were sinks of the tree builder. Scattered
   among the registers, they took the tree from six levels to eight and the
   latest register of the partition from 340 to 380 ps after its tree
   stage. The spare flops now leave the clock net before the tree is built
   and go onto the nearest leaf afterwards, and the tree has seven levels.

=======================================  ==================  ===============  ==============
partition clock tree                     view insertion, SS  top setup, flow  top sign-off
=======================================  ==================  ===============  ==============
release 2.0                              305.5 ps            +6.2 ps          +15.2 ps
SRAM pin on the free tree                (gates bypassed)    --               --
x1 gate on the SRAM's buffer             489.2 ps            -53.4 ps (tree)  --
x4 gate on the leaf's parent             353.9 ps            +3.2 ps          --
x4 gate, buffer one level up             not kept            -13.0 ps         --
and spare flops hung after the tree      326.6 ps            +0.5 ps          +4.5 ps
=======================================  ==================  ===============  ==============

Top setup is the flow's own figure at SS after Vt recovery, from its
extraction, unless marked. The x4 gate on the leaf's parent loaded that net
with the gate's wire and left the top with 7.1 ps of hold at FF in the
flow's figure. With the buffer one level up, the flow's worst path was
``rst_n`` to ``upd_ready``, whose six hold buffers on ``rst_n`` left it
13.0 ps short.

The top's mean clock arrival at its registers is 503 ps at SS, against 474
ps in release 2.0, and its sign-off setup slack is 4.5 ps, against 15.2 ps.

Power
-----

The gates leave each 256x128 SRAM's Liberty clock energy to its enabled
cycles: 3.42 mW in the four partition SRAMs against 11.85 mW, and 2.99 mW in
the four direction-table SRAMs against 11.41 mW. The partition comes to
16.05 mW against the 16.8 mW of the plan's estimate, and the block to
77.84 mW against 81.4 mW. No logic was changed for power: after the four
SRAMs, the partition's power report is led by clock buffers of 10 to 17 uW,
and its largest register draws 3.8 uW.

Global route
------------

The partition leaves 6 gcell edges over the reserve after the second global
route (9 after the first), one track each, and the top 12 (15 after the
first), none short of real tracks. The top's edges lie in the strip beside
the M5 straps, as in release 2.0 (22 edges there), so the layout showed no
new cause, and no further trial was made. Detailed routing is clean at both
levels.

The flat hold miss and the scan input ECO
-----------------------------------------

Run 35 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
``33f39bb``. Its layouts of release 2.1 equalled those of runs 33 and 34,
and it rebuilt releases 1.0, 1.1 and 2.0 byte for byte. All four
configurations of the grade gave ``SIGNOFF PASS`` with the release bars,
and every own check on the layouts passed but the scan shift of release
2.1, which stopped on the x4 clock gate that it had no model for (added in
``5de2567``, after which the same netlists shifted all chains). Flat timing
passed its functional session at SS (setup +8.9 ps, hold +12.7 ps, reset to
ready +10.0 ps) and failed those at FF by 0.4 ps of hold at both clock
offsets, on the path from ``scan_in[7]`` through its port buffer and one hold
buffer to the scan input of ``u_predict.pred_target[0]``. The machine was
shut down before the rest of the run, and its logs went with it; these
figures are those read from its reports while it ran.

The port budgets count from the register nearest the mean clock arrival.
Flat, that register was one of ``u_way2`` at 224.8 ps at FF, and the top alone
counts from one of its own, at 239.9 ps on the flow's extraction, so an
input's path reads less hold slack flat. Hold repair had left the scan path at its own 20 ps margin
in the flow (24.7 ps in the top's own timing of the final database, on the
flow's extraction).

Run 36, on ``512a45b``, moved the least input delay of every input timed
against ``clk`` 15 ps earlier in the clock-tree and route stages of the top.
The route stage then put hold buffers on the crossings from ``axi_clk``
into the prediction registers, and the top's final stage ended 20.1 ps short
of setup at SS in the flow's figure (``u_csr.lookup_en`` to
``u_predict.pred_target[41]``, eight hold buffers on the path). The run was
stopped during the top's sign-off. A trial with the scan inputs alone moved
left the clock-tree stage as it was but changed the route stage's whole
outcome, and the final stage ended 16.5 ps short (``u_csr.dir_en`` to
``u_predict.pred_target[6]``), against +0.5 ps without it. The top's setup
after routing rests on the final stage's Vt swap, and any change in the route
stage moves it.

The fix is a scripted ECO on the routed top, after the final stage
(``flow/btb_top_1ghz/scan_hold_eco.tcl``, commit ``b6f01a4``; specification,
Scan input hold ECO). It added one RVT buffer ahead of the scan input of the
first register of each of four chains:

===============  ====================================  ==============  ==============
port             first register                        hold at FF,     hold at FF,
                                                       before          after
===============  ====================================  ==============  ==============
``scan_in[2]``   ``u_dir_table.entry_counter[5]``      30.3 ps         42.0 ps
``scan_in[3]``   ``u_dir_table.entry_dirty[2]``        33.0 ps         44.6 ps
``scan_in[4]``   ``u_dir_table.dir_row[27]``           30.7 ps         42.4 ps
``scan_in[7]``   ``u_predict.pred_target[0]``          26.8 ps         38.4 ps
===============  ====================================  ==============  ==============

These are the top's own timing on the flow's extraction. The other four scan
inputs kept 37.4 to 54.4 ps. The ECO took 56,905 fillers and decaps out of
the rows and put them back after placing the buffers, and routed the four
nets again with no router violation, in about 6 s. The final stage's figures
are unchanged (setup +0.5 ps at SS, hold +12.7 ps at FF in the flow).
Timing-only sign-off runs of both levels on these layouts (``--only slack``)
gave the figures of runs 33 and 34 (partition +42.1 and +13.7 ps, top +4.5 and
+16.6 ps), and flat timing at FF on their extraction passed at both offsets
with 8.0 ps of hold, now on the path from ``upd_pc[39]`` to
``u_update_queue.gen_entry[0].pc[39]``, a functional input.

Flat timing of runs 33 and 34
-----------------------------

Before the release runs, the flat timing of the layouts of runs 33 and 34
ran its functional session at SS with ``axi_clk`` 39.5 ps late (setup
+8.9 ps, hold +12.7 ps, reset to ready +10.0 ps); its first run stopped on
the 162 spare flops, whose tied data input leaves them without a setup
check, which the check now counts apart.

Run 37: the release run that the hand-off bound stopped
-------------------------------------------------------

Run 37 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
``b6f01a4``, with the scan input hold ECO. Its layouts of releases 1.0, 1.1
and 2.0 equalled run 31's files, all four configurations of the grade gave
``SIGNOFF PASS`` with the release bars, every own check on the layouts of
release 2.1 passed, and so did the flat timing in all eight sessions
(``OFFSET PASS``: setup 8.9 ps at SS and hold 8.0 ps at FF, both with
``axi_clk`` 39.5 ps late). The hand-off then stopped on its bound against
flat timing before it wrote its manifest, so its read-back and that
read-back's bad case failed too (42 steps passed, 3 failed, 5,427 s):

::

   setup SS     whole design                   6.4     10.0     8.9        -2.5    +1.1    -3.6
   setup SS     endpoints in the top           6.4     10.0     8.9        -2.5    +1.1    -3.6
   setup SS     top into the ways             28.9     28.9    31.2        -2.3    -2.3    +0.0
   setup SS     ways into the top              6.9     12.9    18.5       -11.6    -5.6    -6.0
   setup SS     way into way                 237.5    237.3   244.8        -7.3    -7.5    +0.2
   hold  FF     whole design                   7.9      8.0     8.0        -0.1    -0.0    -0.0
   hold  FF     endpoints in the top           7.9      8.0     8.0        -0.1    -0.0    -0.0
   hold  FF     top into the ways             64.4     64.4    66.3        -1.9    -1.9    -0.0
   hold  FF     ways into the top             82.1     87.5    90.4        -8.3    -2.9    -5.4
   hold  FF     way into way                 126.6    126.6   130.3        -3.7    -3.7    +0.0
   HANDOFF FAIL: timing comparison: setup whole design: the views read 1.1 ps more slack than flat
   HANDOFF FAIL: timing comparison: setup endpoints in the top: the views read 1.1 ps more slack than flat

The columns are the routed database's own timing with the views, the flat
timer with the views, flat timing, and their differences. With the views,
the worst setup path at SS is ``rst_n`` through the core reset
synchronizer's clear to ``upd_ready`` (10.0 ps, a bound of 460 ps). Flat
timing's worst is the top's own path from ``u_predict.pred_target[11]`` to
its output (8.9 ps), which no view takes part in. With the views that path
reads 46.8 ps: the comparison counts the input budgets from flat timing's
reference register, but the output budgets still from the top's own
(``u_dir_table.entry_older[23]``, 519.3 ps at SS), where flat timing counts
from one in ``u_way3`` (481.4 ps in that path's capture). The classes that
cross a view all read less slack with the views than flat, by 1.9 to 7.5
ps. The bound is now a step of its own after the hand-off (``2b6f5a8``), so
that the hand-off is written and read back, and its miss stands in
``signoff/pending``. After run 38, a trial on its build counted the comparison's output budgets
at SS from flat timing's register as numbers (481.4 ps, read off flat
timing's worst output path, with the scripts changed in the working copy
only). The views then read 12.4 ps over the whole design, 3.5 ps more than
flat, and the path to ``pred_target[11]`` read 528.2 ps, which is its 46.8 ps
plus the 481.4 ps, as if its budget still counted from the top's own
register. The trial's constraints were overwritten by the next trial and
not read again, so that cause is not confirmed, and its other paths were not
read. The trial was not kept.

A second trial kept the output budgets on the top's own reference register,
as sign-off's helper sets them, and moved them 37.9 ps later at SS, the
difference between that register's arrival (519.3 ps) and that of flat
timing's register in the path's capture (481.4 ps). Then the views read
-27.9 ps over the whole design, 36.8 ps less than flat. The first record of
this trial named the path from ``u_way3``'s ``scan_out[0]`` to the top's
``scan_out[0]`` as the worst; its report, read again for the third trial,
shows ``rst_n`` to ``upd_ready`` instead, a path under the reset's max delay
of 960 ps, which counts no clock and so took the moved output budget as it
was (960 - 537.9 = 422.1 ps required, 450.0 ps arrival). The path from
``scan_out[0]`` of ``u_way3`` reads 59.6 ps with the views and 25.7 ps flat
before the move, and is not the cause. The trial was not kept.

The third trial, kept (``24269e6``), moves the output budgets as the second
did, on each side and at each corner (at SS +37.9 ps for the maximum delays
and +37.0 ps for the minimum; at FF +21.3 and +24.1 ps), and raises each max
delay to the moved outputs by the same amount, so that those paths keep the
committed budget (997.9 ps from ``rst_n``, 1,997.9 ps from ``axi_rst_n``).
The input delays stand as numbers from flat timing's register as before; at
SS its late arrival now also comes from an output's capture in the flat
report, where before only the early one was found, so the maximum input
delays at SS count from it as well. Two readings of the register's arrival
that disagree stop the comparison, and ``tests/handoff_reference/run.sh``
checks the rewritten constraints on hand-written reports and fails on two bad
inputs (CI runs it). On run 38's build, with the working copy at that
commit:

::

   check corner paths                        own   OpenSTA    flat  own - flat   views  timers
   setup SS     whole design                 -30.9      8.9     8.9       -39.8    -0.0   -39.8
   setup SS     endpoints in the top         -30.9      8.9     8.9       -39.8    -0.0   -39.8
   setup SS     top into the ways             28.9     28.9    31.2        -2.3    -2.3    +0.0
   setup SS     ways into the top            -30.9     12.9    18.5       -49.4    -5.6   -43.9
   setup SS     way into way                 237.5    237.3   244.8        -7.3    -7.5    +0.2
   hold  FF     whole design                   7.9      8.0     8.0        -0.1    -0.0    -0.0
   hold  FF     endpoints in the top           7.9      8.0     8.0        -0.1    -0.0    -0.0
   hold  FF     top into the ways             64.4     64.4    66.3        -1.9    -1.9    -0.0
   hold  FF     ways into the top             82.4     87.5    90.4        -8.0    -2.9    -5.1
   hold  FF     way into way                 126.6    126.6   130.3        -3.7    -3.7    +0.0
   HANDOFF PASS: every class of the views reads no more slack than flat and within 10 ps

The views now read flat timing's 8.9 ps on its worst path, and every class
within 7.5 ps below flat. The bound is on OpenSTA's column. The
place-and-route tool's column reads -30.9 ps on ``u_way3`` to
``scan_out[0]``: that timer captures an output at its reference register's
early arrival with the credit of the clock path that they share (1,450.4 ps
and 16.2 ps there, on ``u_dir_table.entry_older[5]``, which it picks), where
OpenSTA and flat timing take the late arrival (1,519.3 ps on
``u_dir_table.entry_older[23]``, no credit), so the move that makes
OpenSTA's budgets flat's makes that column's tighter; it is shown, not
bounded. The bound's bad case, the views as released, still fails it (setup
top into the ways 4.1 ps above flat and ways into the top 14.0 ps below;
hold ways into the top 4.9 ps and way into way 2.5 ps above). The row ``flow:btb_top_lp:handoff_bound`` left
``signoff/pending`` with that commit.

Run 38: the release run of release 2.1
--------------------------------------

Run 38 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
``2b6f5a8`` with an empty build folder. Its final DEFs of release 2.1 equal
run 37's (partition ``242386ef116b4efb``, top ``8e5bc2c0a36f63e5``), and
those of releases 1.0, 1.1 and 2.0 equal run 31's files (``make
rebuild-check``'s comparison, with its bad case failing as it should).

::

   SIGNOFF PASS btb_way_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS btb_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS btb_way_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS btb_top_lp: 31 passed; not applicable: antenna, rebuilt, faults

=================  ============  ============  ============  ============
figure             btb_way_1ghz  btb_way_lp    btb_top_1ghz  btb_top_lp
=================  ============  ============  ============  ============
setup at SS        +37.8 ps      +42.1 ps      +15.2 ps      +4.5 ps
hold at FF         +14.5 ps      +13.7 ps      +15.6 ps      +16.6 ps
IR drop            0.57%         0.61%         1.42%         0.87%
power (estimate)   24.75 mW      16.05 mW      121.37 mW     77.84 mW
leakage (TT)       0.522 mW      0.521 mW      0.520 mW      0.520 mW
synthesized cells  19,530        19,460        12,056        12,112
placed cells       25,745        26,065        18,696        19,148
cell area          4,097.4 um2   4,142.3 um2   2,511.2 um2   2,548.4 um2
wire length        303,135 um    334,613 um    260,969 um    255,835 um
=================  ============  ============  ============  ============

The top's power and slacks are those of run 34, and its cell area and wire
length grew by the ECO's four buffers. The excerpts are in
``signoff_btb_way_lp.txt`` and ``signoff_btb_top_lp.txt``.

Flat timing of release 2.1 from sign-off's extraction, with ``axi_clk``
applied 39.5 ps after and 86.3 ps before ``clk`` at the pins and the
uncertainty between the clocks unset. Worst slack in ps:

=====  ======  ======  ======  =====  =========  ========  =========  ========
mode   corner  offset  setup   hold   setup c>a  hold c>a  setup a>c  hold a>c
=====  ======  ======  ======  =====  =========  ========  =========  ========
func   SS      +39.5   8.9     37.0   512.7      88.8      12.4       398.3
func   SS      -86.3   8.9     37.0   386.9      214.6     138.2      272.5
func   FF      +39.5   246.7   8.0    752.3      25.0      463.3      192.1
func   FF      -86.3   246.7   8.0    626.5      150.8     589.1      66.3
shift  SS      +39.5   1537.2  40.0   5440.3     88.8      9012.4     398.3
shift  SS      -86.3   1537.2  40.0   5314.5     214.6     9138.2     272.5
shift  FF      +39.5   1745.8  12.5   5723.6     25.0      9463.3     192.1
shift  FF      -86.3   1745.8  12.5   5597.8     150.8     9589.1     66.3
=====  ======  ======  ======  =====  =========  ========  =========  ========

The worst setup path at SS is the top's own path from
``u_predict.pred_target[11]`` to its output, and the reset-to-ready paths
keep 10.0 ps. The worst hold path at FF runs from ``upd_pc[39]`` into
``u_update_queue.gen_entry[0].pc[39]``; the scan inputs, which missed in run
35, now keep more. The least low pulse on the reset pins is 97.4 ps on
``rst_n`` and 89.4 ps on ``axi_rst_n``, within release 1.1's 111.0 ps and
92.0 ps. With the committed constraints, without an offset, func SS setup
is +8.9 ps and func FF hold +8.0 ps.

Own checks on release 2.1's layouts, all passed but one: floorplan, pin and
scan targets and their bad case; equivalence of the routed partition with
its RTL and its bad case; Vt (no SLVT in netlist, DEF and GDS) and its bad
cases; the spare check and its bad case; scan shift of all chains and a cut
chain; the four-state reset check and its bad case; the idle-read check and
its bad case; the proofs of each patched module against release 2.0 and
their bad case; flat timing, with the committed constraints and its bad
cases; the hand-off (34 files) and its read-back of 20 views, with both bad
copies refused. The one that fails is the hand-off's bound against flat
timing, with the figures of run 37 to the digit; it stands in
``signoff/pending``.

45 of 46 steps passed in 6,876 s (1 hour 55 minutes), with run 39 and CI
beside it: the layouts took 116 to 179 s each, the partitions' sign-off
runs 1,885 s and 1,998 s side by side, the tops' 2,596 s and 2,604 s, the
flat timing 1,209 s (eight sessions, two at a time), and the proofs
against release 2.0 2,222 s in the chain of own checks.

Run 39: make signoff-800 on the release commit
----------------------------------------------

Run 39 is ``make signoff-800 SIGNOFF_FLAGS=--release`` on a clean checkout
of ``2b6f5a8``, beside run 38. It built releases 1.0 and 1.1 and gave:

::

   SIGNOFF PASS btb_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS btb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS btb_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

with the figures of run 31 (setup at SS +43.1, +26.3 and +21.9 ps, hold at
FF +13.2, +13.2 and +12.9 ps, 19.94, 97.76 and 97.80 mW). Every own check
of the two releases passed, flat timing of release 1.0's top and of the ECO
top included, but the two hand-offs: the timing comparison took each flat
run's parasitics file for the partition's or the top's by its file name,
which release 2.1's copies carry (``way_SS.spef``) and sign-off's
extraction files do not (``SS.spef`` in each level's folder), so it
stopped, and each hand-off's read-back then had no manifest. 29 of 33 steps
passed in 7,479 s. The comparison now takes each file's level from the flat
summary's lines (``de84dec``), and on release 2.1's sessions it writes the
same comparison as before. On run 39's build, with that commit, ``make
handoff`` and ``make handoff-check`` passed (20 of 20 views read back), the
flat timing's bad cases failed as they should, and the ECO top's hand-off
was built and read back too (20 of 20 views), 817 s for the five steps. In its comparison, release 1.0's
top with its views reads 8.1 ps less setup slack than flat over the whole
design (26.3 against 34.4 ps) and the same hold slack (13.2 ps).

Run 40: the release run of release 2.1
--------------------------------------

Run 40 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
``24269e6`` with an empty build folder, beside run 41 and CI for its last
minutes. All 46 steps passed in 6,913 s:

::

   SIGNOFF PASS btb_way_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS btb_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS btb_way_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS btb_top_lp: 31 passed; not applicable: antenna, rebuilt, faults
   HANDOFF PASS: every class of the views reads no more slack than flat and within 10 ps

Release 2.1's final DEFs and netlists equal run 38's by hash (partition
``242386ef116b4efb``, top ``8e5bc2c0a36f63e5``), and every file of its
hand-off equals run 38's but the timing comparison and the top's GDS, whose
layout is equal and whose time stamps differ. The sign-off results, check by
check, and the figures equal run 38's (setup at SS +42.1 and +4.5 ps, hold
at FF +13.7 and +16.6 ps, 16.05 and 77.84 mW; release 2.0 +37.8/+14.5 ps and
+15.2/+15.6 ps, 24.75 and 121.37 mW), as do the flat timing's eight
sessions (func SS setup +8.9 ps, func FF hold +8.0 ps, shift FF hold
+12.5 ps, the window's 12.4, 25.0 and 66.3 ps). Releases 1.0, 1.1 and 2.0
rebuilt byte for byte, and the rebuild comparison's bad case failed as it
should. The hand-off's
comparison is the third trial's table above, to the digit, and its bound
passes. The bound's bad case (``make lp-grade-handoff-bound-bad``), which was
not yet a step of ``make signoff``, was run on run 40's build afterwards and
failed the bound as it should (setup top into the ways 4.1 ps above flat
and ways into the top 14.0 ps below, hold ways into the top 4.9 ps and way
into way 2.5 ps above; 152 s).

Run 41: make signoff-800 on the release commit
----------------------------------------------

Run 41 is ``make signoff-800 SIGNOFF_FLAGS=--release`` on a clean checkout
of ``24269e6``, beside run 40. All 33 steps passed in 7,802 s, both
hand-offs of releases 1.0 and 1.1 and their read-backs included (the first
full run with the comparison's parser of ``de84dec``):

::

   SIGNOFF PASS btb_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS btb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS btb_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

with the figures of run 31 (setup at SS +43.1, +26.3 and +21.9 ps, hold at
FF +13.2, +13.2 and +12.9 ps, 19.94, 97.76 and 97.80 mW). The 800 MHz
constraints set no max delay, so the comparison's change moves only their
output budgets. Release 1.0's top with its views reads 26.3 ps of setup at
SS over the whole design against 34.4 ps flat, and 13.2 ps of hold at FF as
flat; the ECO top 21.9 against 30.0 ps, and 12.9 ps of hold as flat. These
hand-offs carry no bound; their views read up to 3.0 ps more hold slack
than flat on the paths from the top into the ways, where release 1.0's own
record (run 14) read 7.2 ps more (integration notes).

Run 42: the bound's bad case as a step
--------------------------------------

``e3150f7`` makes the bound's bad case a step of ``make signoff`` after the
hand-off's read-back. Run 42 is ``make signoff SIGNOFF_FLAGS=--release`` on
a clean checkout of it, with nothing beside it: 47 of 47 steps passed in
4,397 s, with the four ``SIGNOFF PASS`` of run 40 and release 2.1's final
DEFs and netlists equal to run 40's by hash. Its hand-off comparison equals
run 40's to the digit, and the bad case failed the bound as it should:

::

   HANDOFF FAIL: timing comparison: setup top into the ways: the views read 4.1 ps more slack than flat
   HANDOFF FAIL: timing comparison: setup ways into the top: the views read 14.0 ps less slack than flat, over 10 ps
   HANDOFF FAIL: timing comparison: hold ways into the top: the views read 4.9 ps more slack than flat
   HANDOFF FAIL: timing comparison: hold way into way: the views read 2.5 ps more slack than flat
   HANDOFF PASS: the views as released fail the bound of the timing comparison

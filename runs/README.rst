Runs
====

One row for each run that decided something. Stage is the last stage
reached. WNS is setup at the slow corner with 5% OCV and 40 ps setup
uncertainty, hold is at the fast corner, both with the typical-only SRAM
views derated by 10%, so they are estimates. Placement rows have ideal
clocks; sign-off rows come from ``signoff run`` on the routed layout.
Overflow is the global route's edges over the reserved capacity, DRC the
router's markers in sign-off.

===  =======  =======  =========  ========  =====  =====  ========  ===  ==========  =====================================
run  commit   level    stage      WNS (ps)  TNS    hold   overflow  DRC  area (um2)  record
===  =======  =======  =========  ========  =====  =====  ========  ===  ==========  =====================================
1    (tree)   btb_way  placement  +70.0     0      --     --        --   3,110       `001_way_first_place.rst`
2    5bdc237  btb_way  placement  +108.9    0      --     --        --   3,109       `001_way_first_place.rst`
3    0403f59  btb_way  placement  +89.9     0      --     --        --   3,143       `001_way_first_place.rst`
4    a790e0f  btb_top  placement  +121.0    0      --     --        --   2,117       `002_top_first_place.rst`
5    3d0f95a  btb_way  placement  +71.7     0      --     --        --   3,734       `003_buffer_depth.rst`
6    3d0f95a  btb_top  placement  +81.5     0      --     --        --   2,098       `003_buffer_depth.rst`
7    ea5ab14  btb_way  sign-off   +45.1     0      +12.4  1 edge    0    4,030       `004_way_first_signoff.rst`
8    d74ddff  btb_top  sign-off   +29.9     0      +15.4  1 edge    3    2,386       `005_top_first_signoff.rst`
9    8801b06  btb_way  sign-off   +45.1     0      +12.4  1 edge    0    4,030       `006_both_levels_pass.rst`
10   8801b06  btb_top  sign-off   +26.1     0      +16.0  2 edges   0    2,400       `006_both_levels_pass.rst`
11   88ff0d9  btb_top  sign-off   +33.1     0      +14.9  2 edges   0    2,379       `007_reset_clear_arcs.rst`
12   e65708d  btb_way  sign-off   +43.1     0      +13.2  0 edges   0    4,067       `008_global_route_overflow.rst`
13   52bb590  btb_top  sign-off   +26.3     0      +13.2  1 edge    0    2,461       `008_global_route_overflow.rst`
14   ab1ba1c  btb_way  sign-off   +43.1     0      +13.2  0 edges   0    4,067       `009_signoff_from_clean_checkout.rst`
14   ab1ba1c  btb_top  sign-off   +26.3     0      +13.2  1 edge    0    2,461       `009_signoff_from_clean_checkout.rst`
15   ab1ba1c  btb_way  release    +43.1     0      +13.2  --        0    4,067       `010_release.rst`
15   ab1ba1c  btb_top  release    +26.3     0      +13.2  --        0    2,461       `010_release.rst`
16   (tree)   ECO top  ECO route  -155.6    --     --     --        --   2,489       `012_way_disable_eco.rst`
17   8c3cbbe  ECO top  sign-off   +22.4     0      +13.0  --        --   2,489       `012_way_disable_eco.rst`
18   6c3db55  ECO top  sign-off   +21.9     0      +12.9  --        0    2,489       `012_way_disable_eco.rst`
19   9a0a3cc  btb_way  release    +43.1     0      +13.2  --        0    4,067       `013_release_1_1.rst`
19   9a0a3cc  btb_top  release    +26.3     0      +13.2  --        0    2,461       `013_release_1_1.rst`
19   9a0a3cc  ECO top  release    +21.9     0      +12.9  --        0    2,489       `013_release_1_1.rst`
20   (tree)   way 1g   GDS        -7.8      58     +14.0  --        --   3,825       `014_grade_closure.rst`
20   (tree)   top 1g   GDS        -3.0      6      +11.6  1 edge    --   2,111       `014_grade_closure.rst`
21   (tree)   way 1g   GDS        +35.3     0      +12.9  1 edge    --   3,814       `014_grade_closure.rst`
21   (tree)   top 1g   GDS        -43.5     4816   +16.0  54 edges  --   --          `014_grade_closure.rst`
22   (tree)   top 1g   GDS        -40.6     1941   +16.6  --        --   --          `014_grade_closure.rst`
23   (tree)   top 1g   GDS        -8.9      32     +17.3  20 edges  --   --          `014_grade_closure.rst`
24   (tree)   top 1g   GDS        -17.8     78     +9.1   24 edges  --   --          `014_grade_closure.rst`
25   (tree)   top 1g   route      -3.3      5      +17.9  --        --   --          `014_grade_closure.rst`
26   2cc3ff1  top 1g   GDS        +7.5      0      +17.5  18 edges  --   --          `014_grade_closure.rst`
27   2cc3ff1  top 1g   sign-off   (fail)    --     --     18 edges  0    --          `014_grade_closure.rst`
28   6513f92  top 1g   GDS        +6.2      0      +16.0  22 edges  --   2,131       `014_grade_closure.rst`
29   df7d316  way 1g   sign-off   +37.8     0      +14.5  1 edge    0    4,097       `014_grade_closure.rst`
30   6513f92  top 1g   sign-off   +15.2     0      +15.6  22 edges  0    2,511       `014_grade_closure.rst`
31   c71dd36  btb_way  release    +43.1     0      +13.2  --        0    4,067       `015_release_2_0.rst`
31   c71dd36  btb_top  release    +26.3     0      +13.2  --        0    2,461       `015_release_2_0.rst`
31   c71dd36  ECO top  release    +21.9     0      +12.9  --        0    2,489       `015_release_2_0.rst`
31   c71dd36  way 1g   release    +37.8     0      +14.5  1 edge    0    4,097       `015_release_2_0.rst`
31   c71dd36  top 1g   release    +15.2     0      +15.6  22 edges  0    2,511       `015_release_2_0.rst`
32   9a0a3cc  800 MHz  GDS        --        --     --     --        --   --          `015_release_2_0.rst`
33   ef6f153  way lp   sign-off   +42.1     0      +13.7  6 edges   0    4,142       `016_release_2_1.rst`
34   ef6f153  top lp   sign-off   +4.5      0      +16.6  12 edges  0    2,548       `016_release_2_1.rst`
35   33f39bb  top lp   flat       +8.9      0      -0.4   --        --   --          `016_release_2_1.rst`
36   512a45b  top lp   final      -20.1     -294   +15.1  --        --   --          `016_release_2_1.rst`
37   b6f01a4  way lp   release    +42.1     0      +13.7  6 edges   0    4,142       `016_release_2_1.rst`
37   b6f01a4  top lp   release    +4.5      0      +16.6  12 edges  0    2,548       `016_release_2_1.rst`
37   b6f01a4  top lp   flat       +8.9      0      +8.0   --        --   --          `016_release_2_1.rst`
38   2b6f5a8  way lp   release    +42.1     0      +13.7  6 edges   0    4,142       `016_release_2_1.rst`
38   2b6f5a8  top lp   release    +4.5      0      +16.6  12 edges  0    2,548       `016_release_2_1.rst`
38   2b6f5a8  top lp   flat       +8.9      0      +8.0   --        --   --          `016_release_2_1.rst`
38   2b6f5a8  way 1g   release    +37.8     0      +14.5  1 edge    0    4,097       `016_release_2_1.rst`
38   2b6f5a8  top 1g   release    +15.2     0      +15.6  22 edges  0    2,511       `016_release_2_1.rst`
39   2b6f5a8  btb_way  release    +43.1     0      +13.2  --        0    4,067       `016_release_2_1.rst`
39   2b6f5a8  btb_top  release    +26.3     0      +13.2  --        0    2,461       `016_release_2_1.rst`
39   2b6f5a8  ECO top  release    +21.9     0      +12.9  --        0    2,489       `016_release_2_1.rst`
40   24269e6  way lp   release    +42.1     0      +13.7  6 edges   0    4,142       `016_release_2_1.rst`
40   24269e6  top lp   release    +4.5      0      +16.6  12 edges  0    2,548       `016_release_2_1.rst`
40   24269e6  top lp   flat       +8.9      0      +8.0   --        --   --          `016_release_2_1.rst`
40   24269e6  way 1g   release    +37.8     0      +14.5  1 edge    0    4,097       `016_release_2_1.rst`
40   24269e6  top 1g   release    +15.2     0      +15.6  22 edges  0    2,511       `016_release_2_1.rst`
41   24269e6  btb_way  release    +43.1     0      +13.2  --        0    4,067       `016_release_2_1.rst`
41   24269e6  btb_top  release    +26.3     0      +13.2  --        0    2,461       `016_release_2_1.rst`
41   24269e6  ECO top  release    +21.9     0      +12.9  --        0    2,489       `016_release_2_1.rst`
42   e3150f7  way lp   release    +42.1     0      +13.7  6 edges   0    4,142       `016_release_2_1.rst`
42   e3150f7  top lp   release    +4.5      0      +16.6  12 edges  0    2,548       `016_release_2_1.rst`
45   98b7fd1  top mo   release    +4.5      0      +11.1  --        0    2,548       `017_release_2_2.rst`
45   98b7fd1  top mo   flat       +9.8      0      +8.2   --        --   --          `017_release_2_2.rst`
46   98b7fd1  btb_way  release    +43.1     0      +13.2  --        0    4,067       `017_release_2_2.rst`
46   98b7fd1  btb_top  release    +26.3     0      +13.2  --        0    2,461       `017_release_2_2.rst`
46   98b7fd1  ECO top  release    +21.9     0      +12.9  --        0    2,489       `017_release_2_2.rst`
47   1bdbbbc  top mo   record     +4.5      0      +11.1  --        0    2,548       `017_release_2_2.rst`
48   f537571  way lp   release    +42.1     0      +13.7  6 edges   0    4,142       `017_release_2_2.rst`
48   f537571  top lp   release    +4.5      0      +16.6  12 edges  0    2,548       `017_release_2_2.rst`
48   f537571  top mo   release    +4.5      0      +11.1  --        0    2,548       `017_release_2_2.rst`
48   f537571  top mo   flat       +9.8      0      +8.2   --        --   --          `017_release_2_2.rst`
48   f537571  way 1g   release    +37.8     0      +14.5  1 edge    0    4,097       `017_release_2_2.rst`
48   f537571  top 1g   release    +15.2     0      +15.6  22 edges  0    2,511       `017_release_2_2.rst`
49   f537571  btb_way  release    +43.1     0      +13.2  --        0    4,067       `017_release_2_2.rst`
49   f537571  btb_top  release    +26.3     0      +13.2  --        0    2,461       `017_release_2_2.rst`
49   f537571  ECO top  release    +21.9     0      +12.9  --        0    2,489       `017_release_2_2.rst`
50   (tree)   top r23  GDS        -342.7    --     -70.7  --        --   --          `018_release_2_3.rst`
51   (tree)   top r23  GDS        -24.7     -1027  +15.9  27 edges  --   --          `018_release_2_3.rst`
52   (tree)   top r23  GDS        -24.7     -1027  +15.9  --        --   --          `018_release_2_3.rst`
53   ab71a1a  top r23  GDS        +4.0      0      +15.9  27 edges  --   --          `018_release_2_3.rst`
54   ab71a1a  way lp   sign-off   +42.1     0      +13.7  --        0    4,142       `018_release_2_3.rst`
56   4cc9edf  way lp   sign-off   +42.1     0      +13.7  --        0    4,142       `018_release_2_3.rst`
57   9511a43  top r23  sign-off   +8.8      0      +17.5  27 edges  0    2,587       `018_release_2_3.rst`
59   fffed2f  top r23  sign-off   +8.8      0      +17.5  27 edges  0    2,587       `018_release_2_3.rst`
60   9511a43  top mo   flat       +9.8      0      +8.2   --        --   --          `018_release_2_3.rst`
64   0971c50  top r24  GDS        -1.2      -1     +11.6  318       --   --          `019_release_2_4.rst`
65   0971c50  way lp   sign-off   +42.1     0      +13.7  --        0    4,142       `019_release_2_4.rst`
66   70dd87f  top r24  sign-off   +13.3     0      +15.1  318       0    2,570       `019_release_2_4.rst`
67   70dd87f  top r24  flat       +10.8     0      -16.8  --        --   --          `019_release_2_4.rst`
68   (tree)   top r24  GDS        -13.7     -27    +11.6  --        --   --          `019_release_2_4.rst`
69   596b839  top r24  GDS        -1.2      -1     +11.6  318       --   --          `019_release_2_4.rst`
70   596b839  top r24  sign-off   +13.3     0      +15.2  318       0    2,621       `019_release_2_4.rst`
71   596b839  top r24  flat       +10.7     0      +1.3   --        --   --          `019_release_2_4.rst`
72   b899bf9  way lp   release    +42.1     0      +13.7  --        0    4,142       `019_release_2_4.rst`
72   b899bf9  top r24  release    +13.3     0      +15.2  --        0    2,621       `019_release_2_4.rst`
===  =======  =======  =========  ========  =====  =====  ========  ===  ==========  =====================================

Area is the standard-cell area after placement. The core areas are
13,454 um2 (run 1), 15,343 um2 (run 2), 15,419 um2 (run 3), 84,125 um2
(run 4), 16,326 um2 (run 5) and 86,608 um2 (run 6), SRAMs and partitions
included. Run 1 was made from the working tree before its first commit, at
a 60.5 um wide outline.

Run 14 is ``make signoff`` on a clean checkout, with both levels in one run,
and run 15 is ``signoff run --release`` on each level in the same build. Runs 12 and 13 judged the same
layouts from the working tree, which is how the record was first written.
Runs 16 and 17 are the way-disable ECO of release 1.1 on the released
routed top: run 16 is the flow's own timing of the first plan, and run 17
is sign-off's layout checks of the ECO (without DRC and LVS, hence no DRC
count). Run 18 is the ECO's whole sign-off run with ``--record``, which gave
``SIGNOFF PASS`` (30 passed) and wrote its rows of ``signoff.csv``. Run 19
is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of release
1.1, which rebuilt both levels and the ECO and passed the release bars on
all three configurations; its layouts are byte-identical to those of runs
14 and 18. Record ``011_top_hold_buffers.rst`` looks into the hold buffers on the top's
worst path of run 14 and built no layout, so it has no row.

Runs 20 to 28 are builds of the 1 GHz grade (``way 1g``, ``top 1g``) from
the working tree, judged by the flow's own last report, and runs 29 and 30
are sign-off of the grade's layouts with ``--record``. A dash stands for a
figure that the run's reports no longer hold, since each build of a level
overwrites the last. As in the earlier sign-off rows, the area of runs 29
and 30 is sign-off's cell area of the routed layout. Run 27 failed one
item of ``clocks`` (a register on a port path 50.9 ps ahead of the mean
clock arrival, against 50 ps). The partition of run 21 stands unchanged
under every later top.

Run 31 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
``c71dd36``, on a machine that held no earlier build: it rebuilt all five
layouts and passed the release bars on each configuration, with the grade's
figures equal to runs 29 and 30 and those of releases 1.0 and 1.1 equal to
run 19. Its overflow column gives the grade's flow logs; the 800 MHz
layouts are those of run 19. Run 32 rebuilt the layouts of release 1.1
from a clean checkout of ``9a0a3cc`` without sign-off: its final DEFs and
netlists are byte-identical to run 31's, and its GDS files equal them in
layout.

Runs 35, 37 and 38 are ``make signoff SIGNOFF_FLAGS=--release`` on clean
checkouts of ``33f39bb``, ``b6f01a4`` and ``2b6f5a8``. Run 35 was cut off
when its machine was shut down, after the grade's sign-off runs had passed
and its flat timing had missed hold at FF by 0.4 ps; its row gives the flat
timing's functional sessions (setup at SS, hold at FF). Run 36 laid out the
top of ``512a45b``, whose earlier input budgets in the route stage cost
setup, and its row gives the flow's own figures after Vt recovery; it was
stopped during the top's sign-off. Run 37 passed every sign-off and own
check of release 2.1 but the hand-off, which the bound of its views against
flat timing stopped. Run 38 passed all but the bound of the hand-off's views
against flat timing, and run 39 is ``make signoff-800
SIGNOFF_FLAGS=--release`` on the same commit. Run 40 is the release run of
release 2.1 on ``24269e6``, whose hand-off comparison counts the output
budgets from flat timing's register too, with the same layouts as run 38
by hash, and run 41 is ``make signoff-800 SIGNOFF_FLAGS=--release`` on that
commit. Run 42 is ``make signoff SIGNOFF_FLAGS=--release`` on ``e3150f7``,
which adds the hand-off bound's bad case as a step. The
``flat`` rows give the worst setup at SS and hold at FF over all flat
sessions of release 2.1's top with its four partitions.

Runs 43 and 44, the first release runs of release 2.2 on ``98b7fd1``, were
cut off when their machine was shut down and have no rows. Run 45 is ``make
signoff SIGNOFF_FLAGS=--release`` on ``98b7fd1``, whose sign-off of
``btb_top_mo`` failed the gate-level bench's write-window case and the
record, and whose hand-off bound failed by the rounding of flat timing's
figure; run 46 is ``make signoff-800 SIGNOFF_FLAGS=--release`` on the same
commit. Run 47 is ``signoff run signoff/btb_top_mo.toml --record`` on the
layout of ``1bdbbbc``. Run 48 is the release run of release 2.2,
``make signoff SIGNOFF_FLAGS=--release`` on ``f537571``, and run 49 is
``make signoff-800 SIGNOFF_FLAGS=--release`` on that commit. The ``top
mo`` rows have no overflow of their own: release 2.2 routes its 42 nets
with release 2.1's global route, whose rows are the ``top lp`` ones, and its
``flat`` rows cover release 2.2's top with release 2.1's partitions.

Pictures of the routed layout of each level are kept here
(``btb_way_final.png``, ``btb_top_final.png``, and ``btb_top_eco_final.png``
for the ECO top of release 1.1, drawn by ``make runs/btb_top_eco_final.png``,
``btb_way_1ghz_final.png`` and ``btb_top_1ghz_final.png`` for the 1 GHz
grade, drawn by ``make grade-pictures``, and ``btb_way_lp_final.png`` and
``btb_top_lp_final.png`` for release 2.1, drawn by ``make
lp-grade-pictures``, and ``btb_top_mo_final.png`` for release 2.2, drawn by
``make runs/btb_top_mo_final.png``),
drawn from the final DEF by ``make pictures``, with excerpts of each level's
release run (``signoff_btb_way.txt``, ``signoff_btb_top.txt``, run 15;
``signoff_btb_top_eco.txt``, run 19; ``signoff_btb_way_1ghz.txt``,
``signoff_btb_top_1ghz.txt``, run 31; ``signoff_btb_way_lp.txt``,
``signoff_btb_top_lp.txt``, run 38; ``signoff_btb_top_mo.txt``, run 48) and the worst paths of run 14
(``paths_run14.txt``).

Runs 50 to 62 are release 2.3's. Runs 50 to 53 are layouts of its top from
the working tree, judged by the flow's own last report, and run 52 left the
layout of run 51 as it was. Run 54 is the partition's sign-off on the new
shift constraints, which failed only its record, and run 55 renewed two
figures of the record of seven configurations with ``--only
constrained,exceptions --record`` (no row, no layout). Run 57 is the top's
sign-off with ``--record``, whose power, IR and levels checks found no
partition report while run 56 ran, run 58 took those three with
``--record`` (power 77.98 mW, IR 0.93%), and run 59 is one whole sign-off run
of the same layout. Run 60 is release 2.2's flat timing with the partitions'
SRAMs at 10%, run 61 release 2.3's own checks one by one, and run 62 CI on a
clean clone of ``fffed2f``.

Runs 63 to 73 are release 2.4's, on a new machine. Run 63 rebuilt release
2.1's partition, its views and its top from a clean build folder, equal to
``runs/release_hashes.tsv`` (``REBUILD PASS releases 2.1``), and the
partition's sign-off (run 65) passed on it with the figures of runs 54 and
56. Runs 64, 68 and 69 are layouts of release 2.4's top judged by the
flow's own last report; run 64 is the first, run 68 the input hold ECO's
first form and run 69 its second. Run 66 is the top's sign-off with
``--record`` on run 64's layout and run 70 on run 69's. Runs 67 and 71 are
the own checks of those layouts, whose flat timing rows give the worst of
the functional sessions. Run 72 is ``make signoff SIGNOFF_FLAGS=--release``
on a clean checkout of ``b899bf9``, stopped after its sign-off runs and
layout checks, and run 73 CI on the same commit. Release 2.4's picture is
``btb_top_r24_final.png`` and its excerpt ``signoff_btb_top_r24.txt``, from
run 72.

Run 74 is CI on a clean clone of ``6f05e2a``, which changes the interface
note alone: 34 of 34 steps passed in 1,846 s.

Release 2.0 from a clean checkout
=================================

Run 31 is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of
commit ``c71dd36`` with an empty build folder, on a machine that held no
earlier build. It built releases 1.0 and 1.1 and both levels of the 1 GHz
grade to GDS, ran ``signoff run --release`` on all five configurations, and
ran every own check on the grade's layouts and on those of releases 1.0 and
1.1. Run 32 rebuilt the layouts of release 1.1 from a fresh clone of
``9a0a3cc``, the commit of run 19, to compare them with run 31's.

Sign-off
--------

::

   SIGNOFF PASS btb_way_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS btb_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS btb_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS btb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS btb_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

Each run compared its figures with ``runs/signoff.csv`` within the release
bar. The grade's slacks, power, cell area, wire length and cell counts equal
those that runs 29 and 30 wrote to ``runs/signoff.csv`` (``--record``) to
every digit held there, and those of releases 1.0 and 1.1 equal run 19's. The excerpts of the grade's runs are in ``signoff_btb_way_1ghz.txt``
and ``signoff_btb_top_1ghz.txt``.

=================  ============  ============  ===========  ===========  ===========
figure             btb_way_1ghz  btb_top_1ghz  btb_way      btb_top      ECO top
=================  ============  ============  ===========  ===========  ===========
period             1.0 ns        1.0 ns        1.25 ns      1.25 ns      1.25 ns
setup at SS        +37.8 ps      +15.2 ps      +43.1 ps     +26.3 ps     +21.9 ps
hold at FF         +14.5 ps      +15.6 ps      +13.2 ps     +13.2 ps     +12.9 ps
IR drop            0.57%         1.42%         0.41%        1.14%        1.14%
power (estimate)   24.75 mW      121.37 mW     19.94 mW     97.76 mW     97.80 mW
leakage (TT)       0.522 mW      0.520 mW      0.521 mW     0.519 mW     0.519 mW
synthesized cells  19,530        12,056        19,174       11,902       11,604
cell area          4,097.4 um2   2,511.2 um2   4,066.6 um2  2,461.0 um2  2,489.4 um2
wire length        303,135 um    260,969 um    316,467 um   255,017 um   262,985 um
=================  ============  ============  ===========  ===========  ===========

The grade's top's ``frozen`` check held its ports, pins, pin order and
outline against the routed top of release 1.1 that the same run had just
rebuilt.

Own checks
----------

================================  ==============================================
step                              outcome
================================  ==============================================
floorplan, pin and scan targets   pass on the grade's levels (``make
                                  grade-targets``), on releases 1.0 and on the
                                  ECO top
starting utilization              the grade's synthesized partition 3,199.8 um2,
                                  54.26% of the free area (band 3,076 to
                                  3,238 um2)
Vt                                no SLVT in netlist, DEF and GDS; grade RVT
                                  92.7% (partition, 1,868 LVT of 25,745) and
                                  93.3% (top, 1,261 LVT of 18,696); release 1.0
                                  98.2% and 98.8%, ECO top 98.1%
scan shift                        the grade's 8 partition chains and 9 top
                                  chains flush; so do releases 1.0 and 1.1
four-state reset check            pass on the grade's, release 1.0's and the
                                  patched RTL
equivalence                       the grade's and release 1.0's routed
                                  partitions equal their RTL
flat timing of the grade          pass in func and shift at SS and FF at both
                                  ends of the clock-offset window (below)
flat timing, committed SDC        func SS setup +6.8 ps, FF hold +8.1 ps
hand-off of the grade             both levels in ``build/handoff_1ghz`` with a
                                  constraint file for each corner, 20 of 20
                                  views read back
releases 1.0 and 1.1              targets, Vt, equivalence, scan shift,
                                  four-state check, flat timing and hand-off
                                  of release 1.0; ECO check, removed cells,
                                  targets, Vt, scan shift, four-state check,
                                  gate-level bench, flat timing and hand-off
                                  of the ECO top; all pass
failing cases                     each bad input failed as it should: the
                                  grade's partition with larger flops and on a
                                  taller die, its netlist with SLVT and with no
                                  RVT cells, its RTL without the queue count's
                                  reset, a cut scan chain under each top,
                                  flat-timing summaries with a negative slack
                                  and with the window counted twice, cut
                                  periods and a missing extraction for release
                                  1.0's flat timing, hand-offs with a cut
                                  Liberty view and an unknown port, the ECO
                                  check on the released top, and release
                                  1.0's bench on the ECO
================================  ==============================================

Flat timing of the grade
^^^^^^^^^^^^^^^^^^^^^^^^

``make grade-flat-timing`` times the top with its four partitions flat from
sign-off's extraction, with ``axi_clk`` applied 39.5 ps after and 86.3 ps
before ``clk`` at the pins and the uncertainty between the clocks unset, so
that each clock's own margins apply and the window counts once. Worst slack
in ps:

=====  ======  ======  ======  =====  =========  ========  =========  ========
mode   corner  offset  setup   hold   setup c>a  hold c>a  setup a>c  hold a>c
=====  ======  ======  ======  =====  =========  ========  =========  ========
func   SS      +39.5   6.8     18.5   473.2      90.2      24.2       367.1
func   SS      -86.3   6.8     18.5   347.4      216.0     150.0      241.3
func   FF      +39.5   243.0   8.1    746.0      22.1      485.7      181.4
func   FF      -86.3   243.0   8.1    620.2      147.9     611.5      55.6
shift  SS      +39.5   1530.4  26.1   5434.0     94.6      9024.2     367.1
shift  SS      -86.3   1530.4  26.1   5308.2     220.4     9150.0     241.3
shift  FF      +39.5   1740.5  11.0   5719.8     22.1      9485.7     181.4
shift  FF      -86.3   1740.5  11.0   5594.0     147.9     9611.5     55.6
=====  ======  ======  ======  =====  =========  ========  =========  ========

The worst setup path at SS runs from ``rst_n`` through the core reset
synchronizer's clear to ``upd_ready`` (+6.8 ps against the 460 ps bound),
which sign-off's timer does not trace. The worst hold path at FF runs from
``scan_in[7]`` into ``u_predict.pred_target[1]`` at the top (+8.1 ps, against
+15.6 ps in sign-off's own timing of the top). The crossings keep 24.2 ps of
setup from ``axi_clk`` into ``clk`` and 22.1 ps of hold from ``clk`` into
``axi_clk`` with ``axi_clk`` 39.5 ps late, and 55.6 ps of hold from
``axi_clk`` into ``clk`` with it 86.3 ps early. Only these two offsets were
timed. The least low pulse on the reset pins is 97.3 ps on ``rst_n`` and
90.6 ps on ``axi_rst_n``, both at SS, within release 1.1's 111.0 ps and
92.0 ps.

Release 1.1 rebuilt
-------------------

Releases 1.0 and 1.1 must rebuild byte for byte. Run 19's build folder was
on an earlier machine, so run 32 rebuilt ``9a0a3cc`` in a fresh clone
(``make gds-way abstract-way gds-top eco-layout eco-gds``) and compared its
files with run 31's (SHA-256, first 16 digits):

=====================  ================  ================  ======================
file                   run 32            run 31            outcome
=====================  ================  ================  ======================
btb_way/final.def      b5c622230761d366  b5c622230761d366  equal
btb_top/final.def      c4a772b8c6c9c6d1  c4a772b8c6c9c6d1  equal
eco/final.def          e854101f5b4550ec  e854101f5b4550ec  equal
btb_way/1_synth.v      62a963548d8f7ddf  62a963548d8f7ddf  equal
btb_top/1_synth.v      81e6010aba6f039b  81e6010aba6f039b  equal
eco/1_synth.v          e779171163110fc0  e779171163110fc0  equal
btb_way/final.gds      e68f8baf590019c5  e68f8baf590019c5  equal
btb_top/final.gds      3ef60978e26f8873  781e5dcc419cb526  same layout
eco/final.gds          64ec0cb926699770  1d027290f732e6a6  same layout
=====================  ================  ================  ======================

The two GDS files that differ have the same size and differ in 388 bytes,
the structures' time stamps; KLayout's layout comparison found them equal.
Run 19 found its DEFs byte-identical to those of runs 14 and 18, and its
sign-off figures are those of run 31 above.

Run time
--------

The layouts took 802 s in all: 148 s, 134 s and 110 s for the partition, top
and ECO of releases 1.0 and 1.1, 174 s and 197 s for the grade's partition
and top, and 39 s for the two partitions' views. The sign-off runs took
1,529 s (``btb_way_1ghz``), 2,394 s (``btb_top_1ghz``), 1,456 s
(``btb_way``), 2,425 s (``btb_top``) and 2,276 s (``btb_top-eco``), one
after another, with the chains of own checks beside them at four threads or
fewer. The grade's flat timing took 2,991 s, eight sessions two at a time.
All 53 steps passed, 0 failed, in 14,832 s (4 hours 7 minutes). The last
half hour held only the flat timings and hand-offs of releases 1.0 and 1.1,
which take turns at four threads, and CI ran beside it for its last 28
minutes.

1 GHz grade: closing both levels
================================

Runs 20 to 30 built the grade of release 2.0 from synthesis to GDS at both
levels with the flows of ``flow/btb_way_1ghz`` and ``flow/btb_top_1ghz``, at
the Makefile's thread counts, from the working tree. Each full pass of a
level takes one to three minutes, so every idea was judged on a whole build,
and each run below changed what the reports of the run before pointed at.
The slack is the flow's own at its last report (extracted wires, both
corners loaded), setup at SS and hold at FF. The grade's RTL is release
1.1's; no run changed it.

Partition
---------

Run 20 was the first build: synthesis at high effort on RVT and LVT,
3,199.8 um2 of cells (54.26% starting utilization in the fixed outline),
+2.5 ps at placement and -7.8 ps after routing. Every failing path ran from
``scan_en`` into the test enables of the pending buffer's clock gates::

   -7.8  scan shift   scan_en -> u_pub.g_entry[6].u_update_gate.u_icg
   -6.8  scan shift   scan_en -> u_pub.g_entry[12].u_update_gate.u_icg

The flow leaves ``scan_en`` free so that shift paths get hold repair, and
so it also timed the pin's setup at 1.0 ns, which is a path of neither
mode: the functional mode holds ``scan_en`` low and shift times it at
10 ns. The top's flow already left that setup out. With the same exception
in the partition's flow (``flow/btb_way_1ghz/setup.tcl``) the partition gave
+40.0 ps and +14.3 ps (94.4% RVT), and the top of run 20 was built on it.
Run 21 moved the clock pin (see Global route below) and put a setup guard
of 40 ps on hold repair: +35.3 ps and +12.9 ps, 92.7% RVT. The partition has
not changed since.

Top
---

================================================  =========  ========  ===================================
run and change                                    setup SS   hold FF   worst path
================================================  =========  ========  ===================================
20: first build                                   -3.0 ps    +11.6 ps  ``u_csr.invalidate_flag`` into the
                                                                       recent table, behind 11 hold buffers
21: hold repair with a 40 ps setup guard          -43.5 ps   +16.0 ps  direction table; the route stage's
                                                                       setup repair was taken back because
                                                                       a crossing stayed short of hold
22: guard of 10 ps                                -40.6 ps   +16.6 ps  ``rst_n`` to ``upd_ready``, behind
                                                                       six hold buffers for removal
23: reset synchronizers clocked ahead of leaf     -8.9 ps    +17.3 ps  ``u_csr`` crossings into ``clk``
24: hold margin 12 ps (not kept)                  -17.8 ps   +9.1 ps   ``u_csr`` crossings into ``clk``
25: hold buffers trimmed from late paths          -3.3 ps    +17.9 ps  ``u_csr.invalidate_flag`` into the
                                                                       recent table
26: trim with 15 ps to spare, LVT on late paths   +7.5 ps    +17.5 ps  ``u_csr.lookup_en`` into
                                                                       ``pred_target``
28: synchronizers on clock buffers of their own   +6.2 ps    +16.0 ps  ``rst_n`` to ``upd_ready`` before its
                                                                       port buffer went to LVT (-4.1 ps)
================================================  =========  ========  ===================================

Run 25 stopped after routing, so its figures are those of the route stage.

The crossings from ``axi_clk`` bind, as the plan expected, but not by
their logic. Read at run 23 from the routed database, the path from
``u_csr.invalidate_flag`` into ``record_valid[4]`` carried ten hold buffers
(about 300 ps at SS), while every hold check from that register into
``clk`` kept at least +102.8 ps at FF; the only tight one was the scan
path into ``u_csr.aw_word[4]`` (+21.8 ps). The same held for
``u_csr.lookup_en``, whose 48 ``pred_target`` ends kept +117 to +147 ps of
hold. The repairs of the clock-tree and route stages put the buffers on
the register's output net, ahead of the split, and later changes left
them unneeded. The route stage now removes such buffers on paths with
under 60 ps of setup slack on the global routes, where the hold slack
through the buffer keeps the margin with room to spare, and repairs hold
again (77 buffers in run 25, 92 in run 26).

The reset synchronizers of run 22 were clocked by a leaf 36 ps after the
mean clock arrival at FF. The shift mode times removal at them from a reset
pin that may change at that mean, so hold repair put six buffers (215 ps at
SS) on ``rst_n`` ahead of the synchronizer, and the 460 ps bound from
``rst_n`` to ``upd_ready`` failed by 40.6 ps. Hung on the net above their
leaf, the four flops take the reset earlier, the buffers went, and the
bound kept +40.2 ps, while the release paths that they launch had kept
+198.6 ps.

A setup guard of 40 ps on hold repair (run 21) kept the crossing from
``u_csr.invalidate_flag`` short of hold, since its longest and shortest
paths are one path, and the route stage's setup repair was then taken back
whole for the hold it cost. A hold margin of 12 ps (run 24) did not help
and is not kept.

Sign-off
--------

Run 27 was sign-off of run 26's top. It failed one item of ``clocks``::

   fail port_skew/func/SS/clk: 0.050868 ns (at most 0.05),
   u_core_reset.stage2_n$_DFF_PN0_/CLK at 0.4239, mean 0.4747

Hung on the net above their leaf, the synchronizer's flops were 50.9 ps
ahead of the mean arrival at SS, and sign-off holds registers on port
paths within 5% of the period. Run 28 gives each synchronizer a buffer of
its own on that net, which brings them to about 20 ps ahead at SS, swaps
held port buffers on late paths to LVT and sets the Vt recovery floor 2 ps
under the routed slack. Setup
at the route stage then missed by 4.1 ps from ``rst_n`` to ``upd_ready``,
through the port buffer that the flow holds from the clock tree on. The
finish stage now swaps a held port buffer on a late path to its LVT twin,
and the Vt recovery floor lies 2 ps under the routed slack: with the floor
at the slack itself, the first batch of run 26 was taken back whole for a
fraction of a picosecond, and no cell went back to RVT.

Runs 29 and 30 are sign-off of the partition of run 21 and the top of run
28, from the working tree with ``--record``. Both gave ``SIGNOFF PASS``
(28 and 30 checks passed). The partition's first whole run failed only
``record``, since ``signoff.csv`` had no row of the grade yet.

================================  ================  ================
figure                            ``btb_way_1ghz``  ``btb_top_1ghz``
================================  ================  ================
setup at SS, func                 +37.8 ps          +15.2 ps
hold at FF                        +14.5 ps          +15.6 ps
static IR drop                    0.57%             1.42%
power in the workload             24.75 mW          121.37 mW
leakage (TT)                      0.52 mW           0.52 mW
synthesized cells                 19,530            12,056
placed cells                      25,745            18,696
================================  ================  ================

The top's power counts the whole block in the workload. Leakage is
sign-off's figure for each configuration at its power corner (TT). Timing, power and IR rest on the typical-only SRAM views
and are estimates.

Of the paths that the plan expected to bind, sign-off's setup report of
run 30 (``timing/func/SS/setup.rpt``, by ``scripts/worst_paths.py``) puts
these first at the top:

========  ==================================  ==============================================
slack     stage                               worst path
========  ==================================  ==============================================
+15.2 ps  way return into L5                  ``u_way0`` into ``u_predict.pred_target[30]``
+16.3 ps  direction table                     SRAM of bank 2 into ``entry_dirty[4]``
+18.1 ps  update pins to the queue            ``upd_valid`` into ``upd_ready_q``
========  ==================================  ==============================================

The partition's worst path runs from ``rst_n`` into the pending buffer's
control (+37.8 ps, run 29); L4, with the SRAM read, the bank mux and the tag
compare, is not among its worst paths, so the per-bank tag compare ahead of
the bank mux was not needed and the RTL stayed as released. The ``CTRL``
crossings that bound the flow's own timing are not among sign-off's worst
paths of run 30.

Global route
------------

The partition's clock pin moved west to 71.292 um (specification, Release
2.0), away from the top's M7 straps in all four copies. The vertical edge
under ``u_way2``'s clock pin that was short of real tracks in release 1.1 is
gone in every grade run. The router then stops once no edge is short of
real tracks, and horizontal edges one track over the reserve stay in the
upper 6 um of the strip, beside the top's M5 straps, as
``runs/008_global_route_overflow.rst`` found for release 1.0. These trials
were global routes of run 26's database or full builds in a scratch folder:

===============================================  ==========  ==========
trial                                            5_1 edges   5_2 edges
===============================================  ==========  ==========
run 26 as built                                  21          18
nets routed without timing order                 23          --
half of the strip's M5 straps and their vias     12 or 27    --
taken out (each parity)
strip placement density 0.50 (full build)        28          29
===============================================  ==========  ==========

None clears them, and no edge is short of real tracks; detailed routing
ends with no violation. The item stays open in ``signoff/pending``.

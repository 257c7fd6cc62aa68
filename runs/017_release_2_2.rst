Release 2.2: a metal-only change of the top
===========================================

Release 2.2 adds ``CTRL.recent_dis`` to release 2.1 on the top's spare cells
and new wiring, with every cell of release 2.1 in its place. The change list
(``eco/mo/changes.tsv``) and its design are in the specification, section
Release 2.2. This record gives the trials that shaped the layout stage, the
paths of the nets that the change touches, and the release run.

Change list
-----------

The list connects 65 pins: 60 pins of 18 of the top's 176 logic spares and 2
of its 22 flops, in clusters 8, 9, 10, 11 and 17 beside the ``CTRL``
registers and the recent-allocation table, and 5 pins of released cells (the
two reset inputs of the table's reset-or-clear gate, the two inputs of the
read multiplexer's second term of ``axi_rdata[3]`` and the scan input of
``u_csr.ar_word[4]``). The connection stage counts the nets:

=========================================  =====
nets                                       count
=========================================  =====
new                                        20
released, gaining a pin                    12
released, only losing pins                 10
in all (the bound on ``nets_rerouted``)    42
=========================================  =====

The ten that only lose pins are the ``clk`` leaves of the two spare flops
(``clknet_leaf_29_clk``, ``clknet_leaf_82_clk``) and eight tie nets of the
used clusters. Sign-off's ``frozen`` check counts 42 nets routed again, 0
cells added, removed, resized or moved.

Paths of the change
-------------------

``make mo-change-paths`` times every released net that the change cuts,
joins or moves a pin of, and every released pin that it moves, on release
2.1's and release 2.2's routed tops, each with its own sign-off extraction,
release 2.1's constraints and the partition's views, and gives the worst
slack through each (``scripts/change_paths.tcl``). Figures of run 45's
layout (the same by hash as run 47's), in ps:

=================================  ===========================  ======  ======  ======  ======
net or pin                         carries                      SS      SS      FF      FF
                                                                setup   setup   hold    hold
                                                                before  after   before  after
=================================  ===========================  ======  ======  ======  ======
``axi_wdata[3]``                   the data bit, now read       (a)     516.4   (a)     30.0
``_04683_``                        ``u_csr.w_take``             433.7   239.4   22.4    27.5
``net1983``                        synchronized AXI reset       430.0   403.5   60.7    57.1
``_02010_``                        scan in, ``ar_word[5]``      1295.9  1198.0  23.6    109.6
``_04693_``                        ``CTRL`` gate enable         407.6   205.0   75.1    81.8
``_07253_``                        write strobe 0               536.3   326.0   20.2    25.0
``_07319_``                        ``!u_update_queue.rst_n``    42.5    42.8    78.2    78.3
``_06856_``                        read of ``CTRL``             1415.1  1300.1  132.4   137.6
``_06909_``                        ``read_value[3]``, 2nd term  431.1   341.9   36.2    72.6
``u_csr.ar_word[4]/SI``            scan in, now the field       1831.4  1760.4  23.6    50.3
``_21400_/B1``                     table's reset-or-clear       232.8   163.9   130.3   19.0
``_21400_/B2``                     table's reset-or-clear       237.1   168.5   128.5   17.1
``_16398_/B2``                     ``read_value[3]``            433.7   344.6   36.2    72.6
``_16398_/B3``                     ``read_value[3]``            431.1   341.9   37.1    73.5
=================================  ===========================  ======  ======  ======  ======

(a) ``axi_wdata[3]`` drives no cell in release 2.1, and the timer gives a
number for a port with no path (-1513.7 and 235.9 ps) that the table prints
as it comes; it is no path's slack. ``net1605`` and ``net1609``, the two
``scan_en`` nets that the scan muxes join, carry no timed path in the
functional constraints, where ``scan_en`` is held at 0.

The field's join costs the table's reset-or-clear gate 69 ps of setup
(232.8 to 163.9 ps at SS), within the 200 ps or so that the plan counted on,
and brings hold at its inputs from 130 to 17.1 ps at FF, since the field now
reaches ``u_update_queue.u_recent.record_valid`` from ``axi_clk`` through a
spare NAND. That crossing is the one that the spare buffer of cluster 8
delays (Trials), and sign-off's hold at FF (+11.1 ps) and flat timing's
window at its early end (17.1 ps) are its figures. Every other net or pin
in the table keeps over 20 ps of hold after the change, and over 200 ps of
setup but ``_07319_``, whose 42.5 ps of setup are the reset trunk's and
move by 0.3 ps.

The three edited clock leaves, arrival at each sink (the same sessions):

- ``clknet_leaf_1_axi_clk`` gains the two spare flops: its five
  ``u_csr.ar_word`` sinks come 11.7 to 12.8 ps later at SS (late) and 4.1 to
  4.9 ps later at FF (early); the two flops arrive at 528.5 and 529.6 ps
  (SS) and 243.0 and 243.9 ps (FF).
- ``clknet_leaf_29_clk`` and ``clknet_leaf_82_clk`` each lose a spare flop:
  their 20 and 18 sinks come 0.5 to 2.2 ps earlier at SS and 0.2 to 1.0 ps
  earlier at FF.

Sign-off's ``slack`` check and flat timing time every path of those sinks;
the table gives the arrivals so that each change of a clock net is seen.

Trials
------

The first layout put ``axi_wdata[3]``, unread in release 2.1, straight onto
the held bit's data mux, and the field's output straight onto the NAND of
the table's reset. Sign-off found two misses there, both mended with spares
that the list had left free:

- ``electrical``: ``axi_wdata[3]`` met logic with no buffer. A spare BUFx2 of
  cluster 10 is now its port buffer.
- ``slack``: hold at FF missed by 0.8 ps from ``spare_9_flop/QN`` into
  ``u_update_queue.u_recent.record_valid[0]``, the field's crossing into
  ``clk``. A spare BUFx2 of cluster 8 now delays it, and hold at FF came to
  +11.1 ps.

The first scratch session left every pin of a joined net without its
released via, so that the router could reach the anchor. Sign-off's
``routing`` then found seven markers: three cut shorts where a branch put a
second via exactly on the anchor's released one, and an end-of-line miss
between the branch of ``_04693_`` and the landing of ``net1609`` on the
``CTRL`` clock gate, whose via the session had left out. The session now
keeps every released via but the anchor's, and the splice drops a branch
element that repeats a released one. ``routing`` and ``frozen`` then passed.
The router reports 232 violations in the scratch session, every one at a pin
that the session leaves unconnected (a released via over a pin with no net,
or its pad alone under the least area), which the final database does not
have.

Layer comparison of the trial
-----------------------------

On the trial's layout, sign-off's ``frozen`` check held ports, pins, pin
order, outline, base layers, M6 to M9 and V5 to V8 with no change, and the
mask list against release 2.1's GDS gave:

======================================  =========
layers                                  state
======================================  =========
M1, V1, M2, V2, M3, V3, M4, V4, M5      changed
V5 to V8, M6 to M9                      unchanged
every base layer, labels and pins       unchanged
======================================  =========

Nine of the 48 layers of the file change. M1 changes by the pads of the new
vias onto the spare pins. The change's own wiring is 687 um, 469 um of it on
M4 and 209 um on M5, with no global-route overflow in the scratch session.

Release runs
------------

Runs 43 (``make signoff SIGNOFF_FLAGS=--release``) and 44 (``make
signoff-800 SIGNOFF_FLAGS=--release``) started on clean checkouts of
``98b7fd1`` and were cut off when their machine was shut down, with their
logs. Run 43 had built every layout, with release 2.2's final DEF
``71e60bbb74857227`` as in the trials, and passed the rebuild comparisons
and the partitions' sign-off; run 44 had passed the sign-off of ``btb_way``
and ``btb_top``.

Run 45, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
``98b7fd1`` beside run 46, passed 68 of 70 steps in about 2 hours 9
minutes. The same final DEF, and ``SIGNOFF PASS`` for ``btb_way_1ghz``,
``btb_top_1ghz``, ``btb_way_lp`` and ``btb_top_lp``; the rebuild of
releases 1.0 to 2.1 equal to the record; every own check on release 2.2's
top passed but one. Two steps failed:

- ``signoff-topmo``: ``SIGNOFF FAIL btb_top_mo``, 29 passed. ``gatesim``
  failed ``+test=races`` on the synthesized and final netlists at all three
  seeds with ``bench: no allocation was accepted 4 cycles from a write that
  clears recent_dis``. The bench's distances matched the RTL run's for 41
  trials and then came one cycle off, so the grid of 60 trials missed that
  one distance; no trial took a wrong value. ``record`` found no row of
  ``btb_top_mo`` in ``runs/signoff.csv``, since the trials had not run with
  ``--release``. Every other check passed, with the figures of the trials.
- ``handoff-bound-mo``: hold over the whole design read 8.3 ps with the
  views against 8.2 ps flat, 0.1 ps more. The views' session gives 8.256
  ps and a flat session rerun by hand with three digits 8.236 ps, so the
  views read 0.020 ps more, and the miss was the comparison's rounding of
  flat's figure to 0.1 ps.

Run 46, ``make signoff-800 SIGNOFF_FLAGS=--release`` on ``98b7fd1``, passed
33 of 33 steps (``SIGNOFF PASS`` for ``btb_way``, ``btb_top`` and
``btb_top-eco``, their own checks and both hand-offs) in about 1 hour 42
minutes beside run 45.

The mends, each without a change to any layout:

- ``1029017``: the window case searches again for each distance that its
  grid missed (verification notes, Release 2.2). On the RTL the grid alone
  reaches every distance (60 trials); the gate-level runs take 64.
- ``1bdbbbc``: ``make mo-layout`` from a clean build folder builds the
  partition's GDS first, which ``make signoff`` did by its order.
- Run 47, ``signoff run signoff/btb_top_mo.toml --record`` on the layout of
  ``1bdbbbc`` (final DEF ``71e60bbb74857227``): ``SIGNOFF PASS``, 30
  passed, ``gatesim`` 24 of 24, and 21 figures written to
  ``runs/signoff.csv`` (``e6caa20``).
- ``5fc7981``: flat timing writes its worst slacks to 0.001 ps in
  ``levels.tsv``, and the hand-off comparison reads them. On run 45's build
  the bound then passed for release 2.2 (hold over the whole design +0.020
  ps, shown as +0.0) and for release 2.1 as before, and both bad cases
  (the views as released) still failed it.
- ``f537571``: ``make mo-change-paths`` counts the port budgets from the
  propagated tree, as sign-off does, and keeps the scan pin's name (Paths of
  the change).

Run 48, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
``f537571`` beside run 49 and CI, passed 70 of 70 steps in 8,218 s. This is
release 2.2's release run:

- ``SIGNOFF PASS`` with the release bars for ``btb_way_1ghz`` (29 passed),
  ``btb_top_1ghz`` (31), ``btb_way_lp`` (29), ``btb_top_lp`` (31) and
  ``btb_top_mo`` (31, with ``frozen`` 13 of 13, ``gatesim`` 24 of 24 and
  ``record`` 23 of 23). Excerpt: ``runs/signoff_btb_top_mo.txt``.
- Release 2.2's final DEF is ``71e60bbb74857227``, as in runs 45 and 47,
  and releases 1.0 to 2.1 rebuild equal to ``runs/release_hashes.tsv``.
- Every own check of release 2.1 passed on release 2.2's top, each with its
  bad case: targets (9 chains, the ``axi_clk`` chain 90 flops), Vt (RVT
  92.2%, no SLVT), spares (18 logic and 2 flops used, 158 and 20 left),
  scan shift of every chain, four-state reset, proofs of the patched
  modules against release 2.1, flat timing at both offsets and with the
  committed constraints, the hand-off of 36 files with 20 of 20 views read
  back, its mask list (9 of 48 layers changed) and the bound of its views
  against flat timing.
- Hand-off bound (ps, OpenSTA with the views against flat): setup at SS over
  the whole design 9.8 / 9.8, top into the ways 28.7 / 31.0, ways into the
  top 13.0 / 18.5, way into way 237.3 / 244.8; hold at FF over the whole
  design 8.256 / 8.236 (shown 8.3 / 8.2, +0.0), top into the ways 64.5 /
  66.4, ways into the top 87.5 / 90.4, way into way 126.6 / 130.3.
- Flat timing, all 8 sessions pass: func SS setup +9.8 ps, func FF hold
  +8.2 ps (``upd_pc[39]``), shift SS setup +1,516.3 ps, shift FF hold
  +11.3 ps, reset to ready +10.0 ps. Window: setup ``axi_clk`` into ``clk``
  12.1 ps and hold ``clk`` into ``axi_clk`` 25.1 ps with ``axi_clk`` 39.5 ps
  late; hold ``axi_clk`` into ``clk`` 17.1 ps with it 86.3 ps early. Least
  reset pulses 97.4 ps (``rst_n``) and 89.4 ps (``axi_rst_n``), as release
  2.1's.
- The paths of the change equal run 45's as corrected (Paths of the change).

Run 49, ``make signoff-800 SIGNOFF_FLAGS=--release`` on ``f537571``, passed
33 of 33 steps in 6,665 s: ``SIGNOFF PASS`` for ``btb_way`` (+43.1 / +13.2
ps, 19.94 mW), ``btb_top`` (+26.3 / +13.2 ps, 97.76 mW) and
``btb_top-eco`` (+21.9 / +12.9 ps, 97.80 mW), their own checks and both
hand-offs, as in run 41.

Figures of release 2.2
----------------------

Run 48; estimates, since the SRAM views are typical only.

- ``btb_top_mo``: setup +4.5 ps at SS, hold +11.1 ps at FF (release 2.1:
  +4.5 and +16.6); block power 77.84 mW in the workload (goal at most 88.0;
  release 2.1 77.84); IR drop 0.87% (at most 2%); leakage 0.520 mW (TT);
  19,148 placed cells, release 2.1's; 12,027 synthesized afresh from the
  patched RTL for the proof, 89,820 over all levels; RVT 92.2% (1,487 LVT,
  no SLVT); wire 256,508 um (release 2.1: 255,832), 42 nets routed again.
- Spares: 18 logic spares (clusters 8, 9, 10, 11 and 17) and 2 flops used;
  158 logic spares and 20 flops left, every cluster listed in the hand-off.
- Masks: M1 to M5 and V1 to V4 change (9 of 48 layers); every base layer,
  M6 to M9 and V5 to V8 stay as released.
- Scan: 9 chains at the top, 8 on ``clk`` of 315 and 316 flops as in
  release 2.1 and the ``axi_clk`` chain of 90 (88 in release 2.1).
- ``btb_way_lp``: release 2.1's (run 40 and run 48): setup +42.1 ps, hold
  +13.7 ps, 16.05 mW, IR 0.61%.

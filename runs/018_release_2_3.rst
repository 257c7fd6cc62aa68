Release 2.3: the top's faults mended in a new layout
====================================================

Release 2.3 mends three function faults of release 2.2's top and two checks
that were weaker than stated. The top is laid out afresh by the grade's flow
from release 2.2's sources with the patches of ``r23/``, on release 2.1's
partition (``make r23-gds-top1g``). A metal-only change was not tried: the
parity-inject mend needs a flag in each of the four queue entries with its
own load enable and a head multiplexer, and the write-port mend a new
``axi_clk`` register, on top of release 2.2's 18 spares.

The faults
----------

=============================================  ==========================================  ==========================================
fault                                          cause                                       mend
=============================================  ==========================================  ==========================================
allocations follow a record of a way           a record written for an allocation decided  the record is written invalid when its
disabled inside the window, as long as they    inside the window is valid and names the    way is disabled
come every cycle                               disabled way, after the table's clear
the parity-inject flag is that of the cycle    no queue entry holds the flag               each entry holds the flag of its
in which the update leaves the queue                                                       acceptance and the head sends it
``CTRL`` and ``CMD`` writes are taken while    the write readies know only the AXI reset   a registered flag (``core_ready_q``) that
the core is in reset and lost                                                              the core is past its reset and initial
                                                                                           sweep gates both write readies
``scan_en`` timed in no sign-off mode          case analysis 1 in both shift files         removed; ``scan_en`` times with its 4 ns
                                                                                           shift budget
flat timing derates the partitions' SRAMs 5%   their 10% stands only in the partition's    each flat session derates them 10%
                                               constraints
=============================================  ==========================================  ==========================================

The first RTL of the write-port mend closed the readies at once through a
second synchronizer of ``rst_n`` on ``axi_clk``. Its first layout (run 50)
timed ``rst_n`` to ``axi_awready`` under the pin's 960 ps bound against the
port's 1.0 ns output budget, 574.7 ps short after the clock tree, and hold
repair padded ``rst_n`` again for removal at that synchronizer. The flag is
registered instead, so the readies fall at the first ``axi_clk`` edge after
``rst_n`` falls, and a write whose handshake falls on that edge is still
taken with its ``way_disable`` cleared (listed open).

Reset pin hold ECO
------------------

Run 51, the first layout of the registered flag, kept six hold buffers on
``rst_n`` ahead of its port buffer, one more than release 2.1's, with
34.2 ps of removal slack at the core reset synchronizer at FF. The bound
from ``rst_n`` to ``upd_ready`` (960 ps less the port's 500 ps) missed by
24.7 ps at SS and ``fetch_ready`` by 1.2 ps. That miss also set the Vt
recovery's floor at -26.7 ps, so the recovery moved 3,786 cells to RVT and
left 157 other ends up to 18.0 ps short in the flow's figures::

   -24.7  rst_n -> upd_ready
   -18.0  u_dir_table.gen_bank[2].u_sram.u_macro/rd_out[45] -> u_dir_table.gen_entry[2].data[5]
   -16.9  u_csr.lookup_en -> u_predict.pred_target[20]

``flow/btb_top_1ghz/reset_hold_eco.tcl`` runs on the routed database before
the final stage (release 2.3 only). It takes the hold buffers between the
pin and its port buffer out in turn while a path from ``rst_n`` misses setup,
each only where every path from ``rst_n`` keeps the flow's 20 ps hold margin
at FF without its delay, and routes the pin's net again. Run 52 had put the
ECO after the final stage, where it could not undo the recovery. Run 53:

==========================  ===========  ==========
flow's figures              run 51       run 53
==========================  ===========  ==========
hold buffers on ``rst_n``   6            5 (hold5407 out)
``rst_n`` setup at SS       -24.7 ps     +3.9 ps
removal at FF               34.2 ps      23.2 ps
final setup at SS           -24.7 ps     +4.0 ps
final TNS at SS             -1,026.8 ps  0
final hold at FF            +15.9 ps     +15.9 ps
==========================  ===========  ==========

Sign-off
--------

Sign-off of ``btb_top_r23`` on the layout of run 53 (run 57, ``--record``,
and run 59, one whole run) gave setup +8.8 ps at SS
(``u_way0/ret_slot_valid[0]`` to ``u_predict.history[2]``) and hold +17.5 ps
at FF, against release 2.2's +4.5 and +11.1 ps. Run 57 wrote the
configuration's figures to ``runs/signoff.csv``; its power, IR and levels
checks found no partition report, since the partition's sign-off (run 56)
was emptying its folder at the time, and run 58 took them. In shift,
``scan_en`` keeps +2,549.5 ps of setup at SS and +34.5 ps of hold at FF at
the top, and +3,783.1 ps and +26.1 ps in the partition (run 56).

Freeing ``scan_en`` in shift adds about 4,200 timed ends to each partition
and about 2,630 to each top, and takes one exception away, so the record of
every configuration that reads the shift files failed (run 54). Run 55
renewed those two figures of the seven configurations with ``signoff run
--only constrained,exceptions --record`` on their layouts, which rebuilt
equal to ``runs/release_hashes.tsv``. No other figure moved.

Flat timing of release 2.2 with the partitions' SRAMs at 10% (run 60,
``make mo-grade-flat-timing`` at this release's tree, release 2.2's layout
rebuilt equal to run 48's) passed at both offsets with the same worst
figures as run 48: setup 9.8 ps at SS, hold 8.2 ps at FF. The partitions'
SRAM paths are not among the worst, so the derate did not move them.

Own checks
----------

Run 61 ran release 2.3's own checks one by one on the layout of run 53,
each with its bad case: the floorplan, pin and scan targets at both levels
(the top's chains 316 or 317 flops on ``clk`` and 91 on ``axi_clk``), Vt
(RVT 93.9%, 1,190 LVT of 19,653, no SLVT), spares, scan shift of all nine
chains (the top over a partition with chain 3 cut fails), the four-state
reset runs and flat timing at both offsets:

======  ======  ========  =======  =========  =========  =========  =========
mode    corner  offset    setup    hold       setup c>a  hold c>a   hold a>c
======  ======  ========  =======  =========  =========  =========  =========
func    SS      +39.5     5.4      29.4       456.5      106.4      365.0
func    FF      +39.5     242.0    13.7       750.7      18.4       184.2
func    FF      -86.3     242.0    13.7       624.9      144.2      58.4
shift   SS      +39.5     1,538.6  29.3       5,271.2    106.4      365.0
shift   FF      +39.5     1,740.9  13.7       5,648.2    18.4       184.2
======  ======  ========  =======  =========  =========  =========  =========

The worst flat setup path is ``rst_n`` to ``upd_ready``, 5.4 ps, the path
that the reset ECO shortened. Setup from ``axi_clk`` into ``clk`` keeps
27.2 ps at the late offset. The hand-off was built and its 20 views read back. Its bound failed on hold
over the whole design: the views read 17.5 ps and flat timing 13.7 ps, whose
worst hold ends inside ``u_way3`` (``u_pub.g_entry[5].row_r[40]`` to
``g_entry[6].row_r[40]``, the partition's own 13.7 ps), a path that the top's
views cannot time. Every other class lies within the bound (views less flat
from -7.4 to 0 ps). In release 2.2 the top's own worst hold was below the
partition's, so the class matched. The first make of the targets stopped, since
the floorplan check did not know the level ``btb_top_r23`` (``4df0eb1``).

Runs
----

===  ================================================================  ================================
run  what                                                              result
===  ================================================================  ================================
50   top layout, write readies closed through a second synchronizer    -342.7 ps setup (flow), dropped
51   top layout, registered flag                                       -24.7 ps, TNS -1,026.8 ps (flow)
52   reset ECO after the final stage                                   no buffer removed, -24.7 ps
53   reset ECO after the route stage                                   +4.0 ps, +15.9 ps (flow)
54   sign-off of ``btb_way_lp`` with the new shift file                record failed, 28 passed
55   ``--only constrained,exceptions --record``, seven configurations  two figures renewed in each
56   sign-off of ``btb_way_lp``                                        SIGNOFF PASS, 29 passed
57   sign-off of ``btb_top_r23`` with ``--record``                     26 passed, 4 without the
                                                                       partition's report
58   ``--only power,ir,levels,goals --record`` of ``btb_top_r23``      power 77.98 mW, IR 0.93%
59   sign-off of ``btb_top_r23``                                       SIGNOFF PASS, 31 passed
60   flat timing of release 2.2 with the 10% derate                    OFFSET PASS, 9.8 / 8.2 ps
===  ================================================================  ================================

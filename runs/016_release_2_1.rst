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

What was not run
----------------

The flat timing of these layouts ran its functional session at SS with
``axi_clk`` 39.5 ps late (setup +8.9 ps, hold +12.7 ps, reset to ready
+10.0 ps); its first run stopped on the 162 spare flops, whose tied data
input leaves them without a setup check, which the check now counts apart.
The other flat sessions and the hand-off had not run on these layouts when
this record was written.

Prespa-BTB integration
======================

Prespa-BTB reaches the chip as one hard block, ``btb_top``. It holds four
copies of the hardened partition ``btb_way``, the four direction-table SRAMs
and the top logic, so the chip places and connects ``btb_top`` alone. The
fetch unit drives the west edge, predictions leave on the east edge, and the
update port, AXI4-Lite, clocks, resets and scan enter on the south edge. The
block is built on ASAP7 for 800 MHz at SS, 0.63 V and 100 C.

The figures come from run 14, ``make signoff`` on a clean checkout of
commit ``ab1ba1c`` (the release candidate). The run builds both levels,
signs them off and then runs the project's own checks on the same layouts.
Its final DEFs are identical to those of runs 12 (``btb_way``) and 13
(``btb_top``) in runs/README.rst, so the layout facts hold for those runs
as well. Every figure names run 14, and the files named are those of its
build folder.

The offset between the clock pins and the least reset pulse come from
``make flat-timing`` run again on the same release 1.0 layouts (sign-off's
exports and extraction of commit ``ab1ba1c``'s build), with the scripts
that add those two checks. Its setup and hold figures equal those of run
14, and its figures are marked "run 14, flat repeat". In the same way the
figures of the hand-off's constraints per corner come from ``make handoff``
run again on those layouts ("run 14, hand-off repeat").

Release 1.1
-----------

Release 1.1 changes only the top, by a functional ECO on its released
routed database, and adds ``CTRL.way_disable`` (interface note, Way
disable). For the chip nothing physical moves: the outline, every pin and
its order, the power grid and straps, the partitions and the SRAMs are as
in release 1.0, and the tables below hold for both releases. The top's
netlist, GDS, parasitics, timing views and constraints come from the ECO
layout, and ``make handoff`` builds them with the released partition when
``HANDOFF_TOP_DIR`` names the ECO (``make signoff`` writes that hand-off to
``build/handoff_eco``). The figures of release 1.1 come from run 19, ``make
signoff`` on a clean checkout of commit ``9a0a3cc``: the ECO's sign-off run
and ``make eco-flat-timing`` on the same layout.

==============================================  =============  =============
figure                                          release 1.0    release 1.1
==============================================  =============  =============
setup at SS, sign-off                           +26.3 ps       +21.9 ps
hold at FF, sign-off                            +13.2 ps       +12.9 ps
flat timing, func SS setup                      +34.4 ps       +30.0 ps
flat timing, func FF hold                       +13.2 ps       +12.9 ps
``axi_clk`` at most this much after ``clk``     40.2 ps        39.5 ps
``axi_clk`` at most this much before ``clk``    119.1 ps       86.3 ps
least ``rst_n`` assertion                       111.0 ps       111.0 ps
least ``axi_rst_n`` assertion                   92.0 ps        92.0 ps
power in the workload (estimate)                97.76 mW       97.80 mW
static IR drop (estimate)                       1.14%          1.14%
==============================================  =============  =============

The early bound of ``axi_clk`` tightens in release 1.1, because
``way_disable`` is an ``axi_clk`` flop read by ``clk`` logic. Its shortest
path runs from ``u_csr.way_disable[3]`` into the valid bits of the
recent-allocation table, which clear the records of a disabled way, and
binds hold at FF with 86.3 ps to spare.

Release 2.0
-----------

Release 2.0 is the 1 GHz grade: ``clk`` at 1.0 ns and ``axi_clk`` at 2.0 ns,
still ``clk`` divided by two outside the block with rising edges aligned.
It replaces release 1.1 in the same place. The outline, every top pin and
its order, the supply pins and the bump model are those of release 1.1,
which sign-off's ``frozen`` check holds against release 1.1's routed top,
and the function at the pins is the same cycle for cycle. Both levels are
laid out afresh, so the netlists, GDS, parasitics and timing views are new,
and ``make signoff`` writes the grade's hand-off to ``build/handoff_1ghz``
(``make grade-handoff``). The port budgets scale with the period
(specification, Release 2.0): a chip that runs the core at 1 GHz gives the
block 400 ps of the fetch inputs, 448 ps of the prediction outputs, 500 ps of
the update port and 1.0 ns of AXI4-Lite, counted from the mean arrival at the
block's port registers. The reset pins keep their synchronizers, and the
bound from a reset pin to the ready outputs is 560 ps to ``fetch_ready``,
460 ps to ``upd_ready`` and 960 ps to the AXI ready outputs.

The grade takes release 1.1's window of the offset between the clock pins
unchanged: ``axi_clk`` may arrive at most 39.5 ps after ``clk`` and at most
86.3 ps before it. The grade's constraints hold that window as uncertainty
between the two clocks, and the flat timing applies each end of it as a
delay of ``axi_clk`` at its pin, at SS and FF in both modes
(``make grade-flat-timing``). Run 31 (``make signoff`` on a clean checkout
of ``c71dd36``) passed at both ends. With ``axi_clk`` 39.5 ps late the
crossings keep 24.2 ps of setup from ``axi_clk`` into ``clk`` at SS and
22.1 ps of hold from ``clk`` into ``axi_clk`` at FF; with it 86.3 ps early
they keep 55.6 ps of hold from ``axi_clk`` into ``clk`` at FF and at least
150.0 ps of setup. The grade's window is therefore release 1.1's: ``axi_clk``
from 86.3 ps before to 39.5 ps after ``clk`` at the pins. Only these two
offsets were timed, so the slack left does not widen the window.

The same run gives the least low pulse on each reset pin for the grade:
97.3 ps on ``rst_n`` and 90.6 ps on ``axi_rst_n``, both set by SS, so that a
chip that holds release 1.1's 111.0 ps and 92.0 ps also serves the grade.

Release 2.2
-----------

Release 2.2 is a metal-only change of release 2.1's top that adds
``CTRL.recent_dis`` (interface note, Update port). For the chip it is a
drop-in for release 2.1: the outline, every pin and its order, the supply
pins, the cells and their places, the partitions and the SRAMs are release
2.1's, and the function at the pins is release 2.1's cycle for cycle while
bit 3 of ``CTRL`` is never set. Sign-off's ``frozen`` check holds the base
layers and M6 to M9 with the vias above M5 against release 2.1's routed top.
The mask list of the hand-off (``btb_top_masks.tsv``) compares every GDS
layer of the top with release 2.1's: M1 to M5 and the vias V1 to V4 change,
9 of the 48 layers in the file, and every base layer, M6 to M9 and V5 to V8
stay as released. A chip that holds release 2.1's base masks takes release
2.2 with those nine masks.

The top's netlist, GDS, parasitics, timing views and constraints come from
the changed layout, and the partition's files and views are release 2.1's.
``make mo-grade-handoff`` writes the hand-off to ``build/handoff_mo``. Its
spare list of the top marks each spare that the change uses with its
function (``btb_top_spares.tsv``), and ``btb_top_spares_left.tsv`` gives
what each cluster has left: 158 logic spares and 20 flops of the top's 176
and 22. The ``axi_clk`` scan chain of the top is two flops longer (90),
and the other chains keep their lengths. The hand-off's timing comparison
holds the views to flat timing of the same layouts: no path class reads
more slack with the views than flat (hold over the whole design 8.256 ps
against 8.236 ps), and none more than 7.4 ps less (run 48).

The constraints, budgets, clock-offset window and least reset pulses are
release 2.1's. The one new crossing, from the field into the
recent-allocation table, binds hold from ``axi_clk`` into ``clk`` at the
early end of the window (17.1 ps at FF with ``axi_clk`` 86.3 ps early,
against 66.3 ps in release 2.1), so the window of release 1.1 still holds
at both ends.

Release 2.4
-----------

Release 2.4 is a new layout of the top on release 2.1's partition, with the
outline, every pin and its order and the supply pins of release 2.1's top,
which releases 2.2 and 2.3 kept. Releases 2.3 and 2.4 both hold a register
write offered during a core reset until the sweep has ended, and release
2.4 also holds one taken at the first ``axi_clk`` edge of the reset
(interface note, Way disable). The constraints, budgets and clock-offset
window are release 2.1's, and ``make r24-grade-handoff`` writes the
hand-off to ``build/handoff_r24``. Its views read no class with more slack than flat
timing and none more than 7.5 ps less (run 71).

Flat timing of release 2.4 misses removal from ``rst_n`` at the core reset
synchronizer in the shift mode at FF by 11.1 ps, where the top's own
sign-off reads +19.5 ps (run 71). A chip that drives ``rst_n`` in shift
from a register clocked like the partitions' registers must give the pin
at least 11.1 ps more delay at FF.

Outline and pins
----------------

=========  =====================  ============  ===========================  ====
level      outline (W x H)        area          pins                         run
=========  =====================  ============  ===========================  ====
btb_top    420.336 x 205.200 um   86,253 um2    west, east and south edges   14
btb_way    92.880 x 174.960 um    16,250 um2    south edge                   14
=========  =====================  ============  ===========================  ====

Both outlines are rectangles whose core is the whole die. Widths are
multiples of 0.432 um and heights of 2.16 um, so a level placed on those
steps keeps its rows and its M3 to M5 tracks on those of its parent, as the
ways do in the top.

Pins of btb_top
^^^^^^^^^^^^^^^

The positions below are pin centres in the final DEF of run 14. Each pin is
0.216 um deep from the edge and sits on its own track, alternating between the
two layers of its edge (0.018 um wide on M3, 0.024 um on M4 and M5, 0.032 um
on M6).

=====  ================================================  =====  ======  ==================
edge   ports                                             pins   layers  span (um)
=====  ================================================  =====  ======  ==================
west   ``fetch_*``, in the order of ``pins/west.order``  58     M4, M6  y 1.164 to 29.072
east   ``pred_*``, in the order of ``pins/east.order``   91     M4, M6  y 1.164 to 29.196
south  ``upd_*``                                         122    M3, M5  x 150.201 to 208.188
south  ``clk``, ``rst_n``, ``scan_en``, ``test_mode``    4      M3, M5  x 208.629 to 209.916
south  ``scan_in[8:0]``, ``scan_out[8:0]``               18     M3, M5  x 210.393 to 218.748
south  ``axi_rst_n``, ``axi_clk``                        2      M3, M5  x 219.177 to 219.612
south  the AXI4-Lite channels                            106    M3, M5  x 220.041 to 270.108
=====  ================================================  =====  ======  ==================

The order files list the pins south to north and are read by the floorplan,
so a change of the fetch or prediction order is made there and the top is
rebuilt. The west and east pins sit level with the 30.24 um strip of top
logic along the south edge, and the rest of those edges carries no signal
pin.

Pins of btb_way
^^^^^^^^^^^^^^^

The partition is placed four times inside the top and never by the chip. Its
copies stand R0 along the north side of the top at y = 30.240 um, with
``u_way0`` to ``u_way3`` at x = 0, 97.200, 230.256 and 327.456 um (run 14).
The direction-table column stands between ``u_way1`` and ``u_way2``, and the
plain channels between ``u_way0`` and ``u_way1`` and between ``u_way2`` and
``u_way3`` are 4.32 um wide. All 281 signal pins are on the south edge,
facing the strip, alternating between M3 and M5 (run 14, final DEF).

==================================================================  =====  ================
ports, west to east                                                 pins   span (um)
==================================================================  =====  ================
``lkp_*``                                                           47     x 17.721 to 27.261
``ret_*``                                                           109    x 27.420 to 49.596
``wu_*`` inputs and ``inv_req``                                     98     x 49.833 to 69.852
``wu_release``, ``wu_dropped``, ``holdoff_req``, ``busy``           6      x 70.029 to 71.052
``scan_*``, ``clk``, ``rst_n``, ``way_id``                          21     x 71.217 to 75.141
==================================================================  =====  ================

Layers and orientation
^^^^^^^^^^^^^^^^^^^^^^

=========  ===========  ===========  ====================  ==================================
level      signals      clocks       supply                blocked to the level above
=========  ===========  ===========  ====================  ==================================
btb_way    M2 to M6     M4 to M6     M1, M2, M5, M6        M1 to M6 over the whole outline
btb_top    M2 to M7     M4 to M7     M1, M2, M5 to M9      M1 to M9 over the whole outline
=========  ===========  ===========  ====================  ==================================

M1 carries only pins and rails. The sign-off routing check held each level to
its top signal layer (run 14), and the top has no signal wire on M8
or M9. The partition's abstract blocks M1 to M6 over its outline, so the top
routes over the ways on M7 and lays its M7 to M9 straps there. The top's own
abstract (``build/handoff/btb_top.lef``) blocks M1 to M7 over the whole
outline and gives the M8 and M9 straps as its VDD and VSS pins. The parent
routes no signal across the block, and joins its own M8 and M9 grid to
those straps.

Both levels were built and signed off in R0 only. ``btb_top`` is placed R0,
with the west edge towards the fetch unit.

Supply
------

The partition has rails on M1 and M2, straps on M5 that cross its SRAMs and
drop onto their M4 rails, and straps on M6 that form its supply pins. These
span the whole width of the partition. The top lays the same M1, M2 and M6
grid in the strip and the column, with M5 straps at half the partition's
pitch. It joins the ways' M6 pins to M8 through M7 straps, and covers the
whole die with M8 and M9. The values are those of ``flow/btb_way/pdn.tcl``
and ``flow/btb_top/pdn.tcl``. Pitch is that of one VDD and VSS pair.

Each M5 strap drops a via stack onto every M2 rail, which closes M3 and M4
beside it. At a 5.4 um pitch the partition's global route ran over next to
the straps, so its M5 pitch is 10.8 um
(``runs/008_global_route_overflow.rst``). The top keeps 5.4 um, because
the wider pitch did not change its overflow.

=====  ===========  =========  ===========  =========  ==========  ==============
layer  direction    width      spacing      pitch      offset      level
=====  ===========  =========  ===========  =========  ==========  ==============
M1     rows         0.018 um   none         0.54 um    0           both
M2     rows         0.018 um   none         0.54 um    0           both
M5     N-S          0.120 um   0.072 um     10.8 um    0.3 um      partition
M5     N-S          0.120 um   0.072 um     5.4 um     0.3 um      top
M6     E-W          0.288 um   0.096 um     5.4 um     0.513 um    both
M7     N-S          0.544 um   0.576 um     10.8 um    2.0 um      top
M8     E-W          1.600 um   3.800 um     10.8 um    2.0 um      top
M9     N-S          1.600 um   3.800 um     10.8 um    4.0 um      top
=====  ===========  =========  ===========  =========  ==========  ==============

Bump model
^^^^^^^^^^

The IR analysis of the top feeds the block at a modeled bump array on M9.
Bumps stand 25 um apart in rows 50 um apart, at y = 25, 75, 125 and 175 um,
17 to a row and 68 in all. VDD and VSS alternate along a row and from one row
to the next, so each rail has a bump every 50 um. Each bump feeds the M9
straps of its net under its 16 um pad, at the bump's centre, which gives 48
VDD and 50 VSS feed points (the ``[power]`` section of
``signoff/btb_top.toml``, written by the top's floorplan to
``build/btb_top/power_sources.toml`` and used by run 14). The partition's
sign-off configuration has no ``[power]`` section, so its analysis feeds
each net at its M6 supply pins.

The top's IR figure holds for this model. A chip bump map that is coarser
over the block needs the analysis repeated.

IR drop
^^^^^^^

Both analyses are static, at the typical corner, with the power of the
sustained workload (``+test=workload``).

==============================================================  ==========  ================  ======  ====
analysis                                                        power       IR drop           budget  run
==============================================================  ==========  ================  ======  ====
``btb_way`` alone, fed at its M6 pins                           19.94 mW    0.41% (2.85 mV)   1%      14
``btb_top``, each way at 19.94 mW, fed at the M9 feed points    97.8 mW     1.14% (7.98 mV)   2%      14
==============================================================  ==========  ================  ======  ====

The drops of the two levels add, to 1.55% of the 3% that the specification
allows the block. The partition's drop was 0.26% with M5 straps at 5.4 um
(run 9).

Clocks
------

``clk`` is the core clock at 1.25 ns. ``axi_clk`` is ``clk`` divided by two
outside the block (2.5 ns) and enters on its own pin, with its rising edges
aligned to those of ``clk``. Every path between the two domains is timed as
synchronous within one ``clk`` period. The partitions see ``clk`` only. In
scan shift both clocks run at 10 ns with aligned edges.

================================================  ======  =================  =================
figure                                            corner  btb_way (run 14)   btb_top (run 14)
================================================  ======  =================  =================
mean ``clk`` arrival at the port registers        SS      334.0 ps           517.4 ps
\                                                 TT      238.6 ps           364.5 ps
\                                                 FF      184.6 ps           278.2 ps
mean ``axi_clk`` arrival at the port registers    SS      --                 520.9 ps
\                                                 TT      --                 360.3 ps
\                                                 FF      --                 268.9 ps
mean ``clk`` latency at all registers             SS      not reported       513.0 ps
\                                                 FF      not reported       274.0 ps
mean ``axi_clk`` latency at all registers         SS      --                 522.4 ps
\                                                 FF      --                 269.5 ps
skew at the registers                                     40.0 ps            19.7 ps
port registers from the mean, at most                     32.0 ps            10.9 ps
================================================  ======  =================  =================

The port-register means, the skew and the port spread are those of the
sign-off clocks check (``build/signoff/LEVEL/report.json``). The latencies
at all registers are those that the top's flow prints after routing
(``build/btb_top/logs/6_finish.log``), and the partition's flow prints
none. The partition's worst port register (``u_pub.forward_q[13]``) is
32.0 ps late against a limit of 62.5 ps.

The top's figures count its own registers only. Its tree reaches the ways'
clock pins early, to make up for most of the ways' own insertion delay. The
routed skew report at the slow corner shows ``u_way1/clk`` at 129.6 ps and
the latest top register at 558.2 ps
(``build/btb_top/reports/6_final_skew.txt``, run 14). With the way's own
334.0 ps, the port registers of ``u_way1`` are clocked at about 464 ps,
some 54 ps ahead of the top's 517.4 ps. The 459.6 ps "setup skew" of that report comes
from counting the way pins as sinks, and is not a skew between registers.
The paths between the levels are timed by the flat timing check. Their
worst setup slack is +34.4 ps at SS (``u_way0`` into the top) and their
worst hold slack +81.6 ps at FF (the top into ``u_way2``), in
``build/flat/func_slow/summary.txt`` and ``build/flat/func_fast/summary.txt``
(run 14).

The ``axi_clk`` tree is far shallower than that of ``clk``, which waits for
the ways' own trees, so the top delays ``axi_clk`` with a chain of 13 buffers
at its root. Before the chain the ``axi_clk`` registers were 408.2 ps ahead
of the ``clk`` mean, and with it they are 3.3 ps behind, at the slow corner
with the placement's parasitics (``build/btb_top/logs/4_cts.log``, run 14).
After routing the two means at all registers are 9.4 ps apart, and those at
the port registers 3.5 ps.

The parent must do the following:

* Deliver ``clk`` and ``axi_clk`` to the pins of ``btb_top`` with their rising
  edges aligned. The block balances both from its pins, so an offset at the
  pins reaches every path between the domains unchanged. ``axi_clk`` may
  arrive at most 40.2 ps after ``clk`` and at most 119.1 ps before it
  (see Offset between the clock pins).
* Balance ``btb_top`` as one clock sink with the mean arrival at its port
  registers (517.4 ps for ``clk`` and 520.9 ps for ``axi_clk`` at SS, run 14).
  The port budgets count from that arrival inside the block (see Port
  budgets), so the chip's registers that talk to the block are balanced
  against it and not against the pin.

Nothing inside the block needs balancing by the parent.

Offset between the clock pins
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Let d be the time by which ``axi_clk`` reaches its pin after ``clk``. The
paths from ``clk`` to ``axi_clk`` gain d of setup slack and lose d of hold
slack, and the paths from ``axi_clk`` to ``clk`` lose d of setup slack and
gain d of hold slack. The worst path of each direction and check therefore
bounds d. Its slack already holds the 40 ps setup and 10 ps hold
uncertainty and the 5% derates, so the offset comes on top of those.

=========================  ========  ========  =================================================
check                      SS        FF        worst path
=========================  ========  ========  =================================================
setup, ``clk`` to          745.9 ps  975.0 ps  a statistics counter into the AXI read data
``axi_clk``                                    (``u_stats.parity_errors[14]``)
hold, ``clk`` to           74.5 ps   40.2 ps   ``u_stats.lookups[21]`` into
``axi_clk``                                    ``u_csr.axi_rdata[21]``
setup, ``axi_clk`` to      148.9 ps  698.3 ps  ``u_csr.lookup_en`` into
``clk``                                        ``u_predict.pred_target[43]``
hold, ``axi_clk`` to       303.4 ps  119.1 ps  ``u_csr.update_en`` into the update queue
``clk``                                        (``upd_ready_q`` at FF)
=========================  ========  ========  =================================================

``axi_clk`` may thus come at most 40.2 ps later than ``clk``, bound by the
hold of the counter reads at FF, and at most 119.1 ps earlier, bound by the
hold of the ``CTRL`` enables into the update queue at FF. At SS alone the
limits would be 74.5 ps and 303.4 ps. The shift mode has the same hold
slacks between the domains and far more setup slack, so the same limits
hold in scan (run 14, flat repeat).

Each flat timing session writes these four slacks under ``domains`` in its
``summary.txt`` and the worst paths in ``domains.rpt``, and
``scripts/clock_offset.py`` turns the four sessions into ``offset.txt``.
``make flat-timing`` fails when a summary lacks any of them.
``FLAT_CLOCK_OFFSET`` (ps) delays ``axi_clk`` at its pin in a flat timing
session, to time an offset that the chip expects. With ``axi_clk`` 45 ps
late the FF session failed on the counter reads at -4.8 ps of hold, and with
it 125 ps early on the ``CTRL`` enables at -5.9 ps, each exactly the shift
from the table (run 14, flat repeat).

Resets
------

``rst_n`` resets the ``clk`` domain, which holds the ways, the direction table,
the history, the update queue, victim choice, the statistics counters and the
``STATUS`` fields. ``axi_rst_n`` resets the ``axi_clk`` domain, which holds the
AXI4-Lite slave and ``CTRL``. Each asserts asynchronously and is released two
edges of its clock after the pin rises. Either can be used while the other
domain runs.

=========================  ==================================================================
event                      what the chip sees
=========================  ==================================================================
``rst_n`` falls            ``fetch_ready`` and ``upd_ready`` fall in the same cycle, and
                           ``pred_valid`` is low from the next edge on. Lookups and updates
                           in flight are lost. The AXI slave answers reads, with the
                           counters' reset values, and holds writes until the sweep has
                           ended, when they take effect.
``rst_n`` rises            The sweep writes every row of the 20 SRAMs in 256 cycles. Both
                           ready outputs rise together, and the first edge at which both
                           are high is the 257th to 264th after the first edge with
                           ``rst_n`` high. The first lookup misses and the first
                           update is applied.
``axi_rst_n`` falls        The AXI ready outputs fall in the same cycle, and ``bvalid`` and
                           ``rvalid`` at the next edge. The transaction in flight is lost
                           and ``CTRL`` returns to its reset value, which the ``clk``
                           domain sees at once. Lookups, updates and counters go on.
``axi_rst_n`` rises        The AXI ready outputs rise two ``axi_clk`` edges later, and the
                           first transaction completes normally.
=========================  ==================================================================

Each reset pin passes a two-flop synchronizer in the top. ``test_mode`` high
bypasses both, so that the tester drives reset in scan. The bypass is an
inverter and an AO22 instantiated in the wrapper, and the chip must tie
``test_mode`` low in functional operation. All other flops have a synchronous
reset or none, and the top registers its synchronized core reset once more
before it drives each way's ``rst_n``.

The ready outputs (``fetch_ready``, ``upd_ready`` and the AXI ``*ready``
outputs) are gated combinationally by their domain's synchronizer, so no port
accepts a transfer on the edge where its reset takes effect. The path from
each reset pin through the synchronizer's asynchronous clear to those outputs
is bounded by 0.71 ns to ``fetch_ready``, 0.585 ns to ``upd_ready`` and
1.21 ns to the AXI ready outputs. Only the flat timing check traces those
arcs (+43.1 ps at SS to ``fetch_ready``, run 14,
``build/flat/func_slow/reset_ready.rpt``). The SDC sets
no bound to the outputs, so a chip timer that does not trace the clear arcs
leaves these paths out. The reset runs also pass in four-state simulation
(``make xcheck``, run 14, ``build/xcheck``).

Assertion length
^^^^^^^^^^^^^^^^

Nothing in the block needs a reset held for cycles. A synchronizer clears as
soon as its pin falls and keeps its output low until the second edge of its
clock after the pin rises. The synchronous resets of its domain are
therefore taken on those two edges however short the pulse was, and those
of the ways, through the registered copy, one edge later. The initialization
sweep starts from that reset and runs by itself after the release. Each
clock must run for the edges after its pin rises (three for ``clk``, two
for ``axi_clk``), but it need not run while the pin is low.

The least assertion is thus the low pulse that the synchronizers'
asynchronous clear pins take (``RESETN`` of ``DFFASRHQNx1_ASAP7_75t_R``). A
pulse narrows on its way in, because its falling edge reaches those pins
later than its rising edge. The figures below take the late falling and the
early rising delay from the pin, with the 5% derates and no credit for the
path that both edges share, and the driver of the port budgets
(``BUFx4_ASAP7_75t_R``) on the pin, so they hold for that driver. The
Liberty minimum is the low pulse width at the pin's slew, the larger of its
two clock states.

=============  ======  ==========  ==========  ========  ========  ============
pin            corner  fall delay  rise delay  slew      Liberty   least pulse
=============  ======  ==========  ==========  ========  ========  ============
``rst_n``      SS      287.0 ps    219.8 ps    22.2 ps   43.8 ps   111.0 ps
\              FF      130.7 ps    110.4 ps    10.8 ps   20.4 ps   40.7 ps
``axi_rst_n``  SS      221.3 ps    173.5 ps    23.4 ps   44.2 ps   92.0 ps
\              FF      101.3 ps    85.8 ps     11.4 ps   20.6 ps   36.0 ps
=============  ======  ==========  ==========  ========  ========  ============

The chip must hold ``rst_n`` low for at least 111.0 ps and ``axi_rst_n``
for at least 92.0 ps, both set by SS (run 14, flat repeat). Each flat
timing session writes these checks under ``pulse`` in its ``summary.txt``,
and ``offset.txt`` gives the largest. The timer itself checks pulse width
at register clock pins only, so the flat timing script reads the Liberty
table. Every bench run holds both resets low for 6 ``clk`` cycles at start
(``tb/btb_tb.sv``), and none runs a shorter pulse.

Scan
----

Every functional flop is a scan flop, apart from the four synchronizer flops.
Scan flops invert from input to output, so a chain of odd length delivers its
data inverted. The partition's chains are stitched by location and run
through the four ways in turn inside the top, behind the top's own flops.
The chip sees the nine chains of ``btb_top`` only.

=========  =====  ===========  =========================================  ==========  ===================
level      chain  clock        flops                                      inverted    ports
=========  =====  ===========  =========================================  ==========  ===================
btb_way    0      ``clk``      521                                        yes         ``scan_in[0]``,
                                                                                      ``scan_out[0]``
btb_way    1-7    ``clk``      522 each                                   no          ``scan_in[7:1]``,
                                                                                      ``scan_out[7:1]``
btb_top    0      ``clk``      2,399 (315 of the top, 4 x 521)            yes         ``scan_in[0]``,
                                                                                      ``scan_out[0]``
btb_top    1-6    ``clk``      2,403 each (315 of the top, 4 x 522)       yes         ``scan_in[6:1]``,
                                                                                      ``scan_out[6:1]``
btb_top    7      ``clk``      2,404 (316 of the top, 4 x 522)            no          ``scan_in[7]``,
                                                                                      ``scan_out[7]``
btb_top    8      ``axi_clk``  80                                         no          ``scan_in[8]``,
                                                                                      ``scan_out[8]``
=========  =====  ===========  =========================================  ==========  ===================

The lengths are those of ``make scan-sim`` on the routed netlists of
run 14, which flushed a pattern through every chain
(``build/scan/btb_way/sim.log``, ``build/scan/btb_top/sim.log``).

Shift needs ``scan_en`` high and ``test_mode`` high, with both clocks at
10 ns. ``scan_en`` also drives the test enable of every clock gate, so gated
flops shift. In functional operation ``scan_en`` and ``test_mode`` are held
low. ``constraints/btb_top.shift.sdc`` times shift with ``test_mode`` set to
1 and gives the tester 4 ns of the 10 ns cycle on every port, reset pins and
``scan_en`` included. ``scan_en`` carries no case analysis there, so its
switch between shift and capture is timed (setup at SS, hold at FF) at both
levels, and the functional paths are timed at the shift clock as well. There
is no SDC of its own for the capture cycle.

Port budgets
------------

The input and output delays below are the outside share of the cycle. They
count from the mean clock arrival at the registers of the level
(``at_mean_arrival``), and the block keeps the cycle less that share and
40 ps of setup uncertainty. Every port has a least delay of 0 and hold
uncertainty of 10 ps. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and every
port sees a 5 fF load. Values are from ``constraints/btb_top.func.sdc``,
``constraints/btb_way.func.sdc`` and the matching shift files.

===================================  ======================================  ===========  ============  =========  =======
interface                            ports                                   clock        outside       fraction   inside
===================================  ======================================  ===========  ============  =========  =======
fetch in                             ``fetch_valid``, ``fetch_addr``,        ``clk``      500 ps        40%        710 ps
                                     ``fetch_redirect*``
fetch out                            ``fetch_ready``                         ``clk``      500 ps        40%        710 ps
prediction out                       ``pred_*``                              ``clk``      560 ps        44.8%      650 ps
update in                            ``upd_*`` inputs                        ``clk``      625 ps        50%        585 ps
update out                           ``upd_ready``                           ``clk``      625 ps        50%        585 ps
AXI4-Lite                            the AXI channels, in and out            ``axi_clk``  1,250 ps      50%        1,210 ps
scan, functional mode                ``scan_in[7:0]``, ``scan_out[7:0]``     ``clk``      625 ps        50%        585 ps
scan, functional mode                ``scan_in[8]``, ``scan_out[8]``         ``axi_clk``  1,250 ps      50%        1,210 ps
every port, shift                    all                                     both, 10 ns  4,000 ps      40%        5,960 ps
partition, every port                ``btb_way`` ports                       ``clk``      750 ps        60%        460 ps
===================================  ======================================  ===========  ============  =========  =======

The reset pins carry no clocked budget in the functional mode. ``rst_n`` has a
maximum delay of 1,210 ps from the pin and ``axi_rst_n`` 2,460 ps, each a
cycle of its own clock less the setup uncertainty, with no hold check.
``test_mode`` is held at 0 and ``scan_en`` at 0 in that mode, so ``scan_en``
has no functional budget and is timed in shift alone.

=============================  ====================================  ===============================
mode                           ``btb_top``                           ``btb_way``
=============================  ====================================  ===============================
functional                     ``constraints/btb_top.func.sdc``      ``constraints/btb_way.func.sdc``
scan shift                     ``constraints/btb_top.shift.sdc``     ``constraints/btb_way.shift.sdc``
=============================  ====================================  ===============================

Hand-off
^^^^^^^^

``make handoff`` builds every view of both levels from the routed databases
into ``build/handoff`` and lists each file in ``MANIFEST.tsv`` with its level,
view, corner or mode and the make target that wrote it. It builds no layout.
``make handoff-check`` reads every view back and fails on any error.

=============================  =================================================
view                           files, for ``btb_top`` and ``btb_way`` alike
=============================  =================================================
layout                         ``LEVEL.gds``
netlist, parasitics            ``LEVEL.v``, ``LEVEL.spef``
abstract                       ``LEVEL.lef``
timing                         ``LEVEL_slow.lib``, ``LEVEL_typical.lib``,
                               ``LEVEL_fast.lib``
constraints                    ``LEVEL_CORNER.func.sdc``, ``LEVEL_CORNER.shift.sdc``
                               for ``slow``, ``typical`` and ``fast``
threshold voltages             ``LEVEL_vt.txt``
pin orders (``btb_top``)       ``west.order``, ``east.order``
timing against flat            ``timing_comparison.txt``
=============================  =================================================

Each timing view was written in a session of its own corner, from the routed
database with its extracted parasitics and from the functional constraints
without the input driving cell. The top's views load the ways' view of the
same corner. Neither level's view holds the path from a reset pin through
the synchronizer's clear to the ready outputs, because its timer does not
trace the clear arcs.

The constraint files of the hand-off need no helper. There is one for each
mode and each corner of the timing views. Its port delays are plain numbers
that already count the clock's arrival at the level's reference register at
that corner, late for input ``-max`` and output ``-min`` values and early
for the other two. Each file therefore serves setup and hold at its own
corner, with the timing views of the same corner. Read at another corner,
a file is off by the difference in insertion delay. ``clk`` reaches the
top's reference register 475 to 551 ps after its pin at SS, 335 to 385 ps
at TT and 256 to 292 ps at FF (run 14, hand-off repeat). The files in
``constraints/`` are the source and need the sign-off command's helper.

``make handoff`` times each file on the routed database in a session of its
own corner, and every port must come out alike or worse than with the
committed constraints, for setup and for hold. On the release layouts the
inputs of the top came out alike or up to 7.1 ps worse in the functional
mode, and its outputs up to 66.1 ps worse at SS, which is the reconvergence
credit of the reference register that plain numbers cannot carry (run 14,
hand-off repeat). The read-back checks that the first line of each file
names the corner that ``MANIFEST.tsv`` gives it.

The top timed with the ways' views has 3.6 ps less setup slack at SS than
the flat timing of the same layout (30.8 ps against 34.4 ps in the same
timer) and 1.3 ps less hold slack at FF (11.9 ps against 13.2 ps). By the
groups of paths between the levels they differ more
(``timing_comparison.txt``, run 14):

=================  ===============  ===============  ===============  ===============
paths              setup SS,        setup SS,        hold FF,         hold FF,
                   views            flat             views            flat
=================  ===============  ===============  ===============  ===============
ways into the top  31.7 ps          34.4 ps          85.2 ps          83.7 ps
top into the ways  163.6 ps         212.6 ps         88.8 ps          81.6 ps
way into way       529.3 ps         551.9 ps         135.3 ps         136.1 ps
=================  ===============  ===============  ===============  ===============

A way's view holds its clock net and first tree buffer as one 3.5 fF load on
its ``clk`` pin, and its clock-to-output arcs as tables over the slew there.
Flat, the top's leaf buffer drives that net as an RC network and the launch
runs through the way's own tree, so both come out a little earlier, and the
paths out of the ways read 2.7 ps worse with the views. On the paths into
the ways the views are pessimistic for setup by 49.0 ps and optimistic for
hold by 7.2 ps, against 81.6 ps of flat hold slack there. Between the ways
they are 22.6 ps pessimistic for setup and 0.8 ps for hold.

Views of the 1 GHz grade
^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.0's hand-off read 6.6 ps more hold slack with the views than flat
on the paths from the ways into the top, and 39.4 ps less setup slack on the
paths from the top into the ways (run 31). The causes, found on release
2.0's layouts, are four, and two of them lie in the views:

- The comparison timed the top on the flow's own extraction, and flat
  timing reads sign-off's, which holds 8.8% less wire capacitance on the
  top's nets (45.90 against 49.94 pF). This made most of the 39.4 ps.
- The partition's views were written from the flow's extraction (8.1% more
  wire capacitance than sign-off's), which makes their clock-to-output arcs
  late, by 5.4 ps on average at SS.
- A view holds the partition's clock net as one lumped load on ``clk``,
  which the top's leaf buffer drives a few ps slower than the RC network
  that it is, so the views are optimistic for setup into the ways and for
  hold out of them.
- The port budgets count from the register nearest the mean clock arrival.
  The views hide the ways' registers, so the whole-design hold row counted
  from a top register 10.1 ps later than flat timing's and gained about
  7.5 ps, whatever the views held.

Release 2.0's top reads its partition's views in every stage, so release
2.0 keeps its views as released. The comparison now times the views on the
extraction that flat timing reads and counts the port budgets from flat
timing's reference register, for every release.

Release 2.1's hand-off writes the partition's and the top's views from
sign-off's extraction, and adds a 5 ps guard to the partition's views: its
setup checks are 5 ps longer and its early clock-to-output arcs 5 ps
shorter, since the timing model writer has no margin of its own
(``scripts/handoff_view_guard.py``). A step of its own after the hand-off
(``make lp-grade-handoff-bound``) then fails unless every path class of the
top with the views reads no more slack than flat timing and is within 10 ps
of it. On release 2.0's layouts those settings gave
between 0.0 and 7.3 ps less slack than flat in every class.

The comparison counts every port budget as flat timing does: the input
delays as numbers from the arrival of flat timing's reference register,
which lies in a way, and the output delays on the top's own register, moved
by the difference of the two registers' arrivals on their side, with each
max delay to those outputs raised by as much, since a max delay counts no
clock. Until ``24269e6`` it moved only the input budgets, and release
2.1's views then read 1.1 ps more setup slack than flat over the whole
design (run 38), on the top's own path to ``pred_target[11]``.

On release 2.1's layouts (``timing_comparison.txt``, run 40), the top with
the partition's views against flat timing of the same layout, worst slack
in ps:

=====================  ========  ========  ========  ========
paths                  setup SS  setup SS  hold FF   hold FF
                       views     flat      views     flat
=====================  ========  ========  ========  ========
whole design           8.9       8.9       8.0       8.0
ways into the top      12.9      18.5      87.5      90.4
top into the ways      28.9      31.2      64.4      66.3
way into way           237.3     244.8     126.6     130.3
=====================  ========  ========  ========  ========

No class reads more slack with the views than flat, and none more than
7.5 ps less, so the bound holds. The place-and-route tool's own column in
that file reads less setup slack on the outputs (-30.9 ps from ``u_way3``
to ``scan_out[0]``), since that timer captures an output at its reference
register's early arrival with the credit of their shared clock path, where
flat timing takes the late arrival; it is shown, not bounded.

Release 2.1's hand-off also holds ``btb_way_spares.tsv`` and
``btb_top_spares.tsv``, which list every spare cell with its cell, position
and orientation.

Fetch and branch units
----------------------

The full rules are in the interface note. The fetch and branch units must
keep these:

* A lookup is accepted on an edge where ``fetch_valid`` and ``fetch_ready``
  are both high, and its prediction is on the east pins five cycles later.
  ``fetch_ready`` depends on no input of the same cycle.
* Every taken prediction is followed by a redirect to its target, carrying
  that prediction's ``pred_ckpt``, its prior and cond facts (formed from
  ``pred_slot_valid``, ``pred_slot_offset`` and ``pred_slot_cond``) and a
  taken direction. Without it the fall-through lookups behind the taken
  block put wrong-path bits into the history.
* A redirect squashes the lookups accepted in the four cycles before it. The
  prediction on the pins in the redirect's own cycle stays and is ignored by
  the fetch unit. Issued in the cycle in which the taken prediction appears,
  as in the sustained workload, the redirect squashes exactly the lookups
  accepted after the taken block. Back-to-back redirects are allowed.
* A misprediction redirect from the branch unit returns the checkpoint of the
  block's prediction with the resolved prior, cond and taken facts.
* An update is accepted on an edge where ``upd_valid`` and ``upd_ready`` are
  both high. It returns ``pred_way``, ``pred_victim``, ``pred_dir_index`` and
  the slot facts of its prediction on ``upd_way``, ``upd_victim``,
  ``upd_dir_index``, ``upd_slot`` and ``upd_weak``.
* Credits stay inside the block. The top holds one credit counter for each
  way (14 entries each) and one for the direction-table buffer (8 entries),
  and the head of the 4-entry update queue waits for its credits. At the port
  this shows only as ``upd_ready`` low while the queue is full. ``upd_ready``
  is also low during a core reset, the sweep and an invalidation.
* Hold-off drops ``fetch_ready`` for exactly one cycle per request. The rate
  must stay at or below 3% in the sustained workload and measured 0.0% in the
  bench runs of sign-off at both levels (run 14). ``fetch_ready`` does not
  fall for hold-off once no lookup has been accepted for 16 cycles.
* An update is seen by every lookup accepted 256 cycles after it or later,
  and by none accepted in its own cycle or earlier.

Estimates
---------

The kit's SRAM views are typical only. Their timing arcs carry a 10% derate
in place of slow and fast views, and power analysis adds 2.0 mW for each
256x128 SRAM and 1.2 mW for each 256x64 SRAM (``signoff/*.limits.toml``).
Every figure below rests on those views and is an estimate. So are the
partition's Liberty views, which hold its SRAM paths.

==========================================  ================  =================
figure                                      btb_way (run 14)  btb_top (run 14)
==========================================  ================  =================
setup slack, functional, SS                 +43.1 ps          +26.3 ps
hold slack, FF                              +13.2 ps          +13.2 ps
setup slack, shift, SS                      +5,543 ps         +1,403 ps
flat setup, functional, SS                  --                +34.4 ps
flat hold, functional, FF                   --                +13.2 ps
flat reset to ready, SS                     --                +43.1 ps
power in the sustained workload             19.94 mW          97.8 mW (block)
static IR drop                              0.41%             1.14%
==========================================  ================  =================

The first three rows and the last two are from sign-off
(``build/signoff/LEVEL/report.json``). The flat figures are from
``make flat-timing`` on the same layouts (``build/flat/func_slow/summary.txt``
and ``build/flat/func_fast/summary.txt``). Outlines, pins, scan chains and
straps do not depend on the SRAM views.

Gaps
----

* The bench has no run with a reset pulse shorter than a clock cycle, so
  the least assertion rests on the reading of the RTL, the flat timing's
  delays and the Liberty table (Resets).

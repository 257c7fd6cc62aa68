make signoff from a clean checkout
==================================

Run 14 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
``ab1ba1c`` with an empty build folder, at the Makefile's thread counts. It
built both levels from the RTL to GDS, ran ``signoff run`` on each, then the
project's own checks, the hand-off and its read-back, and the own checks' bad
inputs. The layouts came out byte for byte as those of runs 12 and 13 (the
final DEF of each level compared equal), and the record it wrote equals the
committed ``runs/signoff.csv``.

The run took 73.7 minutes of wall time on this machine (the sign-off runs
at eight jobs each) and ended with 18 steps passed and none failed.

=====================  ======  =========================================
step                   time    result
=====================  ======  =========================================
layout-way             96 s    GDS of ``btb_way``
views-way              11 s    its abstract and Liberty at three corners
layout-top             109 s   GDS of ``btb_top``
signoff-way            822 s   ``SIGNOFF PASS btb_way``, 28 passed
signoff-top            1231 s  ``SIGNOFF PASS btb_top``, 29 passed
targets-way            3 s     floorplan, pin and scan targets
targets-top            3 s     floorplan, pin and scan targets
equiv-way              11 s    placed partition equal to its RTL
vt-final               6 s     no SLVT in netlist, DEF and GDS
flat-timing            1102 s  func and shift at SS and FF pass
scan-shift             459 s   8 chains of the partition, 9 of the top
four-state             1 s     both reset runs with unknowns kept
handoff                126 s   23 files with a manifest
handoff-check          27 s    12 of 12 views read back
flat-timing-bad        311 s   cut periods and a missing SPEF fail
scan-shift-bad         100 s   a cut chain fails
handoff-sdc-bad        6 s     an unknown port fails the read-back
handoff-lib-bad        0 s     a Liberty cut in half fails it
=====================  ======  =========================================

Sign-off figures
----------------

===================================  ============  ============
figure                               btb_way       btb_top
===================================  ============  ============
verdict                              PASS (28)     PASS (29)
setup, func, SS                      +43.1 ps      +26.3 ps
hold, func, FF                       +13.2 ps      +13.2 ps
setup, shift, SS                     +5,543.5 ps   +1,400.4 ps
static IR drop                       0.41%         1.14%
power, sustained workload            19.94 mW      97.76 mW
die area                             16,250 um2    86,253 um2
synthesized cells                    19,174        11,902
placed cells                         25,334        18,251
DRC, LVS                             clean         clean
===================================  ============  ============

The goals on ``die_area_um2`` pass at both levels (16,250 um2 within 16,100
to 16,410, and 86,253 um2 under 86,300). The timing, power and IR figures
rest on the typical-only SRAM views and are estimates.

Flat timing
-----------

``make flat-timing`` timed the top with its four partitions flat, from
sign-off's extraction of the same layouts.

=================================  ===========  ===========
check                              SS           FF
=================================  ===========  ===========
setup, func                        +34.4 ps     +334.2 ps
hold, func                         +30.2 ps     +13.2 ps
setup, shift                       +1,402.9 ps  +1,689.3 ps
hold, shift                        +30.2 ps     +13.2 ps
reset pins to the ready outputs    +43.1 ps     --
=================================  ===========  ===========

The hand-off's comparison of the top timed with the partition's Liberty
views against this flat timing is in ``build/handoff/timing_comparison.txt``:
the views read 3.6 ps less setup slack and 1.3 ps less hold slack over the
whole design.

Worst paths
-----------

``runs/paths_run14.txt`` holds the five worst setup paths (func, SS) and hold
paths (FF) of each level and of the flat timing, written by
``scripts/worst_paths.py`` from the run's reports.

* ``btb_way`` is bound by L4: the SRAM's read data through the bank select
  and the tag compare into ``ret_first`` (+43.1 ps). The clock-to-output of
  the SRAM carries the 10% derate of its typical-only view, about 22 ps of
  the path. The next paths are ``rst_n`` into the update buffer's
  forwarding registers (+43.5 ps), where the reset fans out to every
  synchronous-reset register under a 750 ps outside budget.
* ``btb_top`` is bound by the way return into L5: ``ret_valid`` of
  ``u_way0`` through the way select and the target mux into
  ``pred_target`` (+26.3 ps). The way's output leaves 605 ps after its clock
  pin, and the path ends in three hold buffers (about 100 ps), which hold
  repair put in for a shorter path into the same register.
* Hold is least inside the update buffer of the partition and in the update
  queue of the top, both at +13.2 ps against a 15 and 20 ps repair margin.

What would be tried next for margin: at the top, hold buffers placed on the
short branch only (or a clock arrival a little later at ``pred_target``)
would give the way-return path its 100 ps back; in the partition, a tag
compare done in each bank ahead of the bank select, or real slow and fast
SRAM views in place of the derated typical one.

Not run or not judged
---------------------

* The top's global route still leaves one gcell edge over the reserve
  (``runs/008_global_route_overflow.rst``). Detailed routing is clean.
* Sign-off's timer does not trace the synchronizers' clear arcs, so the
  reset-to-ready paths are timed by the flat timing check alone.
* The kit has no LVS deck: sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device. The SRAMs have no layout and stand as
  their LEF pins.

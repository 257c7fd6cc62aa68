Both levels signed off, and a reset path that sign-off does not trace
=====================================================================

With the fixes of the first top run in place (reset bypass cells, SRAM
gap, edge pins clear of the supply vias, unread inputs listed, related
clocks declared), one whole run of each level at commit ``8801b06`` gave
``SIGNOFF PASS``:

==========================  ==============  ==============
figure                      ``btb_way``     ``btb_top``
==========================  ==============  ==============
setup slack SS, func        +45.1 ps        +26.1 ps
setup slack SS, shift       +5,545 ps       +1,356 ps
hold slack FF               +12.4 ps        +16.0 ps
clock latency, skew         288, 23 ps      459, 22 ps
IR drop (limit)             0.26% (1%)      1.13% (2%)
power in the workload       19.85 mW        97.2 mW (block)
synthesized cells           19,174          11,405
router violations           0               0
==========================  ==============  ==============

The own checks then ran on the same layouts:

* ``make scan-sim``: every chain flushes, 8 chains of 521 and 522 flops in
  the partition, 8 chains of 2,399 to 2,404 flops and one of 80 on
  ``axi_clk`` at the top. ``make scan-sim-bad`` fails on a cut chain.
* ``make xcheck``: the reset runs pass in four-state simulation. At
  ``3d0f95a`` the same check failed with ``fetch_ready`` unknown.
* ``make vt-final``: no SLVT cell, RVT 98.9% (partition) and 99.1% (top)
  in netlist, DEF and GDS.
* ``make flat-timing``: passes in shift mode at SS and FF and in func mode
  at FF, and fails in func mode at SS.

The flat check traces the reset synchronizers' asynchronous clear arcs,
which sign-off's timer and the flow's do not, so the bounds from the reset
pins cover the ready outputs there:

.. code-block:: text

   rst_n (in)                          11.3
   hold3162 .. hold6040 (7 x BUFx2)   215.2
   u_core_reset.stage2_n/QN           348.3
   u_core_reset.u_bypass/Y            401.9
   _12176_/Y (AND2x2)                 552.3
   upd_ready (out)                    605.3   required 585.0   slack -20.3

Hold repair put seven buffers on ``rst_n`` to meet removal at the
synchronizers in shift mode, where the port's minimum input delay is 0,
and the flow's timer could not see that this also delays the assertion to
the ready outputs. ``fetch_ready`` misses by 12.1 ps the same way. The
miss stands in ``signoff/pending``; the fix is a timing ECO on the routed
top with the clear arcs traced, so that hold repair and the reset bound
are weighed together.

Not run: ``make signoff`` end to end from a clean checkout in one piece;
each of its steps ran on this commit's layouts.

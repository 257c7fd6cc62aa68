Top: reset-to-ready paths timed through the clear arcs
======================================================

The flat timing check of run 10 found ``rst_n`` reaching ``upd_ready``
20.3 ps and ``fetch_ready`` 12.1 ps after their bounds at SS (record 006).
The cause lay in the flow: its timer, like sign-off's, did not trace the
synchronizers' asynchronous clear arcs, so hold repair could add seven
buffers on ``rst_n`` for removal in shift mode without seeing the bound
from the same pin to the ready outputs.

Fix: the top's sessions after placement set the timer to trace the clear
arcs (``flow/btb_top/corners.tcl``). The layout was rebuilt from placement
with ``make gds-top``, and the whole sign-off run and the own checks were
repeated on it.

===================================  ==========  ==========
figure                               run 10      run 11
===================================  ==========  ==========
flat: reset to ready, SS             -20.3 ps    +40.5 ps
flat: setup func SS                  -20.3 ps    +32.2 ps
flat: hold func FF                   +10.9 ps    +14.2 ps
flat: setup / hold shift SS          1349 / 36   1430 / 33 ps
sign-off: setup SS (func)            +26.1 ps    +33.1 ps
sign-off: hold FF                    +16.0 ps    +14.9 ps
sign-off: IR drop                    1.13%       1.13%
sign-off verdict                     PASS        PASS
placed cells (top)                   17,312      17,065
===================================  ==========  ==========

``make scan-sim`` passes on the rebuilt top (9 chains), ``make vt-final``
gives RVT 98.6% and no SLVT, and ``make check-top`` passes. The partition
is unchanged since run 9.

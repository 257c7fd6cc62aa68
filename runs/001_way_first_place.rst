Partition: first placement
==========================

The first placement of ``btb_way`` at 12 buffer entries met the trial
netlist's bar with room: WNS +70.0 ps and TNS 0 at the slow corner, with
scan flops, clock gates, OCV and uncertainty in (run 1). A global route run
outside the flow on the same database, not saved, read -26.6 ps.

The worst path after that route went from the registered forwarding select
of the pending-update buffer to ``ret_first``::

    u_pub.forward_q[2] -> buffer tree over 127 row bits -> forward_row
      -> slot ordering -> ret_first

One select register drove the same bit of all 127 row bits of its entry,
and the bank select of the SRAM data did the same for each bank. Placement
built a buffer tree of about 400 ps on each.

Two changes followed:

- Starting utilization is counted as the placer reports it, cells and SRAMs
  over the core, which widened the outline from 60.5 um to 88.1 um (run 2).
- One copy of each select drives each quarter of the row, in
  ``btb_way_pub.sv`` and ``btb_way.sv`` (run 3).

==================  =========  =========  =========
figure              run 1      run 2      run 3
==================  =========  =========  =========
outline width       60.5 um    88.1 um    88.1 um
placed WNS          +70.0 ps   +108.9 ps  +89.9 ps
placed TNS          0          0          0
cells placed        17,981     17,810     18,173
==================  =========  =========  =========

The select copies cost 19 ps of placed slack, which is within the
placement's spread; the path they were made for is a global-route one. A
global route of the current partition (run 5's database, depth 14) reads
WNS +33.3 ps and TNS 0, against -26.6 ps in run 1, with the worst paths now
inside the buffer's control (``apply_target_q``, ``candidate_write_q``).
That route was made by hand on the saved database and is not a flow stage.

Not checked: the clock tree, hold, detailed routing.

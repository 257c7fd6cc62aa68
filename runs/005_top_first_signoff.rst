Top: first route and sign-off
=============================

The top went from placement through its clock trees, routing, fill, Vt
recovery and a GDS with the partition merged (``make gds-top``, about
90 s), and a whole ``signoff run signoff/btb_top.toml`` took 27 minutes.
Timing, clocks, electrical, LVS and IR passed on the first run:

====================================  ===========
figure (first whole run)              value
====================================  ===========
setup slack SS / TT / FF (func)       +29.9 / +246.4 / +338.2 ps
hold slack SS / TT / FF (func)        +43.9 / +26.4 / +15.4 ps
setup slack SS (shift)                +1,400.9 ps
clock latency, skew, port skew        429.5 ps, 25 ps, 10.9 ps
clock slew at TT                      33.9 ps
IR drop (limit 2%)                    0.80%
power (workload)                      17.89 mW
====================================  ===========

``axi_clk`` has a buffer chain at its root that brings it to the insertion
delay of ``clk`` (429.5 and 428.8 ps at SS). Without it, hold repair
needed 3,264 buffers and still failed.

The run failed these checks, each with its cause and fix:

* ``crossings``: the raw resets reached 450 flops behind their
  synchronizers. Synthesis had mapped the test-mode bypass to an OA222
  with the redundant term ``rst_in_n & stage2_n``, which carries the raw
  pin past the synchronizer while ``test_mode`` is low. The bypass is now an
  inverter and an AO22 instantiated in the wrapper and kept by synthesis.
* ``routing``: three M4 spacing markers where the stacked direction-table
  SRAMs abut, as in the partition. They now stand 0.48 um apart.
* ``drc``: M4.S.2 at two fetch pins on the west edge, which sat on the
  supply via stacks at x = 0.248 um. Edge pins now skip those vias.
* ``structure``: 41 unread inputs (address bits 1:0, target bits outside
  44:2, write data of fields that do not exist), now listed with reasons.
* ``equiv`` and ``rtl``: the top's own scan flops stand ahead of
  ``u_way0``'s scan inputs after stitching; those inputs are held at 0 for
  the functional comparison, and the scan shift simulation checks the
  chains.
* ``crossings`` (unlisted): 623 paths between ``clk`` and ``axi_clk``,
  which are related clocks timed together; they are now declared so.
* ``mutants``, ``levels`` and ``record``: a pending row with nothing left
  under it, the partition's run on an older GDS, and no recorded figures.

The trial with the floorplan fixes gave 0 router markers, and
``--only routing,drc,slack,clocks,electrical`` passed with setup +35.3 ps
and hold +18.5 ps.

Not checked in that run: flat timing across the partitions (the top's
timing counts only its own registers and the views' arcs), which the
project's flat timing check covers.

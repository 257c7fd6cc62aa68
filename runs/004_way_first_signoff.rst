Partition: first route and sign-off
===================================

The partition went from its placed database through the clock tree,
routing, fill, Vt recovery and GDS (``make gds-way``), and a whole
``signoff run signoff/btb_way.toml`` was made on it. Each stage takes
8 to 15 s at 8 threads, and the sign-off run about 15 minutes.

The first whole run failed two layout checks:

* ``routing``: 2 M4 spacing markers at ``rd_out[0]`` of the upper SRAMs
  (``g_bank[2]``, ``g_bank[3]``, y = 87.528 um). The stacked SRAMs abutted,
  so the upper SRAM's lowest pin stood 0.048 um from the lower SRAM's
  blockage, where the wide-metal rule asks for 0.072 um. The SRAMs now
  stand 0.096 um (two M4 pitches) apart.
* ``clocks``: slew at TT 67.6 ps against 60 ps, on 55 of 4,175 clock pins.
  The SRAM clock pins, hung directly on leaf nets, slowed those leaves. Each
  SRAM now has a clock buffer of its own on the register tree.

Placement density also went from 0.70 to 0.55: in 5 um bins the logic
reached 80 to 94% while the channel was under 40% full, and global-route
overflow fell from 18 edges to 2 (1 after repair, next to an M5 strap, with
free tracks left).

=================================  ==========  ==========
figure (sign-off, func mode)       first run   final run
=================================  ==========  ==========
setup slack, SS                    --          +45.1 ps
hold slack, FF                     --          +12.4 ps
setup slack, shift, SS             --          +5,545 ps
router violations                  2           0
clock slew at TT                   67.6 ps     37.4 ps
clock skew, port skew              --          23, 13.5 ps
IR drop (limit 1%)                 0.20%       0.26%
power (workload)                   19.84 mW    19.85 mW
placed cells (logic, flops)        --          20,604, 4,175
RVT share (DEF, GDS)               --          98.9%
=================================  ==========  ==========

The power is mostly the SRAMs' own 2.0 mW each (17.5 mW of macro power
with their activity). IR drop and power rest on the typical-only SRAM
views and are estimates.

The run's verdict stayed ``SIGNOFF FAIL`` on two entries of bookkeeping:
the mutant row in ``signoff/pending`` had nothing left failing under it
(the partition's draw catches 28 of 30), and ``runs/signoff.csv`` had no row
yet. Both are cleared in the next whole run.

Not checked here: hold inside the partition as the top sees it (flat
timing), and the scan chains in simulation.

Global-route overflow at both levels
====================================

Runs 9 to 11 left gcell edges over the reserved capacity after global
routing: one in the partition and two at the top, each one track over, with
detailed routing clean. Every trial below was a full run from placement
(partition) or from the floorplan (top) to GDS, most of them at four threads,
and was judged at the first global route (5_1, before
repair) and at the route that detailed routing starts from (5_2, after
repair). The figures are the router's own counts (GRT-9010 and GRT-9014 in
``5_route.log``). Trials were made in scratch checkouts and are not
commits. The adopted settings are commits ``49da5ba`` (partition) and
``52bb590`` (top), rebuilt at the Makefile's thread count (runs 12 and 13).

Partition
---------

The congestion reports put every edge over in the channel, next to an M5
strap. Each strap drops a via stack onto every M2 rail, 0.54 um apart,
which closes M3 and M4 beside it (capacity 9 and 10 there against 20 to 21
elsewhere), and the placer packed the channel's logic at up to its density
target of 0.55 although the channel is under 40% full.

=============================================  ==========  ==========
trial                                          5_1 edges   5_2 edges
=============================================  ==========  ==========
run 9 (density 0.55, M5 pitch 5.4 um)          2           1
routability-driven placement, router reserve   4           2
density 0.45                                   3           0
one site of padding on every cell              4           1
density 0.50                                   0           1
M5 pitch 10.8 um, density 0.55                 11          2
M5 pitch 10.8 um, density 0.50 (adopted)       0           0
=============================================  ==========  ==========

The adopted pair halves the via stacks and spreads the logic. Timing at
the flow's last report moved from +40.6 to +40.1 ps (setup, SS) and from
+12.7 to +14.1 ps (hold, FF), and the placed logic grew from 24,807 to
25,334 cells, most of it hold buffers.

Top
---

Two kinds of edge stay over at the top, both in the south strip.

* One vertical edge at (304.38, 29.64) um, under the pin row of
  ``u_way2``, is short of real tracks (capacity 5, usage 5, GRT-9014). The
  gcell above it lies almost wholly under the way's blockage, so its pins
  are reached on M3 and M5 alone, and one of the top's M7 straps
  (x = 304.4 um) covers the M7 tracks of the gcell below. The way's clock
  pin sits there, and its net from the tree carries the double-spaced rule,
  which the tree builder puts on the nets into blocks that cover over a
  quarter of the core. The same place under ``u_way3`` is not over, because
  its neighbours differ.
* Single horizontal edges one track over in the upper 7 um of the strip,
  where the ways' buses turn east towards the column. They sit beside the
  top's M5 straps (x = 140.7, 172.5, 189.3, 232.5, 269.7, 275.7 um), whose
  via stacks onto the rails close M4 there.

The router iterates only while some edge is short of real tracks. Once no
edge is, it stops, even with edges over the reserve (GRT-9010, "all have
free tracks"). At the top the vertical edge keeps it iterating (26 rounds),
and every trial that removed that edge stopped after about six rounds with
10 to 24 horizontal edges over.

===============================================  ===========  ===========
trial                                            5_1 edges    5_2 edges
===============================================  ===========  ===========
as run 11                                        1 V          1 V + 1 H
M7 straps at offset 4.0 um                       44           44
M7 straps at offset 6.4 or 7.4 um                32 to 34     25 to 29
M7 straps opened in front of the ways' pins      20 H         13 H
fresh global route after repair                  1 V          1 V + 1 H
strip placement density 0.50                     1 V          1 V + 1 H
M6 pitch 10.8 um                                 1 V          1 V + 1 H
M5 pitch 10.8 um                                 1 V          1 V + 1 H
M5 and M6 pitch 10.8 um                          1 V          1 V + 1 H
tree rule on the upper half only                 10 to 16 H   18 to 20 H
default rule on the nets into the ways           17 to 18 H   14 to 19 H
routability-driven placement, router reserve     1 V          1 V + 2 H
reserve 0.20 on M4 to M7                         1 V          1 V + 1 H
M7 straps 0.288 um wide                          15 H         18 H
nets routed without timing order                 1 V          1 V
the same with the default rule into the ways     14 to 24 H   6 H
the same with the input-port buffers kept        1 V          1 V
timing order, all port buffers kept (adopted)    1 V          1 V
===============================================  ===========  ===========

The M7 offsets and the strip density were tried on the partition at a
density of 0.45, the rest on the adopted partition.

Routing the first global route without giving the worst 10% of nets their
shortest ways first left only the vertical edge, at both routes. Its
sign-off run failed the electrical check, though: setup repair after the
clock tree had taken the buffers off six fetch inputs. The buffers on the
signal ports are now kept from the clock tree on (commit ``52bb590``). With
them, both orders leave only the vertical edge, and the timing order gives
+29.9 ps of setup at the slow corner at the flow's last report, against
+14.8 ps without it, so the timing order stays. Detailed routing ends with
no violation. Moving the way's clock pin to the end of its pin row was also
tried, but it took the partition's own route to five edges over, so the
partition's pins stay as they are.

Open: the vertical edge under ``u_way2``'s clock pin. Its cause is known,
and each change that removed it (the tree's rule, the M7 straps) let the
horizontal edges stand. What would be tried next is an M7 strap pitch of
the top chosen so that no strap falls over a way's clock pin in any of the
four copies, together with the tree's rule on the nets into the ways.

Buffer depth and bank mapping
=============================

The depth of the pending-update buffer is the one nearest 19,000 partition
cells among the depths whose workload keeps the hold-off rate at or under
3%. The first sweep, with the bank taken from index bits 9:8, gave a
hold-off rate of 1.6% at depth 12. Straight-line fetch then reads the same
bank for up to 256 consecutive blocks, so an update of a row in that bank
waits until the wait limit and asks for a bubble.

Fix: index bits 1:0 pick the bank in the ways and in the direction table,
so consecutive blocks fall in different banks and three banks are free in
every cycle of straight-line fetch.

``scripts/size_buffer.sh`` then gave:

=====  ==========  ========
depth  cells       hold-off
=====  ==========  ========
8      11,776      0.000%
9      12,941      0.000%
10     13,999      0.000%
11     15,662      0.000%
12     16,408      0.000%
13     18,273      0.000%
14     19,209      0.000%
=====  ==========  ========

Every depth meets the 3% limit, and 14 is nearest 19,000 cells. At the
sweep's other depths only the ``STATUS`` reads of the bench fail, because
the register reports the depth and the bench holds it to the specified
value.

=======================  ==================  ==================
figure                   depth 12, bits 9:8  depth 14, bits 1:0
=======================  ==================  ==================
workload hold-off        1.600%              0.000%
partition cells          16,354              19,209
partition outline        88.1 x 175.0 um     93.3 x 175.0 um
partition placed WNS     +89.9 ps            +71.7 ps
top outline              410.0 x 205.2 um    422.1 x 205.2 um
top placed WNS           +121.0 ps           +81.5 ps
=======================  ==================  ==================

With 93.3 um partitions a 2:1 outline leaves no room for the plain
channels, so the top now keeps channels of 4.32 um, enough for the straps
that join the partitions, and is 2.06 times as wide as tall.

The hold-off rate is that of the bench's workload only; a workload with
more updates for the lookup's bank would raise it.

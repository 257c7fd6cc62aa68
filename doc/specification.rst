Prespa-BTB specification
========================

Prespa-BTB is the branch target buffer of the server core. It takes one fetch
address a cycle on its west edge, looks it up in a four-way skewed-associative
buffer and in a correlating direction table, and returns the prediction on its
east edge five cycles later. The branch unit trains both tables through the
update port on the south edge, where software also reaches the control
registers over AXI4-Lite. We build it on ASAP7 without the SLVT implant, for
800 MHz (1.25 ns) at SS, 0.63 V and 100 C, with hold also checked at FF.

The ports, the registers and the outcomes seen at them are specified in the
interface note.

Levels and sizes
----------------

The design has two levels. Each way of the buffer is one partition,
``btb_way``, hardened once and placed four times as ``u_way0`` to ``u_way3``.
Its way number comes in on the tied input ``way_id``, so the four copies share
one netlist and one layout. The top, ``btb_top``, holds the fetch stage, the
way select, the direction table, the global history and its repair, the update
queue, victim choice and the control registers.

=========  ===========  ======  ========================  ==============
level      module       copies  SRAMs                     planned cells
=========  ===========  ======  ========================  ==============
partition  ``btb_way``  4       4 x ``fakeram_256x128``   19,000 each
top        ``btb_top``  1       4 x ``fakeram_256x64``    11,900
block                           20 (16 + 4)               88,600
=========  ===========  ======  ========================  ==============

Planned cells are synthesized standard cells, before scan, clock trees and
repair. The partition's 19,000 is the sizing aim of the pending-update
buffer, and it synthesizes to 19,174 cells. The top was first estimated at
14,000 cells, before any RTL was written. The reviewed function synthesizes
to 11,902 cells, 2,605 of them registers (sign-off's ``size`` figure, run
13), because the direction table keeps its counters in SRAM and the update
queue, the direction-table buffer and the recent-allocation table hold 4, 8
and 8 entries. Synthesis maps the top against the partition's timing view,
so the count moves with it (11,405 cells with the view of run 9). We set the
planned size to what that function needs and added or removed nothing to
meet the old figure. The block then plans about 88,600 synthesized cells.

The placed count is larger, because the flow adds cells at every step.
``scripts/cell_breakdown.py`` sorts the cells of a final DEF by the step that
put them in, from their instance names. Scan flops replace the flops one for
one, so scan adds no cell of its own, and the scan-enable buffer tree is
part of the electrical repair. Timing-driven placement removes some of the
synthesized buffers and repair remaps some gates, so fewer cells remain of
synthesis than it wrote. The figures are those of the layouts of runs 12
and 13 (``runs/README.rst``).

===============================  ==========  ==========  ================
cells                            btb_way     btb_top     all levels
===============================  ==========  ==========  ================
kept from synthesis              18,758      11,709      86,741
port buffers                     280         346         1,466
clock tree                       354         227         1,643
electrical repair, scan enable   35          1,392       1,532
setup repair                     2,955       1,707       13,527
hold repair                      2,952       2,870       14,678
placed logic                     25,334      18,251      119,587
taps and end caps                1,958       2,410       10,242
===============================  ==========  ==========  ================

All levels count the partition four times. Setup and hold repair make up
about a quarter of the placed cells at both levels, so the block places
about 120,000 logic cells for its 88,600 synthesized ones.

The tables and buffers are sized as follows.

===========================  ===========================================  ==========
store                        organization                                 size
===========================  ===========================================  ==========
way                          4 banks of 256 rows of 128 bits              1,024 entries
all four ways                4,096 entries of 2 slots, 32-byte blocks     512 Kbit
direction table              4 banks of 256 rows of 64 bits               32,768 counters
pending-update buffer        ``PUB_ENTRIES`` entries in each way          14 (8 to 14)
direction-table buffer       ``DIR_BUF_ENTRIES`` entries                  8
update queue                 ``UPDQ_ENTRIES`` entries                     4
recent-allocation table      ``RECENT_ALLOCS`` records                    8
===========================  ===========================================  ==========

Lookup pipeline
---------------

A lookup accepted in cycle t is registered at the top in L1, crosses to the
partitions, reads one bank in each way and comes back to the top, where the
prediction is registered at the end of L5 and drives the east pins in cycle
t+5. The latency is five cycles and the fetch pipeline allows six, so one
stage is held in reserve. It may be spent only before the trial netlist is
accepted (see Timing budgets), because it moves the prediction to t+6 and so
changes the interface.

=====  =================  =========  ==================================================
stage  registered at end  level      work in the cycle
=====  =================  =========  ==================================================
L1     t                  top        west pins to the fetch register, input buffers only
L2     t+1                partition  route to the four partitions, lookup register at
                                     the partition pins. The top forms the
                                     direction-table row address.
L3     t+2                partition  way hash, bank decode, SRAM address and enable.
                                     Compare of the index with each pending-buffer
                                     entry, match vector registered. The top addresses
                                     the direction-table SRAM.
L4     t+3                partition  SRAM read (its output is the data register), bank
                                     mux, forwarding select, 20-bit tag compare, slot
                                     ordering, partition output register. The top
                                     registers the direction-table row.
L5     t+4                top        four return buses to the way select, counter pair
                                     select by the history, direction combine, target
                                     assembly, history shift, victim choice, prediction
                                     register
pins   t+5                top        the prediction register drives the east pins
=====  =================  =========  ==================================================

The forwarding select is taken from the match vector registered in L3, so only
a 2:1 select sits behind the SRAM output in L4. Each way returns its candidate
entry's valid and age bits and both slots, ordered by offset relative to the
fetch offset, on a return bus of 109 bits (the ``ret_*`` ports). The top picks
the lowest-numbered hitting way.

The top carries a copy of each lookup through L1 to L5: a valid bit, the
fetch offset, ``fetch_addr[47:45]``, the direction-table row and the next
block address ``B + 1``. The increment is done in L2 to L4, so L5 only selects
the target.

Entry format
------------

An entry is one 128-bit SRAM row and covers one 32-byte fetch block. The
layout is the one in the RTL package ``btb_pkg``.

========  ======  ==============================================================
bits      width   field
========  ======  ==============================================================
127       1       spare, written as zero and not covered by parity
126       1       entry valid
125:106   20      partial tag
105:104   2       age stamp (an epoch value)
103:102   2       parity, bit 102 over valid, tag and age, bit 103 over both slots
101:51    51      slot 1
50:0      51      slot 0
========  ======  ==============================================================

A slot has the following fields, numbered from the slot's low bit (0 for slot 0,
51 for slot 1).

========  ======  ==============================================================
bits      width   field
========  ======  ==============================================================
50        1       slot valid
49:47     3       offset of the branch in the block (address bits 4:2)
46:45     2       type: 0 conditional, 1 jump, 2 call, 3 return
44:43     2       bias counter
42:0      43      target address bits 44:2
========  ======  ==============================================================

Parity is even over each group and its parity bit, so each parity bit is the
XOR of the bits it covers. It is recomputed on each write. A row whose parity
fails is treated as an invalid entry. It never hits, it is the first choice of
victim, and it is counted in ``PARITY_ERRORS`` when the lookup's prediction is
valid. The all-zero row that the sweeps write is an invalid entry with good
parity.

Index and tag
^^^^^^^^^^^^^

Let B be the fetch block, ``fetch_addr[47:5]``, and let rot(x, n) rotate a
10-bit value x left by n bits. With ``L = B[9:0]``, ``M = B[19:10]`` and
``H = B[29:20]``, the 10-bit index of each way is:

=====  ==============================================
way    index
=====  ==============================================
0      L ^ rot(M, 1) ^ rot(H, 2)
1      L ^ rot(M, 4) ^ rot(H, 9)
2      L ^ rot(M, 7) ^ rot(H, 6)
3      L ^ M ^ rot(H, 3)
=====  ==============================================

Index bits 1:0 select the bank and bits 9:2 the row in it. Consecutive blocks
therefore fall in different banks, which keeps free bank cycles spread over the
banks when fetch runs straight.

The tag is the same in all four ways:
``tag = B[19:0] ^ B[39:20] ^ {17'b0, B[42:40]}``. Address bits above B[29]
enter only the tag. Two blocks that agree in index and tag alias, which we
accept for a partial tag.

Update path
-----------

Update queue
^^^^^^^^^^^^

Updates from the branch unit enter a 4-entry queue in the top. ``upd_ready``
is low while the queue is full, and during a core reset, the sweep and an
invalidation. An update accepted while ``CTRL.update_en`` is clear does not
enter the queue. It takes no way credit, makes no recent-allocation record,
steps neither the epoch nor the selector and reaches neither table. It is
still counted in ``UPDATES`` and, if it is an allocation, in ``ALLOCS``, but
not in ``DROPPED``.

Everything about an update that depends on the order of updates is decided in
its acceptance cycle, in acceptance order, and then travels with it through
the queue:

* the target way, which is ``upd_way`` for a slot update and, for an
  allocation, ``upd_victim`` or the way of a matching recent allocation
* the age stamp to be written
* the epoch step and the policy selector's step
* whether it also trains the direction table
* the parity-inject flag, taken from ``CTRL.parity_inject``

The testbench can then compute the stamps and ways from the stream of accepted
updates without modelling credits or buffer occupancy.

The head of the queue is sent when its way has a credit and, if it trains the
direction table, when the direction-table buffer has one too. It is then sent
to both in the same cycle. A slot update trains the direction table when it
is a conditional with ``upd_weak`` set and ``CTRL.dir_en`` is set.

Recent-allocation table
^^^^^^^^^^^^^^^^^^^^^^^

A block that misses twice before its first allocation is written will be
allocated twice, once for each miss. To keep it in one way, the top records
the block address and the way of the last 8 accepted allocations. A record
made in cycle u matches allocations accepted up to cycle u+64 and is void
after that. An allocation whose block matches a live record goes to that
record's way and stays an allocation. Only its way changes. Each allocation
that enters the queue, matched or not, writes a new record over the oldest
one, so all live records of one block name the same way.
``CMD.invalidate`` clears the table.

The way's merge rule then does the rest. If the first allocation has already
been written, the repeat finds a valid entry of its tag and is applied as a
slot update. If another block has taken the row meanwhile, the repeat replaces
it like any allocation.

Credits
^^^^^^^

The top keeps one credit counter for each way and one for the direction-table
buffer. A way's counter starts at ``PUB_ENTRIES`` when its reset ends, falls
by one for each update sent and rises by the count on ``wu_release``. The way
returns one credit for each update it received, whatever became of it:

* an update merged into an entry, or dropped on a tag mismatch as it merges,
  returns its credit in that cycle
* an update that took an entry returns its credit when the entry is freed

``wu_release`` counts all the releases of one cycle. Up to six can come
together (one freed entry in each bank, the incoming update and a follower
merge, see below), so the port is three bits wide. The direction-table buffer
returns credits by the same rule inside the top. A credit counter that is back
at its full value shows an empty buffer, which the invalidation uses.

Pending-update buffer
^^^^^^^^^^^^^^^^^^^^^

The SRAMs have one port and no write mask, so every update is a
read-modify-write of a whole row. Each way holds ``PUB_ENTRIES`` entries, each
with a 10-bit index, a 128-bit row and its state. The rules are:

* An update whose index has no entry takes a free entry. Until the row
  arrives, the entry holds the update itself in place of the row.
* The entry takes its row from a lookup's read of the same row when one comes
  by (the L3 match vector covers waiting entries too), else from a read of its
  own in a free bank cycle. The update is then applied by the tag rule of the
  interface note (Update port). A matching valid entry takes the slot change,
  an allocation replaces a row of another tag, and a slot update to a row of
  another tag is dropped and counted on ``wu_dropped``.
* An update whose index matches an entry with a complete row merges into that
  row at once, by the same rule.
* An update whose index matches an entry that still waits for its row takes
  an entry of its own as a follower. It issues no read and merges into the
  first entry once that entry's row is complete. Followers of one index merge
  in arrival order, one a cycle.
* Each cycle, each bank that the lookup in L3 does not use serves the oldest
  waiting operation for it, a read or a write.
* An entry whose row changed is written back and freed when the write is done.
  An entry whose row did not change is freed without a write. No entry is
  freed while a follower waits on it.
* An update that merges into an entry in the cycle of the entry's write
  leaves the entry in place, and the entry is written again.
* A lookup whose index matches an entry with a complete row takes that row in
  L4 in place of the SRAM's.

At most one entry of an index holds a row, so a lookup has only one to take.
An entry is not written in the cycle in which the lookup reads its bank, so
the lookup sees either the entry's row or an SRAM row that already holds it.

``PUB_ENTRIES`` is the sizing parameter. After the first synthesis it is set,
within 8 to 14, to the value that brings the partition nearest 19,000 cells
among the values whose workload run keeps the hold-off rate at or below 3%.
``scripts/size_buffer.sh`` synthesizes the partition and runs the workload at
each depth:

=====  ================  ========
depth  partition cells   hold-off
=====  ================  ========
8      11,776            0.0%
9      12,941            0.0%
10     13,999            0.0%
11     15,662            0.0%
12     16,408            0.0%
13     18,273            0.0%
14     19,209            0.0%
=====  ================  ========

Every depth meets the hold-off limit, so the depth is 14, with 19,209
synthesized cells. The rate is that of the testbench's workload. Because
index bits 1:0 pick the bank, straight-line fetch leaves three banks free in
every cycle, and the buffers drain without bubbles there.

Hold-off
^^^^^^^^

A way sends a one-cycle ``holdoff_req`` pulse when the lookup in L3 takes a
bank that has an operation waiting for 32 cycles or more, or that has any
waiting operation while the buffer is full. The top
answers each pulse with one cycle of ``fetch_ready`` low, and that bubble
frees all banks of all ways when it reaches L3.

=====  ==========================================================================
cycle  event
=====  ==========================================================================
p      ``holdoff_req`` is high at the way's output register
p+1    the top's input register holds it and ``fetch_ready`` is low, so no lookup
       is accepted
p+2    the bubble is in L2
p+3    the bubble is in L3, and no lookup uses any bank of any way
p+4    the way can raise its next request, which is at its output register in
       p+5 at the earliest
=====  ==========================================================================

A way raises no pulse in p+1 to p+3, whatever the need, and the free cycle
in p+3 raises none either, so its pulses are at least five cycles apart. Pulses that arrive from several ways, or from the
direction-table buffer, in one cycle share one bubble, because the bubble
frees all banks. Pulses in different cycles get one bubble each.

The wait limit of 32 cycles is eight round trips. It must be at least one
round trip, or a way would ask again before its first bubble had reached it.
The longer wait gives ordinary gaps in fetch and the other ways' bubbles a
chance to serve the operation first, since any cycle without an accepted
lookup frees all banks three cycles later. On a one-bank loop stream with 10%
updates the hold-off rate was 1.24% with a limit of 8 and 0.18% with 32. The
direction-table buffer asks after 31 cycles and keeps the same three-cycle
gap.

Visibility of updates
^^^^^^^^^^^^^^^^^^^^^

An update accepted in cycle u reaches a buffer entry no earlier than the edge
that ends cycle u+3. The way's path has two boundary registers (the top's
output and the partition's input), and the direction-table path keeps two
register stages for the same reason. A lookup accepted in cycle u or earlier
takes its forwarding row in its L4 cycle, u+3 at the latest, so it never sees
the update.

Every lookup accepted 256 cycles (``VISIBLE_WINDOW``) or more after u sees it.
The window is bounded because the queue is short, because each way's buffer is
small, and because the hold-off rules guarantee a free bank cycle every four
cycles to a way that needs one. The worst case below takes ``PUB_ENTRIES`` at
its largest value of 14, with all entries in the bank that the lookups use (a
tight loop) and served only by bubbles.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - step
     - cycles
   * - queue: 3 updates ahead and this one, each waiting at most 8 cycles
       for a freed entry and 2 more for the release to return
     - 40
   * - transfer to the way's buffer
     - 3
   * - buffer: the 32-cycle limit, then 13 entries ahead and this one, a read
       and a write each, one free cycle every 5 cycles
     - 172
   * - worst case from acceptance to the SRAM write
     - 215

The window of 256 cycles leaves about 40 cycles of margin. Between acceptance
and the end of the window either outcome is correct, and the testbench accepts
both only there. A core reset loses updates in flight, and an invalidation
erases them after they are applied. Both are outside this rule.

Direction table
---------------

The direction table is the (M,2) correlation scheme of "Correlation-Based
Branch Prediction" by Pan, So and Rahmeh (section 3), built as in its section
4, with M = 4. Address bits select a row, and the M-bit global history selects
the counters in it. Unlike the paper's register, the history takes
conditional slots only. Ten fetch-block bits (``B[9:0]``) select one 64-bit row,
which holds 16 counter pairs, one pair for the two slots of a block, and the
slot selects the counter in the pair. Row bits 1:0 pick the bank and bits 9:2
the SRAM row, as in the ways. The row is read early, in L3 and L4. The 4
newest history bits select the pair at L5, after all earlier predictions have
shifted its bits in, so no prediction in flight is left out of the history.
The counter numbering is in the interface note (Lookups).

A conditional slot whose bias counter is strong (0 or 3) predicts by that
counter. A weak one (1 or 2) takes the direction-table counter. Only such
weak-bias conditionals train the table, which keeps its update rate to a
fraction of the branch rate. The training update carries the direction-table
index that its prediction used (``upd_dir_index``), so it writes the counter
that predicted.

The table's buffer has 8 entries and follows the way rules, with the 10-bit
row as its index and no tag. Updates to one row merge, forwarding serves the
lookups, and credits return by the rule above. A write that would leave the
row unchanged is dropped, and its entry is freed at once. The buffer asks for
free cycles by the hold-off rule of the ways, through a register like a way's
output, so its round trip is the same. After a core reset the sweep writes
every counter to 1 (rows of ``0x5555_5555_5555_5555``). An invalidation leaves
the table as it is.

Global history and checkpoints
------------------------------

The global history is a 4-bit register in the top, next to the L5 logic. At L5
each valid prediction reads it, uses it to select the direction counter pair,
sends it out as ``pred_ckpt`` and then shifts in the block's bits (none, one
or two) at the end of the cycle. The shift rule is in the interface note
(Global history).

The checkpoint leaves with each valid prediction and travels with the block
through the fetch and branch units. It comes back with a redirect on
``fetch_redirect_ckpt``, together with ``fetch_redirect_prior`` (a predicted
not-taken conditional precedes the resolved branch in its block),
``fetch_redirect_cond`` (the resolved branch is a conditional) and
``fetch_redirect_taken``. The repair logic sets the history from these in the
redirect cycle. Because the checkpoint lives outside the block, none can be
overwritten before its branch resolves, however late that is.

Lookups accepted after a taken block are on the fall-through path, and they
reach L5 before the target does. The fetch unit must therefore follow every
taken prediction with a redirect to its target, carrying that prediction's
``pred_ckpt``, its prior and cond facts (taken from ``pred_slot_valid``,
``pred_slot_offset`` and ``pred_slot_cond``) and a taken direction. The repair
then restores the history as the taken block left it and removes the bits of
the wrong-path lookups.

Redirects
---------

A redirect is a lookup accepted with ``fetch_redirect`` high, and it is itself
a live lookup. In its acceptance cycle r it squashes the lookups accepted in
r-4 to r-1, whose predictions are not yet on the pins. The prediction on the
pins in cycle r stays, and the fetch unit ignores it.

The squash is done in the top's own pipeline. At the end of cycle r the
redirect clears the valid bits moving into the top's L2, L3 and L4 registers
and into the prediction register, so a squashed lookup raises no
``pred_valid``, shifts no history, moves no victim pointer and is counted
nowhere. The clear comes straight from the west pins (``fetch_valid``,
``fetch_ready`` and ``fetch_redirect``), also for the lookup in L5. That path
is as long as the path from the pins to the fetch register, because the L5
logic sits in the strip with the fetch stage. The partitions are not told.
They finish the squashed lookups' reads, and the top ignores their return
buses.

The history repair is written at the end of cycle r and overrides the shift of
the squashed lookup in L5. No squashed lookup shifts in r+1 to r+3, so the
redirect reads the repaired history at its L5 in r+4. Back-to-back redirects
each squash what came before them, an earlier redirect included.

Victim choice and insertion policy
----------------------------------

Victim choice runs at L5 on the ``ret_entry_valid`` and ``ret_age`` bits of
the four ways, with the epoch and a 2-bit rotating pointer held in the top.
The first way in pointer order whose entry is invalid is taken, else the first
with the largest age, where the age of an entry is its distance from the
current epoch. The pointer moves after each valid prediction. The victim way
leaves on ``pred_victim`` and comes back as ``upd_victim``.

The age bits hold a 2-bit epoch stamp, written on allocation and on each slot
update. The epoch advances after every 64 accepted allocations
(``EPOCH_ALLOCS``), so entries that nobody writes grow old. The two insertion
policies differ only in the stamp of a new entry. Policy A stamps the current
epoch, and policy B stamps two epochs back, so that a new entry is evicted
first unless it is used. 32 sampled sets for each policy, chosen by
``B[9:0]``, always insert with their policy and move a 10-bit selector, which
chooses the policy of the other sets. The exact set rule, the selector's steps
and its reset value are in the interface note (Victim choice and insertion
policy). Stamps and steps are decided when the update is accepted.

Control registers
-----------------

The AXI4-Lite slave and ``CTRL`` run on ``axi_clk``. The statistics counters
and the ``STATUS`` fields live in the ``clk`` domain. The register map is in
the interface note (Control and status registers). ``CTRL`` holds the lookup,
update and direction enables, the policy override and the parity inject.
``CMD`` carries the invalidate and clear-counters commands, and seven 32-bit
counters report lookups, hits, hold-off cycles, updates, allocations, dropped
slot updates and parity errors.

The two clocks are synchronous, so the ``clk`` logic reads ``CTRL`` directly
and the slave reads the counters directly, and each such path is timed in one
``clk`` period. A ``CMD`` write makes a pulse one ``axi_clk`` cycle long,
which the ``clk`` side sees in two cycles. It acts on the first of them only.

``STATUS.busy`` reads as 1 from the assertion of a core reset to the end of
the sweep, and during an invalidation.

Invalidation
^^^^^^^^^^^^

A ``CMD.invalidate`` write runs this sequence in the ``clk`` domain:

#. Within 4 ``clk`` cycles of the write's acceptance, ``fetch_ready`` and
   ``upd_ready`` fall and ``STATUS.busy`` rises.
#. The top waits until the update queue is empty, all credit counters are back
   at its full value and the last lookup accepted before the command has left
   L4. Updates accepted before the command are applied, those of the direction
   table included.
#. The top sends ``inv_req`` to the four ways and clears the recent-allocation
   table. Each way writes zero to the 256 rows of its four banks at once and
   holds ``busy`` high while it does.
#. When all four ways have dropped ``busy``, ``fetch_ready``, ``upd_ready`` and
   ``STATUS.busy`` return in the same cycle.

Predictions of lookups accepted before the command are delivered as usual. A
second command during an invalidation is ignored. The direction table, the
history, the epoch, the selector and the victim pointer keep their state.

Clocks, resets and test
-----------------------

Clocks
^^^^^^

``clk`` is the core clock at 1.25 ns. ``axi_clk`` is ``clk`` divided by two
outside the block and brought in on its own port, with rising edges aligned.
Both trees are built to the same insertion delay, and all paths between them
is timed as synchronous, in one ``clk`` period. The partitions see ``clk``
only. In scan shift both clocks run at 10 ns.

Resets
^^^^^^

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the ``axi_clk`` domain.
Each passes through a two-flop synchronizer at the top that asserts
asynchronously and releases on the second edge, and ``test_mode`` bypasses
both. The bypass is an inverter and an AO22 instantiated in the wrapper,
because a mapped mux may add the redundant term that carries the raw reset
past the synchronizer while ``test_mode`` is low. All other flops have a synchronous reset or none, because ASAP7's scan
flops have no reset pin. The top registers its synchronized core reset once
more before it drives each partition's ``rst_n``, which is a synchronous
input.

The ready outputs (``fetch_ready``, ``upd_ready`` and the AXI ``*ready``
outputs) are gated combinationally by their domain's synchronizer output. No
port then accepts a transfer on the edge where its reset takes effect, nor
while the logic behind it is in reset. The path from each reset pin through
its synchronizer's clear to those outputs has a maximum delay of its own (see
Timing budgets).

A reset of one domain alone leaves the other working:

* A core reset loses the lookups and updates in flight, clears
  ``CTRL.way_disable`` and restarts the sweep. The AXI slave answers reads,
  with the counters' reset values, and holds writes until the sweep has
  ended, when they take effect.
* An AXI reset loses the transaction in flight and returns ``CTRL`` to its
  reset value, which the ``clk`` logic sees at once. Lookups, updates and the
  counters go on.

After a core reset the sweep writes all rows of the 20 SRAMs in 256 cycles
(``SWEEP_CYCLES``), the ways with zero and the direction table with counters
of 1. ``fetch_ready`` and ``upd_ready`` stay low until the sweep ends and then
rise together. A lookup accepted in the first cycle after that misses, with a
history of zero. An update accepted in that cycle is applied. After an AXI
reset the AXI ready outputs rise two ``axi_clk`` edges after ``axi_rst_n``,
and the first transaction completes normally.

Scan
^^^^

Every functional flop is a scan flop, apart from the four synchronizer flops,
which stay out of the chains. The top has 8 chains on ``clk`` and one on
``axi_clk``. Chain i on ``clk`` (i from 0 to 7) runs through the top's flops
and then through chain i of ``u_way0``, ``u_way1``, ``u_way2`` and ``u_way3``
in turn. Chain 8 holds the ``axi_clk`` flops. The partition declares
``scan_in[7:0]``, ``scan_out[7:0]`` and ``scan_en`` in its RTL, and the flow
stitches its chains by location.

Clock gating
^^^^^^^^^^^^

SRAMs, clock gates and synchronizers sit behind wrappers. A clock gate is an
integrated cell with its test enable tied to ``scan_en``, so that gated flops
shift. There is one gate on each pending-buffer entry of each way, each
update-queue entry, each direction-table buffer entry and the control
registers.

Floorplan
---------

Partition
^^^^^^^^^

The partition is a rectangle of 92.88 x 174.96 um (W x H). Its four SRAMs
stand upright (84 um tall) in two columns of two, each pair 0.096 um apart
so that the upper SRAM's lowest pin keeps the M4 wide-metal spacing to the
lower one's blockage. The west column is mirrored
(MY) and the east column is placed R0, so each SRAM's pin edge faces a central
channel of about 60 um that holds all the logic. No wire has to cross an SRAM.
The bank mux, the tag compare and the output registers sit low in the channel,
next to the read-data pins, which take the lower 37 um of each SRAM's edge,
and next to the partition pins. The pins are on the south edge, across the
channel's width, on the vertical layers M3 and M5. The partition routes on M1
to M6.

We count utilization over all instances, SRAMs included, as the placer reports
it. The plan started from 19,000 cells at an estimated 0.14 um2 a cell, which
gave 88 um. The floorplan script takes the synthesized cell area instead. The
table below is that of the frozen RTL's synthesis (19,174 cells), as the
floorplan log of run 12 prints it (``runs/README.rst``).

====================  ===========  ============================================
quantity              value        basis
====================  ===========  ============================================
standard cells        3,157 um2    19,174 synthesized cells
SRAMs                 5,618 um2    4 x 16.72 x 84 um
core at 54%           16,249 um2   (3,157 + 5,618) / 0.54
height                174.96 um    two SRAMs (168 um) and about 7 um of margin,
                                   on the row grid
width                 92.88 um     16,249 / 174.96 = 92.87, on a 0.432 um step
die area              16,250 um2   92.88 x 174.96 um, 54.0% starting utilization
logic channel         59.44 um     92.88 - 2 x 16.72
cell density          30%          standard cells over the channel
====================  ===========  ============================================

The low cell density in the channel is deliberate, because about 1,070 bank
nets (268 signal pins on each SRAM) end there.

Top
^^^

The top is 420.3 x 205.2 um (86,253 um2), 2.05 times as wide as it is tall
(run 13). From west to east
along the north side stand ``u_way0``, ``u_way1``, the direction-table column,
``u_way2`` and ``u_way3``. The partitions are placed R0, so its pins face
south. The plain channels between ``u_way0`` and ``u_way1`` and between
``u_way2`` and ``u_way3`` are 4.32 um wide, the least that leaves room for
the straps that join the partitions, so the outline is slightly wider than
twice its height. The direction-table column
holds the four 256x64 SRAMs (16.72 x 42 um) stacked 0.48 um apart, about
170 um in all, with their
pin edges facing the logic beside them.

=========================  =========  ======================================
quantity                   value      basis
=========================  =========  ======================================
partition widths           371.52 um  4 x 92.88
direction-table column     40.18 um   16.72 um of SRAM and 23.46 um of logic
plain channels             8.64 um    2 x 4.32 um, at most 12 um each
width                      420.34 um
partition height           174.96 um
south strip                30.24 um   routing of the east-west buses, 14 rows
height                     205.20 um  width / height = 2.05
=========================  =========  ======================================

A strip about 30 um tall along the south edge holds the rest of the top: the
fetch stage, the L5 logic and way select, the update queue, the history,
victim choice, the control registers and the clock root. They are gathered
near the centre, so that no partition pin is more than about 170 um from them
(the middle of ``u_way0``'s pins is about 165 um from the centre). The partitions
route on M1 to M6, so all east-west top routes run in the strip. At the
busiest cross-section, beside the column, about 600 nets of two ways and the
fetch address pass. The strip's M4 and M6 tracks (625 and 469 in 30 um) carry
them at about 55%.

The fetch pins sit at the south end of the west edge and the prediction pins
at the south end of the east edge, both level with the strip, on the
horizontal layers M4 and M6. The update, AXI4-Lite, clock, reset and scan pins
sit in the middle of the south edge on M5 and M7. The top routes signals on M1
to M7 and keeps M8 and M9 for power.

Timing budgets
--------------

These are the specification's limits. Inside budgets are the period less the
outside share and 40 ps of setup uncertainty. The partition's boundary is
registered on both sides, so each partition budget holds one wire and its
buffers.

=============================================  ==============  ============  ===========
path                                           outside         inside        clock
=============================================  ==============  ============  ===========
west pins to L1, and ``fetch_ready`` out       500 ps          710 ps        ``clk``
L1 to the partition's lookup register          750 ps (top)    460 ps        ``clk``
top update registers to the partition          750 ps (top)    460 ps        ``clk``
partition output registers to the top          750 ps (top)    460 ps        ``clk``
L5 to the east pins                            560 ps          650 ps        ``clk``
update pins to the queue, ``upd_ready`` out    625 ps          585 ps        ``clk``
AXI4-Lite ports                                1.25 ns         1.21 ns       ``axi_clk``
every port in scan shift                       4 ns            5.96 ns       both
=============================================  ==============  ============  ===========

The L3 and L4 stages each have a whole cycle inside the partition. The SRAM
view is typical only, so its arcs carry a 10% derate, which takes the
clock-to-output from 0.218 to 0.240 ns and the setup from 0.050 to 0.055 ns.
That leaves L4 about 0.9 ns for the bank mux, the forwarding select, the tag
compare and the slot ordering. On-chip variation is 5% early and late on cells
and nets. Setup uncertainty is 40 ps and hold uncertainty 10 ps in both modes.

The asynchronous path from a reset pin through its synchronizer's clear to
the ready outputs has a maximum delay equal to the inside budget of each
output: 0.71 ns to ``fetch_ready``, 0.585 ns to ``upd_ready`` and 1.21 ns to
the AXI ready outputs. A reset that falls at the start of a cycle then removes
ready before that cycle's edge.

The trial netlist is accepted when placed timing at the slow corner, with scan
flops, clock gates, on-chip variation and uncertainty in, is within 5% of the
period, a worst slack of -62 ps or better.

Power grid and IR drop
----------------------

The partition has M1 and M2 rails, M5 and M6 straps and its supply pins on M6.
The M5 straps cross the SRAMs and drop onto their M4 supply rails. The top
adds M8 and M9 straps over the whole die, joined to the partitions' M6 pins
and to the top's M5 and M6 straps, and is fed at modeled bump points on M9.

The static drops of the two levels add, so the 3% budget is shared out: 1%
inside the partition and 2% at the top. Power analysis counts 2.0 mW for each
256x128 SRAM and 1.2 mW for each 256x64 SRAM, which is 8.0 mW of SRAM in each
partition, 4.8 mW in the direction table and 36.8 mW for the block.

Threshold voltages
------------------

A build step makes a copy of the kit without its SLVT cells, and each flow
step reads only that copy. Synthesis maps with RVT and LVT cells. Flops, clock
gates and clock buffers are RVT, and a recovery step after routing swaps LVT
cells that have slack back to RVT. The Vt report of each level counts cells by
flavour in the netlist, the DEF and the GDS, and requires no SLVT cell and at
least 30% RVT among the standard cells.

Sustained workload
------------------

The sustained workload (testbench run ``+test=workload``) stands for a server
core's instruction fetch: a main loop that calls into a set of functions with
short inner loops, conditionals of mixed bias and correlation, and returns
whose target depends on the caller. The program is generated from a seed
(seed 1 below).

* Main loop: 12 consecutive blocks. Each has a conditional at offset 1, taken
  20% of the time, that skips a call at offset 3 to one of 12 mid functions,
  and the last block jumps back at offset 7.
* Functions: 12 mid functions of 6 to 11 blocks and 16 leaf functions of 3 to
  7 blocks, placed one after another with 0 to 23 empty blocks between them.
  Each has one loop of 1 to 3 blocks with a trip count of 2 to 6, a forward
  conditional in half of its blocks, a jump that skips a block in 10% of
  them, one call to a leaf (mid functions) and a return at offset 7.
* Conditionals: 55% strongly biased (96% or 4% taken), 20% weakly biased
  (75% or 25%), 15% that copy or invert the previous outcome and 10% that
  alternate. Seed 1 gives 197 blocks with 129 conditionals, 12 jumps, 24
  calls and 28 returns.
* Fetch unit: sequential lookups with a one-cycle gap before 5% of them, and
  a redirect to the target in the cycle in which a taken prediction of its
  own path appears.
* Branch unit: resolves each block 6 to 15 cycles after its prediction,
  allocates taken branches of a missed block into ``pred_victim``, sends slot
  updates for resolved conditionals and for taken branches not yet held, and
  redirects on a misprediction, 3% of them about 110 cycles late.
* Run: reset and sweep, 2,000 cycles of warm-up, an 8,000-cycle measured
  window (``FIGURE window_start_ns`` and ``window_end_ns``), then drain.

In the measured window the workload offers 0.96 lookups, 0.12 updates (0.004
of them allocations) and 0.17 redirects a cycle, and 20% of predictions are
wrong. It measures a hold-off rate of 0.0% and a latency of 5 cycles.

Update stalls
^^^^^^^^^^^^^

An update sent to a way holds one of its credits until the way releases it.
When a way has none left, the head of the update queue waits, the queue fills
and ``upd_ready`` falls. A shallow buffer therefore shows first as stalls of
the update port. Of the two hold-off rules, only the one for a full buffer
depends on the depth.

We measured both with ``scripts/size_buffer.sh``, which synthesizes the
partition from the frozen RTL (``1d4c6d7``) at every depth from 8 to 14 and
runs two testbench runs at each. One is the sustained workload
(``+test=workload``). The other is an update-heavy form of it
(``+test=workload +update_copies=10``), in which the branch unit sends each of
its updates ten times in a row. All rates are taken over the measured window
of 8,000 cycles. Updates include allocations, and the stall share counts the
cycles in which an update was offered while ``upd_ready`` was low.

The workload accepts 0.119 updates a cycle, of which 0.004 are allocations.
At every depth its hold-off rate is 0.000%, it has no update stalls, and the
latency is 5 cycles. The update-heavy run brings the port close to its limit
of one update a cycle, with the following results.

.. list-table::
   :header-rows: 1

   * - depth
     - partition cells
     - workload hold-off
     - workload latency
     - update-heavy hold-off
     - update-heavy latency
     - update-heavy updates a cycle
     - update-heavy allocations a cycle
     - update-heavy update stalls
   * - 8
     - 11,804
     - 0.000%
     - 5
     - 0.025%
     - 5
     - 0.879
     - 0.031
     - 10.412%
   * - 9
     - 12,942
     - 0.000%
     - 5
     - 0.013%
     - 5
     - 0.920
     - 0.036
     - 3.288%
   * - 10
     - 14,834
     - 0.000%
     - 5
     - 0.000%
     - 5
     - 0.958
     - 0.029
     - 0.438%
   * - 11
     - 15,706
     - 0.000%
     - 5
     - 0.000%
     - 5
     - 0.961
     - 0.029
     - 0.125%
   * - 12
     - 16,339
     - 0.000%
     - 5
     - 0.000%
     - 5
     - 0.962
     - 0.029
     - 0.050%
   * - 13
     - 18,257
     - 0.000%
     - 5
     - 0.000%
     - 5
     - 0.962
     - 0.029
     - 0.013%
   * - 14
     - 19,174
     - 0.000%
     - 5
     - 0.000%
     - 5
     - 0.962
     - 0.029
     - 0.000%

Even the update-heavy run is held off for at most two cycles of the window,
because straight-line fetch leaves three banks of each way free in every
cycle and the buffers drain there. The depth shows in the update stalls
instead. From 10 entries up they stay below 0.5% of cycles, and at 14 there
are none. Below 10 they rise steeply, to 3.288% at 9 and 10.412% at 8, where
the port also takes fewer updates (0.879 a cycle against 0.962 at 14). The
workload keeps its hold-off limit at every depth, so the depth stays 14.

The figures come from one program seed, and the path the program takes moves
with the timing of the updates. A run of the same bench with nine copies
(``+update_copies=9``) gave stalls of 0.450% at depths 12 to 14 and 0.062% at
11, so differences below about half a percent do not rank the depths.

Changes after review
--------------------

The design departs from the reviewed plan in these points:

* The partition's ``lkp_flush`` input was dropped, because the top squashes
  redirected lookups in its pipeline and ignores their return buses.
* The way, age stamp, epoch step and selector step of an update are decided
  when it is accepted, and no longer at the head of the queue.
* The prediction port carries the valid, offset, conditional and weak flags of
  both slots (``pred_slot_*``). The update returns ``upd_slot`` and
  ``upd_weak``, and the redirect gained ``fetch_redirect_cond``.
* ``wu_release`` is a count of all releases in a cycle, and each update sent
  returns one credit, merged and dropped ones included. It was a pulse per
  freed entry.
* A repeated allocation found in the recent-allocation table stays an
  allocation with only its way changed. It used to become a slot update.
  Records expire after 64 cycles, and an invalidation clears them.
* The partition has no ``test_mode`` input.

Way disable (release 1.1)
-------------------------

Release 1.1 adds ``CTRL.way_disable`` (bits 15:12), whose function is given
in the interface note (Way disable). It is built as a functional change of
the top on its routed database, so the RTL change adds logic and registers
next to the existing ones and renames nothing. ``btb_way`` and
``rtl/common`` are unchanged. The change is kept as a patch on the frozen
RTL (``eco/rtl.patch``), which ``make eco-src`` applies to a copy.

Where the field is read
^^^^^^^^^^^^^^^^^^^^^^^

The ``clk`` logic reads ``way_disable`` straight from its ``axi_clk`` flops,
like the other ``CTRL`` fields, at three points:

* Lookups. Each way's ``lkp_valid`` is ``l1_valid`` gated by its own
  disable bit, one AND gate per way after the L1 register. A disabled way
  does not take the lookup, returns ``ret_valid`` low and so never hits.
  Nothing is added between the return registers and the L5 way select, the
  target and the slot fields, which hold the top's worst setup paths.
* L5. Victim choice and the parity-error flag are masked again with the
  field as it stands in L5. A way without the lookup returns an all-zero row
  with bad parity, which victim choice would take first. A way competes for
  victim only when its ``ret_valid`` is high and it is enabled in L5. With no
  way left, no pick is set and ``pred_victim`` is 0.
* Updates. The decide stage, one cycle after acceptance, drops an update
  whose decided way is disabled. An allocation that follows a recent record
  is never dropped, since the table clears the records of a disabled way.
  The drop is held in a bit of the queue entry.

For a lookup accepted in cycle t and a ``CTRL`` write with its handshake in
cycle w, the new value is first seen in cycle w+1. The lookup gate acts in
t+1, so the hit rule changes for t = w. L5 is cycle t+4, so victim choice
and the parity flag change for t = w-3. Lookups from w-3 to w-1 therefore
hit by the old value and choose their victim by the new one. Both points
lie inside the lookup window of 12 cycles before to 4 after the handshake.
The decide stage of an update accepted in u is cycle u+1, so updates change
for u = w. The interface gives 4 cycles on either side of that, so one
register may still be added on the field's path to the update queue without
changing the interface.

A dropped entry leaves the queue without a way credit, because a disabled
way releases nothing for it. It still waits for a direction-table credit
when it trains the table. Drops then never hold the queue, whatever their
number, and an invalidation drains with ways disabled. The queue's drop
pulse is registered and added to the ways' drop pulses before ``DROPPED``,
so an update accepted in cycle u is counted from cycle u+4.

A dropped allocation makes no valid recent record. The epoch, the selector,
``UPDATES`` and ``ALLOCS`` count it as before, because their inputs come
from acceptance and not from the drop. Records of a disabled way are cleared
one cycle after the way is disabled, so the live records of one block still
name one way and the table can keep ORing their ways.

New registers
^^^^^^^^^^^^^

All are plain flops in the RTL.

====================================  =====  =========  ===============================================
register                              width  clock      function
====================================  =====  =========  ===============================================
``u_csr.way_disable``                 4      axi_clk    ``CTRL[15:12]``, cleared by ``core_reset_n``,
                                                        written by a ``CTRL`` write with strobe 1
``u_csr.w_disable``                   4      axi_clk    write data bits 15:12 held when the data
                                                        arrives before the address
``u_update_queue.entry_drop``         4      clk        one per queue entry, set at the decide stage
``u_update_queue.update_dropped``     1      clk        pulse for each update dropped at the decide
                                                        stage, reset by the core reset
====================================  =====  =========  ===============================================

``way_disable`` takes the core reset as a synchronous clear, which is timed
from the ``clk`` synchronizer like the other paths between the domains. It
stays outside the clock gate of the other ``CTRL`` flops, whose enable
includes only the AXI reset. ``entry_drop`` has no reset, like
``entry_way``, because an entry is decided before it can become the head.

Changed registers
^^^^^^^^^^^^^^^^^

These are the registers whose next-state function changes. Every other
register of the top, the four partitions and the synchronizers keeps its
function, and that includes the way data registers ``u_update_queue.wu_alloc``,
``wu_addr``, ``wu_type``, ``wu_taken``, ``wu_target``, ``wu_stamp`` and
``wu_parity_inject``, which still load on ``send``, and every field of the
recent-allocation table but its valid bits.

============================================  =====  ================================================
register                                      bits   why
============================================  =====  ================================================
``u_csr.axi_rdata[15:12]``                    4      a ``CTRL`` read returns ``way_disable``
``u_predict.pred_victim``                     2      victim choice among the enabled ways that took
                                                     the lookup
``u_predict.pred_perr``                       1      bad parity of a disabled way is not counted
``u_update_queue.head``                       2      a dropped head leaves without a way credit
``u_update_queue.count``                      3      as ``head``
``u_update_queue.upd_ready_q``                1      follows ``count``
``u_update_queue.wu_valid``                   4      a dropped head is not sent to its way
``u_update_queue.way_credit``                 16     a dropped head spends no credit
``u_update_queue.dir_update_valid``           1      a dropped head still trains the direction table
``u_update_queue.dir_credit``                 4      as ``dir_update_valid``
``u_update_queue.dir_update_row``             10     loaded when a dropped head leaves
``u_update_queue.dir_update_counter``         5      as ``dir_update_row``
``u_update_queue.dir_update_taken``           1      as ``dir_update_row``
``u_update_queue.u_recent.record_valid``      8      a dropped allocation leaves its record invalid,
                                                     and a record of a disabled way is cleared
``u_stats.dropped_count``                     3      adds the queue's drop pulse
============================================  =====  ================================================

That is 65 changed flops and 13 new ones. Besides these, the four
``lkp_valid`` inputs of the partitions get their AND gates, and ``btb_csr``
gets the core reset as a new input.

Two choices keep the recent-allocation table out of the change. First, a
dropped allocation still takes the next record, as every allocation does,
and only leaves it invalid, so the insert enable of the 416 record flops
keeps its release logic. The cost is that the oldest record leaves early
while allocations are dropped. Second, the table clears every record of a
disabled way, so that outside the update window of a ``CTRL`` write no valid
record names a disabled way. The record match then keeps its release logic,
and the drop of an allocation needs only the victim's way:
``!recent_match & way_disable[decide_victim]``. The drop no longer waits
for the 43-bit compare of eight records and the way select, which were the
critical part of the first form of the change.

ECO plan
^^^^^^^^

The change is made on the released routed top (``build/btb_top/final.odb``)
by ``make eco-layout``. Every released cell keeps its place and every
released net that gains no pin keeps its wires. The partitions, the SRAMs,
the pins and their order, the outline and the power grid are not touched.

The plan comes from the netlists. The patched RTL is synthesized with the
release's script and settings (``make eco-synth``), and
``scripts/eco_plan.py`` compares it with the released synthesis endpoint by
endpoint: every register and clock-gate input, every macro input and every
output port. Each endpoint's cone is evaluated in bit-parallel simulation
over 12,288 leaf patterns (ports, register outputs and macro outputs, drawn
in six families with one to 99 percent ones, so that wide compares and rare
enables are met), and an endpoint whose patched cone reaches a new register
counts as changed even where the values agree. Of 6,358 endpoints, 95
change: the inputs of the 65 changed and 13 new flops in the tables above,
their clocks, and the four ``lkp_valid`` pins.

For each changed endpoint the patched cone is built into the routed
netlist. A patched net whose function a routed net already carries takes
that net, and a routed gate that drives an endpoint alone is rewired where
new inputs on its own pins give the patched function (41 endpoints, among
them the record valid bits, whose multiplexers keep their cells). The copy
of a signal is chosen by its arrival and slack in the released timing, then
by distance. A hardened block's output, a released net with less than
80 ps of setup slack, and a released net that would take more than two new
loads feed the new logic through a buffer of its own at their driver (76
such buffers), so that no released path carries the new loads. A net whose
cone reaches a new register is always built anew. Released logic left
without loads is swept.

The plan gives 377 new logic cells and 13 new flops. The new cells start
at the centre of the pins they join and are legalized with every released
cell locked. They land in the south strip, between y = 0 and 37.8 um, with
the isolation buffers of the way outputs beside the ways' south edges. The
new flops are scan flops. Each takes the clock leaf and scan enable of the
nearest released flop on its clock and enters that flop's chain ahead of
it: the four ``entry_drop`` bits and ``update_dropped`` join the ``clk``
chains, and ``way_disable`` and ``w_disable``, which are ``axi_clk``
flops, join chain 8. The four CTRL write data bits 15:12, which had no load
in release 1.0, get input buffers at their pins.

Only the nets that gain a pin are routed again, first on global routes and
then in detail, with the fill put back around the new cells. Setup and hold
repair then run on the extracted routes with every released cell and every
released net held, so that they can only size and buffer the ECO's own
nets. A cell that the repair shifts goes back to its released place.

The targets of the ECO's sign-off configuration follow from this plan, with
room for the repair and the router:

==================  ============  =======================================
figure              target        plan
==================  ============  =======================================
``cells_added``     at most 600   390 from the plan, 4 input buffers and
                                  the repair's buffers
``cells_removed``   at most 300   the released logic that the patch leaves
                                  without loads (210 when planned)
``cells_moved``     0             every released cell keeps its place
``nets_rerouted``   at most 1600  about 740 nets that gain a pin, and
                                  neighbours that the router moves
==================  ============  =======================================

``make eco-check`` compares every endpoint of the ECO netlist with the
patched synthesis in the same simulation and by the new registers that its
cone reaches, and fails on the released top. Sign-off's ``equiv`` proves
the ECO netlist equal to the patched synthesis, and ``frozen`` holds the
placement, ports, pins, pin order and outline to the released top, with the
swept cells listed in ``signoff/btb_top_eco.frozen.toml`` (written by
``make eco-frozen``, and compared with a rebuilt list by
``make eco-frozen-check``).

Release 2.0: the 1 GHz grade
----------------------------

Release 2.0 is the block closed at 1.0 ns (1 GHz) at SS, 0.63 V, 100 C, as a
drop-in for release 1.1. The function is release 1.1's, cycle for cycle at
the pins: the frozen RTL with the way-disable patch of ``eco/``. The grade
needed no RTL change of its own, so ``grade/`` holds no patch and its
sources (``make grade-src``, in ``build/grade/src``) equal those of release
1.1. Both levels are laid out afresh in build folders of their own
(``build/btb_way_1ghz``, ``build/btb_top_1ghz``) by the flows in
``flow/btb_way_1ghz`` and ``flow/btb_top_1ghz``. Releases 1.0 and 1.1 still
build from ``flow/btb_way`` and ``flow/btb_top``, which the grade does not
touch.

Clocks and budgets
^^^^^^^^^^^^^^^^^^

``clk`` is 1.0 ns at SS with hold at FF, ``axi_clk`` is ``clk`` divided by two
outside the block (2.0 ns, rising edges aligned), and scan shift stays at
10 ns. The margins are absolute: 40 ps of setup and 10 ps of hold
uncertainty, and 5% OCV. The port budgets scale with the period.

=============================================  ==============  ============  ===========
path                                           outside         inside        clock
=============================================  ==============  ============  ===========
west pins to L1, and ``fetch_ready`` out       400 ps          560 ps        ``clk``
L1 to the partition's lookup register          600 ps (top)    360 ps        ``clk``
top update registers to the partition          600 ps (top)    360 ps        ``clk``
partition output registers to the top          600 ps (top)    360 ps        ``clk``
L5 to the east pins                            448 ps          512 ps        ``clk``
update pins to the queue, ``upd_ready`` out    500 ps          460 ps        ``clk``
AXI4-Lite ports                                1.0 ns          0.96 ns       ``axi_clk``
every port in scan shift                       4 ns            5.96 ns       both
=============================================  ==============  ============  ===========

At 800 MHz the top kept 750 ps of each boundary cycle and the partition 460
ps, a 62 to 38 split of the 1,210 ps left after uncertainty. The grade keeps
that split of 960 ps: 600 ps for the top and 360 ps for the partition. The
partition's side of each boundary path is one register, a port buffer and a
wire to the pin, or a port buffer and a wire to the register or SRAM
address, and at 1.0 ns it met the 360 ps with the slack that sign-off gives
below. The top's side holds the strip wires and the L5 selection, and it
is timed with the partition's own views, not with the budget.

The bound from a reset pin through its synchronizer's clear to the ready
outputs is one ``clk`` cycle less the setup uncertainty less each output's
outside budget: 560 ps to ``fetch_ready``, 460 ps to ``upd_ready`` and 960 ps
to the AXI ready outputs.

Release 1.1 tolerates an offset of ``axi_clk`` from 86.3 ps before to 39.5
ps after ``clk`` at its pins (integration notes). The grade keeps that window,
so that a chip clocked for release 1.1 takes the grade unchanged. Its
functional constraints carry the window as uncertainty between the two
clocks, added to the 40 ps and 10 ps margins, so that repair, Vt recovery and
sign-off all see it:

====================  =========  =========
from, to              setup      hold
====================  =========  =========
``axi_clk``, ``clk``  79.5 ps    96.3 ps
``clk``, ``axi_clk``  126.3 ps   49.5 ps
====================  =========  =========

Power and IR drop
^^^^^^^^^^^^^^^^^

The SRAM power of the analysis scales with the clock: 2.5 mW for each 256x128
SRAM and 1.5 mW for each 256x64 SRAM, which is 10 mW in each partition, 6 mW
in the direction table and 46 mW for the block. The static drop stays shared
out as 1% in the partition and 2% at the top, on the grids of release 1.1.

Floorplan
^^^^^^^^^

The outlines are release 1.1's, as fixed figures in the floorplan scripts:
92.88 x 174.96 um for the partition and 420.336 x 205.2 um for the top.
The top's script still derives its outline from the partition's and stops
if the two disagree. The top's ports, pins, pin order and outline are held
against the routed top of release 1.1 by the ``[frozen]`` table of
``signoff/btb_top_1ghz.toml``. The partition keeps the 54% starting
utilization within half a point in its fixed outline, so its synthesized
cells must stay between 3,076 and 3,238 um2. Sizing beyond that belongs to
placement and repair.

The partition's clock pin moves west, to 71.292 um from its west edge. At
the top the ways stand at 0 and 3.456 um on the 10.8 um pitch of the top's
M7 straps, which cover 2.0 to 3.664 um of each pitch. In release 1.1 the
pin lay under a strap in ``u_way2`` and ``u_way3``, and under ``u_way2``
one gcell edge was short of real tracks after global routing. At 71.292 um
the pin is at least 2.8 um from every M7 strap in all four copies. The other
pins keep their order.

Clock trees and repair
^^^^^^^^^^^^^^^^^^^^^^

The trees are built as in release 1.1. At the top, each reset synchronizer's
two flops hang on the net above their leaf buffer, which clocks them ahead of
the other registers. The shift mode times removal at these flops from a
reset pin that may change at the mean clock arrival, and their leaf clocked
them 36 ps after that mean at FF. Hold repair then delayed ``rst_n`` by
about 200 ps at SS, which the 460 ps bound to ``upd_ready`` could not take.
The release paths that these flops launch had about 200 ps of setup slack.

Hold repair at both levels takes a setup guard, so that it puts no hold
buffer on a path with less setup slack than the guard: 40 ps in the
partition and 10 ps at the top, where the crossings from ``axi_clk`` need
hold buffers on paths of little setup slack and a guard of 40 ps left them
short of hold. Before detailed routing the top's flow takes out the hold
buffers that stand on late paths and are no longer needed. On the
crossings from ``u_csr`` into ``clk``, the repairs of the tree and route
stages had left chains of up to ten buffers on paths whose every hold check
then kept over 100 ps of slack at FF. Each round removes the first such
buffer on each path with under 60 ps of setup slack on the global routes,
where the hold slack through it keeps the margin with 15 ps to spare, and
hold repair then runs again. After routing, the cells of any path that
still misses setup go to LVT, before the Vt recovery.

Threshold voltages
^^^^^^^^^^^^^^^^^^

The Vt rule is release 1.1's: no SLVT cell, and at least 30% RVT among the
standard cells at each level. Synthesis maps the logic to RVT and LVT at
high effort, with flops, clock gates and clock buffers RVT, and the
recovery after routing keeps setup at the slow corner above its floor.

Release 2.1: power recovery of the 1 GHz grade
-----------------------------------------------

Release 2.1 is the 1 GHz grade with its power recovered, as a drop-in for
release 2.0: the same function cycle for cycle at the pins, the same
outlines, top pins and pin order, SRAMs, clocks, port budgets, clock-offset
window and Vt rule. Both levels are laid out afresh in build folders of their
own (``build/btb_way_lp``, ``build/btb_top_lp``), and the layout is the
grade's next base, so it carries spare cells. Release 2.0 keeps its layouts
as released.

Where the power goes
^^^^^^^^^^^^^^^^^^^^

Sign-off's power figures of release 2.0 in the workload at 1.0 ns:

==========================================  =========  ================  ========
figure                                      partition  top without ways  block
==========================================  =========  ================  ========
total                                       24.75 mW   22.38 mW          121.37 mW
SRAMs, counted figure                       10.00 mW   6.00 mW           46.0 mW
SRAMs, Liberty clock pin                    11.85 mW   11.41 mW          58.8 mW
clock tree                                  0.81 mW    1.28 mW           4.5 mW
registers                                   1.31 mW    2.20 mW           7.4 mW
combinational                               0.78 mW    1.50 mW           4.6 mW
==========================================  =========  ================  ========

Each SRAM's Liberty charges 2.70 pJ on every edge of its clock pin, enabled
or not, and release 2.0 clocks every SRAM on every cycle. A lookup enables
one bank of four, so each partition bank is enabled in 25% to 29% of the
cycles and each direction-table bank in 22% to 23%. About three quarters of
the SRAMs' clock energy buys nothing, and the standard cells draw less than
15% of the block's power.

SRAM clock gates
^^^^^^^^^^^^^^^^

Each of the twenty SRAM wrappers (``btb_sram_256x128``,
``btb_sram_256x64``) holds an integrated clock gate that clocks its macro,
enabled by the SRAM's own enable, with ``scan_en`` as its test enable like
every other gate of the block. The change is the patch ``lp/rtl.patch`` on
the grade's sources (``make lp-grade-src``, in ``build/lp/src``). No
register's next-state function and no pin changes, and no stage is added.
With its gate closed, an SRAM sees no clock edge and holds the word it last
read, where release 2.0's SRAM read unknown data after an idle edge. In
the four-state run of the workload on release 2.0's RTL no unknown from an
idle read reaches a register or a pin (idle-read check, verification), so
the held word is not used in that run either.

The gate's enable meets setup at the gate's clock pin, which the partition's
clock tree drives at the level of the leaves. The SRAM's clock then arrives
one gate delay after the leaves. The bank enable cone is short against the
lookup's L4, so the enable paths do not bind. At the top the tree builder
balances the gates with the registers.

The gates were expected to bring the partition to 16.8 mW, the top without
its ways to 14.1 mW and the block to 81.4 mW. The goals are at most 18.0 mW
for the partition and at most 88.0 mW for the block, from sign-off's figure,
which counts each partition from its own sign-off report. The counted SRAM
figure of 10 mW and 46 mW is a floor that no design change can go under.
A compiled SRAM spends less in a cycle without enable than in a read, so the
saving on silicon is smaller than this analysis shows.

Logic that toggles for nothing was to be mended only where the power report
shows it among the largest, and only by changes that keep every register's
next state and every pin's value in every cycle. A load enable on a register
that loads idle data would change both, so none is used. The goals are met
with the SRAM gates alone, and no other logic changed.

Spare cells
^^^^^^^^^^^

Clusters of spare cells are spread over the standard-cell area of each level
for metal-only changes. Each cluster holds two NAND2, two NOR2, two
inverters, an AO21, a buffer and a non-scan flop, all RVT, with a tie-high
and a tie-low cell for their inputs. Outputs are open, and every instance and
net name starts with ``spare_``. The flop's clock pin is on ``clk``, so the
clock tree hangs it on its nearest leaf, and its data input is tied, since a
flop with a tied clock is an unclocked register. The clusters are inserted
after the place stage's timing repair on a grid whose pitch gives about 1%
of the level's standard-cell area, with every register within 30 um of a
cluster, and they are kept from repair and Vt recovery. They come after
synthesis, so the partition's starting utilization does not count them. The
hand-off lists every spare with its cell and position.

Views of the partition
^^^^^^^^^^^^^^^^^^^^^^

The hand-off writes the partition's timing views of release 2.1 from
sign-off's extraction, with a 5 ps guard, and holds every path class of the
top with the views to no more slack than flat timing and within 10 ps of it.
On release 2.1's layouts the bound holds: the views read 8.9 ps of setup
at SS over the whole design, as flat timing does, and every class that
crosses a view 1.9 to 7.5 ps less than flat (integration notes, run 40).
The flow's own extraction holds about 8% more wire capacitance than
sign-off's, and the views hold the partition's clock net as one load on its
clock pin, which the top's leaf buffer drives a few ps slower than the RC
network that it is. Both made the views' arcs slightly optimistic for setup
into the partition and for hold out of it. The guard lengthens the setup
checks and makes the early clock-to-output arcs earlier. The views that the
top's flow reads stay those of the flow's extraction, as in release 2.0.

Flow
^^^^

Releases 2.0 and 2.1 share every flow script and make rule of the grade.
``GRADE_RELEASE`` picks a release's sources, build folders and settings, and
``make lp-TARGET`` runs a grade target for release 2.1. The settings of
release 2.1 are the patches of ``lp/``, the spare cells in the place stage,
the partition's SRAMs behind their gates in its clock tree stage, the top's
scan input hold ECO after its final stage, and the views of its hand-off.
With them unset the scripts run release 2.0's commands, and release 2.0's
final DEFs rebuild byte for byte.

Scan input hold ECO
^^^^^^^^^^^^^^^^^^^

The port budgets count from the register nearest the mean clock arrival.
The top alone sees only its own registers, flat timing sees the ways' too,
whose mean comes earlier, so an input's path reads less hold slack flat than
at the top. The paths from ``scan_in[0]`` to ``scan_in[7]`` run from the
port's buffer through a hold buffer straight to a chain's first register,
so hold repair leaves them at its 20 ps margin, and on the first layout of
release 2.1 the one from ``scan_in[7]`` missed hold at FF by 0.4 ps in flat
timing (run 35). Moving those budgets earlier for the clock-tree and route
stages moved those stages' whole outcome and left the top 16.5 to 20.1 ps
short of setup in the flow's figures (run 36 and a trial). A scripted ECO on
the routed top (``flow/btb_top_1ghz/scan_hold_eco.tcl``) now follows the
final stage: each such path whose hold slack at FF, with the port's least
input delay 15 ps earlier, is under 20 ps takes an RVT buffer ahead of its
register's scan input for each 10 ps short, the fillers and decaps leave the
rows and come back, and only the nets of those paths are routed again. It
added four buffers, on the paths from ``scan_in[2]``, ``scan_in[3]``,
``scan_in[4]`` and ``scan_in[7]``, whose hold at FF in the top's own timing
went from 26.8 to 33.0 ps to 38.4 to 44.6 ps; the rest of the layout is as
the final stage left it. The functional inputs keep the slack that hold
repair gives them, which flat timing checks.

Release 2.2: a metal-only change of the 1 GHz grade's top
---------------------------------------------------------

Release 2.2 adds ``CTRL.recent_dis`` to release 2.1 as a change of the top's
metal and via masks only, as a production block gets a change after its base
masks are made. The partition is release 2.1's, byte for byte, with its
views and sign-off report. The top keeps every cell of release 2.1 in its
place, fillers and decaps included, and the change is carried by spare cells
and new wiring. Ports, pins, pin order, outline, constraints, budgets,
uncertainty and the clock-offset window are release 2.1's.

The field
^^^^^^^^^

``CTRL`` bit 3 turns the recent-allocation redirect off (Update port,
interface). The redirect is the one rule that sends an allocation to a way
other than ``upd_victim``, and a core that sees repeated allocations
misplaced had no way to turn it off. While the bit is set the table is held
in reset. Records must be cleared and not only ignored: records of one
block are ORed, since they always name one way, and records made while the
redirect was off could name two ways, whose OR is a third. The RTL change
is the patch ``eco/mo/rtl.patch`` on release 2.1's sources
(``make mo-src``, in ``build/mo/src``): two registers in ``btb_csr``, the
held data bit ``w_recent`` and the field ``recent_dis``, both on the
ungated ``axi_clk`` and reset by the AXI reset, the read of bit 3, and the
field ANDed into the reset of ``btb_recent_table`` in ``btb_update_queue``.
The held bit is needed because a data beat can come before its address,
and the ``CTRL`` clock gate opens only on the write itself.

The change list
^^^^^^^^^^^^^^^

No tool computes a functional patch, so the gate-level change is written by
hand in ``eco/mo/changes.tsv``, one line a pin: each spare pin, the net that
it joins and the RTL signal that it carries. It uses 18 of the top's 176
logic spares and 2 of its 22 flops, from the clusters nearest the ``CTRL``
registers and the table (clusters 8, 9, 10, 11 and 17):

============================  ==========================================  =========
function                      cells                                       cluster
============================  ==========================================  =========
port buffer of axi_wdata[3]   BUFx2                                       10
held bit ``w_recent``         DFFHQNx1, NOR2 (hold), AO21 (data mux),     10
                              NAND2 (reset)
its scan mux                  NOR2 (function gated by ``scan_en``),       10, 11
                              AO21
field ``recent_dis``          DFFHQNx1, NAND2 and inverter (write         9
                              enable), NOR2 (hold), AO21 (data mux),
                              NAND2 (reset), inverter (true output)
its scan mux                  NOR2, AO21                                  9, 17
join into the table's reset   buffer (hold delay), inverter, NAND2        8
read of bit 3                 AO21                                        8
============================  ==========================================  =========

Both flops store the field true, so their inverted outputs feed the hold
gates directly. Each flop's clock pin leaves its ``clk`` leaf for
``clknet_leaf_1_axi_clk``, a plain leaf whose five sinks are ``ar_word``
registers. It drives neither the ``CTRL`` clock gate nor a register on a
crossing, so no existing crossing's clock moves. The write enable is the
``CTRL`` clock gate's enable (a ``CTRL`` write or the AXI reset) ANDed with
``write_strb[0]``. The reset of each flop is a gate on its data input from
the synchronized AXI reset, as the released registers have.

The join into the table uses the reset input of its reset-or-clear gate, an
AO32 whose two B inputs take the core reset from an inverter. They move to
the NAND of the local core reset and the inverted field, so the gate sees
``!rst_n | recent_dis | clear``. The paths through those inputs start at the
core reset synchronizer and keep about 228 ps of setup in release 2.1. The
table's clear, which carries the crossing from ``u_csr.invalidate_flag``,
and the shared reset trunk that reaches ``upd_ready`` are not touched. The
field's own path into the table crosses into ``clk`` with the offset window
and needs about 96 ps of delay at FF, so a spare buffer delays it.

The read of bit 3 adds the term ``CTRL`` select AND field to the second
term of the read multiplexer of ``axi_rdata[3]``, which is zero for a
``CTRL`` read in release 2.1. The paths through it keep about 436 ps of
setup and 112 ps of hold in release 2.1.

Scan holds: each new register has a scan mux from spares, and the
``axi_clk`` chain is cut between ``u_csr.ar_word[5]`` and
``u_csr.ar_word[4]`` to take both, so it grows from 88 to 90 flops. A
DFFHQNx1 inverts from its data input to its output as the chain's scan flops
do, so the chain's inversion rule holds.

The layout stage
^^^^^^^^^^^^^^^^

``make mo-layout`` applies the change list to release 2.1's routed top
(``flow/btb_top_mo``): the connections are made in the database, and for
every pin that leaves a net its landing is removed back to the junction with
the rest of the net, never on M6 or above. The change is then routed on M2
to M5 in a scratch session read from that DEF, in which every other net is
made special with its shapes as fixed wiring, so the router cannot move it.
A net that gains a pin keeps only its new pins and one anchor, its nearest
existing pin, and its released wiring stays with it. The new wiring is
spliced into the patched DEF, which is read back as the final database and
written as DEF, netlist, extraction and GDS. Every other net keeps its
wiring, and M6 to M9 with the vias above M5 stay as released, which
sign-off's ``frozen`` check compares.

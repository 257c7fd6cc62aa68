Prespa-BTB interface
====================

Prespa-BTB takes one fetch address a cycle on its west edge and returns a
prediction five cycles later on its east edge. The branch unit trains it
through the update port, and software reaches the control and status
registers over AXI4-Lite. Both are on the south edge. This note gives what
is seen at the ports and registers, fully enough to verify the block from
its pins. Internal structure is in the specification.

Every signal is active high unless its name ends in ``_n``. A transfer takes
place on a rising edge of its clock where valid and ready are both high. An
offer on either port may change or be withdrawn until it is accepted.
"Cycle t" is the ``clk`` cycle that ends with the edge at which a transfer
is accepted.

Parameters
----------

=====================  =======  ===================================================
name                   value    meaning
=====================  =======  ===================================================
``PUB_ENTRIES``        14       entries of each way's pending-update buffer (8 to 14)
``DIR_BUF_ENTRIES``    8        entries of the direction table's update buffer
``UPDQ_ENTRIES``       4        entries of the update queue
``RECENT_ALLOCS``      8        records of the recent-allocation table
``RECENT_LIFE``        64       cycles for which an allocation record is kept
``EPOCH_ALLOCS``       64       allocations between two steps of the epoch
``VISIBLE_WINDOW``     256      cycles after which an update is seen by every lookup
``SWEEP_CYCLES``       256      rows written by an initialization or invalidation sweep
=====================  =======  ===================================================

Ports of ``btb_top``
--------------------

West edge, lookups and redirects (``clk``):

=========================  ====  =====  ==================================================
port                       dir   width  description
=========================  ====  =====  ==================================================
``fetch_valid``            in    1      a lookup or redirect is offered
``fetch_addr``             in    48     fetch address (byte address; bits 1:0 ignored)
``fetch_redirect``         in    1      the lookup is a redirect
``fetch_redirect_ckpt``    in    4      checkpoint returned with the redirect
``fetch_redirect_prior``   in    1      a predicted not-taken conditional slot precedes
                                        the resolved branch in its block
``fetch_redirect_cond``    in    1      the resolved branch is a conditional
``fetch_redirect_taken``   in    1      resolved direction of that conditional
``fetch_ready``            out   1      a lookup can be accepted
=========================  ====  =====  ==================================================

East edge, predictions (``clk``):

=====================  ====  =====  ======================================================
port                   dir   width  description
=====================  ====  =====  ======================================================
``pred_valid``         out   1      a prediction is on the pins for one cycle
``pred_hit``           out   1      an entry for the fetch block was found
``pred_taken``         out   1      a branch at or after the fetch offset is predicted taken
``pred_target``        out   48     next fetch address: the branch target if taken, else
                                    the next 32-byte block
``pred_slot``          out   1      entry slot of the taken branch (0 when not taken)
``pred_offset``        out   3      instruction offset of the taken branch in the block
``pred_type``          out   2      type of the taken branch (0 when not taken)
``pred_way``           out   2      way that hit (0 on a miss)
``pred_victim``        out   2      way to allocate into if this block needs an entry
``pred_dir_index``     out   14     ``{B[9:0], pred_ckpt}`` on every prediction, hit or
                                    miss
``pred_ckpt``          out   4      global history before this block
``pred_slot_valid``    out   2      per entry slot: valid, hit, and at or after the fetch
                                    offset
``pred_slot_offset``   out   6      per entry slot: offset (slot 1 in bits 5:3)
``pred_slot_cond``     out   2      per entry slot: conditional type
``pred_slot_weak``     out   2      per entry slot: conditional with a weak bias counter
=====================  ====  =====  ======================================================

South edge, updates (``clk``):

====================  ====  =====  =======================================================
port                  dir   width  description
====================  ====  =====  =======================================================
``upd_valid``         in    1      an update is offered
``upd_ready``         out   1      an update can be accepted
``upd_pc``            in    48     address of the resolved branch (block and offset)
``upd_alloc``         in    1      1: allocate an entry in ``upd_victim``;
                                   0: slot update of the entry in ``upd_way``
``upd_way``           in    2      ``pred_way`` of the prediction
``upd_victim``        in    2      ``pred_victim`` of the prediction
``upd_type``          in    2      branch type: 0 conditional, 1 jump, 2 call, 3 return
``upd_taken``         in    1      resolved direction
``upd_target``        in    48     resolved target
``upd_slot``          in    1      entry slot that held the branch at prediction
``upd_weak``          in    1      ``pred_slot_weak`` of that slot at prediction
``upd_dir_index``     in    14     ``pred_dir_index`` of the prediction
====================  ====  =====  =======================================================

South edge, AXI4-Lite slave (``axi_clk``): ``axi_awvalid``, ``axi_awready``,
``axi_awaddr[11:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``,
``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``,
``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``, ``axi_rvalid``,
``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``. There is no
``prot`` signal. Addresses are byte addresses of 32-bit registers, and bits
1:0 are ignored.

South edge, clocks, resets and test:

===============  ====  =====  =============================================================
port             dir   width  description
===============  ====  =====  =============================================================
``clk``          in    1      core clock, 1.25 ns in releases 1.x, 1.0 ns in releases 2.0
                              to 2.4
``axi_clk``      in    1      register clock, ``clk`` divided by two with rising edges
                              aligned (2.5 ns in releases 1.x, 2.0 ns in releases 2.0
                              to 2.4)
``rst_n``        in    1      reset of the ``clk`` domain, asynchronous assertion
``axi_rst_n``    in    1      reset of the ``axi_clk`` domain, asynchronous assertion
``scan_en``      in    1      scan shift enable
``test_mode``    in    1      bypasses both reset synchronizers
``scan_in``      in    9      chains 0 to 7 on ``clk``, chain 8 on ``axi_clk``
``scan_out``     out   9      chain outputs
===============  ====  =====  =============================================================

Lookups
-------

A lookup is accepted in cycle t when ``fetch_valid`` and ``fetch_ready`` are
both high. Its prediction is on the east pins, with ``pred_valid`` high, in
cycle t+5, unless a redirect or a reset removes it. ``fetch_ready`` depends
on no input of the same cycle.

Let B be ``fetch_addr[47:5]`` (the fetch block) and o be ``fetch_addr[4:2]``
(the fetch offset). The prediction is computed from the four entries that B
indexes, one in each way, and from the direction-table row of B:

#. A way hits when its entry is valid, its parity is good and its tag equals
   the tag of B. ``pred_hit`` is high when some way hits and lookups are
   enabled (``CTRL.lookup_en``). The lowest-numbered hitting way is used.
   With ``lookup_en`` clear every prediction is a miss in every field and
   shifts no history. Victim choice, the pointer and ``PARITY_ERRORS`` go on.
#. A slot of the hitting entry is active when it is valid and its offset is
   at least o. Active slots are taken in order of offset.
#. A jump, call or return is predicted taken. A conditional with a strong
   bias counter (0 or 3) follows the counter's upper bit. A conditional with
   a weak counter (1 or 2) follows the direction-table counter when
   ``CTRL.dir_en`` is set, else its own counter's upper bit.
#. ``pred_taken`` is high when an active slot is predicted taken, and the
   first such slot gives ``pred_slot``, ``pred_offset``, ``pred_type`` and
   ``pred_target = {fetch_addr[47:45], target[44:2], 2'b00}``. Otherwise
   ``pred_target`` is ``{B + 1, 5'b0}`` and the three slot fields are zero.
#. The direction-table counter of slot s is counter ``2*h + s`` of row
   ``B[9:0]``, where h is ``pred_ckpt``. Counter k occupies bits
   ``2k+1:2k`` of the row, and its upper bit is its direction.
#. ``pred_slot_valid``, ``pred_slot_offset``, ``pred_slot_cond`` and
   ``pred_slot_weak`` describe both slots of the hitting entry and are zero
   for a slot that is not active or on a miss.

Global history
--------------

The global history is four bits, with the newest in bit 0. ``pred_ckpt``
is its value before the block. After each valid prediction it shifts in, oldest first, one bit for
each active conditional slot up to and including the first taken slot: the
predicted direction of that slot. A block thus adds zero, one or two bits.
A miss adds none. The history is zero after a core reset.

Redirects
---------

A redirect is a lookup accepted with ``fetch_redirect`` high. In the cycle
in which it is accepted:

* The lookups accepted in the four cycles before it are squashed, so none of
  them raises ``pred_valid``. The prediction already on the pins in that
  cycle stays.
* The history is set to ``fetch_redirect_ckpt``, then shifted by a zero if
  ``fetch_redirect_prior`` is high, then shifted by ``fetch_redirect_taken``
  if ``fetch_redirect_cond`` is high. The redirect's own lookup reads this
  history as its ``pred_ckpt``.

The fetch unit is expected to follow every taken prediction with a redirect
to its target, carrying that prediction's ``pred_ckpt``, its ``prior`` and
``cond`` facts and a taken direction. Wrong-path lookups behind the taken
branch then never train the history. A lookup that is not a redirect does
not change the history until its own prediction.

Redirects never cancel updates. Back-to-back redirects are allowed, and
each squashes what came before it.

Update port
-----------

An update is accepted in cycle u when ``upd_valid`` and ``upd_ready`` are
both high. ``upd_ready`` is low only while the update queue is full, during
a core reset, during the initialization sweep and during an invalidation. An
update accepted while ``CTRL.update_en`` is clear is discarded. It counts in
``UPDATES`` and, if it is an allocation, in ``ALLOCS``, but it reaches
neither table, makes no recent-allocation record and takes no place in the
table, steps neither the epoch nor the selector and is not counted in
``DROPPED``.

An allocation (``upd_alloc`` high) is sent to way ``upd_victim``, unless the
same fetch block was allocated in the last ``RECENT_ALLOCS`` allocations and
within ``RECENT_LIFE`` cycles, in which case it goes to the way of that
earlier allocation. It stays an allocation. A slot update (``upd_alloc``
low) is sent to way ``upd_way``. The way, the age stamp, the epoch step and
the policy selector's step of an update are all decided in the cycle in
which it is accepted, in acceptance order.

``CTRL.recent_dis`` turns the recent-allocation rule off (release 2.2).
While it is set the table holds no record: setting it clears every record,
and no allocation makes one, so every allocation goes to way
``upd_victim`` and is dropped if that way is disabled. Clearing it starts
the table empty, so an allocation redirects again only after a record made
once the bit is clear. A ``CTRL`` write whose handshake is in cycle w
changes the field for updates accepted from w-4 to w+4, which may use
either value, and for every update accepted after w+4. Lookups do not read
it. With the bit never set the block behaves exactly as release 2.1.

Each way applies its updates to the row of B in the order of acceptance, as
a read-modify-write of the whole entry:

* An allocation whose row holds a valid entry of the same tag, with good
  parity, is applied as a slot update that stamps the entry with the
  allocation's insertion stamp. Otherwise it writes a new entry: valid,
  the tag of B, the insertion stamp, the branch in slot 0 and slot 1 invalid.
* A slot update whose row does not hold a valid entry of the same tag with
  good parity is dropped and counted in ``DROPPED`` within
  ``VISIBLE_WINDOW`` cycles of its acceptance.
* A slot update sets the entry's age to the current epoch. If a valid slot
  has the branch's offset, that slot is trained: the counter moves one step
  towards the resolved direction and saturates when the update is a
  conditional, and is kept for a jump, call or return, the type is
  replaced, and a taken update replaces the target. Otherwise the branch
  goes into the first invalid slot, or, with both valid, replaces the slot
  of the larger offset.
* A new slot holds the offset, the type and ``upd_target[44:2]``. Its
  counter is 2 (conditional, taken), 1 (conditional, not taken) or 3 (other
  types).
* Parity is recomputed on every write: bit 0 covers the valid bit, tag and
  age, bit 1 both slots, each for even parity over the bits and itself.
  ``CTRL.parity_inject`` inverts bit 0 of every entry written.

A slot update of a conditional branch with ``upd_weak`` high also trains the
direction table, when ``CTRL.dir_en`` is set: counter ``2*h + upd_slot`` of
row ``upd_dir_index[13:4]``, with h = ``upd_dir_index[3:0]``, moves one step
towards ``upd_taken`` and saturates. After reset every direction counter is 1.

Visibility of updates
^^^^^^^^^^^^^^^^^^^^^

An update is never seen by a lookup accepted at or before its own
acceptance cycle, and is seen by every lookup accepted ``VISIBLE_WINDOW``
cycles or more after it. In between either outcome is correct. Updates of
one row, of a way or of the direction table, take effect in acceptance
order, so a lookup sees the row as it stands after some prefix of that
row's updates. Updates of different rows and of the two tables are not
ordered against each other.

Victim choice and insertion policy
----------------------------------

``pred_victim`` is chosen from the four entries that the lookup read. A
2-bit rotating pointer p gives the search order p, p+1, p+2, p+3 (modulo 4).
The victim is the first way in that order whose entry is invalid or has bad
parity, else the first way whose age is largest. The age of an entry is
``(epoch - stamp) mod 4``. The pointer advances by one after every valid
prediction. After a core reset the pointer and the epoch are 0, and a new
group of ``EPOCH_ALLOCS`` allocations starts.

The epoch is a 2-bit count that advances after every ``EPOCH_ALLOCS``
accepted allocations, so the allocation that completes a group of 64 is
stamped with the old epoch. A slot update stamps the entry with the
current epoch. An allocation stamps a new entry with the current epoch under
policy A, or with ``epoch - 2`` under policy B, so that it is evicted first
unless it is used.

Sets are named by ``B[9:0]``. A set with ``B[9:5] == B[4:0]`` is sampled for
policy A and always inserts with A. A set with ``B[9:5] == ~B[4:0]`` is
sampled for policy B and always inserts with B. Every allocation in an
A-sampled set increments the 10-bit policy selector and every one in a
B-sampled set decrements it, saturating at 0 and 1023. Other sets insert
with B when the selector is 512 or more, else with A. ``CTRL.policy`` can
force either policy for the other sets. The selector is 512 after reset.

Hold-off
--------

A way that needs a free cycle for its pending-update buffer asks the top for
one, and ``fetch_ready`` is then low for exactly one cycle. The share of
such cycles is the hold-off rate, counted in ``HOLDOFF_CYCLES``. In the
sustained workload of the specification it must be at most 3% of cycles.

A way asks only for a bank that lookups keep busy. Outside a sweep,
``fetch_ready`` does not fall for hold-off once no lookup has been accepted
for 16 cycles, nor while every waiting update is for a bank that the lookups
do not read.

Windows for checking
--------------------

Where an effect crosses from one domain or queue to another, the outcome is
fixed only outside these windows. The handshake cycle w of a register write
is the ``clk`` cycle that ends with the ``axi_clk`` edge at which the later
of its address and data is taken.

========================================  ================================================
event                                     window
========================================  ================================================
a ``CTRL`` write and a lookup             the lookup sees the old or the new value of each
                                          field on its own when it is accepted from 12
                                          cycles before to 4 cycles after the write's
                                          handshake
a ``CTRL`` write and an update, for       the update uses the old or the new value when
``update_en``, ``dir_en``, ``policy``     it is accepted from 4 cycles before to 4 cycles
and ``parity_inject``                     after the write's handshake
epoch used by a lookup's victim choice    any value held from 2 cycles before the lookup's
                                          acceptance to 4 cycles after
recent-allocation record                  matches up to 63 cycles after its allocation,
                                          never after 64
counter read                              a value held from 8 ``clk`` cycles before the
                                          read's address handshake up to the cycle in
                                          which ``rvalid`` rises, also around
                                          ``clear_counters``. ``STATUS`` fields follow
                                          the same rule.
ready outputs after ``rst_n`` rises       the first edge at which both are high is the
                                          257th to 264th after the first edge with
                                          ``rst_n`` high
invalidation                              256 to 656 cycles from ``busy`` rising to the
                                          ready outputs returning
a ``way_disable`` write and an update     see Way disable
a ``recent_dis`` write and an update      the update uses the old or the new value when
                                          it is accepted from 4 cycles before to 4
                                          cycles after the write's handshake
========================================  ================================================

Control and status registers
----------------------------

======  ==================  ======  ===========  ==========================================
offset  name                access  reset        fields
======  ==================  ======  ===========  ==========================================
0x000   ``ID``              RO      0x42544201   identification
0x004   ``CTRL``            RW      0x00000007   0 ``lookup_en``, 1 ``update_en``,
                                                 2 ``dir_en``, 3 ``recent_dis``
                                                 (release 2.2), 5:4 ``policy`` (0 or 3
                                                 selector, 1 force A, 2 force B),
                                                 8 ``parity_inject``, 15:12
                                                 ``way_disable`` (bit i for way i)
0x008   ``CMD``             WO      --           0 ``invalidate``, 1 ``clear_counters``;
                                                 reads as zero
0x00C   ``STATUS``          RO      --           0 ``busy``, 13:4 policy selector,
                                                 19:16 ``PUB_ENTRIES``, 21:20 epoch
0x010   ``LOOKUPS``         RO      0            valid predictions
0x014   ``HITS``            RO      0            valid predictions with ``pred_hit``
0x018   ``HOLDOFF_CYCLES``  RO      0            cycles with ``fetch_ready`` low for hold-off
0x01C   ``UPDATES``         RO      0            accepted updates
0x020   ``ALLOCS``          RO      0            accepted allocations
0x024   ``DROPPED``         RO      0            slot updates dropped on a tag mismatch,
                                                 and updates dropped because their way
                                                 was disabled
0x028   ``PARITY_ERRORS``   RO      0            valid predictions for which a way read
                                                 bad parity
======  ==================  ======  ===========  ==========================================

Unused bits read as zero. Writes honour ``axi_wstrb``. A write to a
read-only register is ignored and answered ``OKAY``. A read or write of any
other offset returns ``SLVERR`` (2) and read data zero. The counters
are 32 bits wide, wrap, live in the ``clk`` domain and are cleared by a
core reset and by ``CMD.clear_counters``. A counter read returns a value
held from 8 ``clk`` cycles before the read's address handshake up to the
cycle in which ``rvalid`` rises.

The slave takes one transaction at a time, and takes no address or data
while a response waits. A write needs both its address
and its data, which may arrive in either order or together. When a read and
a write are offered in the same cycle the write is done first, so the read
returns the written value. ``STATUS.busy`` is high during the initialization
sweep and during an invalidation.

Invalidation
^^^^^^^^^^^^

Writing ``CMD.invalidate`` clears every entry of the four ways and the
recent-allocation table. The direction table keeps its counters. By the
edge that ends cycle w+4 at the latest, where w is the write's handshake
cycle, ``fetch_ready`` and ``upd_ready`` fall and ``STATUS.busy`` rises.
Lookups accepted before ``fetch_ready`` falls are delivered and see the
entries as before the erase. Updates accepted before that are applied and
then erased. The sweep then writes all rows, and ``fetch_ready``,
``upd_ready`` and ``STATUS.busy`` return together. Every lookup accepted
after that misses until a new allocation is seen. Predictions of lookups
accepted before the command are delivered as usual. A second command taken
before the edge at which the ready outputs return has no further effect, and
one taken at that edge starts a new invalidation.

Way disable
^^^^^^^^^^^

Bit i of ``CTRL.way_disable`` takes way i out of use. With all four bits
clear the block behaves exactly as without the field. A core reset clears
it, and an AXI reset alone leaves it as written, because only the core
reset's sweep empties the ways. It is cleared at the first ``axi_clk`` edge
after ``rst_n`` falls. From the fall of ``rst_n`` to the end of the core
reset's sweep no write completes, and after that first edge the slave takes
no write address or data (Clocks and resets). A ``CTRL`` or ``CMD`` write
offered during a core reset, one taken at that first edge included, waits
and then takes effect in full.

A disabled way never hits. Every prediction field (``pred_hit``,
``pred_way``, ``pred_taken``, ``pred_target`` and the slot fields) is
computed as if that way's candidate entry were invalid, and a bad-parity
read in the way is not counted in ``PARITY_ERRORS``. A disabled way reads no
bank for lookups, so it never asks for hold-off.

``pred_victim`` is chosen by the rules of Victim choice among the enabled
ways alone. The search order is p, p+1, p+2, p+3 with the disabled ways left
out. The first enabled way in that order whose entry is invalid or has bad
parity is taken, else the first enabled way whose age is largest. The pointer
advances as before. ``pred_victim`` never names a disabled way while any way
is enabled. With all four ways disabled nothing hits and ``pred_victim`` is 0.

The way of an update is decided in its acceptance cycle u as before, with
these changes:

* A recent-allocation record that names a disabled way does not match.
  The table clears every record of a disabled way one cycle after the way
  is disabled, so outside the update window below no valid record names a
  disabled way, and an allocation that follows a record is never dropped.
* An update whose way is disabled is dropped. It is not sent to the way,
  needs no way credit and is included in ``DROPPED`` from cycle u+4 on.
* A dropped allocation makes no recent-allocation record. It still takes
  the next place in the table, as every allocation does, and leaves it
  invalid, so the oldest of the eight records leaves early.

A dropped update trains the direction table, counts in ``UPDATES`` and
``ALLOCS`` and steps the epoch and the selector as any other accepted update
would. Updates decided before their way was disabled are still applied to
it.

A disabled way keeps its entries but misses every update while it is
disabled. Before software enables a way again it must invalidate: write
``CMD.invalidate`` with the way still disabled, wait for ``STATUS.busy`` to
fall, and then clear the bit. A way enabled without that invalidation leaves
predictions and the ways of allocations unspecified until the next
invalidation.

A ``CTRL`` write whose handshake is in cycle w changes ``way_disable`` for
lookups and updates within these windows:

=================================  ===============================================
event                              window
=================================  ===============================================
lookup accepted in cycle t         t from w-12 to w+4, the lookup window of
                                   ``CTRL`` (Windows for checking)
update accepted in cycle u         u from w-4 to w+4. The update uses the old or
                                   the new value for its drop, and an allocation
                                   that follows a record of a way being disabled
                                   may still be sent to that way.
=================================  ===============================================

Inside the lookup window the hit rule can still use the old value while
victim choice and the ``PARITY_ERRORS`` count already use the new one, never
the reverse. Both of them then treat as disabled every way that is disabled
in either value, and ``pred_victim`` is 0 when that leaves no way. Lookups
and updates accepted before a window use the old value, and those accepted
after it use the new one.

Clocks and resets
-----------------

``axi_clk`` is ``clk`` divided by two outside the block, with rising edges
aligned, and every path between the domains is timed as synchronous.

``rst_n`` resets the ``clk`` domain: the ways, the direction table, the
history, the update queue, victim choice, the statistics counters and the
``STATUS`` fields. It also clears ``CTRL.way_disable`` and holds the
slave's write channels. ``axi_rst_n`` resets
the ``axi_clk`` domain: the slave and the other ``CTRL`` fields, among them
``recent_dis``, which a core reset alone leaves as written. Each reset
asserts asynchronously and is released two edges of its clock after the
input rises. ``test_mode`` bypasses both synchronizers.

=========================================  ====================================================
event                                      what is seen
=========================================  ====================================================
``rst_n`` falls                            ``fetch_ready`` and ``upd_ready`` fall in the same
                                           cycle, so no transfer is accepted on that edge.
                                           ``pred_valid`` is low from the next edge on. Every
                                           lookup and update in flight is lost.
``rst_n`` rises                            two edges later the sweep writes every row of the
                                           20 SRAMs in 256 cycles, with both ready outputs low.
                                           They rise together after the sweep: the first edge
                                           at which both are high is the 257th to 264th after
                                           the first edge with ``rst_n`` high. The first
                                           lookup then misses, and the first update is applied.
``axi_rst_n`` falls                        the AXI ready outputs fall in the same cycle, and
                                           ``bvalid`` and ``rvalid`` fall at the next edge.
                                           A transaction in flight is lost. ``CTRL`` returns
                                           to its reset value, apart from ``way_disable``.
                                           The ``clk`` domain keeps working and sees the
                                           reset value of ``CTRL``.
``axi_rst_n`` rises                        the ready outputs rise two ``axi_clk`` edges later,
                                           and the first transaction then completes normally.
``rst_n`` alone falls during AXI traffic   ``axi_awready`` and ``axi_wready`` fall at the
                                           first ``axi_clk`` edge after ``rst_n`` falls,
                                           and rise again at the first ``axi_clk`` edge
                                           after the edge at which ``fetch_ready`` and
                                           ``upd_ready`` rise at the end of the sweep. A
                                           write taken at that first edge or offered
                                           meanwhile, or with one part taken before,
                                           completes then and takes effect, with its
                                           response. Reads are answered throughout, with
                                           the counters' reset values and
                                           ``way_disable`` as zero, except that a read
                                           waits behind a write taken at that first edge
                                           or with one part taken.
=========================================  ====================================================

Scan and test
-------------

In shift mode (``scan_en`` high, ``test_mode`` high) both clocks run at
10 ns. Chains 0 to 7 run on ``clk`` through the top's flops and then through
chain i of ``u_way0`` to ``u_way3`` in turn. Chain 8 runs on ``axi_clk``.
Synchronizer flops are in no chain. Every scan flop inverts between its
input and its output, so a chain delivers its data inverted after an odd
number of flops.

Partition ``btb_way``
---------------------

The partition is hardened once and placed four times. Every input and
output is registered at its boundary. Its ports are for the top alone and
are given here for integration.

=======================  ====  =====  =================================================
port                     dir   width  description
=======================  ====  =====  =================================================
``clk``                  in    1      core clock
``rst_n``                in    1      synchronous reset, registered by the top
``way_id``               in    2      way number, tied at the top
``scan_en``              in    1      scan shift enable
``scan_in``              in    8      scan chains
``scan_out``             out   8      scan chains
``lkp_valid``            in    1      lookup in its L2 stage
``lkp_addr``             in    46     fetch address bits 47:2
``wu_valid``             in    1      an update for this way
``wu_alloc``             in    1      allocation (1) or slot update (0)
``wu_addr``              in    46     branch address bits 47:2
``wu_type``              in    2      branch type
``wu_taken``             in    1      resolved direction
``wu_target``            in    43     target bits 44:2
``wu_stamp``             in    2      age stamp to write
``wu_parity_inject``     in    1      invert parity bit 0 of the written entry
``inv_req``              in    1      one-cycle request to clear every entry
``ret_valid``            out   1      the return bus holds a lookup result
``ret_hit``              out   1      tag match on a valid entry with good parity
``ret_perr``             out   1      the entry read has bad parity
``ret_entry_valid``      out   1      the entry is valid with good parity (victim choice)
``ret_age``              out   2      age stamp of the entry
``ret_first``            out   1      the entry slot that comes first in offset order
``ret_slot_valid``       out   2      per slot: valid, hit, at or after the fetch offset
``ret_slot_offset``      out   6      per slot: offset
``ret_slot_type``        out   4      per slot: type
``ret_slot_ctr``         out   4      per slot: bias counter
``ret_slot_target``      out   86     per slot: target bits 44:2
``wu_release``           out   3      credits returned this cycle
``wu_dropped``           out   1      a slot update was dropped
``holdoff_req``          out   1      one-cycle request for a free cycle
``busy``                 out   1      a sweep is running
=======================  ====  =====  =================================================

The top keeps one credit counter for each way, starting at ``PUB_ENTRIES``.
Every update sent costs one credit, and the way returns exactly one credit
for every update it received, merged and dropped ones included, through
``wu_release``, which counts every release of its cycle.

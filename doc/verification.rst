Prespa-BTB verification
=======================

The testbench ``btb_tb`` drives ``btb_top`` at its pins and checks it against
the reference model in ``tb/btb_model.sv``, which follows the interface note.
Lookups and updates come either from a fetch-unit and branch-unit model that
runs a generated branch program (``tb/btb_frontend.sv``,
``tb/btb_program.sv``) or from directed sequences written in each test. The
partition's sign-off runs the same bench, with ``btb_way`` standing as the
four ways of the top.

Every run makes these checks in every cycle:

- A prediction must be one that the model gives for some legal state of the
  rows it read. Inside the visibility window a row may stand after any prefix
  of its updates, and ``CTRL`` and the epoch may take any value from their
  windows in the interface note.
- ``pred_valid`` comes exactly five cycles after an accepted lookup, unless a
  redirect or a reset removed it.
- The ready outputs follow the sweep, invalidation and hold-off rules, and
  ``fetch_ready`` never depends on the inputs of its own cycle.
- Every counter read over AXI lies within the bounds that the model keeps for
  the last 8 cycles, and ``STATUS`` matches the busy state, the selector and
  the epoch.
- The AXI responses hold until taken, and no control output is unknown after
  the first reset.

Runs
----

Sign-off takes twelve bench runs at most, and the project has twelve. New
cases are therefore added at the end of an existing run, where they leave
that run's earlier stimulus unchanged. ``bash tests/run_bench.sh`` builds the
bench with Verilator and runs all twelve. ``BENCH_SIM=other`` runs them in
the simulator named in ``tools/``.

.. list-table::
   :header-rows: 1
   :widths: 14 36 30 20

   * - run
     - stimulus
     - checks beyond the common ones
     - covers
   * - ``+test=workload``
     - The sustained workload of seed 1, with AXI reads in 3% of cycles.
       2,000 cycles of warm-up, then an 8,000-cycle measured window.
     - ``HOLDOFF_CYCLES`` equals the bench's own count, and the hold-off rate
       is at most 3%. The rates and the latency are printed as figures.
     - Sustained workload, Hold-off. Rows 6, 10, 11
   * - ``+test=core_reset``
     - A core reset in mid-traffic with AXI reads and commands during it. A
       lookup and an update wait for the first cycle after the sweep. Then one
       reset for each bank while every way holds a merged row that waits to
       be written into that bank, with lookups keeping the bank busy.
     - Counters read zero during the reset, the readies return after the
       sweep, and the waiting lookup misses and the waiting update is
       applied. After each of the four later resets the blocks whose writes
       were waiting miss.
     - Resets. Row 7
   * - ``+test=axi_reset``
     - An AXI reset between a write's address and its data, and another with
       a read in flight while ``CTRL.dir_en`` is clear, under traffic.
     - The AXI readies are low until two edges after the reset, ``bvalid`` and
       ``rvalid`` fall, the first transaction completes and ``CTRL`` is back
       at its reset value on both sides.
     - Resets. Row 7
   * - ``+test=redirects``
     - Back-to-back redirects with lookups in every stage, all combinations
       of prior, cond and taken, slot 1 taken after a not-taken slot 0,
       wrong-path lookups behind a taken block, and traffic whose redirects
       all come about 100 cycles late.
     - The four lookups before a redirect are squashed and the history is
       repaired. At least one redirect is more than 64 predictions late.
     - Redirects, Global history. Rows 4, 8, 17, 18
   * - ``+test=pending``
     - A one-block loop on the bank that 64 allocations and 64 slot updates
       need, 14 pairs of merging updates to one row, each bank of each way
       under a loop, a storm of 400 updates to one row, and updates to the
       free banks.
     - Every row after the window, no hold-off where no bank conflict calls
       for one, and the update port still accepting.
     - Pending-update buffer, Credits, Hold-off. Rows 5, 6, 15
   * - ``+test=races``
     - A lookup and an update of one row from three cycles apart either way,
       another block's allocation before a slot update, two allocations of
       one block, eviction and re-allocation, high address bits, record
       expiry, random traffic on shared rows. At the end, an invalidation
       while an allocation record is live and two allocations of the same
       block after it.
     - The way of each allocation and the dropped slot update. After the
       invalidation the block misses, its next allocation goes to its own
       ``upd_victim`` and not to the recorded way, and a repeat inside the new
       record's life joins the new entry.
     - Recent-allocation table, Invalidation. Rows 2, 3, 16
   * - ``+test=buffer``
     - Updates that wait behind a one-bank loop in each way, chains of
       followers at deep entries, the service order of re-taken entries, the
       direction-table buffer's write order, slot updates to rows of bad
       parity, forwarding from every entry of every bank, then an
       invalidation. At the end, in each way, an owner in entry 8 with two
       followers in entries 10 and 9, read by eight back-to-back lookups.
     - A hold-off between 32 and 64 cycles after a blocked update, every row
       after the window, the invalidation done within 656 cycles. The state
       between the two followers is seen by exactly one of the back-to-back
       lookups, because followers merge one a cycle.
     - Pending-update buffer, Hold-off. Rows 5, 6
   * - ``+test=registers``
     - Every register with byte strobes, address and data in either order, a
       read offered with a write, unmapped offsets, writes to read-only
       registers, ``clear_counters``, phases with lookups off, updates off and
       parity inject, and an invalidation under traffic with a second command
       during it.
     - Reset values, read data and responses, masked fields, injected entries
       that miss and are counted in ``PARITY_ERRORS``.
     - Control and status registers, Invalidation
   * - ``+test=direction``
     - A correlated program without fetch gaps, then with 40% gaps, and a
       phase with ``CTRL.dir_en`` clear.
     - At least 50 predictions with a weak conditional while the table is on.
     - Direction table. Rows 1, 11, 17, 18
   * - ``+test=victim``
     - Rows of four ages across epoch steps, a second working set, sampled
       sets that drive the selector to both ends, each ``CTRL.policy``, and an
       allocation that finds its own block.
     - Selector saturation at 0 and 1023, victims and stamps through the
       model.
     - Victim choice and insertion policy. Rows 12, 13
   * - ``+test=random +seed=1``, ``+seed=2``
     - Program traffic mixed with random lookups, redirects and updates,
       ``CTRL`` changes, counter clears and invalidations, in 12 random
       phases.
     - The common checks only.
     - Row 15 and the model as a whole

Mutants
-------

We ran ``signoff run signoff/btb_way.toml --only bench,mutants`` and the same
for ``signoff/btb_top.toml`` with this bench on the frozen RTL (commit
``1d4c6d7``), into ``build/signoff/tb_mut_way`` and ``build/signoff/tb_mut_top``.
The draw follows the RTL, and both runs drew the same mutants as the sign-off
runs before the bench change.

=========  =======  ===================  ==========  ===========
level      draw     bar                  before      after
=========  =======  ===================  ==========  ===========
btb_way    all      26 of 30             28 of 30    30 of 30
btb_way    control  14 of 20             20 of 20    20 of 20
btb_top    all      26 of 30             30 of 30    30 of 30
btb_top    control  14 of 20             17 of 20    17 of 20
=========  =======  ===================  ==========  ===========

The partition's control draw replaced two mutants that its proof found
equivalent (93 and 102), and the top's replaced two that were set aside by
rule (92 and 98). Five mutants survived the runs before the change:

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - mutant
     - change
     - effect
     - outcome
   * - way 18
     - ``btb_way_pub.sv:260``, bit 10 of ``~apply_q`` stuck at 1 in
       ``still_blocked`` of entry 9
     - A follower in entry 9 whose last blocker is entry 10 merges one cycle
       late
     - caught by ``+test=buffer``
   * - way 25
     - ``btb_way_pub.sv:437``, reset of ``candidate_q`` of bank 0 lost
     - The sweep after a core reset leaves row 0 of bank 0 holding a waiting
       row
     - caught by ``+test=core_reset``
   * - top 91
     - ``btb_way.sv:247``, bank 2 term of ``lookup_row[50]`` stuck at 1 in
       ``u_way1``
     - Slot 0 of every entry that ``u_way1`` reads looks valid
     - survives, argued equivalent, undecided in the equivalence tool at
       the top with SRAM models
   * - top 99
     - ``btb_way_pub.sv:404``, reset of ``timer_q`` of entry 2 lost in
       ``u_way3``
     - The timer keeps its value through a reset
     - survives sign-off, proved equivalent in the equivalence tool at
       ``btb_way_pub``
   * - top 108
     - ``btb_stats.sv:37``, bit 28 of the next value of ``allocs`` stuck at 0
     - ``ALLOCS`` never reaches 2^28
     - survives sign-off, caught by the unit test ``make stats-test``

Way 18. A follower may merge in the cycle after its last blocker is applied,
because ``still_blocked`` leaves out the entry being applied. With the
mutant, entry 9 waits one more cycle for entry 10. Rows still end up right,
so only the timing of the merge shows it. The new case in ``+test=buffer``
fills entries 0 to 7 with owners that wait behind a one-bank loop, puts the
row's owner in entry 8, a short update to a free bank in entry 9 and the
first follower in entry 10, and sends the second follower once entry 9 has
left, so that it takes entry 9 and waits on entries 8 and 10. Eight
back-to-back lookups of the row then take its row from the buffer as the
owner's update and the two followers are applied. Since followers merge one a
cycle, the state between the two followers must be seen by exactly one of
them. The mutant makes it two.

Way 25. The sweep writes the buffer's write data, which is zero only while no
entry is a candidate for the bank. Without its reset, ``candidate_q`` keeps
the entry that waited for bank 0 when the reset came, and the sweep writes that
entry's row into row 0 of bank 0 in every reset cycle and once after. The new
case in ``+test=core_reset`` picks four blocks whose index in every way is
row 0 of one bank, allocates one into each way while lookups of those blocks
keep the bank busy, and resets the core while the merged rows wait to be
written. After the sweep all four blocks must miss. It does this for each of
the four banks.

Top 91. Bit 50 of a row is slot 0's valid bit. Every write puts a valid slot 0
in a valid entry. A new entry takes the branch in slot 0, and a merge into an
entry of the same tag trains, replaces or keeps slot 0 but never clears it.
The sweeps write zero rows, and an entry written with injected parity never
hits. A lookup uses slot 0's valid bit only through ``active0``, which also
needs a hit, and the parity check works on the SRAM's read data, not on
``lookup_row``. No input sequence can therefore make the mutant differ at the
pins of the top.

We ran the equivalence tool on the partition with ``make -f
tools/mutant_proofs/proofs.mk mutant-proof-91``. The target synthesizes the
mutated ``btb_way``, proves that netlist equal to the mutated RTL (8 s), and
then compares it with the RTL as it is, from any power-up. The second proof
ends not equivalent after 34 s, with a short trace in which bank 2
returns a valid row of the looked-up tag with bit 50 low, so
``ret_slot_valid[0]`` differs. The SRAMs are boxes compared at their pins, as
in the sign-off proof, so their read data take any value. The partition
alone cannot rule such a row out even with models of its SRAMs, because a
lookup during the sweep after a reset reads the row as it powered up. Only
``btb_control`` holds lookups back until the sweeps end. A proof therefore
needs the top with SRAM models. After ``proofs.mk`` gained the proofs below,
a rerun of this target gave the same verdict (4 s and 21 s).

``make -f tools/mutant_proofs/proofs.mk mutant-proof-91-top`` runs it. The
golden and the mutant both give ``u_way1`` renamed copies of ``btb_way``, of
its SRAM wrapper and of the behavioural model
``tb/models/fakeram_256x128.sv``, so the four SRAMs of ``u_way1`` are
registers and their data are no longer free. The mutation goes into the copy
of ``btb_way`` alone, as in the sign-off draw. The other 16 SRAMs stay boxes
compared at their pins. They are alike in both designs and only widen what
their reads may return, so an equal verdict would also hold with their
models. The model reads x while its SRAM is not enabled, which the netlist
cannot match for every value, so the proof lets an x of the RTL take
whatever value serves. No such x reaches
``lookup_row``, because a bank is always enabled in the cycle before
``l4_bank_slice_q`` selects it. Both clocks count, ``scan_en`` and
``test_mode`` are held low, both reset pins are held low for 4 cycles, and
each run has four threads.

.. list-table::
   :header-rows: 1
   :widths: 25 30 10 35

   * - SRAM models
     - check
     - time
     - outcome
   * - all 20 (2,160,786 cells, 607,321 registers)
     - netlist against the mutated RTL, any power-up, every x of the RTL
       matched
     - 1,995 s
     - undecided: the synthesis stages that guide the search were over the
       tool's size limit and went unused, and no relation between the
       registers was found
   * - the 4 of ``u_way1`` (548,899 cells, 149,861 registers)
     - netlist against the mutated RTL, from the reset
     - 163 s
     - equivalent
   * - the 4 of ``u_way1``
     - netlist against the RTL as it is, both from the reset
     - 3,258 s
     - undecided at the 3,600 s budget

The first row is a trial by hand with all SRAMs as models (synthesis
220 s and 10.5 GB), which the tool could not relate to the mutated RTL. The
target therefore models the SRAMs of ``u_way1`` alone. Its synthesis took
52 s, and the verdict run peaked at 17.5 GB and 5,647 s of processor time.
It found no difference and no relation between the registers, and its search
for one ran out at 3,254 s. With the registers paired by name it left two
points open, the data inputs of ``u_way1.ret_first`` and
``u_way1.ret_slot_valid``, the return registers behind ``active0``. These
points differ only where the row that reaches ``lookup_row`` is valid,
has good parity and the looked-up tag, and has slot 0 invalid. Ruling that out
takes an invariant over all 1,024 rows of ``u_way1``, the buffer's rows and
the sweep, which the tool did not find. The mutant therefore stays a
survivor, argued equivalent and not proved. No run showed it changing a pin,
so it is not a bench gap.

Top 99. ``timer_q`` feeds only ``timer_next``, which is zero whenever its
entry needs no bank. An entry needs a bank only while it is active, and the
reset clears ``active_q`` and ``update_valid_q``, so in the first cycle after
the reset the timer is rewritten with zero before any entry can use it. The
same change at the partition is its mutant 102, whose inverted reset condition
also leaves entry 2's timer as it is during a reset, and the sign-off proof
found it equivalent there. Partition mutant 93 is the same change at entry 7.
At the top the sign-off proof did not finish in its time.

``make -f tools/mutant_proofs/proofs.mk mutant-proof-99`` proves the netlist
of the mutated ``btb_way_pub.sv`` equal to the mutated RTL (7 s), but the
equivalence tool gives no answer against the RTL as it is. In every run it
found no difference and no relation between the registers of the two designs
that it could prove. Each run was given four threads:

===============  ==================================  ======  ====================
start            claim                               budget  outcome
===============  ==================================  ======  ====================
any power-up     the mutant acts as the RTL from     600 s   undecided at 427 s
                 some start
one-cycle reset  the same                            600 s   undecided at 551 s
one-cycle reset  the same                            1800 s  undecided at 1650 s
one-cycle reset  both agree from any two starts      600 s   undecided at 562 s
===============  ==================================  ======  ====================

The second row is the target as it stands. The others come from the same
target with ``MUTANT_99_RESET=`` (empty), ``MUTANT_WALL=1800`` and
``MUTANT_99_MODE=reset``. A fifth run also demanded that no register without
a reset ever shows at the pins. It failed on the RTL itself, whose SRAM write
enable already shows such a register, so it says nothing about the mutant.
The tool suggests that it may pass if it can choose the value of registers
without a reset once the reset is over. That would choose the timer's value
and hide the change under test, so we did not run it.

The smallest module that holds the mutation is ``btb_way_pub``, and there
the proof is decided. ``make -f tools/mutant_proofs/proofs.mk
mutant-proof-99-pub`` synthesizes the mutated buffer alone at the depth that
``btb_way`` gives it (``ENTRIES`` = 14, from ``BTB_PUB_ENTRIES``) and proves
that netlist equal to the mutated RTL (9 s). It then compares the netlist
with the buffer as it is, both from a one-cycle reset, with ``scan_en`` held
low and four threads. The buffer's inputs are free, including later resets,
so the proof covers whatever the partition and the top drive into it. The
run ended equivalent after 1,294 s (4,734 s of processor time, 2.6 GB), with
the registers free rather than paired, and the certificate of the proof
passed its independent check. A first run of the same job by hand, on a less
loaded machine, took 741 s. The machine was shared during the target's run,
so the target now allows 3,600 s. Mutant 99 therefore cannot change a pin of
the top in functional mode. It stays a
survivor of the sign-off draw, whose own proof gives up after about a minute,
within the bar.

Top 108. ``ALLOCS`` reaches bit 28 after 2^28 accepted allocations since the
last reset or ``clear_counters``, which at one allocation a cycle takes 0.34 s
of the block's time and several hours of simulation. The counters have no
preset or load register, and sign-off does not allow the bench to reach into
the design, so no sign-off run shows it. It stays a survivor of the sign-off
draw, within the bar.

The unit bench ``tests/stats/btb_stats_tb.sv`` (``make stats-test``) runs
``btb_stats`` alone. It presets a counter between two clock edges by forcing
the register and releasing it at once. For each of the seven counters it then
counts one event from 2^k - 1, from 2^k and from all ones but bit k, for every
k from 27 to 31, and one from 0xFFFFFFFF, which must wrap to 0. ``dropped``
also adds four ways across the wrap. Every counter is compared with a model in
every cycle, and clear and reset are checked from high counts. On the RTL it
passes all 1,142 checks, in Verilator and in the simulator
(``STATS_SIM=other``). ``make stats-test-mutant`` runs it on a copy of
``btb_stats.sv`` in which bit 28 of the next value of ``allocs`` is held at 0.
That run fails 89 of the 1,142 checks, all on ``allocs``. One event from
0x0FFFFFFF gives 0x00000000 instead of 0x10000000. CI runs both, the
mutant as a bad input that must fail.

Invalidation and the recent-allocation table
--------------------------------------------

Row 16 of the design review asks that a record made before an invalidation
steers no allocation after it. The new case at the end of ``+test=races``
allocates a block into way 1, writes ``CMD.invalidate`` while the record is
live (the bench fails if the write comes 64 cycles or more after the
allocation), and after the sweep sends the block again with ``upd_victim`` 3
and then with ``upd_victim`` 0 eight cycles later. The block must miss after
the sweep, hit in way 3 after the window, and show both slots. It passes on
the RTL.

Note that the clear of the table on an invalidation cannot be seen at the
pins. A record lives 64 cycles, while ``upd_ready`` stays low for at least the
256 cycles of the sweep, so every record made before the command has expired
when the next update is accepted. We ran the case alone on two patched copies
of ``btb_recent_table.sv`` in the build folder:

==============================================  ========================================
copy                                            result
==============================================  ========================================
RTL as it is                                    ``BENCH PASS``
clear on invalidation removed                   ``BENCH PASS``
clear removed and records never expire          fails, the block hits in way 1, not 3
==============================================  ========================================

In the full ``+test=races`` run the last copy already fails at the older
expiry case, before the invalidation.

Way disable (release 1.1)
-------------------------

Release 1.1 is checked with the bench of ``eco/tb.patch``, which ``make
eco-src`` applies to a copy of ``tb/`` next to the patched RTL in
``build/eco/src``. ``eco/design.json`` keeps the ten directed runs and
``+test=random +seed=1`` of release 1.0 as they are and has
``+test=disable +seed=3`` in place of ``+test=random +seed=2``, so it still
has twelve runs. ``DESIGN_JSON=eco/design.json bash tests/run_bench.sh``
builds and runs them. Together they take about 15 s of Verilator time, of
which the new run takes about 5 s for 47,632 cycles.

The model follows the interface note (Way disable):

- A disabled way neither hits nor counts a parity error. Victim choice skips
  the disabled ways in pointer order and gives way 0 when all four are
  disabled.
- A lookup in the window of a ``CTRL`` write may use the old value, the new
  one, or the old disable bits for the hit rule together with victim choice
  and parity that leave out every way disabled in either value.
- An update for a disabled way is dropped. It counts in ``DROPPED`` at once,
  with the counter allowed to lag by 4 cycles, and it trains the direction
  table, steps the epoch and the selector and counts in ``UPDATES`` and
  ``ALLOCS`` like any other. A record of a disabled way does not match, and a
  dropped allocation takes a place among the last ``RECENT_ALLOCS`` records
  but never matches.
- A core reset clears the field, an AXI reset keeps it, and a ``CTRL`` write
  up to the second ``clk`` edge with ``rst_n`` high leaves it clear.
- The bench sends no update from 4 cycles before to 4 cycles after a write
  that changes ``way_disable``, except in the update window trials. There an
  update for the changing way stays open in the model, so lookups may see its
  row with or without it, until the test reads ``DROPPED`` and settles it.

With the field at zero the release 1.0 runs behave as before. The twelve
runs of ``design.json`` give the same notes and cycle counts with the patched
bench on the release 1.1 RTL as with the release 1.0 bench on the release 1.0
RTL. Only ``+test=registers`` sets the field, when it writes all ones with
strobe 1, and it now expects ``0x0000F137`` there. The ways are empty and idle
while the bits are set.

Cases of ``+test=disable``
^^^^^^^^^^^^^^^^^^^^^^^^^^

The cases run in this order, and the model checks every prediction and
counter read of each of them. Rows are those of the design review.

.. list-table::
   :header-rows: 1
   :widths: 14 36 34 16

   * - case
     - stimulus
     - checks beyond the model
     - covers
   * - levels
     - Three resident entries in each way. Way 2, then ways 0 and 2, then all
       four are disabled. At each step a slot update and an allocation are
       sent for every way, and after an invalidation the same steps run under
       program traffic.
     - Hits only in enabled ways, no victim in a disabled way, ``DROPPED``,
       ``UPDATES`` and ``ALLOCS`` exact after each step. With all four ways
       disabled nothing hits and the victim is 0.
     - Way disable
   * - dropped training
     - Two weak taken slot updates for disabled way 2, then 64 allocations
       for it, 16 of them in A-sampled sets.
     - A weak conditional of way 0 on the trained counter predicts taken.
       ``STATUS`` moves by one epoch and 16 selector steps.
     - Way disable
   * - victim
     - Eight targets whose rows are full in ways 0, 1 and 3, and empty or
       written with injected parity in way 2. Four lookups of each target,
       first with way 2 enabled and then disabled, then an allocation into
       each victim.
     - Enabled, the victim is way 2 and ``PARITY_ERRORS`` rises by 16.
       Disabled, no victim is way 2 at any pointer value and
       ``PARITY_ERRORS`` stays. Every target then hits outside way 2.
     - Row 20
   * - traffic
     - For ways 1 and 3, a one-bank loop with 14 updates waiting in the way's
       buffer and 4 in the queue when the way is disabled. Then 22 updates
       for the way and 4 allocations for the others, an invalidation, the
       way enabled and 4 allocations for it.
     - ``upd_ready`` low at the write, no hold-off from 16 cycles after it,
       ``DROPPED`` up by exactly 22, the other ways' allocations hit, the
       invalidation within 656 cycles and the new allocations hit.
     - Row 23
   * - record
     - A block allocated into way 2, way 2 disabled, a miss and three repeats
       within 64 cycles: to the miss's victim, to another enabled way and to
       way 2. A block repeated after 7 and after 8 dropped allocations, and a
       dropped allocation followed at once by a repeat.
     - All repeats join the first victim's entry and none is dropped. The
       repeat after 7 drops joins its record, the one after 8 takes its own
       victim. ``DROPPED`` exact.
     - Row 19
   * - record places
     - Four passes from an invalidation, which fill all 8 places of the
       table. In two, records name enabled ways while ways 2 and 3 or 1 and
       3 are disabled. In two, records name ways 2 and 3 or 1 and 3, which
       are disabled before the repeats.
     - Repeats join records of enabled ways and take their own victim after
       records of disabled ways, in every place.
     - Row 19
   * - resets
     - An AXI reset with way 2 disabled, a core reset with a ``CTRL`` write
       during it, and ``CTRL`` writes at ten offsets around the release of
       ``rst_n``, each followed by the next core reset.
     - ``CTRL`` reads ``0x00004007`` after the AXI reset, the block of way 1
       hits, the block of way 2 misses and an allocation for way 2 is
       dropped. The write during the core reset reads back ``0x00000003``. A
       write at the second edge with ``rst_n`` high leaves the field clear,
       one at the third sets it.
     - Row 22
   * - lookup window
     - 48 back-to-back lookups of a block that is the oldest entry of four
       full rows, across the write that disables its way (ways 3 and 0), then
       48 lookups of an empty row across the write that enables the way after
       an invalidation.
     - Before w-12 the old value alone, after w+4 the new one alone: a miss
       with no victim in the disabled way, and after the enabling write that
       way as victim of the empty row.
     - Way disable, Windows
   * - parity window
     - 48 lookups across the write that disables way 1, of a block whose
       way-1 entry has injected parity and whose other entries are valid.
     - ``PARITY_ERRORS`` rises by exactly the number of lookups whose victim
       is still way 1.
     - Row 20
   * - update window
     - 60 trials on way 2: one allocation from 7 cycles before to 7 after
       posting the write, in both clock phases, against a write that
       disables the way and, after an invalidation, one that enables it.
       After an enabling write the block is allocated again to another way.
     - ``DROPPED`` tells whether the allocation was applied. From u = w-5
       down the old value holds, from w+5 up the new one, and every offset
       from -5 to 5 is reached in both directions. The repeat joins the way
       only if the first allocation was applied.
     - Row 19, Windows
   * - random
     - The 12 random phases of ``+test=random``, with phases that disable
       random ways under traffic and enable them again after an
       invalidation. Seed 3 makes 5 such writes and 2 enables.
     - The model only.
     - The model as a whole

On the release 1.1 RTL the hit rule changes for lookups accepted from t = w
on, and the run notes three lookups, from w-3 to w-1, that hit by the old
value but take their victim by the new one. Updates change from u = w on in
both directions. The model takes for a lookup any ``CTRL``
value held from t-12 to t+4, as in release 1.0. That makes a lookup whose
prediction is out before the handshake use the old value, which the
interface's window allows and no design can avoid, so only the bound after
the window needs the explicit check.

Broken copies of the RTL
^^^^^^^^^^^^^^^^^^^^^^^^

Each copy below is the patched RTL with one change, built in the build folder
and run through all twelve runs of ``eco/design.json``. Every copy fails a
run. The eleven release 1.0 runs pass on every copy except the last, so the
new run carries these checks alone.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - copy
     - change
     - first failure
   * - victim not masked
     - ``eligible`` of ``btb_predict`` all ones
     - ``+test=disable``, levels: ``pred_victim`` 2 with way 2 disabled
   * - victim masked by the lookup gate alone
     - ``eligible = ret_valid``
     - ``+test=disable``, parity window: 20 parity errors for 23 lookups with
       victim 1
   * - hit not masked
     - ``lkp_valid`` of the ways not gated
     - ``+test=disable``, levels: a hit in disabled way 2
   * - lookup gate 8 cycles late
     - ``lkp_valid`` gated by ``way_disable`` delayed 8 cycles
     - ``+test=disable``, lookup window: a hit in way 3 after w+4
   * - parity of a disabled way counted
     - L5 mask taken out of ``pred_perr``
     - ``+test=disable``, parity window: 23 parity errors for 20 lookups with
       victim 1
   * - no drop
     - ``decided_drop`` tied low
     - ``+test=disable``, levels: ``DROPPED`` 0 for 2 updates
   * - drop 8 cycles late
     - the drop decision takes ``way_disable`` delayed 8 cycles
     - ``+test=disable``, update window: an allocation 5 cycles after the
       disabling write applied
   * - queue drops not counted
     - ``dropped_queue`` left out of ``DROPPED``
     - ``+test=disable``, levels: ``DROPPED`` 0 for 2 updates
   * - a drop spends a way credit
     - credits fall on ``send`` instead of ``way_send``
     - ``+test=disable``, levels: the first invalidation does not finish in
       656 cycles
   * - a drop does not train the direction table
     - ``dir_update_valid`` on ``way_send``
     - ``+test=disable``, dropped training: the weak conditional predicts
       not taken
   * - a drop does not step the epoch
     - the policy's ``allocate`` gated by the drop
     - ``+test=disable``, dropped training: ``STATUS`` epoch and selector
   * - records of a disabled way kept
     - the clear of records of disabled ways taken out
     - ``+test=disable``, record: the block misses after its repeats
   * - a dropped allocation makes a record
     - ``record_valid`` set for a dropped insert
     - ``+test=disable``, record: the block misses after a dropped
       allocation and its immediate repeat
   * - one place checks the wrong way
     - place 6 of the table clears its record by way ``{1, way[0]}``
     - ``+test=disable``, record places: the repeat of place 6 misses its
       record
   * - AXI reset clears the field
     - ``way_disable`` also reset by the AXI reset
     - ``+test=disable``, resets: ``CTRL`` reads ``0x00000007`` after the AXI
       reset
   * - AXI reset instead of core reset
     - ``way_disable`` reset by the AXI reset only
     - ``+test=disable``, resets: as above, and a write during the core
       reset sets the field
   * - strobe ignored
     - ``way_disable`` written without ``axi_wstrb[1]``
     - ``+test=registers``: ``CTRL`` reads ``0x0000F037``

Coverage and mutants
^^^^^^^^^^^^^^^^^^^^

We ran ``signoff run signoff/btb_top_eco.toml --only coverage,mutants`` on
the patched RTL of ``build/eco/src``. Coverage reaches 797 of 797 lines and
305 of 305 branches. The first run, before the record places case, caught 29
of 30 mutants of the whole draw and 17 of 20 of the control draw. Its one new
survivor was all-draw mutant 5, ``btb_recent_table.sv:52``, bit 1 of the way
of record 6 stuck at 1 where the table clears the records of disabled ways.
Record 6 then clears a record of way 0 or 1 when way 2 or 3 is disabled, so a
repeat of that block loses its record. No earlier case put a record of an
enabled way in place 6 while another way was disabled. The record places case
fills every place in that state and catches it, and the broken copy with the
same change above fails there too.

=======  ==========  ========  ========
draw     bar         first     final
=======  ==========  ========  ========
all      26 of 30    29 of 30  30 of 30
control  14 of 20    17 of 20  17 of 20
=======  ==========  ========  ========

The three survivors of the control draw are those of release 1.0 (Mutants
above). Mutants 91 and 99 lie in ``btb_way``, which the change leaves alone.
The proof of mutant 99 holds here too, because it leaves the buffer's inputs
free. The proof runs of mutant 91 at the top used the RTL of release 1.0.
Mutant 108, bit 28 of ``ALLOCS``, lies in ``btb_stats.sv``, which the change
touches only in the ``DROPPED`` sum. No bench run reaches 2^28 allocations,
so it stays with the unit test. The draw hits little of the new logic, which
is why the broken copies above were made.

What the runs do not check
^^^^^^^^^^^^^^^^^^^^^^^^^^

- Updates decided before their way was disabled are applied to it, but the
  pins never show it, because the way must be invalidated before it is
  enabled again. The traffic case checks only that they are not counted as
  drops and that their credits come back.
- Inside the update window a repeat whose record names the changing way may
  go to either of two ways, which the model cannot hold open. No case repeats
  a block there.
- An update accepted while ``CTRL.update_en`` is clear is not counted in
  ``DROPPED``, also for a disabled way, but the random phases keep
  ``update_en`` set while a way is disabled, so no run checks that case.
- A way enabled without an invalidation leaves predictions unspecified, and
  no run does it, except ``+test=registers`` with empty and idle ways.
- ``DROPPED`` is checked within the 8 cycles of a counter read, not at u+4
  exactly, and hold-off only from 16 cycles after a write that disables a
  way.

Release 2.1: SRAM clock gates
-----------------------------

Release 2.1 runs release 1.1's bench unchanged at both levels
(``designs/btb_way_lp.json``, ``designs/btb_top_lp.json``). Its RTL differs
from release 2.0's only in the SRAM wrappers, which gate their macro's clock
with the SRAM's enable, and in the two modules that pass ``scan_en`` to
them. Two checks stand beside the bench.

Proofs against release 2.0
^^^^^^^^^^^^^^^^^^^^^^^^^^

``make lp-equiv`` proves each patched module (``btb_sram_256x128``,
``btb_sram_256x64``, ``btb_way`` and ``btb_dir_table``) equal to release
2.0's with the SRAM models, from any start state and with ``scan_en`` held
at 0. With its gate closed a 2.1 SRAM holds its word, and release 2.0's model
reads unknown data after an idle edge. The equivalence tool gave no answer
across both differences at once, so each proof goes through a bridge,
release 2.0's RTL with a model that holds its word, in four steps that must
each pass (tools/README.rst). In the last step an unknown of release 2.0 may
take either value, so the proofs cannot show that a held word is never used.
A copy whose gate opens on writes alone fails (``make lp-equiv-bad``, on
``read_data[0]``). ``btb_top`` is not proved as a whole: its only patched
module is ``btb_dir_table``. Scan mode (``scan_en`` high) is not compared.

Idle reads
^^^^^^^^^^

``make idle-read-check`` runs the workload of release 2.0's RTL twice in the
four-state simulator: once with the kit's SRAM models, which read unknown
data after an edge without enable, and once with models that hold their last
word. All else is equal, so a register or output pin that is unknown in the
first run where it is known in the second has taken an unknown from an idle
read. The check compares every flip-flop and latch of the RTL and every
output pin of ``btb_top`` at every sampled time after reset, and also fails
where the two runs hold different known values. Bits that are unknown in
both runs, such as buffer entries that the run never fills, are counted but
do not fail it.

========================================  ===============================
run                                       result
========================================  ===============================
release 2.0's RTL                         passes: 18,790 register bits,
                                          125 latch bits, 560 array bits
                                          and 143 pin bits over 10,622
                                          cycles
lookup parity taken from every bank       fails on ``ret_perr`` of each
(``make idle-read-check-bad``)            way at 274.5 ns; the bench
                                          passes on this copy
========================================  ===============================

The check covers the workload alone. A read that the workload never makes
idle is not checked.

Coverage and mutants of release 2.1
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Sign-off's function checks of ``btb_way_lp`` and ``btb_top_lp`` (runs 38
and 40, and CI on ``24269e6``) reach 100% of lines and branches at both
levels and meet the mutant bars:

=========  =======  ===========  =================================================
level      draw     caught       survivors
=========  =======  ===========  =================================================
btb_way    all      30 of 30
btb_way    control  20 of 20     none; 94 and 103 (the reset value of
                                 ``timer_q`` in ``btb_way_pub.sv`` held at 0 or
                                 inverted) proved equivalent by sign-off and
                                 drawn again
btb_top    all      30 of 30
btb_top    control  17 of 20     91 (a bit of the lookup row held at 1),
                                 98 (as 94 of the partition, in ``u_way3``)
                                 and 107 (bit 28 of ``ALLOCS``)
=========  =======  ===========  =================================================

Mutants 94, 98 and 103 all change the reset of ``timer_q`` at
``btb_way_pub.sv:404``, the statement whose mutant 99 of the earlier
releases (its reset lost) was proved equivalent at ``btb_way_pub``. At the
partition, sign-off's mutant check proves 94 and 103 equivalent
(``mutants/mutants.csv``: ``equivalent``) and draws others in their place;
at the top its proof of 98 does not close within its time, so 98 stays a
survivor. Mutant 98 is the change of 94 (the same statement and the same
description in ``mutants.csv``) in ``u_way3``; since the partition's proof
holds with its inputs free, the change reaches no pin of ``u_way3`` and so
none of the top either, under the same start from zeros. That is a
reasoning from the partition's proof, not a proof at the top. The argument is the same for all three: an entry's timer is read
only through ``timer_next``, which is zero while the entry needs no bank,
and no entry is active in the cycle after a reset, so the timer's reset
value reaches nothing. The records of runs 33 and 34 counted 94 and 103 as
survivors of the partition (18 of 20); their mutant files were not kept, so
why sign-off's proofs did not close there is not known. No test was added
for 98, and the bench is locked, so a test for it would be an own unit
test, like the statistics test for bit 28 of ``ALLOCS``. Mutant 92 of the
top's control draw was set aside by the sign-off command's rule for a RAM's
idle pins, without a proof. The top's survivor 91 holds one bit of
``u_way1``'s lookup row at 1, in the same expression as the mutant 91 of the
earlier releases.

Release 2.2: CTRL.recent_dis
----------------------------

Release 2.2 runs the bench of release 2.1 with the patch ``eco/mo/tb.patch``
(``designs/btb_top_mo.json``), in the same twelve runs. The files under
``tb/`` stay as locked. The model takes ``CTRL`` bit 3 (mask ``0xF13F``,
reset 0): while it is set no allocation keeps or matches a record, and when
it falls every record is gone. An update accepted inside the write window of
a change of the bit (w-4 to w+4) may take either value, so an allocation
there is sent to each way that it may have taken until a lookup settles
which one it took. Any other update inside that window fails the bench.

The patch changes one locked case. ``+test=registers`` wrote all ones to
``CTRL`` and expected bit 3 to read 0. The bit is read-write from release
2.2, so five expected values move from ``0x37`` to ``0x3F`` and from
``0xF137`` to ``0xF13F``. Nothing else of release 2.1's bench changed.

=====================================================  ================
check                                                  run
=====================================================  ================
read-back of bit 3 in byte lane 0, other lanes leave   registers
it alone, a read offered with a write that sets it
data beat 6 (set) and 5 (clear) AXI cycles ahead of    registers
its address, read back and tried with two allocations
four allocations of one block within 64 cycles with    races
the bit set, each to its own victim, then a slot
update to every way; a record made before the set no
longer matches
empty table after a clear, also after a set of a few   races
cycles, and a record made after the clear redirects
write window: 60 trials accepted from w-8 to w+7 of a  races
write that sets or clears the bit, the old value
before w-4 and the new one after w+4, and more trials
until each distance from w-5 to w+5 is seen for both
changes
a repeat with the bit set to a disabled victim is      disable
dropped (``DROPPED`` plus one, one slot in way 1)
an AXI reset alone clears the bit and the table        axi_reset
starts empty
a write during a core reset sets the bit, and a core   core_reset
reset alone keeps it
the bit set in raw and ``CTRL`` phases of random       random, disable
traffic, two phases in each run
=====================================================  ================

On release 2.1's RTL, where the bit reads 0 and the redirect stays on, six
runs fail on these checks (registers, races, disable, axi_reset, core_reset
and random), and the other six pass. Three checks cannot fail on release 2.1,
which behaves as if the bit were never set: the redirect after an AXI reset
clears the bit, the clear with its data beat ahead of the address and the
clear after a core reset. They fail on a copy whose table clear is held at 1.
Two halves of the window check were not seen failing alone: the old value
before a window that sets the bit, and the new value after one that clears
it. The release 2.2 RTL switches at u = w+1 on a set and at u = w on a
clear, both inside the window.

The window check demands an allocation at each distance from w-5 to w+5 for
a set and for a clear. The distance that a trial reaches depends on the
bench's random traffic and on the design's start state, not only on the
offset at which the trial posts its update. In the first release run of
release 2.2 (run 45) sign-off's gate-level bench (``gatesim``) failed
``+test=races`` on the synthesized and the final netlist, at all three
seeds, with no allocation 4 cycles after a write that clears the bit: from
the 42nd trial on, its distances differed by one cycle from the RTL run's.
No trial took a wrong value. The case now follows the grid of 60 trials with
a search for each distance that the grid missed: offsets of the distance
and one and two cycles either side, four phases each, with a trial of the
other change first where the bit is not in the state that the wanted change
needs, at most 20 offsets and phases a distance. Every trial is judged as in
the grid, and a distance still missing fails the run as before.

Weaknesses of these checks, as written:

- An allocation inside the window is followed in the model as two updates
  until a lookup settles its way, so a design that wrote both ways there
  would not be caught.
- The random phases change the bit only with updates quiet for 14 cycles on
  either side, so the window under traffic rests on the directed trials.
- Updates are kept at least 10 cycles away from an AXI reset that clears
  the bit.
- The way-disable and recent-disable windows are not modelled together, and
  the model stops with a bench error if they meet.
- The disabled victim's drop is checked with one layout (way 2 disabled, the
  record in way 1), the clear on a set for one live record, and the table's
  eviction after a clear not at all.

Coverage and mutants of release 2.2
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Sign-off of ``btb_top_mo`` on the patched RTL and bench (run 47, the same in
run 48): lines 807 of 807 and branches 313 of 313; mutants 30 of 30 in the
whole draw and 17 of 20 in the control draw (bars 85% and 70%), with 92 set
aside by rule and redrawn. The survivors are release 2.1's: 91 (the read
data's bank slice in ``u_way1``, undecided), 98 (``timer_q``'s reset in
``u_way3``, the change proved equivalent at the partition) and 107 (bit 28
of ``ALLOCS``, which ``make stats-test`` catches). None lies in the patched
modules.

Two further draws of the same check, ``signoff run signoff/btb_top_mo.toml
--only mutants --seed 2`` and ``--seed 3``, on the patched RTL and bench of
``f537571`` and outside sign-off's own draw, gave:

======  ===============================  ===============================
seed    whole draw (bar 85%)             control draw (bar 70%)
======  ===============================  ===============================
2       26 of 30, 86.7% (2 proved        16 of 20, 80%
        equivalent)
3       25 of 30, 83.3%, under the bar   17 of 20, 85% (1 proved
                                         equivalent)
======  ===============================  ===============================

The survivors of those draws lie in the partition's update buffer and
oldest-first choice, the direction table, the reset bypass and the control
unit, which release 2.2 does not change, but for one: seed 3's control
mutant 100, ``u_csr.arready_q`` stuck at 1 in ``arready_q & rst_n``, which
holds ``axi_arready`` high out of reset. ``btb_csr.sv`` is a patched module,
but that line is release 2.1's. The bench's AXI master runs one
transaction at a time (``btb_tb.sv``, its AXI driver), so no read address is
offered while a response is outstanding, when ``axi_arready`` should be
low. No test for it was added in this release, and it stays listed.

Proofs against release 2.1
^^^^^^^^^^^^^^^^^^^^^^^^^^

``make mo-equiv`` synthesizes each patched module (``btb_csr`` and
``btb_update_queue``), proves the netlist equal to its release 2.2 RTL from
any start, and then equal to release 2.1's RTL from reset with bit 3 held
clear: ``axi_wdata[3]`` at 0 for the register file, and the field itself at
0 for the update queue. Release 2.1 lacks the field's port, so a copy of
each new module keeps the field inside (the register file's output becomes
an internal signal, the queue's input a constant 0). The register file's held
write data has no reset, so in its proof such registers start alike once the
reset has run. A copy that takes the field from data bit 2 fails the second
step (``make mo-equiv-bad``). ``btb_top`` is not proved as a whole against
release 2.1: its patch only wires the field from one module to the other,
and a proof of the whole top with bit 3 held clear gave no answer within
its budget.

Sign-off's ``equiv`` proves the final netlist of release 2.2's layout equal
to its patched RTL synthesized afresh, and ``rtl`` compares it with the
patched RTL. Scan mode is not compared by either.

Release 2.3: the three mends
----------------------------

Release 2.3's bench patch (``r23/tb.patch``, on release 2.2's copy) adds a
case for each mend and moves the checks that the write port's new rule
changes. No run is added, so sign-off still runs the twelve runs.

=============================  ======================  ==========================================
mend                           case                    what fails on release 2.2
=============================  ======================  ==========================================
record of a disabled way       ``+test=disable``,      a block recorded in way 1 (way 3) and
                               ``record_window_case``  allocated to victim 2 (0) in every cycle
                                                       from w-6 to w+29 misses afterwards
parity-inject flag             ``+test=buffer``,       a slot update waiting behind a full buffer
                               ``parity_flag_case``    takes the flag of a ``CTRL`` write nine
                                                       cycles after its acceptance, both ways
write port in a core reset     ``+test=disable``,      ``CTRL`` = 0x4007 written while ``rst_n``
                               ``resets_case``;        is low is answered during the reset and
                               ``+test=core_reset``    reads 0x0007; ``CMD`` writes act not at all
=============================  ======================  ==========================================

``check_write_port`` in the bench checks on every run that ``axi_awready``
and ``axi_wready`` are low from the first ``axi_clk`` edge with ``rst_n`` low
until the initial sweep ends, and high at the next ``axi_clk`` edge unless
the slave holds a part, a response or a read. So every run fails on release
2.2's RTL, where the readies stay high in the start-up reset, and all twelve
pass on release 2.3's. ``arready`` keeps its rule after an AXI reset, and a
write held by a core reset gets the sweep added to the age limit. A copy
whose readies close and reopen one edge late fails ``+test=core_reset``.
In sign-off (run 59) the twelve runs pass, with 810 of 810 lines and 313 of
313 branches covered and the mutants at 30 of 30 (whole draw) and 17 of 20
(control draw, one set aside).

Weaknesses of these cases:

- Around the record window the model lets an allocation take either way
  until the test tells it how many were dropped, and only that number is
  known, not which allocations.
- The parity case relies on the slot update still waiting in the queue nine
  cycles after its acceptance, which holds at ``PUB_ENTRIES`` = 14, the only
  value tried.
- The reopen check is skipped when a read or a response is in flight at the
  sweep's end, which background reads in ``+test=core_reset`` can cause.
- ``rst_n`` pulses shorter than one ``axi_clk`` cycle are not exercised.

Release 2.4: writes at the first edge of a core reset
-----------------------------------------------------

Release 2.4's bench patch (``r24/tb.patch``, on release 2.3's copy) adds
``reset_edge_write_case`` to ``+test=core_reset``. No run is added.

=============================  ======================  ==========================================
mend                           case                    what fails on release 2.3
=============================  ======================  ==========================================
a write taken at the first     ``+test=core_reset``,   ``CTRL`` = 0x5007 and ``CMD.invalidate``
``axi_clk`` edge of a core     ``reset_edge_write_``   taken at that edge are answered during the
reset is done after the sweep  ``case``                reset, ``CTRL`` reads 0x0007, a disabled
                                                       way is named as victim and no invalidation
                                                       runs (20 bench errors)
=============================  ======================  ==========================================

Each of the four calls offers the write with its address and data together
for the first ``axi_clk`` edge of the reset, with ``rst_n`` falling in the
``clk`` cycle that ends at that edge (two calls) or one cycle earlier (two
calls), and holds the reset so that the sweep ends on either phase of
``axi_clk``. The write must be taken whole at that edge, get no response
before the sweep ends, be answered OKAY at the first ``axi_clk`` edge after
it, and act. The reference model holds a write whose second part is taken
while the core is in reset or its initial sweep and applies it at the first
``axi_clk`` sample after the sweep, an AXI reset drops it, and the port
checker fails a response to it given earlier. With release 2.3's RTL only
``+test=core_reset`` fails, and on release 2.4 all twelve runs pass, also
``+test=core_reset`` in the second simulator.

Weaknesses of the case:

- Only a write with both parts at that edge is offered. One part at that
  edge and the other later is left to the release 2.3 cases, which offer
  writes four cycles into the reset.
- Both phases of the sweep's end are reached because the sweep takes 260
  cycles in this RTL. The log's ``BENCH NOTE`` lines show the phase of each
  call.
- The invalidation is seen through ``STATUS.busy`` and the model's check of
  the ready outputs, and ``way_disable`` through one victim on an empty row.
- The model's drop of a held write by an AXI reset is not exercised.
- On release 2.3 the run reaches 20 of the bench's 25 errors, so more checks
  in the case could hide its last call there.

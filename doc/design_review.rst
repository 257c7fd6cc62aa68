Design review
=============

The plan was reviewed before design work by readers who were given only the
requirements and the plan, and who worked concrete cases through it. Rows 1 to
14 are their findings. Rows 15 to 18 are a second set of cases that came from a
later reading. Rows 19 to 23 come from the review of the way-disable change
of release 1.1, made before its RTL. Rows 24 to 26 come from the review of the
plan and the draft limits of the 1 GHz grade (release 2.0), made before its
layout. Rows 27 to 31 come from the review of the plan and the draft limits
of the grade's power recovery (release 2.1), and rows 32 to 36 from the
review of the plan and the limits of the metal-only change of its top
(release 2.2). Each fix is part of the specification,
and testbench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - \#
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The direction-table index took the history in L1, so the four
       predictions still in flight were missing from it, and one path trained
       different counters depending on gaps in fetch.
     - high
     - Ten address bits select the row early. The 4 newest history bits select
       the counter pair at L5, after every earlier prediction has shifted in.
     - ``+test=direction``: correlated branches in consecutive blocks, with
       and without fetch gaps, against the model
   * - 2
     - A block that missed again before its first allocation was written got a
       second allocation, in another way or over the first write.
     - high
     - The top keeps the last 8 allocations and sends a repeat to the first
       way. Every update is a tag-checked read-modify-write, and two hits
       resolve to the lowest way.
     - ``+test=races``: a miss, its redirect lookup and two allocations of one
       block inside the window
   * - 3
     - A slot update merged into a row that an allocation had meanwhile given
       to another block, so the new block predicted the old block's branch.
     - medium
     - The merge compares the row's tag and drops a slot update on a mismatch,
       which is counted.
     - ``+test=races``: an allocation and a slot update to one row in queue
       order
   * - 4
     - Checkpoints came from a table of 32 that was reused after 32
       predictions, so a late branch restored a wrong-path history. A block
       with two predicted conditionals could not be repaired, because the
       redirect did not say which one failed.
     - high
     - The 4-bit checkpoint leaves with every prediction and comes back with
       the redirect, together with the prior and taken facts.
     - ``+test=redirects``: redirects more than 64 predictions late, and a
       redirect on slot 1 after a not-taken slot 0
   * - 5
     - The way's free-entry count came back registered, so the top sent a
       second update into a one-entry buffer before the count fell, and the
       update was lost.
     - medium
     - Credit counters in the top fall on each send and rise on the way's
       release (completed by row 15).
     - ``+test=pending``: full-buffer stress in a one-block loop, where a lost
       update would break visibility within 256 cycles, and ``+test=buffer``:
       every entry of every way filled and freed, then an invalidation that
       waits for all credits and must end within 656 cycles
   * - 6
     - ``holdoff_req`` was a registered level with a round trip of about four
       cycles. Holding ``fetch_ready`` low while it was high cost four bubbles
       for each one needed, and a one-shot answer could leave an entry in a
       loop's bank for good.
     - high
     - A one-cycle pulse per free cycle needed, answered by one bubble, and no
       new pulse until the bubble has reached L3. The wait limit is 32 cycles,
       eight round trips.
     - ``+test=workload`` (hold-off figure), ``+test=pending``: a one-block
       loop that must drain every entry, and ``+test=buffer``: the hold-off
       pulse between 32 and 64 cycles after a blocked update
   * - 7
     - The ready outputs came from synchronous-reset flops, so a transfer was
       accepted on the edge where reset took effect and then lost.
     - medium
     - Synchronizers assert asynchronously, and each ready output is gated
       combinationally by its domain's synchronizer output under its own
       maximum delay.
     - ``+test=core_reset`` and ``+test=axi_reset``: each reset alone in
       mid-traffic, and an access in the first cycle after it ends. The
       delay from the reset pins to the ready outputs is timed by the flat
       timing check (+40.5 ps at SS)
   * - 8
     - The squash window of a redirect was undefined. Read one way it squashed
       its own lookup, read the other it needed a 150 ps path from the west
       pins to the east pins.
     - medium
     - The redirect is a live lookup. It squashes the lookups accepted in the
       four cycles before it, leaves the prediction on the pins, and its own
       L5 reads the repaired history.
     - ``+test=redirects``: back-to-back redirects with lookups in every stage
   * - 9
     - Upright SRAMs in one row pushed about 1,000 bank nets over the SRAMs on
       M6, the only east-west layer that they leave free, and global routing
       would overflow.
     - high
     - The partition is tall (about 88 x 175 um), with two SRAM columns
       facing one central logic channel, so no net crosses an SRAM. The top
       is a row of partitions around the direction-table column, with a south
       strip for its logic.
     - placement and global-route congestion run of the partition, with its
       layout picture
   * - 10
     - ``PUB_ENTRIES`` was chosen by cell count alone, although the 3%
       hold-off limit is the binding target, and the rule could add entries
       only to reach a size.
     - medium
     - The value is the one nearest 19,000 cells among those whose workload
       run keeps the hold-off rate at or below 3%, and both figures are
       reported.
     - ``+test=workload`` at each candidate value, and the first synthesis
   * - 11
     - The direction table's 4-entry buffer filled in about 6% of cycles at 0.4
       updates a cycle, so it set the hold-off rate instead of
       ``PUB_ENTRIES``.
     - medium
     - Only weak-bias conditionals train the table, unchanged writes are
       dropped, and the buffer has 8 entries. The queue head waits while it
       has no credit.
     - ``+test=workload`` with the direction buffer's occupancy reported, and
       ``+test=direction``
   * - 12
     - Age bits were written only on allocation and hit, so dead entries
       stayed young and the oldest entry could not be told.
     - medium
     - Age bits hold an epoch stamp, and the epoch advances after every 64
       allocations.
     - ``+test=victim``: a phase change from one working set to another
   * - 13
     - The entry came to 126 bits, not 127, and had no valid bit, although
       victim choice reads one.
     - low
     - An entry valid bit was added (bit 126).
     - ``+test=victim`` (invalid entries are chosen first) and the entry table
       of the specification, which the RTL package follows
   * - 14
     - The partition's ``test_mode`` input was read by nothing, which the
       sign-off structure check fails.
     - low
     - ``test_mode`` was removed from the partition's ports.
     - the structure check of the partition's sign-off run
   * - 15
     - Merged updates and frees in one cycle lost credits until the update
       port hung. Each send cost a credit, but the way pulsed once per freed
       entry, so a merge returned nothing and two frees in one cycle returned
       one.
     - high
     - Every update sent returns one credit, merged and dropped ones included,
       and ``wu_release`` counts all the releases of a cycle. The
       direction-table buffer follows the same rule.
     - ``+test=pending``: 14 pairs of merged updates to one row and
       same-cycle frees under full-buffer stress, after which the port must
       keep accepting updates, and ``+test=random``
   * - 16
     - The recent-allocation list could keep a block out for good. After an
       invalidation, or when block B evicted A from the row of the recorded
       way, A's repeat allocation became a slot update and was dropped on
       every miss.
     - medium
     - A repeat stays an allocation with only its way changed. Records expire
       after 64 cycles, and an invalidation clears the list.
     - ``+test=races``: B evicting A in the recorded way before A returns,
       record expiry after 8 younger allocations or 64 cycles, and an
       invalidation while A's record is live, after which A misses and its
       next allocation goes to its own victim. The clear itself cannot be
       seen at the pins, because a record expires after 64 cycles and an
       invalidation holds ``upd_ready`` low for at least 256
       (doc/verification.rst)
   * - 17
     - Lookups behind a taken prediction put wrong-path bits into the history,
       because fall-through blocks accepted after the taken block reach L5
       before the target.
     - high
     - The fetch unit follows every taken prediction with a redirect carrying
       that prediction's checkpoint and slot facts.
     - ``+test=redirects``: taken predictions with fall-through lookups in
       flight, and ``+test=direction``
   * - 18
     - The prediction port lacked slot facts that the update and the redirect
       must return: which slot, whether its bias was weak, and whether a
       predicted not-taken conditional came before it.
     - high
     - The valid, offset, conditional and weak flags of both slots leave with
       every prediction. The update returns ``upd_slot`` and ``upd_weak``,
       and the redirect's prior and cond flags are formed from them.
     - ``+test=direction``: weak-bias training through ``upd_slot`` and
       ``upd_weak``, and ``+test=redirects``: prior and cond from the slot
       facts
   * - 19
     - A block allocated into way 2, which is then disabled, misses again
       within 64 cycles. Its new allocation matches the recent-allocation
       record, goes to way 2, is dropped and records way 2 again, so a branch
       in a loop is never entered.
     - high
     - A record that names a disabled way does not match, and an allocation
       dropped for a disabled way makes no valid record. The table clears
       the records of a disabled way, so a matching record never leads to a
       drop.
     - ``+test=disable``: allocate a block into way 2, disable way 2, miss and
       allocate the block again within the record's life; the repeat must
       take its victim and hit there, and later repeats follow it
   * - 20
     - With the hit masked by holding a way's lookup valid low, the way
       returns an invalid entry, and victim choice (invalid first) names the
       disabled way on every lookup, so every allocation is dropped. With the
       mask in L5 instead, a disabled way's bad-parity read is still counted.
     - high
     - Victim choice and the parity-error flag are masked in L5, whatever
       masks the hit.
     - ``+test=disable``: three full ways and one disabled, where
       ``pred_victim`` never names the disabled way although its entry is
       empty or bad, and injected entries in the disabled way that leave
       ``PARITY_ERRORS`` unchanged
   * - 21
     - A hit mask ahead of the way select sits in series with the top's worst
       path (``u_way0`` return into ``pred_target``), and changes every L5
       register's cone, so the ECO would re-place L5 and reroute about 480
       bus nets.
     - high
     - The hit is masked on each way's lookup valid after L1. L5 changes only
       in victim choice and the parity flag.
     - The ECO's sign-off run: setup and hold slack, cells added and nets
       rerouted (release history, Targets and results of release 1.1)
   * - 22
     - An AXI reset alone returns ``CTRL`` to its reset value, so a disabled
       way comes back on in mid-traffic without the invalidation it needs, and
       a block can hit in two ways with the stale one winning.
     - medium
     - ``way_disable`` is cleared by the core reset, whose sweep clears every
       way. An AXI reset alone leaves it as written.
     - ``+test=disable``: an AXI reset alone with a way disabled, then
       lookups of a block trained in another way, and a core reset that
       clears the field
   * - 23
     - A drop decided at acceptance has no place in a queue entry, and a
       patch that checks the mask at send spends a way credit that never
       returns. After 14 drops the next update for that way waits forever,
       and an invalidation never drains.
     - high
     - Each queue entry gets a drop bit set at acceptance. A dropped head
       leaves without a way credit and waits only for the direction-table
       credit when it trains the table.
     - ``+test=disable``: a way disabled with its pending-update buffer full
       and four updates queued, more than 14 updates then dropped, an
       invalidation that drains every credit, and updates applied after the
       way is enabled again
   * - 24
     - Release 1.1 tolerates ``axi_clk`` up to 39.5 ps late and 86.3 ps early.
       The ``CTRL`` enables into L5 (``u_csr.lookup_en`` into
       ``pred_target``) had 148.9 ps of setup at 1.25 ns and start at about
       -101 ps at 1.0 ns. Timed with no offset, repair lifts the path to
       zero and Vt recovery takes it back to its floor, so a chip that
       delivers ``axi_clk`` 39.5 ps late misses setup by about 20 ps, and the
       early side rests on hold that LVT shortens.
     - high
     - The offset window is a target of the grade. The functional
       constraints carry it as uncertainty between the two clocks in both
       directions (specification, Release 2.0), and the ``CTRL`` crossings
       are among the paths expected to bind.
     - Sign-off's slack of ``btb_top_1ghz`` with that uncertainty in the
       SDC, and the flat timing at both offsets (``axi_clk`` 39.5 ps late
       and 86.3 ps early) at SS and FF (``make grade-flat-timing``)
   * - 25
     - The partition floorplan derived its width from the synthesized area in
       0.432 um steps. About 0.2 um2 more cells widen it to 93.31 um, and
       the top, whose channels are at their 4.32 um floor, grows to 422.07 x
       205.2 um and fails its area goal only at the end, while a narrower
       partition would pass and move every pin.
     - medium
     - The floorplans take release 1.1's outlines as fixed figures. The
       top's configuration freezes ports, pins, pin order and outline
       against the routed top of release 1.1. The grade's synthesized
       partition stays within 3,076 to 3,238 um2 of cells, which keeps the
       54% starting utilization in the fixed outline.
     - Sign-off ``goals`` and ``frozen`` of the grade, and the floorplan
       check of the starting utilization (``make grade-targets``)
   * - 26
     - Sign-off takes at most twelve testbench runs. A plan that runs release
       1.0's twelve runs and ``+test=disable`` has thirteen, so either the
       bench check fails or a run is dropped without a word.
     - medium
     - The grade runs exactly the twelve runs of release 1.1's bench
       configuration (``eco/design.json``), and ``+test=random +seed=2``
       stays in release 1.0's.
     - Sign-off ``bench`` of both grade configurations
       (``designs/btb_way_1ghz.json``, ``designs/btb_top_1ghz.json``)
   * - 27
     - Spare flops with every input tied have a constant on their clock pin.
       The timer reports them as unclocked registers, so sign-off's
       ``constrained`` check fails at both levels, and a spare scan flop on
       no chain fails the floorplan, pin and scan check.
     - high
     - Each spare flop is a non-scan flop with its clock pin on ``clk``,
       which the clock tree hangs on its nearest leaf, and its data input
       tied.
     - Sign-off ``constrained`` and ``structure`` of ``btb_way_lp`` and
       ``btb_top_lp``, the spare check (``make lp-grade-spare-check``) and
       the scan targets and shift of the 2.1 layouts (``make
       lp-grade-targets``, ``make lp-grade-scan-sim``)
   * - 28
     - The view fix is made in the abstract script that the grade's releases
       share. Release 2.0's top reads the partition's views in every stage,
       so corrected views change its tree and repair, and its final DEF no
       longer rebuilds byte for byte.
     - high
     - The fix is a setting of release 2.1, made where the hand-off writes
       the views. Release 2.0 keeps its views as released, and the
       integration notes give the cause.
     - The byte-for-byte rebuild of release 2.0 in ``make signoff``, and the
       2.1 hand-off's comparison of the views with flat timing (``make
       lp-grade-handoff-bound``), whose classes that cross a view read 1.9
       to 7.5 ps less slack than flat and whose whole design reads flat's
       8.9 ps, within its bound (run 40; run 38 missed it by 1.1 ps while
       the comparison counted output budgets from the top's own register),
       with its bad case, the views as released, failing the bound
   * - 29
     - A load enable on the partition's L4 and return registers, which load
       in every cycle, makes them hold where release 2.0 loads, which
       changes their next state and the ``ret_*`` pins in idle cycles, so
       the equivalence proof fails.
     - medium
     - Power mending keeps every register's next-state function and every
       pin's value in every cycle. The goals are met with the SRAM clock
       gates alone.
     - The proof of each patched module against release 2.0's RTL (``make
       lp-equiv``)
   * - 30
     - Seven sign-offs in a row and two flat timings take about six hours.
       A comparison of the 800 MHz GDS by file hash fails on every run,
       since the structures carry the time they were written.
     - medium
     - ``make signoff`` signs off the grade's four configurations and
       compares the rebuilt releases 1.0, 1.1 and 2.0 with run 31's files,
       DEFs and netlists by hash and GDS by a hash of their geometry.
       ``make signoff-800`` signs off the 800 MHz configurations.
     - The run time and the comparison of the release run of 2.1, and the
       comparison's bad case (``make rebuild-check-bad``)
   * - 31
     - The equivalence proof matches an unknown of release 2.0's SRAM model
       to either value, so a design that used the word that a stopped SRAM
       holds would pass too, and the bench runs in two states.
     - medium
     - A four-state run of the workload on release 2.0's RTL shows that no
       unknown from an SRAM read reaches a register or a pin.
     - ``make idle-read-check``, which fails on a copy whose lookup takes
       every bank's parity check (``make idle-read-check-bad``)
   * - 32
     - The field ORed into the table's clear puts two spare stages (about 50
       to 100 ps at SS) in series with the crossing from
       ``u_csr.invalidate_flag`` into ``record_valid``, which was the
       grade's worst setup path in two closure runs and whose longest and
       shortest paths are one path. The top keeps 4.5 ps.
     - high
     - Every existing path through a cut net is read at its release 2.1
       slack before the join is chosen. The field joins at the reset input
       of the table's reset-or-clear gate (about 228 ps of setup), never on
       the table's clear or the shared reset trunk.
     - Sign-off ``slack`` of ``btb_top_mo`` and flat timing of release 2.2
       at both offsets (``make mo-grade-flat-timing``), with the cut nets'
       paths before and after in the run record (``make mo-change-paths``,
       ``runs/017_release_2_2.rst``); passed in run 48
   * - 33
     - A held-bit flop on the ``CTRL`` clock gate's output is clocked only
       on a ``CTRL`` write, so a data beat taken before its address is lost
       and the field stays 0. Its load also delays the ``CTRL`` enables by
       14 to 26 ps, on the crossing that keeps 12.4 ps at the late offset.
     - high
     - Both flops hang on a plain ``axi_clk`` leaf that drives neither that
       gate nor a crossing register, each with a hold mux. Each edited clock
       net is timed with the arrival change at every sink.
     - A bench write with the data beat ahead of its address, and the flat
       timing's offset window of release 2.2, with the arrival change at
       every sink of the edited clock nets (``make mo-change-paths``);
       passed in run 48
   * - 34
     - Moving a spare flop's clock pin touches clock leaves routed on M4 to
       M7. Routed afresh on M1 to M5 they lose their M6 and M7 wiring, so the
       ``[frozen]`` layers fail and every sink's clock moves.
     - medium
     - A touched net keeps its release 2.1 wiring. Only the landing on a
       cut or moved pin is removed, and the added branch is routed on M2 to
       M5 from an existing point.
     - Sign-off ``frozen`` of ``btb_top_mo`` with M6 to M9 and V5 to V8
       held, and the mask list of the hand-off (9 of 48 layers changed);
       passed in run 48
   * - 35
     - Two functional registers on no chain relax the full scan that the
       specification asks for. In capture the field is unknown, the table's
       records take unknowns, and its insert and expiry logic becomes
       untestable.
     - medium
     - Each new register gets a scan mux from spares, and the ``axi_clk``
       chain is cut between two ``u_csr`` flops to take both.
     - The scan shift of every chain on release 2.2's top (``make
       mo-grade-scan-sim``), with the ``axi_clk`` chain two flops longer
       (88 to 90), and the chain trace of ``make mo-targets``; passed in
       run 48
   * - 36
     - The plan counted 198 logic spares at the top, which includes the
       flops.
     - low
     - 176 logic spares (22 x 8) and 22 flops. The change uses 18 logic
       spares and 2 flops, under the 20 to 35 that the plan expected,
       because the read and the table join each take a single AO21 or NAND.
     - The spare list of the 2.2 hand-off, with each used spare's function
       and what each cluster has left (``make mo-spare-check``); passed in
       run 48

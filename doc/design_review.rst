Design review
=============

The plan was reviewed before design work by working concrete cases through it,
and a second review of the plan followed. The table keeps every fault that was
shown, with its failing case, the fix now in :doc:`specification` and the run
that covers it. Rows 1 to 15 are from the design review, rows R1 to R5 from
the second review, and rows M1 to P2 from counterexamples that the protocol
models found on the plan as reviewed. The runs are those of the testbench, the Murphi models
(``make model``) and sign-off.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Peer staging held P and Q of only two 4 KB updates, each held over 514
       cycles, so every third back-to-back prepare was refused and an update
       took about 386 cycles instead of 257.
     - High
     - Peer staging keeps P only (512 beats, 4 updates) and the record keeps
       the coefficient, Q is rebuilt on replay. The sender counts the peer's
       free staging.
     - both_ways, failover
   * - 2
     - Delta flits had no kind bit, so a peer prepare arriving during a
       257-flit local prepare was answered after it, not within 11 cycles.
     - High
     - ``lnk_*_ctrl`` marks control flits, which may stand between any two
       flits. Answers take priority at SEL.
     - latency
   * - 3
     - Each header slipped the transmit read stream out of its bank slot by 3
       cycles, giving 260 cycles per update.
     - Medium
     - A read-ahead queue of at least 4 flits plus the read latency.
     - workload
   * - 4
     - Two inserts to one lookup set in consecutive cycles chose the same way,
       so one entry and its stripe lock were lost and both controllers could
       commit on one stripe.
     - High
     - HIT compares the pending writes of every operation up to write-back. A
       matching tag is a hit and a reserved way is taken.
     - pce_table_pipeline.m, storm
   * - 5
     - The record fields needed 131 bits, more than two 256x64 macros hold.
     - Medium
     - The record stores lookup set and way instead of the stripe, 107 bits.
     - workload (128-beat updates, every field at its largest)
   * - 6
     - A commit notice in a prepare's own header competed with the prepare for
       the record macro, so the answer took 13 cycles or was a wrong NACK
       (busy).
     - High
     - State, owner and lock bits are in a flop array that a notice updates at
       DEC, the cycle after the table takes the message, with the prepare that
       carries it.
     - latency (two members of one stripe back to back)
   * - 7
     - With full load both ways every update also carries one answer flit,
       258 cycles.
     - Medium
     - None to the rate, because immediate answers keep the 11-cycle limit and
       the hold times. The 258 cycles are stated and 257 is measured one way.
     - workload, both_ways
   * - 8
     - An IR drop judged from every strap hid the drop of about 2.5 W/mm2
       over the staging field.
     - Medium
     - The drop is judged from bump feed points on a 40 um grid per rail.
     - signoff ir
   * - 9
     - With records and ways shared, four local entries per side could fill a
       set (or 256 one-beat updates all records), and every prepare got NACK
       (no space) for ever.
     - High
     - At most 128 local transactions and 2 local ways per set, records and
       ways split by owner.
     - storm, pce_messages.m
   * - 10
     - A CRC error on a one-flit message had no recovery, so a lost ACK or
       notice locked its stripe for good.
     - High
     - The link controller retries link errors. A delta CRC failure is
       refused and resent, a header or control CRC failure is a fatal error.
     - errors
   * - 11
     - The lock passed to a long peer prepare about 250 cycles before its
       CRC was known, and a CRC failure left it with a refused prepare.
     - High
     - The lock is pending until the CRC result, which confirms or restores
       it. A pending lock refuses other prepares as busy.
     - crossing, pce_messages.m
   * - 12
     - A core reset alone left the peer's locks and staging, stale credits,
       lost framing, and a counter that could sit 2^31 from the peer's.
     - High
     - ``lnk_ready`` restarts credits, RESYNC treats the old transactions as
       a failover, the counter restarts above the engine's own numbers and
       at most five epochs past them (``EPOCH`` leads the counter by two, a
       core reset raises it by two, or by three if it is even, and the
       firmware writes back its copy), both
       counters take the larger of the request's and the answer's numbers
       (of two exactly 2^31 apart, the one with bit 31 set), so they end
       equal, and the resolver decides numbers exactly 2^31 apart by node ID.
     - resets, failover, resync, pce_messages.m, pce_epoch.m
   * - 13
     - No reset clears the SRAMs, so a stale lookup entry made an update wait
       for ever or matched another stripe.
     - High
     - The lookup sweep writes all sets invalid, hits are qualified by the
       free-record bitmap, and SRAM enables are off in shift.
     - resets (random start, first access after the sweep)
   * - 14
     - A core reset alone returned the node ID to its default while the ring
       showed the old one, so crossed prepares tied and both could commit.
     - High
     - The ring side resends the whole configuration after every core reset.
       Link traffic stops while the node IDs are equal or unset.
     - resets (core reset, then crossed prepares with equal numbers)
   * - 15
     - Tapping SRAM clocks one level early gains about 25 ps at the fast
       corner, not 40 to 60 ps, so the 55 ps hold time needs about 2,000 hold
       buffers.
     - Low
     - The figure was corrected. About 115 um2 is within the 10% budget.
     - Hold-buffer area from the project's script at every routed run
   * - R1
     - An update applied by the parity path whose commit notice had not left
       is replayed by the peer after a reset or failover, so its delta is
       applied twice and cancels.
     - High
     - ``pu_tag`` carries origin node, sequence number and replay flag, and
       the parity path skips replays it has applied.
     - failover, resets
   * - R2
     - After the peer's reset, a commit notice for an old transaction names a
       record that now holds a new prepare and frees its mirror.
     - High
     - On a RESYNC request the survivor returns undrained transactions to
       unsent, finishes draining ones without a notice and drops queued
       notices.
     - resets, pce_messages.m
   * - R3
     - A second update to a stripe was sent before the first one's notice, so
       the peer answered busy and the retry waited for a notice that would
       never come.
     - High
     - The sender holds lock, way, record and staging share until the notice
       has left. A notice in the same header goes first.
     - storm, pce_messages.m
   * - R4
     - A core reset during a received prepare made the engine parse its
       remaining delta flits as headers and report a fatal error.
     - High
     - The reset engine drops every flit but RESYNC until the answer, and the
       peer abandons its prepare before answering.
     - resets (core reset in mid-prepare), pce_messages.m
   * - R5
     - After a core reset with the peer dead, no RESYNC answer ever came, so
       the surviving controller never accepted writes.
     - High
     - The failover command ends the RESYNC wait, and solo mode raises
       ``wr_ready``.
     - failover (solo after a core reset), resets
   * - M1
     - Crossed prepares to one stripe, both headers sent first. The loser got
       NACK (lost) while its delta flits were still unsent. The plan gave no
       rule for that state, and the message model stopped on an unexpected
       message.
     - High
     - The sender finishes the prepare, gives back its mirror entry at the
       NACK and treats the prepare as unsent after its last flit.
     - crossing, pce_messages.m
   * - M2
     - After a failover the survivor replayed the dead peer's update to a
       stripe and drained its own update of that stripe at the same time, so
       the north port interleaved two updates of one stripe.
     - High
     - A replayed transaction keeps its stripe lock until its ``pu_done``, and
       the own transaction drains after it.
     - failover, pce_messages.m
   * - M3, M4
     - A core reset again before its RESYNC answer arrived took the answer to
       its first request, and the answer to its second then arrived while it
       ran. With both cores reset, the second reset lost the first engine's
       request, a waiting engine did not answer the other's request, and
       neither raised ``wr_ready``.
     - High
     - The request carries a 4-bit number kept by the ring side and echoed in
       the answer. An engine that gets a request while waiting answers it and
       sends a new request.
     - resets, pce_messages.m
   * - M5
     - The peer answered a RESYNC request while its replay still held the
       stripe lock and peer staging, so the reset engine's next prepare got
       NACK (busy) or NACK (no space), which a conforming sender never gets.
     - High
     - The answer leaves before any other flit, and only after every replay
       has had its ``pu_done`` and peer staging is empty.
     - resets, pce_messages.m
   * - M7
     - Each engine's second update (another stripe) was acknowledged first.
       With drain in allocation order each waited for its first update, which
       waited for the other side's notice, and both engines stopped.
     - High
     - Local transactions drain in acknowledgment order. The free pointer
       passes consecutive drained allocations.
     - crossing, pce_messages.m (two stripes)
   * - P1
     - A commit notice freed a record and way at DEC, so an older prepare
       one cycle ahead took the freed way, and the notice's invalidate then
       removed that prepare's new entry.
     - High
     - The notice releases the lock at DEC but frees the record and way only
       at RES, where it queues the invalidate.
     - storm, pce_table_pipeline.m
   * - P2
     - With P1's fix, a prepare sent right after the notice that freed its
       way reached HIT before the notice reached RES and got NACK (no space)
       from a conforming sender.
     - Medium
     - The sender counts a notice as sent only three flits after the flit
       that carried it.
     - storm, errors, pce_table_pipeline.m

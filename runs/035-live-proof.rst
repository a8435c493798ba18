Free peer record at a hit (mutant at line 513)
==============================================

Question
--------

The mutants check leaves a survivor in ``pce_txn_table.sv`` line 513, where
``peer_live`` loses its term ``(state != P_FREE)``. A peer way whose valid
entry names a free record would then count as a live peer lock at RES, so a
local insert or send on that stripe would wait, a local drain would be held,
and a peer prepare would get NACK (busy) and a protocol error. The bounded
search of ``make -f formal/formal.mk bounded`` (target ``live``) found no
difference within 11 cycles.

Cause
-----

A peer record becomes free in three ways, and none leaves a valid entry
naming it. A clean frees the record in the cycle that queues the write
invalidating its entry (``lookup_enqueue_clean``), at the location read back
from the record. An insert that replaces a clean record's entry frees that
record a cycle later (``out_state_c``), after the entry names the new record.
A prepare that the resolver refuses (line 1314) frees the record that its
issue allocated, and a refused prepare writes no entry. The HIT, REC and RES
stages patch every queued and just-made lookup write and forward every state
decision, so the entry and state seen at RES are those of the table at that
cycle. The mutated term therefore never decides a lock, and the mutant is
not reachable by any bench run.

Checks
------

A probe in a copy of the RTL under ``build/`` printed every RES operation
that saw a valid peer entry naming a free record, and every cycle in which a
lookup word with its queued writes named a free peer record (or a record in
RESOLVE that no forwarded decision covers). None of the 12 runs printed one.
The mutant, built as the bench builds it, passes all 12 runs.

``formal/live.sby`` (``make proofs``) proves the property by k-induction on
the table, with scan shift off and the sweep started only after a reset.
The SRAM read data is free but registered, because the flow gives each
reader of an undriven net a value of its own. One lookup word and one peer
record's location word are tracked exactly, reads of them return the
tracked values, and any other lookup word read at HIT may name the tracked
record only at its location::

   SBY [build/formal/live_proof] summary: successful proof by k-induction.
   SBY [build/formal/live_proof] DONE (PASS, rc=0)

The bad case (the clean write sent to the other way, with the short sweep)
fails where a valid peer entry names a freed record::

   SBY [build/formal/live_bad] summary:   failed assertion pce_txn_table.\live_check.entry_record at live_props.sv:257.7-259.113 step 15
   SBY [build/formal/live_bad] DONE (FAIL, rc=0)

A cover on the unchanged RTL with the short sweep reaches a prepare that
hits the tracked entry while its record is pending and is refused as busy::

   SBY [build/formal/live_reach] summary:   reached cover statement pce_txn_table.\live_check.hit_tracked at live_props.sv:272.7-273.95 step 9
   SBY [build/formal/live_reach] DONE (PASS, rc=0)

``make proofs`` ran every proof and bad case in about 17 minutes and
ended with rc 0 (the live proof took 4 minutes).

The specification's Lookup format states what an update on the stripe
finds after a peer transaction on it was refused or ended.

``make test``'s groups at the head, with the RTL and bench unchanged::

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 31 s
   PASS  coverage     3 of 3 items passed, 35 s
   PASS  mutants      2 of 2 items passed, 393 s

Coverage lines 99.523 % (2086 of 2096), branches 98.374 % (847 of 861);
mutants 27 of 30 and 18 of 20 caught, with the same five survivors (lock is
not applicable, with no locked copy to compare).

Not done in this run: a bench case, since no input reaches the mutant's
difference. The mutants check still counts the mutant as a survivor,
because its own equivalence search does not decide it within its time limit.

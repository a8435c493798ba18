Bench checks, a lost wake and the mutant result
===============================================

Four bench changes answered the survivors of the general mutant draw of run
007, each as a check of what the ports show:

- crossing: while a peer prepare withdraws a held local prepare, an update of
  another stripe is queued and must be sent with its own delta flits (framer
  ``requested`` in ``stale``);
- crossing: a peer header swept over 24 cycles around a local send to the same
  stripe (``last_out4`` in ``last_set_equal``);
- latency: with a notice threshold of one, a local ``pu_done`` swept over 16
  cycles across the answer to a one-beat peer prepare, where both the answer
  and the notice must leave;
- both_ways: local staging filled with four unanswered 4 KB updates, then a
  one-beat update that must not be sent while the first drains intact.

Two bench expectations were stricter than the specification and failed on
some seeds of the mixed run: a younger prepare may pass an older one whose
stripe a peer took after the younger arrived, and a peer prepare within three
flits of the engine's notice on its stripe may get a NACK (busy).

A lost wake in the table
------------------------

Seeds 38, 40 and 76 of the mixed run then still failed, each with the same
symptom::

   ERROR cycle 845: local update 1 sent ahead of older update 0

A local insert whose stripe a peer holds went to the wait state without
looking at a wake that arrived while it was between its REC and RES stages, as
a send already did; the update then waited for an unrelated later notice. The
insert now takes ``res_woke`` as the send does (commit 8259282). With the table
pipeline of run 010, the same fault showed on seed 54 and no longer on 38, 40
or 76, and the crossing sweep no longer reached it. The second mixed run
therefore uses seed 54. Seeds 1 to 120 of the mixed run all pass on the fixed
RTL; on a copy without the fix, seed 54 fails with the error above.

Result
------

``make test`` at 6f2718d::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_update_4k_cycles=257 bench_prepare_ack_cycles=9
            bench_update_4k_both_ways_cycles=258.4 bench_update_4k_both_ways_peer_cycles=257.9

Lines 99.5%, branches 98.1%, general mutants 27 of 30 (90%, bar 85%),
control mutants 18 of 20 (90%, bar 70%). The survivors left were read in the
RTL and judged to have no effect at the ports, without a proof: a valid peer
entry never points to a free record (``P_FREE`` counted as live); the RESYNC
hold already blocks every flit but the answer (``answer_pending`` in
``rs_valid``); the forwarded state is always ``P_PENDING`` where the CRC
action reads it; and in the control draw ``pipe_empty``'s issue-stage term and
the locator's client order. A message taken in the cycle before a RESYNC or
failover pass is not exercised by the bench.

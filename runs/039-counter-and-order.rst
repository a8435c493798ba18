Counter rule and send order after a RESYNC request (run 039)
============================================================

Question
--------

Two faults remained at the block's ports after the protocol repairs of run
038's record (``23e62c7``): an engine that rejoined after solo mode gave
again the sequence numbers that it had used alone, because the RESYNC
answer replaced the counter, and after a peer's RESYNC request a younger
update could be sent before an older one, because the send pick made in the
bulk cycle, from the states before it, was issued a cycle later. The RTL
change of ``a904533`` mends both and is laid out once on the frozen outline
by run 039, ``make signoff FLOW_THREADS=8`` in a clone of ``a904533``.

Cause and mend
--------------

``pce_txn_table.sv`` took the RESYNC answer as a seed (``seen_apply_seed``)
that replaced the counter restarted at ``EPOCH`` times 2^24. The peer's
counter follows only the numbers that the peer saw, and numbers given in
solo mode never reach it. The answer now enters the counter as a number from
a peer prepare header does, taken only where it lies above the counter in
serial order; only the restart epoch still seeds it. The counter then only
moves forward, by less than 2^31 at a step, including after a failover
during the RESYNC wait, where the solo numbers lie above the restart.

After a long solo mode the two counters can lie exactly 2^31 apart, where
serial order is undefined, and the resolver's compare (``diff[31]``) would
then let both engines take the peer's prepare as the lower. Numbers equal in
bits 30:0 now fall to the node compare in ``pce_resolver.sv`` and in the
table's patch path (``peer_lower_than``), so both ends decide such a pair
alike. The bench's ``first_wins``, the reference model's ``local_wins`` and
the Murphi message model's resolver follow the same rule (the model's
``seqLess`` no longer asserts that numbers are never half the modulus
apart, and its RESYNC answer takes ``seqMax``).

At a bulk action the send and replay picks (``send_pick_valid``,
``replay_pick_valid``) and their candidates are now dropped, so the first
pick after it comes from the states that the bulk pass left. The notice
pick was already dropped at a bulk action and the release pick at a bulk
RESYNC; the cleaning pick has no order rule.

Bench cases
-----------

Three phases of existing runs, since the sign-off's bench takes at most 12
runs. Built with Verilator from the RTL of ``23e62c7`` and the new bench
(the first failing lines)::

   failover: ERROR cycle 5466: local update 13 has sequence number 0000105d, not above 04000000, the larger of the RESYNC answer 0000105c and the restarted counter
   failover: ERROR cycle 5509: key (origin 5a, sequence number 0000105d) repeats on the north port, first used by local update 5
   crossing: ERROR cycle 9236: peer prepare 44 (send 1): expected NACK reason 0, engine answered ACK seq 80000099 sender 60 answerer 184
   crossing: ERROR cycle 9327: the pair 2^31 apart was not decided by the node IDs
   resync:   ERROR cycle 26158: RESYNC request at slot 10: update 137 sent before the older update 136

(slots 10 to 14 of 24 fail in the resync run). With ``a904533`` all twelve
runs pass, and in ``make test`` at ``a904533`` (lock, design, bench,
coverage, mutants) every group passes: coverage 99.7% of lines and 99.0% of
branches; four mutants survive, at ``pce_commit.sv:269`` and
``pce_txn_table.sv`` lines 1923, 2252 and 2472, the same terms as before
at the new line numbers.

The failover run's new phase resets the core three times with the peer
back: answered with the peer's counter from before the link loss
(``0000105c``, with the solo numbers at ``02000001`` to ``02000003``), 2^31 -
16 below the restarted counter (request ``06000000``, answer ``86000010``)
and exactly 2^31 from it (``08000000``, ``88000000``). Every local number
after a core reset must lie above the engine's largest before it, and no key
may repeat on the north port.

``make proofs`` (every proof passes and every bad case fails: drain at step
19, delta CRC at step 9, forwarding at step 11, link at step 2), ``make
differences`` (counterexamples at steps 5 and 12) and ``make model`` (message
model 3,641,928 states in 187 s, two stripes 1,761,638 in 121 s, table
pipeline 12,883,733 in 199 s, no error) ran on the RTL of ``a904533``.

Placement
---------

Synthesis and placement of ``a904533`` in run 039 (8 threads, placer target
density 0.65)::

   Synthesized cells: 166090, 21274.1 um2; macros: 19758.5 um2
   Core: 219.780 x 329.670 um, aspect 1.5000, starting utilization 56.63%
   legalized HPWL        1772505.1 u
   wns max -172.1
   tns max -58441.7

The worst path ends at the framer's ``stage_flit[2]``; of the 1,063
violating endpoints, 401 are ``local_state`` registers of the table, 248
the staging unit's drain and transmit entries (``g_dr_entry``,
``g_tx_entry``), 118 the status handshake's held data and 97 the framer's
stage. Global placement ended with the wire length rising from
1.38 to 1.65 million um in its last 50 iterations (overflow 0.19 to 0.10).

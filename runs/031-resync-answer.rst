RESYNC answer ahead of the bulk pass (RTL change after freeze)
==============================================================

Reason
------

The resync run's sweeps (``4e14b18``) failed on the RTL of ``8259282`` and
``069b658``: with local work in the table pipeline, a peer's RESYNC request
was answered in 12 to 15 cycles against the specification's 11 (RESYNC
section), in 10 of 33 cases. The bench's own lines, from that run::

   RESYNC answered 12 cycles after the request arrived, limit 11
   ...
   RESYNC answered 15 cycles after the request arrived, limit 11

The answer waited for the table's bulk pass (``bulk_now``), which waits for
an empty pipeline and no send or drain in flight, and then for the
registered ``peer_idle``.

Change
------

``pce_txn_table``: ``peer_idle`` now reads
``(slot_head == slot_alloc) & ~failover_pending & (resync_pending | pipe_empty)``.
Peer record *i* uses staging slot *i* and is allocated with it when the
prepare is taken, so empty peer staging means that no peer record is held
and the bulk pass finds nothing to replay. While the pass waits, the table
takes no received flit (``rx_gate`` follows ``table_open``), so the
registered term cannot miss a prepare taken after the request.

``pce_commit``: the answer is due on ``peer_idle`` alone, no longer also on
the end of the bulk pass, and ``resync_hold`` is
``answer_pending | bulk_busy``, so the framer sends no other flit until the
pass is over. Seen from the link the order is the one the protocol model
(``model/pce_messages.m``, rule ``receiveRequest`` then ``send RESYNC
answer``) checks: the pass, then the answer, then other flits; the model was
not changed or run again. With peer transactions held, the answer still
waits for the pass, every replay's ``pu_done`` and empty peer staging.

Results
-------

``signoff run signoff/pce.toml --only lock,design,bench,coverage,mutants``
on the changed RTL (``make test``'s groups)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        16 of 16 items passed, 37 s
   PASS  coverage     3 of 3 items passed, 40 s
   PASS  mutants      2 of 2 items passed, 477 s
   figures: bench_update_4k_cycles_from_start=257.4 bench_update_4k_cycles=257 bench_prepare_ack_cycles=9 ...
   SIGNOFF PARTIAL pce (not signed off): 5 passed; ...

Coverage: lines 99.521 % (2077 of 2087), branches 98.364 % (842 of 856).
Mutants: 27 of 30 caught (1 proved equivalent), control 18 of 20 (1 proved
equivalent). Survivors are at the same five places as before the change:
``pce_txn_table.sv`` lines 513, 1743, 2032 and 2220, and ``pce_commit.sv``
line 234 (232 before the change, which added two comment lines above it).

In the resync run's log, 43 of its 44 answers come 10 cycles after the
bench's note that the peer sends its request; the first, with peer
transactions held, comes 273 cycles after it, behind their replays.

A bench mutation by hand, ``resync_hold`` back to ``answer_pending``, still
passed all 16 bench runs. The resync run then gained a sweep of eight cases
(a 32-beat local prepare going out, a one-beat update waiting behind it, and
a one-beat update whose last beat falls 1 to 8 cycles ahead of the peer's
request; ``model/pce_ref.py`` adds the 24 updates to
``tests/cases/resync_local.hex``). Writing it showed two faults of the
bench, both fixed: the restarted peer parsed engine flits as its own between
the call that queues its RESYNC request and the request's leaving (now it
drops them from the call on), and its Lamport check took the number of the
update that arrived before, not a larger new number of an update prepared
again after the RESYNC (``previous_seq``). A probe in the RTL (a
``$display``, removed again) showed the answer leaving up to 6 cycles ahead
of the bulk pass in 22 of the run's requests. The sweep passes on the
changed RTL, and with ``resync_hold`` back to ``answer_pending`` it passes
too, so the term stays untested by the bench. A third sweep of eight
cases sends a one-beat peer prepare, forced onto the stripe of a local
transaction held acknowledged (its ``pu_done`` withheld), and the peer's
RESYNC request 1 to 8 cycles behind it, around the engine's NACK (busy);
eight more local updates and peer prepares are added to the case files.
It passes on the changed RTL and with the term removed. A second probe
(``$display`` in ``pce``, removed again) printed every cycle in which the
pass was still pending, the framer was not held without the term, and an
answer, prepare or notice waited to be sent: across all 16 runs it fired
once, in the failover run, where solo mode sends nothing. The table offers
no prepare while a RESYNC is pending (``pp_allowed``), and in the NACK sweep
the answer came after the pass. The term guards a case that no bench run
reaches; see the README's weaknesses.

``make test``'s groups with the new sweep (``s031-test2``): the same
figures, lines 99.521 %, branches 98.364 %, mutants 27 of 30 and 18 of 20,
the same five survivors. ``make proofs`` (rc 0, line numbers moved with the
change) and ``make differences`` (rc 0) ran on the changed RTL.

Not done in this run: synthesis and layout of the changed RTL, gate-level
simulation, and the sign-off checks after ``mutants``.

Forwarding set flags registered at LK (RTL change after freeze)
===============================================================

Reason
------

Run 032's global route (``runs/032-head-rtl-flow.rst``): setup at SS read
-45.4 ps after the route stage's first repair pass and -6.2 ps after its
second, on the paths from ``u_txn_table.s2`` to the record macros'
``addr_in``. A fresh global route of run 032's ``global_route.odb`` (slow
corner alone) showed the path's first 330 ps in the HIT stage's compare of
``s2.set`` with the queued lookup writes' sets (``XOR2``, ``NOR3``,
``AND5`` and two buffers ahead of the forwarding select), before the tag
compare and the record select. Run 026 lost 41 ps on these paths between its
global route and its routed layout.

Change
------

``pce_txn_table``: the four queue slots' set compares and the drained word's
are made a stage early, at LK, against ``s1.set``, and registered
(``queue_set_match2``, ``drained_set_match2``). ``s2`` takes ``s1`` every
cycle, and each slot's next word follows from the same selects as the
queue's own (the written slot takes the RES write's set or the clean
write's, a draining queue shifts by one), so the flags equal the compares
that HIT made. HIT's forwarding select now reads the flags; the tag compare
and the record select are unchanged. The specification's pipeline text says
so (Table pipeline).

Checks
------

``make proofs`` gains ``formal/forward.sby``: ``formal/forward_props.sv``
asserts, for every slot within the count and for the drained word when it is
valid, that the flag equals the compare with ``s2.set``; k-induction proves
it on the table with free SRAM outputs::

   SBY [build/formal/forward_proof] summary: successful proof by k-induction.
   SBY [build/formal/forward_proof] DONE (PASS, rc=0)

and the bad case (a draining slot compared with its own word, not the next
one, and the short sweep) fails::

   SBY [build/formal/forward_bad] summary:   failed assertion pce_txn_table.\check.queue_flag_0 at forward_props.sv:31.32-31.88 step 11
   SBY [build/formal/forward_bad] DONE (FAIL, rc=0)

``make test``'s groups (``s034-test``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        16 of 16 items passed, 67 s
   PASS  coverage     3 of 3 items passed, 70 s
   PASS  mutants      2 of 2 items passed, 643 s

Coverage lines 99.523 % (2086 of 2096), branches 98.374 % (847 of 861);
mutants 27 of 30 and 18 of 20 caught, the five survivors at the same places
(``pce_txn_table.sv`` lines 513, 1762, 2051 and 2239, ``pce_commit.sv``
line 234; the table's line numbers after the change moved by 2 and 19).

Not done in this run: synthesis and layout of the changed RTL, and what the
change gains in timing.

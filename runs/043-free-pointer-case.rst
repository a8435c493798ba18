Local staging counted by each freed record's length (run 043)
==============================================================

Question
--------

The local staging free pointer steps by the length that the record locator
reads for the record at the free pointer (``free_rec`` in
``pce_txn_table.sv``). With the locator's request for that record taken from
``free_rec[6:1]`` instead of ``free_rec[6:0]`` (line 2451), the pointer steps
by the length of record ``free_rec / 2``. Every bench run passed with that
fault, because the runs that fill local staging do so after 4 KB updates
only, where every record holds the same length. Run 043 is a bench run on the
RTL of ``89f25d8``, the head's RTL, which is not changed.

Bench case
----------

The both_ways run ends with a free pointer case (``free_pointer_lengths`` in
``tb/pce_tb.sv``), written from the interface's write path and the
specification's staging and record rules:

1. One-beat updates go through every record in ring order (128 to 255 of
   them, as many as bring the last to record 63); the case checks that the
   last took record 63.
2. Four 4 KB updates take records 64 to 67 and drain, while records 32 and
   33 hold one-beat updates. A free step counted by record ``free_rec / 2``
   frees 2 flits for each of them instead of 256.
3. Four 4 KB updates with their answers held then fill local staging. All
   four must arrive whole, and of an 8-beat update behind them at most the
   two beats that the ingress unit's buffer holds may be taken. Any free
   pointer that is off by a nonzero count of flits fails one of the two: a
   pointer behind the true one leaves room for less than 1,024 flits, one
   ahead for more.

The interface states the ingress unit's two-beat buffer (Write path) and
the specification lists it in the ingress unit's work.

Results
-------

Each line is the bench's own output for ``+test=both_ways``, from a
Verilator build of the bench (``verilator --binary --timing``) of each RTL.

The head's RTL (``89f25d8``) with the bench of ``2290352``::

  cycle 51885: free pointer case: 247 one-beat updates through every record, the last at record 63
  cycle 55012: free pointer case: 2 beats of local update 582 taken behind full local staging
  cycle 56093: free pointer case: 1,024 flits of local staging after 4 KB updates beside one-beat records
  both_ways: 0 errors after 56756 cycles
  BENCH PASS

The locator's request taken from ``free_rec[6:1]`` (line 2451)::

  ERROR cycle 56498: timeout after 3000 cycles waiting for free pointer case: four unanswered 4 KB updates in the 1,024 flits of local staging
  ERROR cycle 62698: timeout after 6000 cycles waiting for free pointer case: updates after local staging was full: local 581 state 1 drain 0 done 0; west 2 north 0 link 0
  BENCH FAIL

A bad input for the other side of the check, the free step two flits longer
at record 65 (line 2399, ``+ {9'd0, free_rec == 8'd65, 1'b0}``)::

  ERROR cycle 55012: free pointer case: 5 beats of the 8-beat local update 582 taken while four unanswered 4 KB updates fill the 1,024 flits of local staging, the ingress buffer holds 2
  ERROR cycle 55036: north delta differs from the model (          local update 578, flit 0): it equals flit 4 of local update 0
  BENCH FAIL

The other eleven bench runs pass with the new bench on the head's RTL
(Verilator build as above), and ``make test`` at ``2290352`` gives the
figures in the README.

What was not done
-----------------

The case rests on the bench's one seed for both_ways. It was not run on
other seeds, and the two faults above are the only ones it was run against.

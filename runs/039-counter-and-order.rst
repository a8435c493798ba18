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

The placed picture (``runs/039-placed.png``, M4 and M9 with the cell
outlines) shows the macro columns as in run 038's.

Clock tree and global route
---------------------------

After the clock tree stage's repair (``cts.log``, propagated clocks, wires
estimated from the placement)::

   After the tree, corner slow, setup
   clk                                     4.1
   After the tree, corner fast, hold
   clk                                    12.3
   Hold buffers: 18399, 1341.3 um2

Run 038 read -58.4 ps here and run 034 +1.6 ps. The tree's latency of
``clk`` at SS spans 185.5 ps (an SRAM clock pin) to 373.3 ps (a flop), with
estimated wires.

Global routing ended with no overflow after 17 extra iterations (run 038:
13), M3 at 67.98% and M2 at 47.37%, 2,657,360 um of global wire. The route
stage's two repair passes (``route.log``)::

   After the first repair at global route, corner slow, setup
   clk                                  -188.7
   At global route, corner slow, setup
   clk                                   -39.8
   At global route, corner fast, hold
   clk                                  -105.0
   tns max -118.2

Run 038 read -24.3 ps after both passes and run 034 +49.9 ps. Hold is
repaired later, on the routed layout's extracted parasitics.

Stage times
-----------

At 8 threads, with nothing else running after CI ended at 04:27 UTC:
synthesis 03:29 to 03:38 UTC, floorplan and placement to 03:49, the clock
tree stage to 04:06, the route stage's global routing and repairs to 05:53
(pin access 9 minutes, global routing 20 minutes, the two repair passes
with their incremental routing the rest). Detailed routing began at 05:53;
its first iteration had 59,579 violations at 30% at 07:07, and from about
06:40 the router held 46 to 49 GB resident and up to 13 GB in swap on this
47 GB machine, with 12 to 21 MB/s of paging at times.

Detailed routing (``droute.log``)::

   [INFO DRT-0199]   Number of violations = 77855.    (iteration 0, 47 minutes)
   [INFO DRT-0199]   Number of violations = 15791.    (iteration 1, 53 minutes)
   [INFO DRT-0199]   Number of violations = 13182.    (iteration 2, 34 minutes, 08:18 UTC)
   peak = 47819.11 (MB)

Run 034 read 55,575 after its first iteration and none after its fifth. The
first iteration's markers are mostly on M2 (20,811 end-of-line keep-out,
8,316 to recheck, 7,263 shorts) and M3 (5,371 spacing, 5,123 keep-out,
3,295 shorts), where global routing left M3 at 68%; after the second
iteration M2 keep-out (3,679) and M3 spacing (2,655) lead.

Detailed routing ended at 09:55 UTC after 3 hours 50 minutes, at its 31st
iteration (a guide tiles pass): the markers stayed between 95 and 143 from
the 11th to the 18th, fell to 1 by the 22nd and held there until the
31st. No antenna violation::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 2273033 um.
   Total number of vias = 2416657.
   [INFO ANT-0002] Found 0 net violations.

That is 30% more wire than run 034's 1,746,064 um.

Repair on the routed layout: the stop
-------------------------------------

The hold stage's first round read the routed layout's extracted parasitics
(``hold_eco.log``)::

   Routed, before the repair, corner slow, setup
   clk                                  -139.1
   Routed, before the repair, corner fast, hold
   clk                                   -96.6
   tns max -17405.5

(run 034: -9.8 ps and -40.4 ps). The typical corner's clock slew was 94.9 ps
at worst (limit 60 ps), on two clock gate clones' nets and one leaf
buffer's, which the round split and upsized. The round's setup repair then
stopped in its first pass, at 10:15 UTC::

   0* | ... |  -89.608 |    -3704.8 |   -14692.8 |    850 | u_framer.stage_flit\[183\]$_DFF_P_/D
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: hold_eco.tcl, 354 GRT-0703
   make: *** [flow/flow.mk:117: hold] Error 1

so ``make signoff`` ended there: no repaired layout, GDS or sign-off. The
same script ran through on run 034's routed layout. The error comes from the
incremental global routing that ``repair_timing`` keeps up to date between
``global_route -start_incremental`` and ``-end_incremental``: a net's route
no longer reaches one of its pins after a move. Which move did it is not
known yet; two trials of the round on the same ``routed.odb`` (one with
``-verbose``, one with ``-skip_buffer_removal``) were started at 10:21 UTC
in the clone, outside the flow.

The two trials, each at 4 threads on run 039's ``routed.odb`` and its
``routed.spef``, with the round's script changed only in its setup repair:

- with ``-verbose``, the repair stopped on the same GRT-0703 after about 50
  iterations (WNS with the 5 ps margin -53.4 ps), having removed no buffer
  by then (14 cells resized, 13 buffers inserted, 1 clone, 11 pin swaps),
  so buffer removal is not what leaves the route short of its pin;
- with ``-skip_buffer_removal``, the repair ran through (-89.6 ps to -21.7
  ps at SS with the margin, 32 buffers, 383 cells resized), and the round's
  hold repair reached +10.0 ps at its margin with 2,178 buffers; its
  database was not routed.

The second trial passing is a change of the repair's path, not a mend
shown to remove the cause, and the flow is left as it is.

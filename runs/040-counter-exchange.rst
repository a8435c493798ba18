Counters left equal by the RESYNC exchange (run 040)
===================================================

Question
--------

With ``a904533`` the sequence counter took a RESYNC answer only where it
lay above the counter and kept its value where the two were exactly 2^31
apart, and the receiver of a RESYNC request left its counter as it was. After
a long solo mode the two engines' counters could then stay exactly or nearly
2^31 apart. Serial order on 32 bits is not transitive: with numbers crossing
both ways, each just under 2^31 above the other engine's counter, a counter
moved forward by almost 2^31 twice within a few updates and came back to
numbers that its engine had given a few updates before, so a key (origin,
sequence number) repeated at the parity path. The RTL change of ``01a3c6b``
mends it, and run 040, ``make signoff FLOW_THREADS=8`` in a clone of
``01a3c6b``, lays it out on the frozen outline.

Cause and mend
--------------

``pce_txn_table.sv`` now takes the number of every RESYNC message that the
table takes, request or answer, into the counter as it takes a peer
prepare's (``seen_valid``), and its compare (``counter_takes``, in place of
``serial_above``) takes a number that lies above the counter in serial order
and, of two numbers exactly 2^31 apart, the one with bit 31 set. That choice
depends on the two numbers only, so both engines make it alike. The
requester's counter takes the answer and the receiver's the request, so the
exchange leaves both at the larger of the restarted counter and the other
engine's, however far apart they were, and when both cores are reset
together each takes the other's restart. From then on each counter stays
within the numbers that the engines have given and not yet seen from each
other. The answer may leave before the receiver's counter has taken the
request's number; the requester takes the larger of the two anyway, so the
counters still end equal. The table's ``rx_resync_answer`` input, no longer
read, was removed with the deframer's register and the miter's port.

An exchange can now carry the counter 2^31 forward, which moves its top byte
by up to 128. The ring side raised ``EPOCH`` only where the top byte plus
one lay 1 to 127 above it, so after such a step the epoch stayed behind the
counter until a core reset's stale status happened to raise it; both resets
together, with the firmware writing back the value it had read plus 2,
restarted the counter 2^31 below the numbers given after the step.
``pce_regs.sv`` now raises the epoch where the top byte lies 0 to 128 above
it.

Bench cases
-----------

Built with Verilator from the RTL of ``173b5be`` (before the change) and the
bench of ``fb0d601``, the first failing lines::

   failover: ERROR cycle 6926: local update 17 has sequence number 08000001, not above 88000000, the larger of the RESYNC answer 88000000 and the restarted counter
   resync:   ERROR cycle 3029: local update 115 has sequence number 00001013, not above the peer's RESYNC request 80000000
   resets:   ERROR cycle 38213: local update 63 has sequence number 2f000001, not above af000000, the larger of the RESYNC answer af000000 and the restarted counter

(the resets run with seed 2 fails on the same line at cycle 38592). With
the table's change alone and the earlier epoch raise, the failover run's
new step fails::

   EPOCH reads 09 after the step of 2^31
   ERROR cycle 7444: RESYNC request carries 0b000000, not above 88000001, the engine's largest before its last core reset
   ERROR cycle 7805: key (origin 5a, sequence number 88000001) repeats on the north port, first used by local update 17

With ``01a3c6b`` all twelve runs pass. The cases, in existing runs since the
sign-off's bench takes at most 12: the failover run's answer exactly 2^31
above the restarted counter, now taken, followed by both resets with
``EPOCH`` written back as its value plus 2, then solo mode and a rejoin; the
resync run's peer request nearly 2^31 above the engine's counter (a restart
128 epochs above its top byte), after which the engine's numbers must lie
above it while updates cross both ways; and at the end of the resets run,
both cores restarted together with counters exactly 2^31 apart, the
engine's in either half. The bench's peer answers with the larger of its
counter and the request's number, its ``serial_max`` follows the counter
rule, the bench checks that each restarted counter lies above the engine's
numbers before the reset, and its own-number bound and request-number step
follow a step of 2^31.

``make test`` at ``fb0d601`` and again at ``858465c`` (RTL of ``01a3c6b``;
``858465c`` gathers the bench's both-resets steps into one task) passes
every group: coverage 99.7% of lines and 99.0% of branches, and four
mutants survive, at ``pce_commit.sv:269`` and ``pce_txn_table.sv`` lines
1922, 2253 and 2473, the same terms as before at the new line numbers.
``make proofs`` (every proof passes and every bad case fails: drain at step
19, delta CRC at step 9, forwarding at step 11, link at step 2), ``make
differences`` (counterexamples at steps 5 and 12) and ``make model``
(message model 3,590,516 states in 205 s, two stripes 1,761,638 in 145 s,
table pipeline 12,883,733 in 210 s, no error) ran on the RTL of
``01a3c6b``; the message model's counter takes RESYNC requests as well as
answers, and its ``seqMax`` takes the upper half at half the modulus.

Placement and clock tree
------------------------

Run 040 began at 11:43 UTC. Synthesis and placement (8 threads, placer
target density 0.65)::

   Synthesized cells: 165804, 21248.2 um2; macros: 19758.5 um2
   Core: 219.780 x 329.670 um, aspect 1.5000, starting utilization 56.60%
   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0832706, HPWL increase: 27.1204%.
   [WARNING GPL-0999] Revert to iter:  419 overflow: 0.146 HPWL: 1373228987
   legalized HPWL        1498344.7 u
   wns max -116.2
   tns max -12954.9

Global placement detected its divergence and went back to iteration 419,
so the wire length stayed at 1.50 million um (run 039: 1.77 million, WNS
-172.1 ps, TNS -58.4 ns). The placed picture is ``runs/040-placed.png`` (M4
and M9 with the cell outlines).

After the clock tree stage's repair (``cts.log``, propagated clocks, wires
estimated from the placement)::

   After the tree, corner slow, setup
   clk                                     9.0
   After the tree, corner fast, hold
   clk                                    12.9
   Hold buffers: 20997, 1530.7 um2

Run 039 read +4.1 ps and +12.3 ps here, with 18,399 hold buffers.

Global route
------------

Pin access took 11 minutes. Global routing ended with no overflow after 19
extra iterations (run 039: 17) in 30 minutes, M3 at 60.26% and M2 at
38.69% (run 039: 67.98% and 47.37%), 2,319,461 um of global wire (run 039:
2,657,360 um)::

   M2             1379065        533521           38.69%             0 /  0 /  0
   M3             1902493       1146536           60.26%             0 /  0 /  0
   Total          8883211       3358893           37.81%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2319461 um

CI (``.ci/run`` in a fresh clone of ``202b668`` with an empty HOME) passed
in 2,531 s beside it, with the same placed figures as run 040's (WNS -116.2
ps, TNS -12,954.9 ps).

The route stage's two repair passes (``route.log``): the first pass ended
at -64.9 ps (estimated), and after legalizing and rerouting its cells the
layout read -322.4 ps; the second pass ended at -84.2 ps::

   After the first repair at global route, corner slow, setup
   clk                                  -322.4
   At global route, corner slow, setup
   clk                                   -85.2
   At global route, corner fast, hold
   clk                                   -65.7
   tns max -834.8

Run 039 read -188.7 ps and -39.8 ps (TNS -118 ps) at these points. A
session of its own on ``global_route.odb`` (slow corner, global-route
parasitics) lists 50 failing endpoints: the deframer's ``free_blocks[3:7]``
(-85.2 to -28.9 ps), the framer's stage (``stage_flit``, to -57.1 ps), the
table's notice queue (``nq_peer_index``, -27.1 ps), answer count (-26.0 ps)
and counter (``seq_plus_two``, ``seq_next_value``, ``last_seq``, to -15.5
ps). On each of the five worst paths the launching flop's clock arrives
later than the capturing flop's::

   Endpoint                     Launch clock  Capture clock  Slack
   free_blocks[7]               382.2 ps      301.1 ps       -85.2 ps
   stage_flit[206]              360.5 ps      307.5 ps       -57.1 ps
   nq_peer_index[5]             376.7 ps      294.4 ps       -27.1 ps
   answer_count[3]              436.3 ps      302.3 ps       -26.0 ps
   seq_plus_two[12]             436.3 ps      290.9 ps       -15.5 ps

The worst path runs from the table's ``resync_pending`` through its
``table_open`` and ``rx_ready`` into the deframer's head take and the
free-block sum (``free_after``), 957 ps of data path with three wire
buffers between the table and the deframer, and 81 ps of clock skew
against it. The repair on the routed layout (stage ``hold``) changes no
clock arrival, so these paths are left to its sizing and buffering.

Detailed routing
----------------

Detailed routing began at 14:29 UTC and ended at 16:19 UTC after 1 hour 50
minutes (run 039: 3 hours 50 minutes), at its 25th iteration, with the
router holding up to 47.8 GB and up to 10 GB in swap, with little paging
(``droute.log``)::

   [INFO DRT-0199]   Number of violations = 70046.   (iteration 0, 34 minutes)
   [INFO DRT-0199]   Number of violations = 9567.    (iteration 1, 40 minutes)
   [INFO DRT-0199]   Number of violations = 7455.    (iteration 2, 23 minutes)

then 231 and 5 after the third and fourth iterations, one marker from the
fifth to the 24th and none at the 25th. No antenna violation::

   Total wire length = 1943736 um.
   Total number of vias = 2211950.
   [INFO ANT-0002] Found 0 net violations.

Run 039 routed 2,273,033 um and run 034 1,746,064 um.

Repair on the routed layout
---------------------------

The hold stage began at 16:19 UTC. Its typical-corner session found one
clock pin over 54 ps (57.8 ps, limit 60 ps), on a clock gate clone of the
framer's stage. Routed and extracted, before the repair
(``hold_eco.log``)::

   Routed, before the repair, corner slow, setup
   clk                                   -93.2
   Routed, before the repair, corner fast, hold
   clk                                   -76.1
   tns max -4951.9

Run 039 read -139.1 ps (TNS -17.4 ns) and -96.6 ps here.

The first round's setup repair (``-skip_buffer_removal``, 5 ps margin) ran
through, without GRT-0703, and left seven endpoints failing, all on the
deframer's free-block count::

   0* | ... |  -94.545 |    -5212.5 |    -4926.2 |    251 | u_deframer.free_blocks\[7\]$_SDFF_PP1_/D
   final | 0 | 307 | 28 | 0 | 45 | +0.0% | -91.409 | -2827.8 | -441.7 | 7 | u_deframer.free_blocks\[7\]$_SDFF_PP1_/D
   Setup after repair
   clk                                   -91.4

Its hold repair added 1,673 buffers and read +10.0 ps at FF (estimated
for the new cells). No repair that keeps the logic reaches the
free-block sum: the take and the give-back of a prepare's blocks come from
the deframer's head take, which waits on the table's ``rx_ready`` (through
``table_open`` and ``resync_pending``), and they selected their terms ahead
of an 8-bit sum of four terms, so the late selects passed through every
adder.

Free-block sum with late selects
--------------------------------

``pce_deframer.sv`` now forms the three sums (no take and no give-back,
the take, the give-back) from registered terms and selects one of them by
the take and the give-back at the end; a take needs a header, outside a
prepare, and a give-back the end of a prepare, so the two never meet
(``5b50703`` had a fourth sum for both, which the bench never reached, and
``50403be`` removes it). The change keeps every register and every value: a
Yosys equivalence run of the deframer of ``01a3c6b`` against the changed one
(``read_slang --allow-use-before-declare`` of the packages, the clock gate
and both versions, then ``proc``, ``memory``, ``equiv_make``,
``equiv_simple -seq 2``, ``equiv_induct -seq 2``, ``equiv_status
-assert``) proved all 16,755 ``$equiv`` cells, and the same run with the
give-back's sum in place of the take's left 8 cells unproven and failed.
All twelve bench runs pass on the changed RTL, and ``make test`` passed on
``5b50703`` (coverage 99.6% of lines and 98.9% of branches; three mutants
survived that draw, at ``pce_commit.sv:269`` and ``pce_txn_table.sv`` 1922
and 2473). Run 040
goes on with the RTL of ``01a3c6b``, whose free-block sum keeps the early
selects, so its sign-off cannot judge the change; a layout of the changed
RTL is the next run.

The stop
--------

Run 040 was stopped at 17:18 UTC in the hold stage's first detailed
routing of the changed nets (70% of its first iteration, 6,905 markers),
since its RTL's free-block sum keeps its sign-off from passing on setup.
Run 041, ``make signoff FLOW_THREADS=8`` in a clone of the head's RTL,
followed; a first start at 17:18 UTC on ``98f1c88`` (RTL of ``5b50703``) was
stopped in synthesis when ``50403be`` removed the fourth sum. Run 040's stages from synthesis
to the route stage, and its routed and repaired databases, stay in its
clone's build folder.

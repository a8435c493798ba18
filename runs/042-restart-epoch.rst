Restart epoch kept two ahead, and the layout of the head (run 042)
=================================================================

Question
--------

With ``50403be`` the firmware had to write ``EPOCH`` after every ring reset
with any value later in serial order than the last one that the register
held, and the core restarted its counter at that value times 2^24. A value
up to 127 epochs ahead kept the duty, so one restart could step the counter
almost 2^31 forward, the RESYNC exchange carried the other engine's counter
along, and three such restarts of both domains went round all 2^32 numbers,
back to numbers given a few updates before: a key (origin, sequence number)
that the parity path held for an applied update came again. No engine keeps
anything across a reset of both of its domains, so the mend lies in the
restart rule and the firmware's duty together. Run 042, ``make signoff
FLOW_THREADS=8`` in a clone of ``89f25d8``, lays out the RTL with every mend
on the frozen outline.

Cause and mend
--------------

The firmware now keeps a copy of ``EPOCH``, read at least every 8 ms and
whenever the engine becomes ready, and writes that copy back after a ring
reset; it chooses no step of its own. Between restarts the counter moves by
at most 2^24 numbers in 8 ms, so ``pce_regs.sv`` keeps ``EPOCH`` two above
the counter's top byte (a top byte from one below it to 128 above it raises
it), and a copy up to 8 ms old still restarts the counter above every number
given. Numbers that only the peer saw come in with the RESYNC exchange, and
when both engines are reset together each takes the other's restart, whose
copy was read when that engine last became ready.

A first form of the rule (``c066bb6``: the copy written as read, with one
added after each write, and a core reset adding one to ``EPOCH``) failed in
the epoch model below. With a ring reset alone and a core reset alone that
the firmware had not read, in either order, both resets then wrote back a
copy equal to that core reset's restart epoch, so the RESYNC request after
both resets carried the same number as the one before, whose answer could
still arrive. In
``89f25d8`` a core reset steps ``EPOCH`` to the next odd value, and the
firmware writes its copy raised to an even value and keeps two more than
the value written. A restart that the firmware has not read is then odd and
the next one that it writes even, and its own restarts stay two apart. A
restart lies at most four epochs above the counter's top byte before it,
plus two for each ring reset since the copy last took a value read.

Bench cases
-----------

Two cases at the end of the resets run. ``stale_copies`` resets both domains
of both engines with copies read up to 2^24 numbers before: the engine's
with its counter one epoch below its last numbers, and the peer's earlier,
so that the peer's restart lies at the epoch of the engine's last numbers.
Built with Verilator from the RTL of ``50403be`` and the bench of
``c7cc7bf``::

   ERROR cycle 24796: RESYNC request carries 28000000, not above 28000002, the engine's largest before its last core reset
   ERROR cycle 25190: key (origin e1, sequence number 28000001) repeats on the north port, first used by local update 76
   ERROR cycle 25202: key (origin e1, sequence number 28000002) repeats on the north port, first used by local update 77

``unseen_core_reset`` runs the model's sequence: a core reset alone, a ring
reset alone and both resets, all before the peer answers and with no read
of ``EPOCH`` between. With the RTL of ``c066bb6`` and its firmware rule::

   cycle 26394: requests 3c0 after the core reset and 3c0 after both resets
   ERROR cycle 26401: the answer to the request after the core reset alone ended the wait

With ``89f25d8`` and the bench of ``c7cc7bf`` all twelve runs pass; the
engine's copy 4f is read with its counter at 4d000001 and the peer's is 4e,
the engine restarts at 50000000, and the requests are 550 and 540. The
bench's firmware keeps the copy (``keep_epoch``) and writes it back
(``restore_epoch``) as the interface states, and its bound on the request
number's step after an exchange 2^31 on is 132 (128, the lead of two and
the core reset's step of up to two).

Epoch model
-----------

``model/pce_epoch.m`` holds both engines' counters, their ``EPOCH``
registers, the firmware's copies and the numbers given, with sequence
numbers of a 5-bit epoch over one bit of count, up to three resets of any
kind, five numbers and one controller death. ``make model`` runs it and a
variant with a lead of one and the firmware writing any value later than
the last one that ``EPOCH`` held, which must fail:

============================== ============= ======= ==================================
Model                          States        Time    Result
============================== ============= ======= ==================================
``c066bb6``'s rule             1,055         0 s     request number repeated (a ring
                                                     reset, a core reset, both resets)
``89f25d8``'s rule, 6 numbers  76,194,991    263 s   no error
``89f25d8``'s rule, 5 numbers  26,425,055    90 s    no error
any later ``EPOCH``, lead one  1,400,767     2 s     key repeated (restarts of both
                                                     domains 15 and then 14 epochs
                                                     ahead, each carried to the other
                                                     engine by its exchange)
============================== ============= ======= ==================================

The last two rows are ``make model`` at ``89f25d8``, on 4 threads; the first
two were run by hand on the same model with the rules named. Six numbers
came within 37 s of the 300 s limit that ``make model`` sets, so the model
gives five. The other models passed in the same ``make model`` run: the
message model with 3,590,516 states in 188 s, two stripes 1,761,638 in 95
s, the table pipeline 12,883,733 in 203 s. ``make model`` at ``c7cc7bf``,
where one procedure writes ``EPOCH`` in the model, gave the same counts
(the epoch model 26,425,055 states in 96 s), and its bad case found the
repeated key after 14,123,255 states in 25 s; the states searched before the
first error depend on how the four threads share the search.

Checks at the head
------------------

``make test`` at ``89f25d8``, ``c7cc7bf`` and ``890528c`` (the last two
gather the bench's repeated steps into tasks) passed every group each time:
design, bench (16 of 16), coverage (99.7% of lines, 99.0% of branches) and
mutants (93.3%, three survivors, at ``pce_commit.sv:269`` and
``pce_txn_table.sv`` lines 1922 and 2473, as before; the drain flag term at
line 2253 was set aside by the check). ``make model`` at ``890528c``, where
one function makes both serial compares of the epoch model, gave the same
counts (the epoch model in 103 s), and its bad case found the repeated key
after 28,222,025 states in 71 s. ``make proofs`` and ``make differences`` were not run
again, since their miters and models hold no part of ``pce_regs.sv``.

Placement
---------

Run 042 began at 23:12 UTC on 2026-12-27. Synthesis and placement (8
threads, placer target density 0.65)::

   Synthesized cells: 165505, 21238.5 um2; macros: 19758.5 um2
   Core: 219.780 x 329.670 um, aspect 1.5000, starting utilization 56.58%
   legalized HPWL        1487513.6 u
   wns max -221.4
   tns max -5779.0

Global placement detected no divergence (run 041: 1,487,514 um too, WNS
-218.9 ps, TNS -29.65 ns). The worst endpoint is a scan input,
``u_deframer.block_next[86][4]/SI``, and the worst functional ones are the
table's ``ack_write[5]`` (-64.8 ps) and ``local_state[79][0]`` (-59.2 ps);
286 endpoints are short, scan inputs among them. Run 041 read -203.3 ps on
``ack_write[7]`` at this point. The placed picture is
``runs/042-placed.png`` (M4 and M9 with the cell outlines).

After the clock tree stage's repair (``cts.log``, propagated clocks, wires
estimated from the placement)::

   After the tree, corner slow, setup
   clk                                    10.2
   After the tree, corner fast, hold
   clk                                    10.5
   Hold buffers: 21400, 1560.1 um2

The stage's setup repair began at -93.5 ps on ``ack_write[5]`` with 806
endpoints short. Run 041 read -67.0 ps and +12.4 ps here, and run 040 +9.0
ps and +12.9 ps. The shift mode's hold repair then took that mode from
-121.7 ps to +15.0 ps at FF.

Global route
------------

Global routing ended with no overflow after 17 extra iterations (run 040:
19), M3 at 59.50% and M2 at 38.51% (run 040: 60.26% and 38.69%), with
2,240,382 um of global wire (run 040: 2,319,461 um). The route stage's two
repair passes (``route.log``)::

   After the first repair at global route, corner slow, setup
   clk                                  -131.0
   At global route, corner slow, setup
   clk                                   -63.8
   At global route, corner fast, hold
   clk                                  -109.1
   tns max -1824.3

The second pass ended at -54.2 ps (estimated) with 306 endpoints short and
the worst on the table's ``send_pick[1]``. A session of its own on
``global_route.odb`` (slow corner, global-route parasitics) reads the worst
endpoints in the table: ``local_state[16][1]`` (-63.8 ps), ``send_pick[1]``
(-50.5 ps), ``local_state[20]`` and ``local_state[22]``. On both worst
paths the launching flop's clock arrives over 200 ps after the capturing
flop's::

   Endpoint               Launch flop           Launch clock  Capture clock  Slack
   local_state[16][1]     local_state[91][1]    513.3 ps      298.2 ps       -63.8 ps
   send_pick[1]           send_inflight         532.9 ps      294.5 ps       -50.5 ps

The late branch runs ``clkbuf_4_6_0`` (74.1 ps), ``clkbuf_6_27_0`` (93.3
ps), ``clkbuf_8_108__f`` or ``clkbuf_8_110__f`` (114.4 ps) and a leaf
(98.3 ps), where the early one spends 25 to 35 ps a level. Its nets are
routed far beyond their span: ``clknet_6_27_0_clk`` spans 19.3 x 21.3 um
and its guides hold 109.4 um of M4 and 129.4 um of M5, and
``clknet_8_108__leaf_clk`` spans 16.0 x 8.4 um with 153.3 um of M5 guides,
where ``clknet_4_4_0_clk`` on the early side spans 24.5 x 46.2 um with
101.5 um of M4 and M5. The tree was balanced on wires estimated from the
placement, so the global router's detours of these clock nets, in the
congested table region, make the skew that the data paths cannot absorb.
No repair on the routed layout moves a clock arrival, so the hold stage's
setup repair has these paths to mend by sizing and buffering alone.

Detailed routing
----------------

Detailed routing began at about 01:12 UTC and ended at 03:16 UTC after 2
hours 4 minutes (run 040: 1 hour 50 minutes) at its ninth iteration, with
no violation and no antenna violation, peak 47.8 GB with up to 6 GB in
swap (``droute.log``)::

   [INFO DRT-0199]   Number of violations = 62425.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 8460.    (iteration 1)
   [INFO DRT-0199]   Number of violations = 6025.    (iteration 2)
   [INFO DRT-0199]   Number of violations = 209.     (iteration 3)
   Total wire length = 1871841 um.
   Total number of vias = 2165258.
   [INFO ANT-0002] Found 0 net violations.

Run 040 routed 1,943,736 um and run 034 1,746,064 um.

Repair on the routed layout
---------------------------

The hold stage began at 03:16 UTC. Its typical-corner session found the
worst clock pin at 60.4 ps against the 60 ps limit, on the framer's
``stage_flit[130]``, and seven pins over 54 ps on the nets of two drivers.
Routed and extracted, before the repair::

   Routed, before the repair, corner slow, setup
   clk                                   -85.6
   Routed, before the repair, corner fast, hold
   clk                                  -109.7
   tns max -8774.4

Run 040 read -93.2 ps (TNS -4.95 ns) and -76.1 ps here. The first round's
setup repair, which removes no buffers, ran through and ended at -58.6 ps
(estimated) with 137 endpoints short, worst the table's ``send_pick[1]``
behind the late clock branch; no sizing or buffering moves that branch.
Its hold repair took FF from -104.7 ps to +10.0 ps with 117 buffers, and
the round's detailed routing of 6,452 nets began. It stopped at 60% of its
second iteration (1,082 violations)::

   [ERROR DRT-1231] Pin u_deframer.pw_flit\[11\]$_DFF_P_/SI does not have access point

and the stage's retry took up the one net on that pin and began the
detailed routing again at 04:59 UTC. The run ended in that retry, before
the stage's second round, the close stage, the finish and the whole
sign-off, and its build was not kept.

The routed picture before the repair is ``runs/042-routed.png`` (M7 and M9
with the cell outlines, from ``routed.odb`` written out as DEF).

Crowded level-8 clock nets (tree trials, run 036 and the start of run 037)
==========================================================================

Question
--------

Run 034's whole sign-off failed ``clocks`` on the port registers' spread,
and its routed tree was wider and deeper than run 029's (see
``034-forward-flags-flow.rst``)::

   fail port_skew/func/SS/clk: 0.068402 ns (at most 0.05), u_ingress.port_old[168]$_DFF_P_/CLK at 0.3793, mean 0.3109; 71 of 1447 port registers over

Cause
-----

The clock tree stage lifts each clock gate from its leaf buffer's net to the
net above it (``flow/cts.tcl``, "Lift each clock gate one level"), with no
limit on how many gates one net takes. On run 034's tree database, 29
level-8 nets (``clkbuf_8_*``) had more than 20 loads. The one above the
latest port registers, ``clkbuf_8_128__f_clk`` at x = 28 um, drove 34 loads,
27 of them gates, across 59 um; the ingress port gates under it stand at the
west edge (x = 2 to 3 um), beside the ``wr_`` pins, and their flops came
last.

Trials
------

Each trial is a scratch copy of ``flow/cts.tcl`` run to the tree database
(``FLOW_TREE_ONLY=1``, 4 threads) on run 034's ``placed.odb``, then
``scripts/clock_report.tcl`` with ``CLOCK_SPEF=none`` (wires estimated from
the placement on M5, no OCV derates). "Port" is the largest port register
arrival less the mean one, the quantity that the sign-off's ``port_skew``
bounds at 50 ps; skew is the spread at flops (own target 80 ps).

============================================= ====== ========= ======= ========= =======
Tree                                          Copies SS latest SS skew SS port   FF skew
============================================= ====== ========= ======= ========= =======
run 034 as built                              0      382.8     91.4    52.7      74.9
split at 16 loads or 30 um, first group kept  123    367.2     74.9    36.5      51.1
as above, driver moved to its group's centre  123    372.5     80.1    36.4      53.7
split at 12 loads or 25 um                    229    376.3     82.5    44.1      57.4
split at 20 loads or 35 um                    63     373.2     81.8    45.0      61.6
16 / 30 um, nets above split back, 5 rounds   232    379.7     92.7    33.4      76.1
16 / 30 um, nets above split back, 1 round    179    374.8     85.5    40.8      61.1
16 / 30 um, nets above split back, 2 rounds   202    369.5     74.6    35.2      57.5
16 / 30 um, nearest group kept by the driver  123    369.1     76.8    36.0      51.3
as above, nets above split back, 2 rounds     202    373.2     80.8    39.1      61.3
============================================= ====== ========= ======= ========= =======

"Split back" splits each net above a copy into groups of the load count
that the tree builder gave it, with copies of its driver on the net above,
round after round towards the root. Those copies load the upper nets in
turn: five rounds made every flop later (mean 340.7 ps against 323.8 ps)
and the SRAM taps spread to 49.3 ps, and two rounds gained nothing beyond
the trials' spread of about 4 ps.

Choice
------

The split at 16 loads within 30 um, with the driver keeping the group
nearest to it (``24ec606``): its port figure, 36.0 ps, is 16.7 ps under run
034's, and skew at flops falls by 14.6 ps at SS and 23.6 ps at FF. With
the first group kept, the west-edge gates (x = 2 um) stayed on the driver
at x = 28 um, 52 um away; with the nearest group kept, they get a copy at
x = 4 um. The trials' figures differ by less than their spread, and the
nearest group is kept because no gate then waits on a driver that stands
beside another group. The latest port registers are then
``u_ingress.port_new[176]`` and its neighbours at x = 2 um, whose path
passes ``clkbuf_6_32_0_clk`` (x = 35 um), now loaded by 15 buffers (4
before the copies)::

   360.5 u_ingress.port_new[176]$_DFF_P_/CLK (2,205)
     u_ingress.u_port_gate.u_gate_split_19(2,200 f18 @328)  clkbuf_split_51(4,188 f8 @295)  clkbuf_6_32_0_clk(35,207 f15 @241) ...

Run 034's routed tree read 15.7 ps more port spread (68.4 ps) than its
estimate (52.7 ps); if the split's estimate moves by as much, the routed
figure lands near 52 ps, at the limit. Run 036 (``make signoff`` from the
clock tree stage on, in a clone of ``24ec606``) builds the layout.

The run
-------

``make signoff FLOW_THREADS=8`` in a clone of ``24ec606`` from 03:00 UTC
kept run 034's synthesis, floorplan and placement (their inputs and
commands unchanged) and ran from the clock tree stage on::

   Level-8 buffer copies for crowded nets: 123
   Hold buffers: 21680, 1580.5 um2

After the tree's repair, setup at SS reads +10.1 ps and hold at FF +11.5
ps (run 034: +1.6 ps and 23,438 hold buffers). At global route, after the
route stage's two repair passes, setup at SS reads +23.0 ps (run 034:
+49.9 ps), with five endpoints under the 10 ps margin at
``u_txn_table.u_record_lo.u_macro/addr_in[2]``; no overflow. Detailed
routing ended at 05:22 UTC with no violation after 1 hour 28 minutes, peak
47.8 GB, 1,745,178 um of wire.

The hold stage's first session reads the routed layout's extracted
parasitics before its repair::

   u_txn_table.release_pick_valid$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1237.7 1270.2  -32.5 (VIOLATED)
   u_txn_table.u_record_lo.u_macro/addr_in[2] (fakeram_256x64) 1187.0 1194.1   -7.1 (VIOLATED)
   tns max -41.9

and its setup repair took the 19 short endpoints to +5.7 ps on the same
parasitics. ``scripts/clock_report.tcl`` on ``routed.odb`` and
``routed.spef`` (before the repair, slow corner, no OCV derates)::

   Clock     Group              Pins    Least     Mean  Largest   Spread
   clk       flops             26197    285.3    313.7    390.1    104.8
   clk       srams                18    277.8    297.0    314.4     36.6
   clk       port_registers     1448    290.4    311.8    363.9     73.5

The latest port register is 52.1 ps after the mean. On run 034's final
layout the same script reads 74.2 ps (392.7 and 318.5 ps) where the
sign-off command reads 68.4 ps, so the two measures differ by a few
picoseconds and this figure does not settle the check. The 41 latest port
registers all hang below ``clkbuf_6_32_0_clk``, which drives 15 buffers
(4 before the copies), through the copies ``clkbuf_split_49`` and
``clkbuf_split_51`` at the west edge.

The hold stage then stopped in the detailed routing of its first round::

   [ERROR DRT-1231] Pin u_txn_table.answer_queue\[6\]\[4\]$_DFFE_PP_/SE does not have access point
   [ERROR DRT-1231] Pin u_txn_table.mirror_freed\[77\]$_SDFF_PP0_/SE does not have access point
   make: *** [flow/flow.mk:107: hold] Error 1

The first try stopped halfway through its first iteration on one scan
enable pin; the second, with that pin's net taken up, got to 80% and
stopped on another, and the flow allowed no third. Neither flop had moved,
and their neighbours were those of the routed layout. Pin access itself
found an access point for every pin (``#stdCellPinNoAp = 0``). Since the
router stops at the first such pin, ``002b88d`` tries again up to six
times, each time from the repair's database with the nets of every pin
named so far taken up, and the hold stage started again at 06:34 UTC.

Copies on the nearest level-7 net
---------------------------------

While the hold stage started again, three more trials on run 034's
placement, as above, hung each copy on another level-7 net (the input net
of a level-8 buffer) instead of its driver's: the one whose driver stands
nearest to the copy's group, among the nets with fewer loads than a limit.

============================================= ====== ========= ======= ========= =======
Tree                                          Copies SS latest SS skew SS port   FF skew
============================================= ====== ========= ======= ========= =======
every copy on its driver's input (24ec606)    123    369.1     76.8    36.0      51.3
nearest net under 8 loads                     123    359.0     68.8    30.9      53.3
nearest net under 6 loads                     123    577.2     281.5   231.8     246.6
nearest net under 10 loads                    123    359.0     68.8    26.2      47.2
under 10 loads, only nets nearer than its own 123    363.7     73.5    31.0      49.7
under 10 loads within 60 um (``d8159ca``)     123    359.0     68.8    26.2      47.2
============================================= ====== ========= ======= ========= =======

With a limit of 6 loads the 64 level-7 nets fill up, and the last copies
went to nets far across the die. Allowing only nets nearer than the
driver's own input left more copies on full nets. The 60 um reach keeps
the far case out and changes nothing in this placement, so ``d8159ca``
takes it: 9.8 ps less port spread than ``24ec606`` at SS, 8.0 ps less skew
at flops, and 10.1 ps less on the latest flop.

Since every figure of the estimate moved the right way, run 036 was
stopped at 06:54 UTC, early in its hold stage's first try of detailed
routing, and run 037 (``make signoff`` in the same clone at ``d8159ca``)
began at the clock tree stage, keeping synthesis, floorplan and
placement. Run 036's routed figures above stay as they were read; its
layout was not finished.

Run 037 to global route
-----------------------

The clock tree stage of ``d8159ca`` on run 034's placement::

   Level-8 buffer copies for crowded nets: 123, on 64 level-7 nets
   Hold buffers: 21364, 1557.4 um2

Its tree database gives the last trial's figures exactly (SS: latest flop
359.0 ps, skew 68.8 ps, port spread 26.2 ps; FF skew 47.2 ps). After the
tree's repair setup at SS reads +5.4 ps. At global route, after the route
stage's two repair passes, setup at SS reads +5.7 ps, with 18 endpoints
under the 10 ps margin at ``u_txn_table.u_record_lo.u_macro/addr_in[7]``,
and hold at FF -26.1 ps (left to the ``hold`` stage); no overflow, 2,081,060
um of global route. Run 034 read +49.9 ps and run 036 +23.0 ps at this
point, on the same paths into the record macro's address, whose capture
clock is the SRAM's tap and so moves with the tree. Run 036 lost 55 ps
between global route and the routed layout and its first repair round
took the loss back on the extracted parasitics, so run 037 goes on to
detailed routing, which began at 07:33 UTC.

Run 037 routed
--------------

Detailed routing ended at about 09:20 UTC after 1 hour 26 minutes, peak
47.6 GB, with no violation::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1744346 um.

On the routed database and its extracted parasitics, before the hold
stage's repair, setup at SS reads -24.8 ps at the record macro's address
(``u_txn_table.u_record_lo.u_macro/addr_in[7]``; ``crc_nack_count[2]``
-18.8 ps, ``release_pick_valid`` -18.2 ps). Run 036 read -32.5 ps and run
034 -9.8 ps at this point. The project's clock report script, run by hand
on the routed parasitics at SS, reads:

=============================== ======== ======= ======= ========
Routed, before the repair, SS   Earliest Mean    Latest  Spread
=============================== ======== ======= ======= ========
Flops                           281.6    313.9   366.2   84.6
SRAM clock pins                 282.7            317.8
Port registers of ``clk``                311.3   341.6   30.3
=============================== ======== ======= ======= ========

The port register spread is 30.3 ps against 52.1 ps for run 036 and 74.2
ps for run 034 by the same script (the sign-off read 68.4 ps on run 034,
so the script reads about 6 ps more than the sign-off's clock check).
Insertion (366.2 ps) and skew at flops (84.6 ps) still miss their 350 ps
and 80 ps targets.

The hold stage's first detailed routing stopped on DRT-1231 at
``u_staging.g_tx_entry[1].entry[178]/SE``, and the retry of ``002b88d``
got past it. The session ended during the hold stage, so run 037 has no
finished layout; its machine was replaced before the next session, and
the clone went with it. The layout of the next RTL starts from synthesis.

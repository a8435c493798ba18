Second round of repair on the rerouted layout
=============================================

Run 019's first round of repair left one hold miss at FF, -2.6 ps on
``u_ingress.port_old[53]`` to ``u_ingress.tail[110]`` in sign-off, and one
pin at 325.9 ps of slew (``runs/019-tie-group-clone.rst``). The ``hold``
stage of commit dbfd654 runs a second round of the same repair on the first
round's rerouted layout.

This run is that second round on run 019's ``rerouted.odb``, then the
``finish`` stage, with the commands and settings of ``flow/flow.mk`` at
dbfd654, at 8 threads, run by hand in a scratch clone from 06:16 to 07:50
UTC. Its first round is run 019's: at dbfd654 the first round gives a
repair database identical in every cell, place and connection to run 019's
(compared cell by cell and net by net), and the clock tree stage gives a
``tree.odb`` identical to the byte to run 018's. The stages up to ``route``
are run 018's. Then, beside one another::

   signoff run signoff/pce.toml --only slack,electrical,clocks -j 4 --out build/signoff-closure
   signoff run signoff/pce.toml --only routing -j 4 --out build/signoff-routing
   make -k clock-report targets scan-sim   (own targets, with the flow stages taken as built)

The second round
----------------

``flow/clock_slew.tcl`` on the rerouted layout (2 minutes)::

   Clock pins at the typical corner: 26450, worst slew 49.5 ps on u_staging.g_tx_entry[2].entry[118]$_DFF_P_/CLK (limit 60 ps)
   Clock pins over 54 ps: 0, on the nets of 0 drivers

``flow/hold_eco.tcl`` (11 minutes). Before the repair, on the rerouted
layout's extracted parasitics: SS setup +4.5 ps, FF hold -2.6 ps, the
figure that sign-off gave for run 019::

   Tie cells added: 0
   Wide nets over 288 ps: 0, group buffers added: 0
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 2 nets.
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0046] Found 23 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8 hold buffers.
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   ECO: 28 new or resized cells, 59 nets to route again

Estimates after it: SS setup +5.4 ps, hold +10.0 ps. Detailed routing: 166
violations after the first pass, 2 at the end (the two M4 markers), 62
minutes with pin access, peak 46.1 GB (the machine swapped up to 14 GB
while a sign-off check of run 019 ran beside it), no DRT-1231.

Routed and extracted (flow report, ``finish``)::

   Routed and extracted, corner slow, setup
   clk                                     1.7
   Routed and extracted, corner fast, hold
   clk                                     4.6

Sign-off checks on this layout
------------------------------

``--only slack,electrical,clocks`` and ``--only routing``::

   FAIL  slack        36 of 37 items passed, 1486 s
         fail pending/*: nothing fails under the pending row pce:slack: remove the row
   OPEN  electrical   11 of 13 items passed, 1484 s
         fail slew/func/SS: 1 pins over; worst wire60909/A 0.3259 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst wire60909/A 0.3259 ns (at most 0.32)
   OPEN  routing      5 of 6 items passed, 1668 s
         fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: inst:u_txn_table.u_lookup_way3.u_macro and u_txn_table.u_record_lo.macro_rdata[0] at 173.220 172.344 um, inst:u_txn_table.u_record_lo.u_macro and u_txn_table.u_record_hi.macro_rdata[0] at 173.220 214.344 um

The clocks check (3,931 s)::

   FAIL  clocks       16 of 17 items passed, 3931 s
         fail pending/*: nothing fails under the pending row pce:clocks: remove the row
   pass slew/func/TT: 49.518 ps (at most 60), u_staging.g_tx_entry[2].entry[118]$_DFF_P_/CLK; 0 of 26432 pins over
   pass port_skew/func/SS/clk: 0.046354 ns (at most 0.05), u_ingress.port_old[149]$_DFF_P_/CLK at 0.3536, mean 0.3072; 0 of 1447 port registers over
   pass port_skew/func/TT/clk: 0.043563 ns    pass port_skew/func/FF/clk: 0.043959 ns

Worst slack by mode and corner (the slack check's ``sta.tsv``)::

   func   SS setup +1.7 ps    hold +9.6 ps
   func   TT setup +179.7 ps  hold +12.5 ps
   func   FF setup +229.5 ps  hold +4.0 ps
   shift  SS, TT, FF setup over +950 ps, hold as func

Every timing item passes at every corner in both modes; the slack check
fails only because the pending list still held a row for it, which is taken
out. The one pin over the slew limit, at SS alone, is the input of a repair
buffer, ``wire60909``, on net ``_004675_``: its driver is the QN output of
``u_deframer.resync_wait`` (SDFHx1), which the resizer may not swap since
scan flops are barred from it, and the net already carries a second repair
buffer (``load_slew60910``). The second round's design-rule repair found
two slew misses on its estimates and did not mend this one.

The two routing markers are the pin shapes of the record macros' rdata[0]:
``fakeram_256x64`` has that pin 48 nm above its lower edge (LEF rectangle
0.000 0.048 0.024 0.072), and each record macro abuts the macro below it
(``u_lookup_way3`` ends at y = 172.32 um where ``u_record_lo`` begins, and
``u_record_lo`` ends at 214.32 um where ``u_record_hi`` begins). The pin
itself stands closer to the neighbour's obstruction than M4 spacing allows,
so no routing clears it; a gap between those macros is needed.

Own targets
-----------

``make -k clock-report targets scan-sim`` (each after its bad case
failed)::

   TARGET insertion_slow FAIL 371.3 ps (limit 350 ps, flops and SRAMs)
   TARGET skew_slow FAIL 88.7 ps (limit 80 ps, flops of one clock)
   TARGET insertion_fast PASS 266.2 ps (limit 350 ps, flops and SRAMs)
   TARGET skew_fast PASS 73.9 ps (limit 80 ps, flops of one clock)
   TARGET outline PASS core 219.78 x 329.67 um, height 1.500 times width (1.5 within 1%), starting utilization 54.01% (54% within 1 point)
   TARGET hold PASS 7.1% (limit 10%), 23,885 hold buffers, 1741.2 of 24650.2 um2 of standard cells
   TARGET slvt PASS 5.7% (limit 25%), 10,280 of 181,198 standard cells end in _SL, taps, fill and decap left out
   TARGET scan PASS 16 chains of 1651 to 1652 flops (within 10% required), 26,421 of 26,421 scan flops and 1 lockup latch on them
   TARGET cells FAIL 181,198 standard cells (plan 50,000, 3.62 times, pass 33,500 to 75,000), 18 macros (18 planned)
   TARGET scan-sim PASS 16 chains of 1651 to 1652 flops shift a 1977-cycle pattern, 26421 of 26421 scan flops

Clock latency by pin group (``build/flow/clock_latency.txt``)::

   corner slow: clk flops 26130 pins, least 282.6, mean 314.2, largest 371.3, spread 88.7
                clk srams 18 pins, least 278.3, largest 307.6
                clk port_registers 1448 pins, largest 364.5, spread 77.4
   corner fast: clk flops least 192.3, largest 266.2, spread 73.9

Without run 018's latency step the tree reads as in run 017 (370.6 and 89.3
ps at SS, 266.0 and 73.9 ps at FF).

What this run decided
---------------------

- Two rounds of repair on the routed layout close routed setup and hold at
  every corner in both modes; the second round, on real parasitics, needed
  9 hold buffers and took an hour, most of it the router's fixed cost.
- What stays open on this layout: one pin 5.9 ps over the slew limit at SS
  behind a scan flop's output, the record macros' two pin markers, the
  clock insertion and skew at SS, the cell count, and the rtl check.
- CI (``.ci/run``) passed from a fresh clone of dbfd654 with an empty HOME
  in 23.5 minutes.

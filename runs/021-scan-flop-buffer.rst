Both rounds of repair again, with a buffer behind scan flops
============================================================

Run 020 left one pin over the slew limit at SS: ``wire60909/A`` at 325.9
ps, a repair buffer on net ``_004675_``, whose driver is the QN output of
the scan flop ``u_deframer.resync_wait`` (SDFHx1). Scan flops are barred
from the resizer (``DONT_USE_CELLS`` holds ``SDF*``), so two rounds of
repair could only buffer its loads. Commit ``1b850c9`` adds a step to
``flow/hold_eco.tcl``: a net that a scan flop drives, whose loads read over
90% of the limit at either corner on the extracted parasitics, gets one
BUFx4 beside the flop that takes every load.

The step changes the first round too (it buffers two nets there), so this
run repeats both rounds of the ``hold`` stage on run 018's ``routed.odb``
(byte-identical to run 019's start), then the ``finish`` stage, with the
commands and settings of ``flow/flow.mk`` at ``1b850c9``, at 8 threads, by
hand in a scratch clone from 10:08 to 12:53 UTC. The stages up to ``route``
are run 018's.

The two rounds
--------------

First round, ``flow/hold_eco.tcl`` (11 minutes), on run 018's routed
layout, which read SS setup -12.0 ps and FF hold -15.3 ps before it::

   Tie cells added: 19
   Wide nets over 288 ps: 12, group buffers added: 92
   Net _004675_: driven by scan flop u_deframer.resync_wait$_SDFFE_PP1P_ (SDFHx1_ASAP7_75t_L), 4 loads at up to 325.9 ps, buffered beside the flop
   Net _007787_: driven by scan flop u_framer.stage_ctrl$_DFF_P_ (SDFHx1_ASAP7_75t_L), 2 loads at up to 310.7 ps, buffered beside the flop
   Scan flop outputs over 288 ps buffered: 2
   Clock gate clones added for slew: 1, drivers upsized: 0, left as they were: 0
   [INFO RSZ-0032] Inserted 19 hold buffers.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   ECO: 603 new or resized cells, 1102 nets to route again

Detailed routing: 2,431 violations after the first pass, 2 at the end, 78
minutes with pin access, peak 47.8 GB.

Second round (10 minutes of repair), on the first round's rerouted layout,
which read SS setup +2.6 ps and FF hold -2.6 ps before it::

   Tie cells added: 0
   Wide nets over 288 ps: 0, group buffers added: 0
   Scan flop outputs over 288 ps buffered: 0
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0046] Found 20 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   ECO: 24 new or resized cells, 51 nets to route again

Detailed routing: 140 violations after the first pass, 2 at the end (the
two M4 markers), 58 minutes, peak 46.9 GB, no DRT-1231.

Routed and extracted (flow report, ``finish``)::

   Routed and extracted, corner slow, setup
   clk                                     4.1
   Routed and extracted, corner fast, hold
   clk                                     4.7

The table of runs gives these flow-report figures for this run, not sign-off
figures.

Own targets
-----------

``make -k clock-report targets scan-sim`` with the flow stages taken as
built (each after its bad case failed)::

   TARGET insertion_slow FAIL 371.3 ps (limit 350 ps, flops and SRAMs)
   TARGET skew_slow FAIL 88.7 ps (limit 80 ps, flops of one clock)
   TARGET insertion_fast PASS 266.2 ps (limit 350 ps, flops and SRAMs)
   TARGET skew_fast PASS 73.8 ps (limit 80 ps, flops of one clock)
   TARGET outline PASS core 219.78 x 329.67 um, height 1.500 times width (1.5 within 1%), starting utilization 54.01% (54% within 1 point)
   TARGET hold PASS 7.1% (limit 10%), 23,880 hold buffers, 1740.9 of 24649.7 um2 of standard cells
   TARGET slvt PASS 5.7% (limit 25%), 10,280 of 181,193 standard cells end in _SL, taps, fill and decap left out
   TARGET scan PASS 16 chains of 1651 to 1652 flops (within 10% required), 26,421 of 26,421 scan flops and 1 lockup latch on them
   TARGET cells FAIL 181,193 standard cells (plan 50,000, 3.62 times, pass 33,500 to 75,000), 18 macros (18 planned)
   TARGET scan-sim PASS 16 chains of 1651 to 1652 flops shift a 1977-cycle pattern, 26421 of 26421 scan flops

Sign-off checks
---------------

``--only slack,electrical`` (4 cores), ``--only routing`` (4 cores) and
``--only clocks`` (3 cores) started at 14:35 UTC, side by side. Slack and
electrical::

   FAIL  electrical   13 of 14 items passed, 1847 s
         fail pending/*: nothing fails under the pending row pce:electrical: remove the row
   PASS  slack        36 of 36 items passed, 1849 s
   figures: period_ns=1 setup_slack_ns=0.004092 hold_slack_ns=0.003955
   pass slew/func/SS: 0 pins over; worst _212135_/D 0.2874 ns (at most 0.32)
   pass slew/func/FF: 0 pins over; worst u_staging.g_tx_entry[3].u_gate.u_gate/SE 0.2872 ns

Worst slack by corner (func; shift has the same hold figures and over +950
ps of setup)::

   SS setup +4.1 ps (u_txn_table.lookup_last[1] to u_txn_table.state4[2])   hold +9.6 ps
   TT setup +180.9 ps   hold +13.7 ps
   FF setup +229.4 ps   hold +4.0 ps (u_ingress.head[70] to u_ingress.stg_flit[13])

Every slew and capacitance item passes in both modes at every corner; the
check fails only on the pending row, which is taken out. Routing::

   OPEN  routing      5 of 6 items passed, 2068 s
         fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: inst:u_txn_table.u_lookup_way3.u_macro and u_txn_table.u_record_lo.macro_rdata[0] at 173.220 172.344 um, inst:u_txn_table.u_record_lo.u_macro and u_txn_table.u_record_hi.macro_rdata[0] at 173.220 214.344 um
   figures: wire_length_um=1.779e+06

the two record-macro pin markers of runs 015 to 020. The clocks check had
not finished when these records were committed.

What this run decided
---------------------

- The scan flop step finds the net of run 020's slew miss on the routed
  layout and buffers it in the first round; the second round then finds no
  scan flop net over 90% of the limit.
- The electrical check passes: the slew miss is closed by the flow, with
  setup and hold passing at every corner in both modes (SS setup +4.1 ps,
  run 020: +1.7 ps).
- The own targets are unchanged.

Clock gates lifted, repeated hold repair, denser top straps
===========================================================

Flow of commit 04a66a4 (RTL of 8259282), from an empty build folder in a
worktree, at 8 threads: synthesis, floorplan, placement, clock tree and
global route by ``make route``. Detailed routing then ran by hand with
``flow/droute.tcl`` of 04a66a4 from ``global_route.odb``, since the first
attempt, inside the global route session, swapped beside the sign-off run of
run 015 (35 GB before its first iteration) and was stopped; the stages after
it (``eco``, ``finish``, GDS, views) ran by hand with the commands of
``flow/flow.mk``. ``make signoff`` therefore did not run in one piece.

Changes against run 015
-----------------------

- Clock gates under a leaf buffer that drives at most four gates and no flop
  are lifted too, with the builder's dummy loads removed (a first try missed
  88 such leaves because of those loads).
- The test enable nets are repaired with ``scan_en`` free after the tree and
  at global route.
- Hold repair after the tree runs again while it gains (two passes here:
  -78.2 to -46.6 to +15.0 ps).
- ``buffer_ports`` on every input and output after placement (889 and 630).
- Setup repair at global route to a 50 ps margin.
- M8 and M9 straps of 1.8 um every 10 um for each rail (1.6 um every 20 um
  before), and the feed points where each rail's M9 and M8 straps cross.
- Synthesis wraps ``dfflibmap`` (split nets, rename registers); this changed
  no register name here (the same 45 generated names), only ABC's mapping
  (149,095 cells against 148,678).

Figures
-------

Placement (ideal clocks, SS): WNS -7.6 ps, TNS -9.2 ps.

Tree: 1,134 gate clones, 248 gate-only leaves, 1,179 gates lifted; 22,500
hold buffers after the tree and 590 in shift mode. Global route: no overflow,
2,033,129 um. Detailed route: 57,587 violations after the first iteration,
2 from the sixth on, 87 minutes, peak 47.7 GB::

   violation type: Metal Spacing
     srcs: inst:u_txn_table.u_record_lo.u_macro net:u_txn_table.u_record_hi.macro_rdata\[0\]
   violation type: Metal Spacing
     srcs: inst:u_txn_table.u_lookup_way3.u_macro net:u_txn_table.u_record_lo.macro_rdata\[0\]

These are run 015's two markers. Stacking the table macros one halo apart
(6d34e49) stopped CI's floorplan stage with ``[ERROR PDN-0179] Unable to
repair all channels`` beside the wider record macro, and was reverted
(cb090ca).

Routed and extracted, the flow's own report::

   corner slow, setup   clk 6.1     ring_clk 4886.2   path delay 121.7
   corner slow, hold    clk 5.6     ring_clk 40.2
   corner fast, setup   clk 234.7   ring_clk 4924.2   path delay 264.0
   corner fast, hold    clk -18.5   ring_clk 10.1

``signoff run signoff/pce.toml -j 7 --only slack,clocks,electrical,ir`` on
this layout (worktree at 6d34e49, whose sign-off files equal cb090ca's)::

   SIGNOFF FAIL pce (not signed off): failed: ir, clocks; open: slack, electrical
   setup_slack_ns=0.00613 hold_slack_ns=-0.022316
   fail hold/func/SS: -0.014128 ns, scan_in[7] to u_framer.sent_rec[1][36]/SI; 1 endpoint
   fail hold/func/FF: -0.018578 ns, u_framer.stage_flit[141] to u_staging.u_local_bank0_hi.rdata[107]/SI; 84 endpoints
   fail hold/shift/FF: -0.022316 ns, u_regs.u_config.held_data[2] to u_regs.u_config.dst_data[2]/D; 87 endpoints
   fail slew/func/SS: 116 pins over; worst _158399_/A 0.3779 ns (at most 0.32)
   fail slew/func/FF: 78 pins over; worst _182818_/A 0.4 ns
   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[0], scan_in[3], scan_in[7]
   clocks: 16 of 17, every item but the stale pending row passes (port skew included)
   ir: VDD 1.83% (12.8 mV), VSS 1.62% (11.3 mV); only the stale pending row fails

Own targets on the final database, each after its bad case failed::

   TARGET outline PASS core 219.73 x 329.67 um, height 1.500 times width, starting utilization 54.00%
   TARGET hold PASS 6.9% (limit 10%), 23,090 hold buffers, 1683.3 of 24331.3 um2 of standard cells
   TARGET slvt PASS 5.6% (limit 25%), 10,027 of 178,395 standard cells
   TARGET scan PASS 16 chains of 1654 to 1655 flops
   TARGET cells FAIL 178,395 standard cells (plan 50,000, 3.57 times), 18 macros
   TARGET scan-sim PASS 16 chains of 1654 to 1655 flops shift a 1980-cycle pattern
   TARGET insertion_slow FAIL 366.1 ps     TARGET skew_slow FAIL 87.6 ps
   TARGET insertion_fast PASS 260.1 ps     TARGET skew_fast PASS 69.0 ps

Not run on this layout: the sign-off command's other checks (routing, rtl,
drc, lvs, gatesim and the rest), and a ``--record`` run.

What decided
------------

Lifting the gate-only leaves closed the port register skew and the tree's
sign-off items, and brought the worst flop from 380.5 to 366.1 ps at SS;
repeated hold repair closed routed hold at SS but for one scan input, and
routed setup at SS now passes. The denser M8 and M9 straps with feed points
on the strap crossings took the drop from 6.47% and 3.10% to 1.83% and
1.62%. Left: hold at FF on shift paths (SI pins, up to -22.3 ps), which needs
a hold repair after routing; 116 slew misses up to 378 ps; three scan inputs
without a buffer; insertion and skew at SS; size.

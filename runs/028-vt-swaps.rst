Threshold-voltage swaps on the finished routing: setup passes, LVS fails
=======================================================================

Run 027 left one endpoint at -0.3 ps of setup at SS. This run adds
``flow/vt_eco.tcl`` to the ``finish`` stage (``badea2d``) in run 027's clone:
extraction of the cleaned routed database, ``repair_timing -setup
-setup_margin 5 -sequence vt_swap`` under the global router's incremental
mode, a check that each swap keeps the footprint and every LEF pin shape,
and hold read before and after. ``make finish``::

   Finished routing, after the swaps, corner slow, setup   clk 5.0
   Swapped place24322: BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL
   Swapped _162418_: NAND2x1_ASAP7_75t_L to NAND2x1_ASAP7_75t_SL
   Threshold-voltage swaps: 2
   Worst hold slack: 0.715066897442714 before the swaps, 0.715066897442714 after

   Routed and extracted, corner slow, setup    clk 5.3     (finish.tcl)
   Routed and extracted, corner slow, hold     clk 20.5
   Routed and extracted, corner fast, setup    clk 195.8

Sign-off checks on that layout, two groups side by side from 05:36 UTC
(``slack,electrical,clocks,corners,parasitics`` and ``routing,drc,lvs,equiv,
rtl,gatesim,structure,placement``)::

   PASS  structure    7 of 7 items passed, 78 s
   PASS  placement    4 of 4 items passed, 110 s
   PASS  equiv        6 of 6 items passed, 509 s
   PASS  gatesim      24 of 24 items passed, 547 s
   FAIL  lvs          5 of 7 items passed, 689 s
         fail gds/wires: 31 wires, vias or pins of the database are missing from the GDS: on M2 at 200.634 12.843 um, ...
         fail opens: 5 of 181219 nets open: net24322 (_203477_/A on M1 at 79.632 143.298 um does not reach _203214_/A),
              u_txn_table.entry2[103] (_162418_/A on M1 at 176.715 154.790 um does not reach _156499_/Y), net59530, net24576, _118502_
   PASS  rtl          7 of 7 items passed, 1674 s
   PASS  electrical   13 of 13 items passed, 1646 s
   FAIL  parasitics   0 of 3 items passed, 1652 s
         fail SS: 5 of 181215 loaded nets have no or partial parasitics (unrouted or open?): net24322, _118502_, net24576,
              u_txn_table.entry2\[103\], net59530
   FAIL  slack        36 of 37 items passed, 1655 s
         fail pending/*: nothing fails under the pending row pce:slack: remove the row
   PASS  corners      11 of 11 items passed, 1655 s

The five open nets are every net on a pin of the two swapped cells. The
swaps kept the LEF footprint and pin shapes, so the wires lost their
connection in the database, not in the cells: ``odb::dbInst::swapMaster``
passes through the global router's callbacks (``instItermsDirty``, the
callback in which the first try of run 027's probe crashed without the
incremental mode), and the session ended without ``global_route
-end_incremental``; which step cut the wires was not established. With
five nets partly extracted, the slack check's pass is not a result.

What this run decided
---------------------

- ``main`` takes the swaps out again (``0fb9ae8``); the flow is run 027's,
  and its -0.3 ps on one endpoint is the best routed setup figure that
  passes the other checks.
- Three attempts at the last setup picoseconds now stand: the second
  repair round's 5 ps margin (run 026, -4.2 ps), the close stage's 15 ps
  margin on placement estimates (run 027, -0.3 ps), and swaps of threshold
  voltage alone on the finished routing (this run, wires lost). What
  limits it is that every repair of a routed net is judged on estimates
  until the net is routed again, and the one repair that keeps the wires
  did not keep them in the database.

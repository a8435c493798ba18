The flow on run 033's RTL, from a clean checkout
================================================

``make signoff FLOW_THREADS=8`` in a fresh clone of ``32f95ec`` (RTL of run
033, route stage with two repair passes), ``build/`` empty, started at
17:30 UTC on 2026-12-25.

Synthesis gives 148,920 cells (38,670 um2; run 032: 150,218 and 38,807),
and the outline follows::

   Core: 219.672 x 329.400 um, aspect 1.4995, utilization 54.01%
   Die: 223.992 x 333.720 um

(74,751 um2). Placed, ideal clocks, SS, ``func``: WNS -153.9 ps (a scan
input's first flop, ``u_commit.pu_data[195]/SI``), TNS -7,013.9 ps, 340
endpoints short, the next worst ``u_txn_table.forward_a[0]`` at -62.6 ps
(run 032: -252.6 ps, TNS -17,596.6 ps, 384 endpoints). After the tree and
its repair::

   After the tree, corner slow, setup
   clk                                     1.6
   After the tree, corner slow, hold
   clk                                    28.8

with 23,438 hold buffers (1,708.6 um2).

Global route
------------

The route stage's two repair passes::

   After the first repair at global route, corner slow, setup
   clk                                    18.6
   At global route, corner slow, setup
   clk                                    49.9
   At global route, corner slow, hold
   clk                                    -7.0
   At global route, corner fast, hold
   clk                                   -40.4
   tns max 0.0

No overflow. Setup at SS is +49.9 ps against run 032's -6.2 ps on the RTL
before the change (and run 026's +32.4 ps at this stage); hold is left to
the ``hold`` stage's rounds on the routed layout. Detailed routing followed
at 18:37 UTC and was under way at this landing.

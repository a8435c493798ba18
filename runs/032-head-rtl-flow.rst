The flow on the changed RTL, from a clean checkout
==================================================

``make signoff FLOW_THREADS=8`` in a fresh clone of ``d39e960`` (RTL of
``9c867f9``, run 031), ``build/`` empty, started at 13:46 UTC on 2026-12-25
beside run 030's sign-off checks.

Synthesis and floorplan
-----------------------

The synthesized netlist has 150,218 cells (38,807 um2), against 149,109 for
the RTL before the change: the change adds a few gates, and ABC maps the
flat netlist differently throughout (AND3x1 cells alone go from 6,118 to
7,077). At 54% starting utilization the outline follows::

   Core: 220.050 x 330.210 um, aspect 1.5006, utilization 53.97%
   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 224.370 334.530 ) um

so the die grows from 224.100 x 333.990 um to 224.370 x 334.530 um
(75,058 um2). The macro script places the same bands (48.79 um against
48.65 um).

Placement and tree
------------------

Placed, ideal clocks, SS, ``func``::

   wns max -252.6
   tns max -17596.6

(run 029's build: -163.8 and -513.9). The worst endpoint is again a scan
input's first flop (``scan_in[14]`` to ``u_commit.pu_data[1]/SI``, 83.9 fF on
one buffer); of the 384 endpoints that miss, 330 are ``u_txn_table.peer_state``
bits behind ``clean_pick`` (-124 ps). After the tree and its repair::

   After the tree, corner slow, setup
   clk                                     9.4
   After the tree, corner slow, hold
   clk                                    25.1

(run 029's build: +9.1 and +15.4), with 22,136 hold buffers.

Global route
------------

The route stage's repair ended at -19.5 ps at SS, and after legalising and
rerouting its changes the stage read::

   At global route, corner slow, setup
   clk                                   -45.4
   tns max -543.9

(run 029's build: +32.4 ps, TNS 0). Detailed routing was stopped an hour
in, since the routed layout of run 026 read 41 ps worse than its global
route. A fresh global route of the saved ``global_route.odb`` in a
separate session (slow corner alone) read -81.6 ps on
``u_txn_table.s2[109]`` to ``u_record_lo`` ``addr_in[3]``: the set compare
of the lookup forwarding, the tag compare and the record select, 910 ps of
data path, with an ``AOI211x1_ASAP7_75t_SL`` driving 16.8 fF at 265 ps of
slew and the macro's clock 36.6 ps earlier than the launching flop's.

Change: the route stage repairs setup a second time after the first pass's
changes are legalised and rerouted (``582222d``), and the run goes on from
the route stage (``make signoff`` again in the same clone, moved forward to
``582222d``; the stages before ``route`` kept). The first pass repeats its
figures exactly (-19.461 ps at its end, -45.4 ps after rerouting); the
second::

   final |       0 |      94 |       17 |      0 |    24 |    +0.0% |   -5.290 |    -2520.5 |      -28.2 |     18 | u_txn_table.u_record_lo.u_macro/a...
   At global route, corner slow, setup
   path delay                             54.9
   clk                                    -6.2
   At global route, corner fast, hold
   clk                                   -17.2
   tns max -37.1

No overflow. Detailed routing started at 16:24 from this global route. Run
026 lost 41 ps of setup between its global route and its routed layout on
the same paths, so this layout was expected to start the repair rounds well
below zero. The RTL change of run 033 takes the set compare out of these
paths, and run 032 was stopped at 17:31 in detailed routing's first
optimization pass (90%, 18,230 violations) to leave the machine to run 033;
it has no routed figures.

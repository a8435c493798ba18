The layout of the RTL with every mend (run 044)
===============================================

Question
--------

The RTL of ``89f25d8`` mends every fault found at the block's ports so far,
and no layout of it has finished: run 042 ended in its hold stage's first
repair. Run 044 lays it out once on the frozen outline and runs the whole
sign-off on the result. ``make signoff FLOW_THREADS=8`` runs in a fresh clone
of ``defb8b8``, ``build/`` empty, from 17:04 UTC on 2026-12-28. The RTL of
``defb8b8`` is that of ``89f25d8`` with one comment in ``pce_regs.sv``
changed, so synthesis reads the same logic.

The flow of ``defb8b8`` keeps run 042's steps and settings. Its routing and
repair stages are now kept one by one (``route`` for global routing and its
repair passes, ``droute`` for detailed routing, ``hold`` and ``hold_2`` for
the two rounds of repair on the routed layout), so that a stop keeps every
stage that has ended, and ``make signoff`` goes on from the first stage whose
inputs changed or that did not end.

Placement and clock tree
------------------------

Synthesis and placement (``floorplan.log``, ``place.log``)::

   Synthesized cells: 165505, 21238.5 um2; macros: 19758.5 um2
   Core: 219.780 x 329.670 um, aspect 1.5000, starting utilization 56.58%
   legalized HPWL        1487513.6 u
   wns max -221.4
   tns max -5779.0

After the clock tree stage's repair (``cts.log``)::

   After the tree, corner slow, setup
   clk                                    10.2
   After the tree, corner fast, hold
   clk                                    10.5
   Hold buffers: 21400, 1560.1 um2

The shift mode's hold repair ended at +15.0 ps at FF. These are run 042's
figures to the digit: the same netlist at the same thread count gives the
same placement and tree.

Global route
------------

The route stage began at 17:51 UTC and ended at 19:34 UTC. Global routing
ended with no overflow, M3 at 59.50% and M2 at 38.51%, with 2,240,382 um of
global wire. The stage's two repair passes (``route.log``)::

   After the first repair at global route, corner slow, setup
   clk                                  -131.0
   At global route, corner slow, setup
   clk                                   -63.8
   At global route, corner fast, hold
   clk                                  -109.1
   tns max -1824.3

again run 042's figures, with the same cause: table paths launched from a
clock branch (``clkbuf_4_6_0`` to ``clkbuf_6_27_0``) about 215 ps later than
their capturing flops, whose nets the global router detours in the congested
table region (``runs/042-restart-epoch.rst``). No stage after the clock tree
moves a clock arrival.

Detailed routing
----------------

Detailed routing began at 19:34 UTC and ended at 22:29 UTC after 2 hours 55
minutes, with no violation and no antenna violation, peak 47.8 GB with
up to 6 GB in swap (``droute.log``)::

   [INFO DRT-0199]   Number of violations = 62425.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 8460.    (iteration 1)
   [INFO DRT-0199]   Number of violations = 6025.    (iteration 2)
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1871841 um.
   Total number of vias = 2165258.
   [INFO ANT-0002] Found 0 net violations.

The router's result is run 042's (the same wire length and vias); the stage took 51
minutes longer.

Repair on the routed layout
---------------------------

The hold stage began at 22:29 UTC. Routed and extracted, before the repair
(``hold_eco.log``)::

   Routed, before the repair, corner slow, setup
   clk                                   -85.6
   Routed, before the repair, corner fast, hold
   clk                                  -109.7

run 042's figures. The round's detailed routing of the changed nets
(``droute_hold.log``) read 15,994 violations after its first iteration, and
at the commit of this text it is running; the stages after it (``hold_2``,
``close``, ``finish``) and the whole sign-off have not begun. CI ran from a
clone of ``ed30b0f`` beside this stage and passed in 46.0 minutes.

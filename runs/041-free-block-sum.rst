Layout of the free-block sum with late selects (run 041)
========================================================

Question
--------

Run 040's repair on the routed layout left seven endpoints failing, all on
the deframer's free-block count (-91.4 ps at SS), because the take and the
give-back of a prepare's blocks, which follow the table's ``rx_ready``,
selected their terms ahead of the sum's adders
(``runs/040-counter-exchange.rst``). ``5b50703`` with ``50403be`` forms the
sums from registered terms and selects at the end. Does the layout of the
head's RTL close setup on the routed layout? Run 041 is ``make signoff
FLOW_THREADS=8`` in a clone of ``fcebf88`` (RTL of ``50403be``), begun at
17:53 UTC.

Placement
---------

Synthesis and placement (8 threads, placer target density 0.65)::

   Synthesized cells: 166004, 21264.8 um2; macros: 19758.5 um2
   Core: 219.780 x 329.670 um, aspect 1.5000, starting utilization 56.62%
   legalized HPWL        1486757.8 u
   wns max -218.9
   tns max -29646.1

Run 040 (RTL of ``01a3c6b``) read 1.50 million um, WNS -116.2 ps and TNS
-12.95 ns here. The worst endpoint is a scan input,
``u_deframer.block_next[95][1]/SI``, which the clock tree stage's hold and
setup repair takes up; the worst functional endpoints are the table's
``ack_write[7:4]`` (-203.3 to -153.1 ps), on a path from the walk pointer
(``walk_ptr[3]``) through about 20 gates and two long wires (113.9 ps and
117.8 ps on single stages). With ideal clocks the free-block count reads
-2.8 ps (``free_blocks[5]``), as run 040's read -3.9 ps; what the change
shortens is the part of the path behind the head take, which run 040 lost
to the clock skew and the wires of global routing. The placed picture is
``runs/041-placed.png`` (M4 and M9 with the cell outlines); the cells
spread more evenly over the core than in run 040's.

Clock tree
----------

After the clock tree stage's repair (propagated clocks, wires estimated
from the placement)::

   After the tree, corner slow, setup
   clk                                   -67.0
   After the tree, corner fast, hold
   clk                                    12.4
   tns max -245.5
   Hold buffers: 19536, 1424.2 um2

The stage's setup repair ended at -65.3 ps with nine endpoints failing,
worst the table's ``ack_write[7]``; run 040 read +9.0 ps here. Run 041 was
in the route stage's pin access at 18:26 UTC.

CI (``.ci/run`` in a fresh clone of ``fcebf88`` with an empty HOME) passed
in 1,582 s beside it: ``make test``, the placement with the same figures as
run 041's (WNS -218.9 ps, TNS -29,646.1 ps), ``make check-floorplan`` (OPEN
on the listed utilization miss) and both reset checks.

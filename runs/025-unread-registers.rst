Registers kept apart, unread ones dropped; a gap under every column macro
========================================================================

Run 024 left two faults of the head's synthesis: registers that nothing
reads stayed (the lookup entries' spare bits among them, whose nets reached
the lookup ways' rdata[0] pins and left three routing markers), and a path
from the table's stage-2 register to a record macro's address came out two
logic gates deeper. This run tries, in a scratch clone of ``192f39b``, at 8 threads:

- ``flow/synth.tcl``: the ``keep`` set on every register once memories are
  mapped is taken off again just before flip-flop mapping, followed by
  ``opt_clean``, so that equal registers stay apart through the coarse and
  fine passes but registers that nothing reads go as before.
- ``flow/macros.tcl``: every macro of the table column but the lowest stands
  one gap (0.144 um) above the macro below it, the lookup ways too.

Synthesis and floorplan
-----------------------

``make floorplan FLOW_THREADS=8``::

   149,109 cells (38,714.6 um2), 26,509 flops        run 024: 149,751 cells, 26,705 flops
                                                     runs 017 to 021: 149,505 cells, 26,431 flops
   Swapped 26494 flops to scan flops, kept 15 synchronizer first stages

The floorplan log: ``Core: 219.780 x 329.670 um, aspect 1.5000, utilization
54.00%``, ``Die: 224.100 x 333.990 um``, the frozen outline.
``synth.v`` connects ``u_txn_table.u_lookup_way1.macro_rdata[0]`` to the
macro alone again. The column stands at y = 4.320, 46.464, 88.608,
130.752, 172.896 and 215.040 um; the power grid stage gives the same 330
PDN-0110 warnings as run 024.

The rtl check on that netlist (a copy of ``signoff/pce.toml`` with
``files.odb`` at ``floorplan.odb``, so named ``pce_fp``)::

   PASS  rtl          7 of 7 items passed, 944 s
         note: not a full proof: 256 of 82235 compare points rest on 20000 random cycles
               (u_deframer.alloc_pointer[0], u_deframer.alloc_pointer[1], u_deframer.alloc_pointer[2] and 253 more)

Placement and the clock tree
----------------------------

``make cts FLOW_THREADS=8``. Placed at SS (ideal clocks)::

   wns max -163.8
   tns max -513.9          (run 024: -106.9 and -1984.1)
   worst slack min 9.3

The tree stage: 45 clock gates with 1,270 clones, 1,314 lifted one level;
hold repair -70.7, -38.1, +15.0 ps; 22,981 hold buffers (1,675.3 um2), 444
more in shift mode::

   After the tree, corner slow, setup   path delay 71.6   clk 9.1     ring_clk 4901.0   (run 024: clk -1.3)
   After the tree, corner slow, hold    clk 15.4          ring_clk 41.3
   After the tree, corner fast, setup   path delay 239.2  clk 220.3   ring_clk 4936.5
   After the tree, corner fast, hold    clk 13.1          ring_clk 14.6

Global route
------------

``flow/route.tcl`` alone (the route stage's first script, with the
settings of ``flow/flow.mk``; detailed routing not run). No overflow
(33.15% of the resources). The setup repair there left 13 endpoints, worst
again a record macro's address, and::

   final | 0 | 797 | 95 | 4 | 46 | +0.0% | 33.237 | -2511.5 | 0.0 | 13 | u_txn_table.u_record_lo.u_macro/addr_in[4]

   At global route, corner slow, setup   path delay 53.4   clk 32.4    ring_clk 4901.3   (run 024: clk -43.0; run 023: 9.6)
   At global route, corner slow, hold    clk 19.6          ring_clk 39.6
   At global route, corner fast, setup   path delay 212.5  clk 194.2   ring_clk 4937.9
   At global route, corner fast, hold    clk -19.7         ring_clk 11.7   (run 024: -38.4)

What this run decided
---------------------

- ``main`` takes both changes (``d430540``): setup at SS at global route is
  32.4 ps, 75.4 ps better than run 024 and better than any run before, and
  the rtl check still passes on the synthesized netlist. Fast-corner hold
  at global route (-19.7 ps) is for the repair on the routed layout, which
  closed -57.7 ps in run 024's first round.
- CI passed from a fresh clone of ``36e0b11`` with an empty HOME (30.1
  minutes): design, bench, coverage and mutants, the flow through
  placement, the early sign-off run, the floorplan check and the four-state
  reset check, each own check after its bad case failed.
- Not run: detailed routing, the repair on the routed layout and every
  sign-off check but ``rtl``; whether the column gap clears the lookup
  ways' pins in detailed routing is for the full run, which takes about 5
  hours 20 minutes at 8 threads and did not fit in what was left of this
  run's time.

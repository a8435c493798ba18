The close stage: a last setup repair with a margin
================================================

Run 026's layout missed setup at SS by 4.2 ps on 7 endpoints after each
repair round's rerouting took 8 to 9 ps of what the round had left. This
run adds the ``close`` stage (``c13fafa``) in run 026's clone, on its
``rerouted_2.odb``, at 8 threads, then the ``finish`` stage, the sign-off
groups and the own targets.

The close stage
---------------

``make close``: the typical corner's extraction session
(``flow/clock_slew.tcl``, worst clock pin slew 52.5 ps at TT), then
``flow/close_eco.tcl``::

   Routed, before the last setup repair, corner slow, setup   clk -4.2
   [INFO RSZ-0094] Found 23 endpoints with setup violations.
       final |  0 |  7 |  0 |  0 | 10 | +0.0% | 15.246 | -2411.8 | 0.0 | 0 | u_txn_table.u_record_lo.u_macro/addr_in[1]
   [INFO RSZ-0051] Resized 7 instances: 1 up, 0 up match, 0 down, 6 VT
   [INFO RSZ-0043] Swapped pins on 10 instances.
   Routed, after the last setup repair, corner slow, setup    clk 15.2
   Routed, after the last setup repair, corner fast, hold     clk 0.7
   [INFO RSZ-0033] No hold violations found.
   ECO: 7 new or resized cells, 63 nets to route again

Its first try (``4c411f7``) was stopped in detailed routing: it took up
the nets of the 7 resized cells alone (26 nets), and not those of the 10
cells whose pins the repair swapped, whose wires would have ended on the
other pin; ``c13fafa`` compares every pin's net too. Detailed routing of the
63 nets then ended with no violation (484 after the first pass, 44 minutes,
peak 46.2 GB).

The finish stage's extraction::

   Routed and extracted, corner slow, setup    clk -0.3
   Routed and extracted, corner slow, hold     clk 20.5
   Routed and extracted, corner fast, setup    clk 195.8
   Routed and extracted, corner fast, hold     clk 2.9
   tns max -0.3

   u_txn_table.nq_peer_index[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1244.5 1244.7   -0.3 (VIOLATED)
   u_txn_table.nq_peer_index[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1245.7 1245.3    0.3 (MET)

One endpoint of the seven still misses. The arrival at
``nq_peer_index[3]`` moved from 1249.1 to 1244.7 ps, 4.4 ps, where the
repair had counted on 19.4: the nets on the resized cells were judged on
their placement estimates (Steiner wires), which leave out the detours of
the routed wires, among them the 34-load buffer net whose far load read 78.8
ps of wire delay. The margin covers the rerouting of changed nets, not an
estimate that replaces a routed net's parasitics.

A probe on this final layout and its SPEF (``repair_timing -setup
-setup_margin 5 -sequence vt_swap``, outside the flow) swapped two cells to
SLVT and read::

   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   Final, after VT swaps, corner slow, setup    clk 5.0
   Final, after VT swaps, corner fast, hold     clk 0.7
   swapped place24322 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL      size 270x270 -> 270x270
   swapped _162418_ NAND2x1_ASAP7_75t_L -> NAND2x1_ASAP7_75t_SL    size 324x270 -> 324x270

A threshold-voltage swap keeps the footprint and the pins, so the wires and
the extracted parasitics stay exact and nothing needs routing again. Its
first try crashed (signal 11 in ``grt::GlobalRouter::addDirtyNet``) without
the global router's incremental mode, which the resizer's netlist
callbacks need; with ``global_route -start_incremental`` it ran.

Own targets
-----------

``make -k own-targets``, each bad case failing first::

   TARGET outline PASS core 219.78 x 329.67 um, height 1.500 times width (1.5 within 1%), starting utilization 54.00%
   TARGET hold PASS 7.3% (limit 10%), 24,604 hold buffers, 1793.6 of 24540.9 um2 of standard cells
   TARGET slvt PASS 5.3% (limit 25%), 9,607 of 180,269 standard cells end in _SL, taps, fill and decap left out
   TARGET scan PASS 16 chains of 1655 to 1656 flops (within 10% required), 26,494 of 26,494 scan flops and 1 lockup latch on them
   TARGET cells FAIL 180,269 standard cells (plan 50,000, 3.61 times, pass 33,500 to 75,000), 18 macros (18 planned)
   TARGET scan-sim PASS 16 chains of 1655 to 1656 flops shift a 1982-cycle pattern, 26494 of 26494 scan flops
   TARGET insertion_slow FAIL 370.5 ps (limit 350 ps, flops and SRAMs)
   TARGET skew_slow FAIL 92.3 ps (limit 80 ps, flops of one clock)
   TARGET insertion_fast PASS 265.1 ps (limit 350 ps, flops and SRAMs)
   TARGET skew_fast PASS 75.6 ps (limit 80 ps, flops of one clock)

What this run decided
---------------------

- ``main`` keeps the close stage: it took the miss from 7 endpoints and
  4.2 ps to one endpoint and 0.3 ps.
- ``main`` took a threshold-voltage repair on the finished routing into the
  ``finish`` stage (``flow/vt_eco.tcl``, ``badea2d``), which swaps only
  between cells of one footprint and pin geometry, reads hold before and
  after, and stops on a swap that changes a footprint or takes hold below
  zero. Its result is run 028, which took it out again.

Sign-off checks
---------------

Five groups side by side from 05:04 UTC, each with its own ``--out``
(``--record``): ``slack,electrical,clocks,corners,parasitics``;
``sdc,constrained,exceptions``; ``routing,antenna,placement,macros,grid``;
``drc,lvs,power,ir,rebuilt,levels,faults,frozen``; ``lock,design,bench,
goals,coverage,mutants,size,gatesim,equiv,rtl,structure,crossings``. They
read the pending list of ``36e0b11`` with ``pce:rtl`` and ``pce:routing``
still in it::

   PASS  size, structure, bench, design, coverage, equiv, crossings, gatesim, mutants, goals,
         grid, placement, macros, rebuilt, lvs, power, ir, drc, electrical, parasitics, corners
   N/A   lock, antenna, frozen, levels, faults
   FAIL  routing      6 of 7 items passed, 1806 s
         fail pending/*: nothing fails under the pending row pce:routing: remove the row
   FAIL  rtl          7 of 8 items passed, 1335 s
         fail pending/*: nothing fails under the pending row pce:rtl: remove the row
   OPEN  slack        35 of 36 items passed, 1838 s
         fail setup/func/SS: -0.000285 ns (at least 0), u_txn_table.notice_pick[0]$_SDFF_PP0_/QN to
              u_txn_table.nq_peer_index[3]$_DFFE_PP_/D; 1 of 56279 endpoints miss, by 0.000285 ns in all

   PASS  clocks       16 of 16 items passed, 4815 s
   PASS  exceptions   3 of 3 items passed, 4823 s
   PASS  constrained  19 of 19 items passed, 4824 s
   PASS  sdc          23 of 23 items passed, 4825 s
         pass port_skew/func/SS/clk: 0.047922 ns (at most 0.05); pass slew/func/TT: 52.505 ps (at most 60)

Every check but ``slack`` passes on this layout (``routing`` and ``rtl`` fail
only on the pending rows that ``b55026d`` removed). The groups' figures
went to ``runs/signoff.csv`` (``--record``), which is committed with this
record: setup -0.000285 ns, hold +0.000715 ns, power 197.091 mW.

CI passed from a fresh clone of ``8d080de`` with an empty HOME (``CI rc=0 in
1553 s``).

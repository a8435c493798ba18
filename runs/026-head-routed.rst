The head routed in detail, repaired and signed off check by check
================================================================

The full run of run 025's build (a scratch clone of ``36e0b11``, whose flow,
RTL and synthesis are those of ``d430540``; 8 threads): the route stage's
detailed routing, the ``hold`` stage's two rounds of repair on the routed
layout, the ``finish`` stage, then the sign-off command in groups side by
side and the own targets. Synthesis, floorplan, placement, the tree and
global routing are run 025's (``runs/025-unread-registers.rst``).

Detailed routing
----------------

Detailed routing read run 025's ``global_route.odb`` (global routing had
finished, with no overflow, before run 025 stopped), in its own session
with the command of ``flow/flow.mk``; the stage hash was then written as
the route stage writes it::

   [INFO DRT-0199]   Number of violations = 55353.     (initial pass)
   [INFO DRT-0199]   Number of violations = 7050.      (1st optimization iteration)
   [INFO DRT-0199]   Number of violations = 5023.
   [INFO DRT-0199]   Number of violations = 179.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.         (5th)
   [INFO DRT-0267] cpu time = 12:09:03, elapsed time = 01:38:57, memory = 41781.46 (MB), peak = 47660.34 (MB)

No marker is left: ``reports/routed_drc.rpt`` is empty. The column gap and
the unconnected spare-bit pins of the lookup ways take away the markers of
runs 015 to 021 (record macros) and of run 024 (lookup ways).

The repair on the routed layout
-------------------------------

Round 1, on the routed layout's extracted parasitics
(``logs/hold_eco.log``)::

   Routed, before the repair, corner slow, setup    clk -8.5     (run 024: -72.4)
   Routed, before the repair, corner slow, hold     clk 1.8
   Routed, before the repair, corner fast, setup    clk 188.0
   Routed, before the repair, corner fast, hold     clk -29.9
   Tie cells added: 19
   Wide nets over 288 ps: 13, group buffers added: 109
   Scan flop outputs over 288 ps buffered: 2
   Setup after repair                               clk 7.0
   [INFO RSZ-0032] Inserted 23 hold buffers.        (709 endpoints below the 10 ps margin)
   ECO: 1279 new or resized cells, 2396 nets to route again

Round 2, on round 1's rerouted layout (``logs/hold_eco_2.log``)::

   Routed, before the repair, corner slow, setup    clk -1.3
   Routed, before the repair, corner fast, hold     clk 0.3
   Setup after repair                               clk 5.1
   [INFO RSZ-0032] Inserted 29 hold buffers.
   ECO: 44 new or resized cells, 91 nets to route again

Each round's detailed routing ended with no violation (55 and 46 minutes,
peak 47.8 GB). The clock pins' worst slew at the typical corner read 52.5
ps in each round (limit 60 ps). The finish stage's extraction of the
routed layout::

   Routed and extracted, corner slow, setup    clk -4.2    path delay 131.2   ring_clk 4903.2
   Routed and extracted, corner slow, hold     clk 20.5
   Routed and extracted, corner fast, setup    clk 195.8
   Routed and extracted, corner fast, hold     clk 2.9
   tns max -17.4

Seven endpoints miss, ``u_txn_table.nq_peer_index[0]`` to ``[6]``, by 0.3 to
4.2 ps. The worst path (``reports/setup_paths_func.txt`` and a report of
the final database at SS)::

   321.1   u_txn_table.notice_pick[0]$_SDFF_PP0_/CLK         (clock network delay)
   536.1   place33087/Y (BUFx5)      34 loads, 46.1 fF
   615.0   _202570_/C (OA211x2)      slew 244.0 ps after 78.8 ps of wire
   1053.7  _202772_/Y (OR2x2_SL)     end of the select of local_is_done
   1249.1  u_txn_table.nq_peer_index[3]$_DFFE_PP_/D
   1281.2  capture clock network delay, 17.5 ps of pessimism removed
   -4.2    slack (VIOLATED)

Each round's repair judged its changed nets on placement estimates, and
the round's routing took 8.3 ps (round 1) and 9.3 ps (round 2) of the
setup it had left; the second round's 5 ps margin was not enough. This is
the cause that the ``close`` stage (``flow/close_eco.tcl``, run 027) takes
up: a last setup repair on the second round's routed layout with a 15 ps
margin.

Each round's repair swapped the pins of one cell (``RSZ-0043``), whose nets
``flow/hold_eco.tcl`` does not take up, since the cell keeps its master and
place; whether their wires still end on the right pins is for the routing
check below. ``flow/close_eco.tcl`` takes them up.

Sign-off checks
---------------

``signoff run signoff/pce.toml`` in five groups, each with its own
``--out``: ``lock,design,bench,coverage,mutants,size,structure,crossings``
(``-j 3``) during detailed routing, from 23:52 UTC, before ``final.odb``
existed, so structure and crossings could not run there; then from 03:36
UTC side by side ``slack,electrical,clocks,corners,parasitics,sdc,
constrained,exceptions`` (``-j 4 --record``), ``routing,antenna,placement,
macros,grid`` (``-j 3 --record``), ``drc,lvs,power,ir,rebuilt,levels,goals,
faults,frozen`` (``-j 3 --record``) and ``gatesim,equiv,rtl,structure,
crossings`` (``-j 3``)::

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 16 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  bench        16 of 16 items passed, 90 s
   PASS  coverage     3 of 3 items passed, 121 s
   PASS  mutants      2 of 2 items passed, 754 s
   PASS  structure    7 of 7 items passed, 80 s
   PASS  crossings    6 of 6 items passed, 203 s
   PASS  equiv        6 of 6 items passed, 423 s
   PASS  gatesim      24 of 24 items passed, 600 s
   FAIL  rtl          7 of 8 items passed, 1265 s
         fail pending/*: nothing fails under the pending row pce:rtl: remove the row
         note: not a full proof: 256 of 82235 compare points rest on 20000 random cycles
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 122 s
   PASS  grid         7 of 7 items passed, 271 s
   PASS  macros       15 of 15 items passed, 1076 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 477 s
   PASS  power        4 of 4 items passed, 695 s
   PASS  ir           2 of 2 items passed, 1304 s
   PASS  drc          3 of 3 items passed, 2520 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   ERROR goals        0 of 2 items passed, 0 s
         error bench_update_4k_cycles: this run measured no figure bench_update_4k_cycles; ...
   FAIL  routing      6 of 7 items passed, 1786 s
         fail pending/*: nothing fails under the pending row pce:routing: remove the row
   figures: die_area_um2=74847 core_area_um2=72455 cell_area_um2=24541 wire_length_um=1.7047e+06
   PASS  electrical   13 of 13 items passed, 1794 s
   PASS  parasitics   3 of 3 items passed, 1797 s
   OPEN  slack        35 of 36 items passed, 1800 s
         fail setup/func/SS: -0.004192 ns (at least 0), u_txn_table.notice_pick[0]$_SDFF_PP0_/QN to
              u_txn_table.nq_peer_index[3]$_DFFE_PP_/D; 7 of 56279 endpoints miss, by 0.01736 ns in all
   PASS  corners      11 of 11 items passed, 1800 s
   PASS  exceptions   3 of 3 items passed, 4875 s
   PASS  constrained  19 of 19 items passed, 4875 s
   PASS  clocks       16 of 16 items passed, 4875 s
   PASS  sdc          23 of 23 items passed, 4876 s
   figures: power_mw=197.09

``goals`` needs the bench's figures in the same run, and its group had no
bench; ``--only bench,goals`` then, in a run of its own::

   PASS  bench        16 of 16 items passed, 71 s
   PASS  goals        2 of 2 items passed, 0 s

The routing check passes on this layout: no open, short or rule marker,
so the two pin-swapped cells of the repair rounds left no wrong wire. It
fails only on its pending row, which is taken out with ``pce:rtl``'s. The
slack check's one miss is the flow's own figure to the picosecond; hold
passes at every corner in both modes, and every slew and capacitance item
passes. The groups wrote their figures to ``runs/signoff.csv`` of the clone
(``--record``), so ``record`` compared nothing.

The ``rtl`` check passes on the routed layout for the first time: every
register and SRAM input of the final netlist matches the RTL, and the check
fails only because the pending row is still there, which is taken out.

The mutant draw left six survivors, five of them those that run 013 read
(``runs/013-bench-checks.rst``). The sixth, control mutant 106,
``rtl/pce_txn_table.sv:2032``: ``ack_pop`` stuck at 0 in ``!ack_pop`` in
the logic of ``drain_head_valid``. Read in the RTL, without a proof: a
pop (``out_dq_load``) happens only in stage 4 of a drain, and from the
drain's issue until that stage ``drain_inflight`` is set (only a drain's
stage 4 clears it), so ``!drain_inflight`` in the same expression is
already 0 whenever ``ack_pop`` is 1, and the term never changes
``drain_head_valid``.

Own targets
-----------

``make -k own-targets``; each bad case failed first (the lines before each
pass)::

   TARGET outline PASS core 219.78 x 329.67 um, height 1.500 times width (1.5 within 1%), starting utilization 54.00%
   TARGET hold PASS 7.3% (limit 10%), 24,604 hold buffers, 1793.6 of 24540.9 um2 of standard cells
   TARGET slvt PASS 5.3% (limit 25%), 9,601 of 180,269 standard cells end in _SL, taps, fill and decap left out
   TARGET scan PASS 16 chains of 1655 to 1656 flops (within 10% required), 26,494 of 26,494 scan flops and 1 lockup latch on them
   TARGET cells FAIL 180,269 standard cells (plan 50,000, 3.61 times, pass 33,500 to 75,000), 18 macros (18 planned)
   TARGET scan-sim PASS 16 chains of 1655 to 1656 flops shift a 1982-cycle pattern, 26494 of 26494 scan flops
   xcheck: PASS, no control output unknown in 2000 cycles after reset

The clock report's bad case failed (``TARGET skew_slow FAIL 223.3 ps``), and
then ``make`` stopped before the report itself: the ``close`` stage had
been committed and pulled into the clone meanwhile, so the ``finish``
prerequisite of ``clock-report`` saw a changed ``flow/eco.tcl`` and ran
again, and stopped on the missing ``closed.odb`` (``ORD-0007``) without
writing anything. ``scripts/clock_report.tcl`` then ran by hand at each
corner with the commands of the ``clock-report`` target::

   TARGET insertion_slow FAIL 370.9 ps (limit 350 ps, flops and SRAMs)
   TARGET skew_slow FAIL 92.3 ps (limit 80 ps, flops of one clock)
   TARGET insertion_fast PASS 265.6 ps (limit 350 ps, flops and SRAMs)
   TARGET skew_fast PASS 75.6 ps (limit 80 ps, flops of one clock)

What this run decided
---------------------

- The head's flow, synthesis and RTL route with no marker and pass the
  ``routing`` and ``rtl`` checks on the routed layout: ``pce:routing`` and
  ``pce:rtl`` leave ``signoff/pending``.
- Setup at SS misses by 4.2 ps on 7 endpoints, after the repair rounds'
  rerouting took 8.3 and 9.3 ps of what each had left. ``main`` takes the
  ``close`` stage (``4c411f7``, ``c13fafa``): a last setup repair with a
  15 ps margin on the second round's routed layout, which also takes up the
  wires of pin-swapped cells. Its first try on this layout was stopped in
  detailed routing once its log showed 10 pin swaps whose nets it had not
  taken up (26 nets to route); the second reads, before its routing::

     Routed, after the last setup repair, corner slow, setup    clk 15.2
     Routed, after the last setup repair, corner fast, hold     clk 0.7
     [INFO RSZ-0051] Resized 7 instances: 1 up, 0 up match, 0 down, 6 VT
     [INFO RSZ-0043] Swapped pins on 10 instances.
     ECO: 7 new or resized cells, 63 nets to route again

  Its routed and signed-off result is run 027.
- Clock insertion and skew at SS stay open (370.9 and 92.3 ps); the cell
  count stays 3.6 times the plan.
- Not run in one piece: ``make signoff``; the sign-off ran in groups.

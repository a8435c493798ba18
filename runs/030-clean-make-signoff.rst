make signoff from a clean checkout
==================================

``make signoff FLOW_THREADS=8`` in a fresh clone of ``2e26bc6`` with an empty
``build/``, started at 07:18 UTC on 2026-12-25 beside run 029's sign-off
checks. The session ended in the ``close`` stage. The clone was then moved
forward to ``9b30d2b`` (``git merge --ff-only``; RTL, synthesis and every
flow input up to the ``close`` stage unchanged, ``flow/vt_pick.tcl`` changed)
and the same command was run again at 12:58: it kept every stage whose
inputs were unchanged and ran ``close``, ``finish``, the whole sign-off and
the own targets. The RTL is that of run 029, before ``9c867f9``.

Flow
----

Synthesis took 6 minutes and detailed routing started 53 minutes after the
first command; detailed routing took 1 hour 54 minutes beside run 029's
checks. Every figure of run 026's stages came out again: 55,353 violations
after the first pass of detailed routing, before the first repair round
setup -8.5 ps at SS and hold -29.9 ps at FF, and -1.3 ps of setup before
the second. The ``finish`` stage chose run 029's two swaps::

   Swap place24322: BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL
   Swap _162418_: NAND2x1_ASAP7_75t_L to NAND2x1_ASAP7_75t_SL
   Threshold-voltage swaps chosen: 2
   Routed and extracted, corner slow, setup
   clk                                     5.0

The final DEF and netlist have the same SHA-256 as run 029's, the SPEF is
the same apart from its date line, and KLayout's ``LayoutDiff`` finds the two
GDS files equal (the files differ in their time stamps).

Sign-off
--------

``signoff run signoff/pce.toml`` with the bench and pending list of
``9b30d2b``, 2 hours 13 minutes::

   SIGNOFF OPEN pce (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, levels, faults

The four open groups are the rows that ``9b30d2b`` listed for the resync
run's RESYNC answer latency on that RTL (``RESYNC answered 15 cycles after
the request arrived, limit 11``); every other check passed, among them
slack, clocks, sdc, constrained, exceptions, drc, lvs, ir and power.

Own targets
-----------

Each bad case failed first; then::

   TARGET outline PASS core 219.78 x 329.67 um, height 1.500 times width (1.5 within 1%), starting utilization 54.00% ...
   TARGET hold PASS 7.3% (limit 10%), 24,604 hold buffers, 1793.6 of 24540.9 um2 of standard cells
   TARGET slvt PASS 5.3% (limit 25%), 9,609 of 180,269 standard cells end in _SL, taps, fill and decap left out
   TARGET scan PASS 16 chains of 1655 to 1656 flops (within 10% required), 26,494 of 26,494 scan flops and 1 lockup latch on them, ...
   TARGET cells FAIL 180,269 standard cells (plan 50,000, 3.61 times, pass 33,500 to 75,000), 18 macros (18 planned)
   TARGET scan-sim PASS 16 chains of 1655 to 1656 flops shift a 1982-cycle pattern, 26494 of 26494 scan flops
   TARGET insertion_slow FAIL 370.5 ps (limit 350 ps, flops and SRAMs)
   TARGET skew_slow FAIL 92.3 ps (limit 80 ps, flops of one clock)
   TARGET insertion_fast PASS 265.1 ps (limit 350 ps, flops and SRAMs)
   TARGET skew_fast PASS 75.6 ps (limit 80 ps, flops of one clock)

The cell count and the slow corner's clock figures are the listed misses.

Runs
====

Each row is a run that decided something. Its record has the tool's own
lines, the cause and the fix. Timing is at the slow corner with the OCV
derates and the uncertainty of the functional mode. Figures before the
clock tree use ideal clocks, and every figure rests on the typical-only SRAM
models, so they are estimates.

===== =============================== ============ ========= ========== ============ ========= ===== =============
Run   Record                          Stage        WNS (ps)  TNS (ns)   Hold (ps)    Overflow  DRC   Area (um2)
===== =============================== ============ ========= ========== ============ ========= ===== =============
001   `001-first-synthesis.rst`_      synthesis    n/a       n/a        n/a          n/a       n/a   40,696
002   `002-first-placement.rst`_      placement    -222.1    -321.9     -9.7         not run   n/a   44,219
003   `003-early-signoff.rst`_        placement    n/a       n/a        n/a          n/a       n/a   44,219
004   `004-make-check-floorplan.rst`_ placement    -170.7    -384.4     -9.7         not run   n/a   38,448
005   `005-later-make-run.rst`_       placement    -251.4    -308.7     -9.7         not run   n/a   41,493
006   `006-table-paths-q16.rst`_      placement    -191.3    -74.8      -9.7         not run   n/a   41,579
007   `007-functional-checks.rst`_    RTL          n/a       n/a        n/a          n/a       n/a   n/a
008   `008-queue-cuts.rst`_           placement    -95.4     -10.2      -9.7         not run   n/a   41,481
009   `009-answer-queue-cuts.rst`_    placement    -167.4    -48.4      -9.7         not run   n/a   n/a
010   `010-registered-lookup.rst`_    placement    -8.9      -0.04      -9.7         not run   n/a   41,344
011   `011-clock-tree.rst`_           clock tree   n/a       n/a        n/a          n/a       n/a   n/a
012   `012-first-tree-and-route.rst`_ global route -107.6    -12.0      -85.7        0         n/a   n/a
013   `013-bench-checks.rst`_         RTL          n/a       n/a        n/a          n/a       n/a   n/a
014   `014-full-flow-first-try.rst`_  global route 10.0      0          -147.0       0         n/a   n/a
015   `015-full-flow.rst`_            GDS          -48.2     -1.84      -101.6       0         0     43,903
016   `016-lifted-gates-grid.rst`_    GDS          6.1       0          -22.3        0         2     n/a
017   `017-clean-signoff.rst`_        GDS          -30.5     -0.20      -17.0        0         2     n/a
018   `018-routed-repair.rst`_        GDS          3.8       0          -17.2        0         2     n/a
019   `019-tie-group-clone.rst`_      GDS          4.5       0          -2.6         0         2     n/a
020   `020-second-round.rst`_         GDS          1.7       0          4.0          0         2     n/a
021   `021-scan-flop-buffer.rst`_     GDS          4.1       0          4.7          0         2     n/a
022   `022-rtl-synthesized.rst`_      synthesis    n/a       n/a        n/a          n/a       n/a   38,632
023   `023-rtl-check-synthesis.rst`_  global route 9.6       0          -31.5        0         n/a   38,802
024   `024-keep-registers-gap.rst`_   detail route -61.8     -0.66      10.0         0         3     n/a
025   `025-unread-registers.rst`_     global route 32.4      0          -19.7        0         n/a   38,715
026   `026-head-routed.rst`_          GDS          -4.2      -0.02      2.9          0         0     n/a
027   `027-close-stage.rst`_          GDS          -0.3      -0.0003    2.9          0         0     n/a
028   `028-vt-swaps.rst`_             GDS          5.3       0          2.9          0         n/a   n/a
029   `029-vt-apply.rst`_             GDS          5.0       0          2.9          0         0     n/a
030   `030-clean-make-signoff.rst`_   GDS          5.0       0          2.9          0         0     n/a
031   `031-resync-answer.rst`_        RTL          n/a       n/a        n/a          n/a       n/a   n/a
032   `032-head-rtl-flow.rst`_        global route -6.2      -0.04      -17.2        0         n/a   n/a
033   `033-forward-flags.rst`_        RTL          n/a       n/a        n/a          n/a       n/a   n/a
034   `034-forward-flags-flow.rst`_   GDS          15.6      0          1.5          0         0     n/a
035   `035-live-proof.rst`_           RTL          n/a       n/a        n/a          n/a       n/a   n/a
036   `036-tree-split.rst`_           global route 23.0      0          -51.9        0         n/a   n/a
037   `036-tree-split.rst`_           routed       -24.8     n/a        n/a          0         0     n/a
038   `038-protocol-repairs.rst`_     placement    -165.0    -58.76     9.4          not run   n/a   40,955
039   `039-counter-and-order.rst`_    routed       -139.1    -17.41     -96.6        0         0     41,033
040   `040-counter-exchange.rst`_     routed       -93.2     -4.95      -76.1        0         0     41,007
041   `041-free-block-sum.rst`_       clock tree   -67.0     -0.25      12.4         not run   n/a   41,023
042   `042-restart-epoch.rst`_        routed       -85.6     -8.77      -109.7       0         0     40,997
043   `043-free-pointer-case.rst`_    RTL          n/a       n/a        n/a          n/a       n/a   n/a
044   `044-layout-of-the-mends.rst`_  global route -63.8     -1.82      -109.1       0         n/a   40,997
===== =============================== ============ ========= ========== ============ ========= ===== =============

From run 012 on, WNS, TNS and hold are those after the clock tree stage's
repair, at SS with propagated clocks and wires estimated from the placement;
overflow is the global router's. Run 015 gives the routed and extracted
setup figures at SS, the sign-off command's worst hold (SS), the DRC
markers after the clean-up stage (sign-off ``drc`` passed), and the
standard-cell area of the final database (no fill or taps) plus the macros.
Run 016 gives the sign-off command's routed setup (SS) and worst hold (shift
mode, FF) and the router's markers.
Run 017 gives the sign-off command's routed setup and TNS (SS), worst hold
(FF) and the router's markers. Run 018 gives the same, from the sign-off
command's slack check alone, after the repair on the routed layout; runs 019
(one round of that repair) and 020 (two rounds) the same.
Run 023 gives its first part's figures at global route (the route stage's
repair; slow-corner setup, fast-corner hold), on the synthesis of runs 017
to 021, and the synthesized Liberty area of its second part's trial B.
Run 024 gives the flow's own figures on the routed and extracted layout
after the first round of the repair (setup at SS, hold at FF) and the
router's markers; it was stopped before the second round.
Run 025 gives global-route figures as run 023 does, and the synthesized
Liberty area.
Runs 026 to 029 give the flow's own figures on the final, extracted layout
(setup at SS, hold at FF) and the router's markers.
Run 030 rebuilt run 029's layout from a clean checkout and gives the same
figures. Run 032 gives global-route figures as run 023 does, after the
route stage's two repair passes, on the RTL of run 031.
Run 034 gives the final layout's figures as run 029 does, on the RTL of run
033 (at global route it read +49.9 ps and -40.4 ps of hold at FF).
Run 036's record holds trials of the clock tree stage on run 034's
placement, judged on the tree database with estimated wires; its row gives
global-route figures as run 032 does (hold at FF, left to the ``hold``
stage), for the flow of ``24ec606`` on run 034's placement. Run 037, the
flow of ``d8159ca`` on the same placement, read +5.7 ps and -26.1 ps of hold
at global route; its row gives the routed and extracted setup at SS before
the hold stage's repair and the router's markers, and it stopped in the
hold stage with its session.
Run 038 gives placed figures as run 010 does, on the RTL of ``88c3276`` and
the frozen outline, and its area is the synthesized Liberty area of the
cells plus the macros. Run 039, on the RTL of ``a904533``, gives the routed
and extracted setup at SS and hold at FF before the hold stage's repair,
where it stopped, and the router's markers (it placed at -172.1 ps, TNS
-58.44 ns, and read -39.8 ps at global route), with the synthesized area as
run 038's. Run 040, on the RTL of ``01a3c6b``, gives the figures after the
routed and extracted setup at SS and hold at FF before the hold stage's
repair, as run 039 does, and the router's markers (it placed at -116.2 ps,
TNS -12.95 ns, and read -85.2 ps at global route), with the synthesized
area as run 038's; it was stopped in its hold stage. Run 041, on the RTL of
``50403be``, gives the figures after the clock tree stage's repair (it
placed at -218.9 ps, TNS -29.65 ns, a scan input, and -203.3 ps on the
table's ``ack_write``). Run 042, on the RTL of ``89f25d8``, gives the routed
and extracted setup at SS and hold at FF before the hold stage's repair, as
run 039 does, and the router's markers (it placed at -221.4 ps, TNS -5.78
ns, a scan input, read +10.2 ps after the clock tree and -63.8 ps at global
route), with the synthesized area as run 038's. Run 044, on the same RTL
(``defb8b8``), gives the figures after the route stage's two repair passes
(setup at SS, hold at FF), as run 032 does, with the synthesized area as
run 038's; its placement, tree and global route repeat run 042's figures.

Area is cells and macros. Runs 001 and 004 give the synthesized Liberty
area, runs 002, 003, 005, 006, 008 and 010 the placed cell area (no taps)
plus 19,758 um2 of macros.

.. _001-first-synthesis.rst: 001-first-synthesis.rst
.. _002-first-placement.rst: 002-first-placement.rst
.. _003-early-signoff.rst: 003-early-signoff.rst
.. _004-make-check-floorplan.rst: 004-make-check-floorplan.rst
.. _005-later-make-run.rst: 005-later-make-run.rst
.. _006-table-paths-q16.rst: 006-table-paths-q16.rst
.. _007-functional-checks.rst: 007-functional-checks.rst
.. _008-queue-cuts.rst: 008-queue-cuts.rst
.. _009-answer-queue-cuts.rst: 009-answer-queue-cuts.rst
.. _010-registered-lookup.rst: 010-registered-lookup.rst
.. _011-clock-tree.rst: 011-clock-tree.rst
.. _012-first-tree-and-route.rst: 012-first-tree-and-route.rst
.. _013-bench-checks.rst: 013-bench-checks.rst
.. _014-full-flow-first-try.rst: 014-full-flow-first-try.rst
.. _015-full-flow.rst: 015-full-flow.rst
.. _016-lifted-gates-grid.rst: 016-lifted-gates-grid.rst
.. _017-clean-signoff.rst: 017-clean-signoff.rst
.. _018-routed-repair.rst: 018-routed-repair.rst
.. _019-tie-group-clone.rst: 019-tie-group-clone.rst
.. _020-second-round.rst: 020-second-round.rst
.. _021-scan-flop-buffer.rst: 021-scan-flop-buffer.rst
.. _022-rtl-synthesized.rst: 022-rtl-synthesized.rst
.. _023-rtl-check-synthesis.rst: 023-rtl-check-synthesis.rst
.. _024-keep-registers-gap.rst: 024-keep-registers-gap.rst
.. _025-unread-registers.rst: 025-unread-registers.rst
.. _026-head-routed.rst: 026-head-routed.rst
.. _027-close-stage.rst: 027-close-stage.rst
.. _028-vt-swaps.rst: 028-vt-swaps.rst
.. _029-vt-apply.rst: 029-vt-apply.rst
.. _030-clean-make-signoff.rst: 030-clean-make-signoff.rst
.. _031-resync-answer.rst: 031-resync-answer.rst
.. _032-head-rtl-flow.rst: 032-head-rtl-flow.rst
.. _033-forward-flags.rst: 033-forward-flags.rst
.. _034-forward-flags-flow.rst: 034-forward-flags-flow.rst
.. _035-live-proof.rst: 035-live-proof.rst
.. _036-tree-split.rst: 036-tree-split.rst
.. _038-protocol-repairs.rst: 038-protocol-repairs.rst
.. _039-counter-and-order.rst: 039-counter-and-order.rst
.. _040-counter-exchange.rst: 040-counter-exchange.rst
.. _041-free-block-sum.rst: 041-free-block-sum.rst
.. _042-restart-epoch.rst: 042-restart-epoch.rst
.. _043-free-pointer-case.rst: 043-free-pointer-case.rst
.. _044-layout-of-the-mends.rst: 044-layout-of-the-mends.rst

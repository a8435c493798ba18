The head's layout: registers kept, record-macro gap
===================================================

A fresh clone of ``be8ae6b`` (the RTL of ``069b658``, the synthesis that
keeps every register and recodes no state machine, and the 0.144 um gap
under each record macro of ``4dc7f7a``) with an empty build folder ran::

   make finish            (FLOW_THREADS = 8, the default)

from 17:28 UTC, beside CI and two trials of run 023 until 18:10, and alone
from then on.

Synthesis to the clock tree
---------------------------

149,751 cells after synthesis (38,801.6 um2), 26,690 flops swapped to scan
flops and 15 synchronizer first stages left as they are (runs 017 to 021:
26,421 and 10). Placed timing at SS (ideal clocks)::

   wns max -106.9
   tns max -1984.1
   worst slack min 9.3

The clock tree stage: 45 clock gates with 1,200 clones, 1,245 gates lifted
one level; hold repair in two passes (-90.7, -54.7, then +15.0 ps), 23,457
hold buffers (1,710.0 um2), and 301 more in shift mode. After the tree's
repair::

   After the tree, corner slow, setup   path delay 79.7   clk -1.3    ring_clk 4902.3
   After the tree, corner slow, hold    clk 19.9          ring_clk 41.3
   After the tree, corner fast, setup   path delay 246.1  clk 188.8   ring_clk 4937.7
   After the tree, corner fast, hold    clk 8.2           ring_clk 15.0

Global route
------------

No overflow (33.25% of the resources). The route stage's setup repair found
1,784 failing endpoints at -76.3 ps and left 18 (130 buffers, 348 cells
resized, 232 of them by threshold voltage, 6 clones)::

   final |  0 | 348 | 130 | 6 | 24 | +0.0% | -42.041 | -3290.3 | -378.3 | 18 | u_txn_table.u_record_lo.u_macro/addr_in[5]

   At global route, corner slow, setup   path delay 67.0   clk -43.0   ring_clk 4903.0
   At global route, corner slow, hold    clk 4.7           ring_clk 41.9
   At global route, corner fast, setup   path delay 230.7  clk 208.1   ring_clk 4938.9
   At global route, corner fast, hold    clk -38.4         ring_clk 8.6

The worst endpoint is the record macros' address: the lookup ways' read
data, through the tag compare of stage 2, selects the record to read
(``read_rec2``). Run 023's first part, on the synthesis of runs 017 to 021
with the same floorplan, read +9.6 ps there; run 017 read +22.5 ps.

Detailed route
--------------

From 18:03 UTC, 8 threads, peak 47.7 GB::

   [INFO DRT-0199]   Number of violations = 57605.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 7583.
   [INFO DRT-0199]   Number of violations = 5655.
   [INFO DRT-0199]   Number of violations = 115.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 3.       (iteration 5 and every one to the 26th)
   Viol/Layer          M4
   Metal Spacing        3

The run ended at 20:34 (1 hour 56 minutes) with the three markers, in
``reports/routed_drc.rpt``::

   violation type: Metal Spacing
     srcs: inst:u_txn_table.u_lookup_way2.u_macro net:u_txn_table.u_lookup_way3.macro_rdata\[0\]
     bbox = (173.2080, 130.3200) - (173.2320, 130.3680) on Layer M4
   violation type: Metal Spacing
     srcs: inst:u_txn_table.u_lookup_way0.u_macro net:u_txn_table.u_lookup_way1.macro_rdata\[0\]
     bbox = (173.2080, 46.3200) - (173.2320, 46.3680) on Layer M4
   violation type: Metal Spacing
     srcs: inst:u_txn_table.u_lookup_way1.u_macro net:u_txn_table.u_lookup_way2.macro_rdata\[0\]
     bbox = (173.2080, 88.3200) - (173.2320, 88.3680) on Layer M4

The two record-macro markers of runs 015 to 021 are gone: the gap clears
them. The three new ones are the same fault one macro lower, between each
lookup way's rdata[0] pin and the way that it abuts below. In runs 015 to
021 no net reached those pins: rdata[0] is the lookup entry's ``spare``
bit, which nothing reads, and synthesis dropped the registers that carried
it (run 018's ``synth.v`` declares ``u_txn_table.u_lookup_way1.macro_rdata[0]``
and connects it to the macro alone). With ``keep`` on every register, those
registers stay, although nothing reads them, and their nets reach the pins
(run 024's ``synth.v``: a NAND2 reads it).

The repair on the routed layout, first round
--------------------------------------------

``flow/hold_eco.tcl`` on the extracted layout::

   Routed, before the repair, corner slow, setup   path delay 102.6   clk -72.4   ring_clk 4903.7
   Routed, before the repair, corner slow, hold    clk -20.7          ring_clk 36.5
   Routed, before the repair, corner fast, setup   path delay 252.8   clk 221.2   ring_clk 4937.2
   Routed, before the repair, corner fast, hold    clk -57.7          ring_clk 6.4

   final |  1 | 39 | 5 | 0 | 13 | +0.0% | -61.838 | -3728.7 | -658.0 | 16 | u_txn_table.u_record_lo.u_macro/addr_in[5]
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Functional mode after hold repair   clk 10.0   ring_clk 10.5
   ECO: 2358 new or resized cells, 4408 nets to route again

Hold closes as in runs 020 and 021; setup at SS stays 61.8 ps short. Run
018's layout read -12.0 ps at the same point. The worst path, read on the
routed layout with its extracted parasitics at SS
(``report_checks -to u_txn_table.u_record_lo.u_macro/addr_in[5]``), starts
at the table's stage-2 register ``u_txn_table.s2[106]`` and runs through two
equality compares in series (XOR2, OR4, OR5, then XNOR2 and three OR4s)
and the record select to the record macro's address: 958.8 ps of data path
after a clock arrival of 307.9 ps, against a required time of 1,194.3 ps.

The same report on both global-route databases, with the estimated
parasitics (``report_checks -through u_txn_table.s2[106]*/QN``): run 023's
first part (the synthesis of runs 017 to 021, the same floorplan) reads
+23.1 ps, to ``u_txn_table.u_record_hi.u_macro/addr_in[6]``, through 15
logic gates and 6 buffers; run 024 reads -43.0 ps through 17 logic gates
and 6 buffers (OR5 for OR3 in the first compare, AO221 and OA211 added
before the second, OA21 after the record select). ``069b658`` leaves the
RTL of these compares and of the record select as it was, so the deeper
mapping comes with the new synthesis.

The run was stopped at 20:56 in the first round's detailed routing: the
three markers and the setup miss both need a new synthesis, so the rest of
this layout would not be the one signed off.

First clock tree, repair and global route
=========================================

The new clock tree, repair and routing stages ran first on the placed
database of run 008 (commit ecba510's RTL), in a build folder of their own,
with the tree of try J in run 011.

Clock tree stage
----------------

Setup repair after the tree started from 5,172 violating endpoints and ended
at WNS -107.6 ps (SS, estimated wires). Hold repair then inserted 16,003 hold
buffers (2.7% more area) and still left the input ports' registers short::

   [INFO RSZ-0094] Found 5172 endpoints with setup violations.
       final |  ... |    +0.1% | -107.632 |  -12006.3 | ... |   4070 | u_txn_table.answer_queue\[1\]\[1\]$_DFFE_PP_/D
   [INFO RSZ-0046] Found 15790 endpoints with hold violations.
       final |       0 |   16003 |            0 |    +2.7% | -85.708 | -44384.699 | u_ingress.port_new[141]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The stage then stopped in its report, before writing its database::

   [ERROR STA-0562] report_wns -corner is not a known keyword or flag.

``report_wns`` and ``report_worst_slack`` take no corner in this OpenSTA. The
stages now report each corner's slack by path group with ``report_checks
-corner``, and the tree stage writes its database before its reports.

A hold path at the fast corner showed the fault of try J: a clock gate that
the builder had hung at the level above the leaf buffers was lifted two
levels, 62 ps ahead of the neighbouring deframer entry::

   u_deframer.g_entry[4].u_gate.u_gate_split_15/GCLK    182.3   (from clkbuf_6_59_0_clk)
   u_deframer.g_entry[3].u_gate.u_gate_split_15/GCLK    244.5   (from clkbuf_8_248__f_clk)
   slack (VIOLATED)                                       -13.7

The lift now applies only to a gate under a leaf buffer that also clocks
flops (try J2 of run 011).

Global route
------------

To learn the router's time and room before the repaired database existed,
routing ran on the unrepaired tree database. Global routing needed extra
iterations and ended with no overflow in 6.5 minutes::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1363407        450744           33.06%             0 /  0 /  0
   M3             1884272        998542           52.99%             0 /  0 /  0
   M4             1442176        286420           19.86%             0 /  0 /  0
   M5             1600710        587161           36.68%             0 /  0 /  0
   M6             1208080        281241           23.28%             0 /  0 /  0
   M7             1289748        203205           15.76%             0 /  0 /  0
   Total          8788393       2807313           31.94%             0 /  0 /  0

The run was stopped during its repair at global route, since the repaired
flow on the new RTL (run 013) had started; detailed routing did not run here.

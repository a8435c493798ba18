Full flow on the new RTL, first try
===================================

``make finish FLOW_THREADS=8`` ran from a clean worktree of commit 96337cd
(RTL of 8259282, the table of run 010 with the wake fix of run 013), with the
tree of try J2 in run 011. It rebuilt every stage from synthesis.

Placement
---------

============================== ==========================
Figure                         Value
============================== ==========================
Core                           219.73 um x 329.67 um
Die                            224.05 um x 333.99 um
Starting utilization           53.98%
Cells (synthesis)              148,678 (38,700 um2 Liberty area)
Scan chains                    16 of 1,654 to 1,655 flops, one lockup latch
WNS, func (ps)                 -27.1
TNS, func (ns)                 -2.55
Worst hold, func (ps)          -9.7 (ideal clocks)
WNS, shift (ps)                0.0
============================== ==========================

Placed timing is within the -50 ps goal at SS; run 010's -8.9 ps on the same
RTL came from another placement of it (the wake fix and a renamed tie net
differ).

Clock tree
----------

Setup after the tree closed with 37 buffers and 150 resized cells, and hold
repair inserted 16,022 buffers (1,168 um2) but left the input ports'
registers short::

   [INFO RSZ-0094] Found 1967 endpoints with setup violations.
       final |  ... |    +0.0% |   10.013 |    -2533.1 |        0.0 |      0 | u_txn_table.u_record_lo.u_macro/addr_in[4]
   [INFO RSZ-0046] Found 15773 endpoints with hold violations.
       final |       0 |   16022 |            0 |    +2.7% | -147.013 | -49243.848 | u_ingress.port_old[9]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The clock report script, on this database with wires estimated from the
placement, gave::

   Clock     Group              Pins    Least     Mean  Largest   Spread
   clk       flops             26175    296.3    342.3    439.9    143.5     (slow)
   clk       srams                18    293.4    306.7    316.0     22.6
   clk       port_registers     1450    307.6    346.0    438.1    130.5
   clk       flops             26175    199.6    234.0    321.1    121.4     (fast)
   TARGET insertion_slow FAIL 439.9 ps (limit 350 ps, flops and SRAMs)
   TARGET skew_slow FAIL 143.5 ps (limit 80 ps, flops of one clock)

The latest flops were the west band's port registers in the south-west
corner. With obstructions honoured, the tree's nearest branch point stood
80 um east and 85 um north of them, behind the staging macros, and a repair
buffer drove 40 fF of wire to their gates::

   clkbuf_8_0__f_clk/Y       1    11.1   15.3   43.3  427.4
   wire33223/Y              18    40.0   15.2   42.4  469.8
   u_ingress.u_port_gate.u_gate/GCLK   17   9.6   46.9  147.7  617.4   (with OCV)

Try P (``-no_obstruction_aware``) on this placement gave flops 294 to 382 ps
and port registers 299 to 377 ps, and the flow now uses it (commit e348cfe).

Shift hold
----------

Hold in shift mode closed: 890 endpoints, 2,807 buffers, worst hold +15 ps.

The run was stopped in its repair at global route, which ran over 20 minutes
in ``repair_design`` without output, and the flow went on from the tree stage
with try P (run 015).

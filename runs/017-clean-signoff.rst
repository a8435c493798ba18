make signoff from a clean checkout; repair on the routed layout
===============================================================

Two parts: ``make signoff`` in one piece from a fresh clone of commit
3250872, and a first try of a hold and design-rule repair on the routed
layout (``flow/hold_eco.tcl``, ``make hold-eco``) on run 016's layout.

Part 1: make signoff from a fresh clone of 3250872
--------------------------------------------------

A fresh clone of 3250872 (RTL of 8259282, the synthesis wrapper of 2f44cfa,
and each chain now starting at a buffer at its ``scan_in`` pin), with an
empty build folder, ran::

   make signoff FLOW_THREADS=8 SIGNOFF="signoff run signoff/pce.toml -j 7 --record"

It started at 15:45 UTC. This is the first layout of the synthesis wrapper
of 2f44cfa, which maps memories before the coarse passes.

Synthesis and placement
~~~~~~~~~~~~~~~~~~~~~~~

149,505 cells after synthesis (run 016: 149,095). Placed timing at SS
(ideal clocks)::

   Mode func at the slow corner
   wns max -177.0
   tns max -3838.0
   worst slack min 9.3

The worst endpoint is a scan input: ``scan_in[14]`` through its new pin
buffer (a BUFx2) and a 78.5 fF wire of 469 ps to the first flop's SI, a
path that the functional mode times against the 450 ps input budget. The
placement's ``repair_design`` left that wire unbuffered. Of the 287 failing
endpoints, two are such scan inputs and 285 are functional D pins, worst
-49.2 ps (``u_commit.pu_data[252]``), against -7.6 ps in run 016: the new
synthesis netlist starts about 40 ps worse.

Clock tree
~~~~~~~~~~

1,235 gate clones, 1,280 gates lifted one level; hold repair passes -85.0,
-56.7, +15.0 ps; 22,951 hold buffers (1,673.1 um2) and 439 in shift mode.

Global route
~~~~~~~~~~~~

No overflow, 2,114,998 um. Repair there: 80 slew violations mended with 122
buffers, 1,620 setup endpoints repaired (208 buffers, 1,596 cells resized,
1,419 of them by threshold voltage). At global route::

   At global route, corner slow, setup   clk 22.5    ring_clk 4900.2   path delay 61.3
   At global route, corner slow, hold    clk 18.6    ring_clk 40.8
   At global route, corner fast, setup   clk 200.5   ring_clk 4936.5   path delay 225.7
   At global route, corner fast, hold    clk -12.5   ring_clk 14.3

Hold at FF already misses at global route, after the setup repair, by
12.5 ps.

Detailed route
~~~~~~~~~~~~~~

56,965 violations after the first iteration (27.6 minutes, 43.9 GB, peak
47.5 GB), 7,765 after the second, 5 after the fourth and 2 from then to the
64th, 99 minutes in all (16:35 to 18:22 UTC with loading). The two are run
015's and run 016's markers::

   violation type: Metal Spacing
     srcs: inst:u_txn_table.u_record_lo.u_macro net:u_txn_table.u_record_hi.macro_rdata\[0\]
     bbox = (173.2080, 214.3200) - (173.2320, 214.3680) on Layer M4
   violation type: Metal Spacing
     srcs: inst:u_txn_table.u_lookup_way3.u_macro net:u_txn_table.u_record_lo.macro_rdata\[0\]
     bbox = (173.2080, 172.3200) - (173.2320, 172.3680) on Layer M4

Every bit of both record macros is used (``record_lo[63:0]``,
``record_hi[63:0]``), so the pin cannot be left open; the one-halo gap of
6d34e49 stopped the power grid. The markers stay open.

Routed and extracted
~~~~~~~~~~~~~~~~~~~~

The flow's own report (``finish.log``, one SPEF read for both corners)::

   corner slow, setup   clk -30.5   ring_clk 4902.2   path delay 112.2
   corner slow, hold    clk 16.3    ring_clk 37.4
   corner fast, setup   clk 229.2   ring_clk 4936.4   path delay 270.2
   corner fast, hold    clk -13.7   ring_clk 7.3
   tns max -204.0

Routed setup at SS misses by 30.5 ps, against +6.1 ps in run 016 on the
netlist before 2f44cfa; it read +22.5 ps at global route. With the SPEF
read for each corner (``flow/hold_eco.tcl``), hold at FF reads -17.0 ps.

The flow took 2 hours 48 minutes from the clone to the hand-off views
(synthesis 6 minutes, floorplan 1, placement 8, tree 11, global route 24,
detailed route 107, clean-up, fill, GDS and views 10). The sign-off command
started at 18:33 UTC.

Part 2: repair on the routed layout
-----------------------------------

``flow/hold_eco.tcl`` reads ``routed.odb``, extracts it with the flow's
rules, reads the SPEF for each corner and repairs, in this order: design
rules (with ``scan_en`` free), setup at SS to a 5 ps margin, hold in the
functional mode at both corners to 5 ps, then hold on the paths between
``clk`` and ``ring_clk`` with the functional mode's two hold exceptions
between the clocks taken off, as the shift mode times them. Only the new and
resized cells are legalized (every other cell locked); the wires of each
net on a new, resized or moved cell are taken up, and global routing routes
those nets again incrementally. Detailed routing then runs in its own
session (``flow/droute.tcl`` with ``FLOW_ROUTE_FROM=hold_eco``).

On run 016's routed layout (commit b21a419, before the setup step)::

   Routed, before the repair, corner fast, hold   clk -18.6   ring_clk 10.3
   [INFO RSZ-0034] Found 19 slew violations.
   [INFO RSZ-0038] Inserted 18 buffers in 19 nets.
   [INFO RSZ-0046] Found 168 endpoints with hold violations.
       0 | ... | -18.578 | -606.181 | u_staging.u_local_bank0_hi.rdata[107]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 248 hold buffers.
   Paths between the clocks timed for hold        clk -22.3
   [INFO RSZ-0046] Found 8 endpoints with hold violations.
       0 | ... | -22.316 | -36.526 | u_regs.u_config.dst_data[2]$_SDFFE_PP0P_/D
   [INFO RSZ-0032] Inserted 18 hold buffers.
   ECO: 284 new or resized cells, 547 nets to route again

Both worst figures equal the sign-off command's on that layout (-18.578 ps
in func at FF, -22.316 ps in shift at FF on the same endpoint). A first try
without leaving out the lockup latches read -147.8 ps on a path through
one: the latch opens on ring_clk's falling edge at 5 ns, which falls between
two edges of the 1 ns clk but on no edge of the 10 ns shift clocks, so those
paths are left out of the second repair.

On run 017's routed layout (commit 3781261)::

   Routed, before the repair, corner slow, setup  clk -30.5
   Routed, before the repair, corner fast, hold   clk -17.0   ring_clk 7.7
   [INFO RSZ-0038] Inserted 50 buffers in 50 nets.
   u_txn_table.ack_write[7]$_SDFFE_PP0P_/D  1238.8 1259.4  -20.6 (VIOLATED)
   [INFO RSZ-0094] Found 5 endpoints with setup violations.
   [INFO RSZ-0051] Resized 12 instances: 5 up, 0 up match, 0 down, 7 VT
   Setup after repair                             clk 5.2
   [INFO RSZ-0032] Inserted 243 hold buffers.
   Paths between the clocks timed for hold        clk -11.1
   [INFO RSZ-0032] Inserted 4 hold buffers.
   ECO: 306 new or resized cells, 588 nets to route again

These figures rest on the extracted SPEF for unchanged nets and on
placement estimates for the new and changed ones, before they are routed.

Detailed routing of the changed nets did not run to its end. On run 016's
repaired layout it started its first iteration over the whole die and grew
to 45 GB within 4 minutes at 4 threads, beside run 017's own flow, and was
stopped; a second try without ``-output_maze`` reached 16 GB within a minute
and was stopped too. It needs the machine to itself, like the first
detailed routing, so the repair is a target of its own (``make hold-eco``)
and not yet in the chain to GDS.

Sign-off
--------

``signoff run signoff/pce.toml -j 7 --record`` inside ``make signoff``, from
18:33 UTC, on the layout of part 1::

   PASS  rebuilt, size, bench, structure, design, coverage, crossings, grid,
         equiv, gatesim, lvs, mutants, drc, placement, power, parasitics,
         corners, macros, ir, exceptions, constrained, sdc
   N/A   lock (no lock folder beside a fresh clone), antenna (no kit rules)
   OPEN  rtl          4 of 6 items passed
         fail registers: 11202 of 26508 registers' next states differ from the RTL
         fail macros: 232 of 1998 macro inputs differ from the RTL
         note: 187 registers of the RTL have no partner: u_framer.notice_bank[3][111], ...
         note: 69 registers of the final netlist have no partner: scan_lockup_0, u_commit.request_count[0], ...
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 354 pins over; worst u_txn_table.forward_b[11]$_SDFF_PP0_/D 0.7909 ns (at most 0.32)
         fail slew/func/TT: 209 pins over     fail slew/func/FF: 327 pins over (and the same in shift)
   OPEN  slack        31 of 36 items passed
         fail setup/func/SS: -0.030525 ns, u_staging.pr_head[0]$_SDFFE_PP0P_/QN to u_commit.pu_data[166]$_DFFE_PP_/D; 14 of 56093 endpoints miss, by 0.204 ns in all
         fail hold/func/TT: -0.001613 ns, u_staging.u_local_bank1_lo.rdata[87]$_DFFE_PP_/QN to u_staging.u_local_bank1_lo.rdata[90]$_DFFE_PP_/SI; 5 endpoints
         fail hold/func/FF: -0.016989 ns, u_ingress.port_new[53]$_DFF_P_/QN to u_ingress.tail[110]$_DFF_P_/D; 65 of 56089 endpoints miss
         fail hold/shift/FF: -0.016989 ns, the same path; 66 of 56043 endpoints miss
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 68.21 ps (at most 60), u_staging.g_tx_entry[4].entry[50]$_DFF_P_/CLK; 1 of 26432 pins over
         fail slew/shift/TT: the same pin

The port buffer item passes: each ``scan_in`` now meets its pin buffer. The
register names kept by 2f44cfa took the unpaired registers from 416 and
257 (run 015) to 187 and 69; the rest are mostly packed arrays whose bits
synthesis names in another order (``u_framer.notice_bank``,
``u_txn_table.peer_node``, each listed on both sides), and the registers
that read them cannot be paired in turn. The mutant draw left the five
survivors that run 013 read and judged to have no effect at the ports. The
one clock pin over the 60 ps slew limit at TT is new against run 016. The
hold at FF (-17.0 ps) equals what ``flow/hold_eco.tcl`` read with one SPEF
read for each corner; the flow's own final report, with one read for both,
read -13.7 ps.

Own targets
-----------

After the sign-off command, in the same ``make signoff``, each after its bad
case failed::

   TARGET outline PASS core 219.78 x 329.67 um, height 1.500 times width (1.5 within 1%), starting utilization 54.01% (54% within 1 point)
   TARGET hold PASS 6.9% (limit 10%), 23,390 hold buffers, 1705.1 of 24541.9 um2 of standard cells
   TARGET slvt PASS 5.8% (limit 25%), 10,381 of 180,282 standard cells end in _SL
   TARGET scan PASS 16 chains of 1651 to 1652 flops (within 10% required), 26,421 of 26,421 scan flops and 1 lockup latch on them
   TARGET cells FAIL 180,282 standard cells (plan 50,000, 3.61 times, pass 33,500 to 75,000), 18 macros (18 planned)
   TARGET scan-sim PASS 16 chains of 1651 to 1652 flops shift a 1977-cycle pattern, 26421 of 26421 scan flops
   TARGET insertion_slow FAIL 370.6 ps (limit 350 ps, flops and SRAMs)
   TARGET skew_slow FAIL 89.3 ps (limit 80 ps, flops of one clock)
   TARGET insertion_fast PASS 266.0 ps (limit 350 ps, flops and SRAMs)
   TARGET skew_fast PASS 73.9 ps (limit 80 ps, flops of one clock)
   xcheck: FAIL, 2000 cycles with an unknown control output      (bad case, resets of 0 ns)
   xcheck: PASS, no control output unknown in 2000 cycles after reset

``make signoff`` ended at 21:10 UTC with exit status 2, as its sign-off
failure and the failing targets require: 5 hours 25 minutes from the clone.

The die is 224.100 x 333.990 um (74,847 um2), 0.054 um wider than run 014's
outline, since the synthesis of 2f44cfa gives slightly more cell area.

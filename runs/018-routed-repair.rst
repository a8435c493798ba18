Repair on the routed layout in the chain to GDS
===============================================

A fresh clone of commit f0ba669 (RTL of 8259282, synthesis of 2f44cfa, as
run 017), with an empty build folder, ran ``make finish`` at 8 threads from
21:58 to 02:16 UTC (4 hours 18 minutes), then, beside one another,
``make -k clock-report targets scan-sim`` and::

   signoff run signoff/pce.toml --only slack,electrical,clocks,routing -j 4 --out build/signoff-closure

The whole sign-off command did not run on this layout: the flow took 90
minutes longer than run 017's, and the checks that run 017 passed (bench,
gatesim, equiv, drc, lvs, ir and the rest) were left out to land the run.

What changed against run 017's flow
-----------------------------------

- Global route: ``repair_design -slew_margin 20`` (run 017 left 354 pins
  over the 320 ps slew limit at SS once routed).
- A new stage, ``hold``, between ``route`` and ``finish``
  (``flow/flow.mk``): ``flow/clock_slew.tcl`` extracts the routed layout at
  the typical corner, where the 60 ps clock slew limit holds, and lists the
  drivers of clock pins over 54 ps; ``flow/hold_eco.tcl`` upsizes them,
  upsized in this run also the drivers of clock sinks later than 340 ps at
  SS, repairs design rules (10% slew margin), setup and hold on the
  extracted parasitics, legalizes only new and resized cells and routes
  their nets globally; ``flow/droute.tcl`` routes them in detail into
  ``rerouted.odb``, which ``flow/eco.tcl`` reads. A stop on DRT-1231 would
  take up the named pins' nets and route once more
  (``flow/unroute_pins.tcl``); this run did not need it.

Synthesis to global route
-------------------------

Synthesis, floorplan, placement and the clock tree gave run 017's figures
again (149,505 cells; placed WNS -177.0 ps, TNS -3.84 ns on the scan input
wire of ``scan_in[14]``; 1,235 gate clones, hold passes -85.0, -56.7 and
+15.0 ps). Global route: no overflow. Repair with the slew margin::

   [INFO RSZ-0034] Found 265 slew violations.
   [INFO RSZ-0038] Inserted 417 buffers in 258 nets.
   [INFO RSZ-0094] Found 1631 endpoints with setup violations.

At global route, SS setup +14.7 ps on ``clk`` (run 017 +22.5), SS hold
+18.6 ps, FF hold -12.5 ps (as run 017).

Detailed routing: 56,761 violations after the first pass, 7,450 after the
second, 2 from there on (the two M4 markers of runs 015 to 017), 105 minutes,
peak 47.8 GB.

Repair on the routed layout
---------------------------

``flow/clock_slew.tcl`` (2 minutes)::

   Clock pins at the typical corner: 26450, worst slew 72.7 ps on u_staging.g_tx_entry[4].entry[50]$_DFF_P_/CLK (limit 60 ps)
   Clock pins over 54 ps: 1, on the nets of 1 drivers

``flow/hold_eco.tcl`` (8 minutes). Before the repair, SS setup -12.0 ps,
FF hold -15.3 ps::

   Clock driver u_staging.g_tx_entry\[4\].u_gate.u_gate_split_43: ICGx3_ASAP7_75t_SL to ICGx4_ASAP7_75t_SL (72.7 ps of slew at the typical corner)
   Clock sinks later than 357.0 ps (derated): 1755, latest 389.6 ps
   Clock drivers upsized in all: 142, left as they were: 0
   [INFO RSZ-0034] Found 24 slew violations.
   [INFO RSZ-0038] Inserted 24 buffers in 24 nets.
   [INFO RSZ-0094] Found 12 endpoints with setup violations.
   [INFO RSZ-0051] Resized 17 instances: 0 up, 0 up match, 0 down, 17 VT
   [INFO RSZ-0046] Found 226 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 381 hold buffers.
   [INFO RSZ-0032] Inserted 4 hold buffers.
   ECO: 568 new or resized cells, 1071 nets to route again

On these estimates: SS setup +5.4 ps, hold +5.0 ps in the functional mode
and on the paths between the clocks. Legalization moved the 568 cells by
at most 14.8 um.

Detailed routing of the changed nets (``droute_hold``): 3,752 violations
after the first pass, 2 at the end (the same two M4 markers), 63 minutes with
pin access, peak 47.8 GB. No DRT-1231.

Routed and extracted (flow report, ``finish``)::

   Routed and extracted, corner slow, setup
   clk                                     3.8
   Routed and extracted, corner fast, hold
   clk                                   -15.4

Setup at SS now passes in the flow's report (run 017: -30.5 ps in
sign-off). Hold at FF does not: 12 endpoints, worst -17.2 ps::

   Startpoint: u_ingress.port_old[55]$_DFF_P_
   Endpoint: u_ingress.tail[112]$_DFF_P_
    19.0  191.8 ^ u_ingress.u_port_gate.u_gate_split_6/GCLK (ICGx3_ASAP7_75t_SL)
    20.1  211.0 ^ clkbuf_8_128__f_clk/Y (BUFx16f_ASAP7_75t_SL)
    60.0  270.9 ^ u_ingress.u_tail_gate.u_gate_split_6/GCLK (ICGx4_ASAP7_75t_SL)
                              -17.2   slack (VIOLATED)

Both ``clkbuf_8_128__f_clk`` (BUFx12f to BUFx16f) and
``u_ingress.u_tail_gate.u_gate_split_6`` (ICGx3 to ICGx4) on the capture
clock were upsized by the latency step for a sink at 373.6 ps (derated,
SS); 8 of the 12 misses end on ``u_ingress.tail``. The hold repair of the
same round had counted on the clock arrivals before these cells were
legalized and their clock nets routed again.

Clock latency (``make clock-report``, final layout, nominal delays)::

   corner slow: clk flops 26130 pins, least 282.7, mean 314.4, largest 382.8, spread 100.1
                clk srams 18 pins, largest 307.6
   corner fast: clk flops largest 280.8, spread 88.4
   TARGET insertion_slow FAIL 382.8 ps (limit 350 ps, flops and SRAMs)
   TARGET skew_slow FAIL 100.1 ps (limit 80 ps, flops of one clock)
   TARGET insertion_fast PASS 280.8 ps (limit 350 ps, flops and SRAMs)
   TARGET skew_fast FAIL 88.4 ps (limit 80 ps, flops of one clock)

Against run 017 (370.6 and 89.3 ps at SS, 266.0 and 73.9 ps at FF) the
latency step made insertion and skew worse at both corners. It is taken out
of ``flow/hold_eco.tcl`` after this run; the slew list stays.

Own targets (``make targets``, each after its bad case failed)::

   TARGET outline PASS core 219.78 x 329.67 um, height 1.500 times width (1.5 within 1%), starting utilization 54.01% (54% within 1 point)
   TARGET hold PASS 7.0% (limit 10%), 23,775 hold buffers, 1733.2 of 24635.8 um2 of standard cells
   TARGET slvt PASS 5.7% (limit 25%), 10,304 of 180,983 standard cells end in _SL, taps, fill and decap left out
   TARGET scan PASS 16 chains of 1651 to 1652 flops (within 10% required), 26,421 of 26,421 scan flops and 1 lockup latch on them
   TARGET cells FAIL 180,983 standard cells (plan 50,000, 3.62 times, pass 33,500 to 75,000), 18 macros (18 planned)

Sign-off checks on run 018's layout
-----------------------------------

``signoff run signoff/pce.toml --only slack,electrical,clocks,routing``::

   OPEN  slack        34 of 36 items passed, 1681 s
         fail hold/func/FF: -0.017214 ns (at least 0), u_ingress.port_old[55]$_DFF_P_/QN to u_ingress.tail[112]$_DFF_P_/D; 18 of 56089 endpoints miss, by 0.05294 ns in all
         fail hold/shift/FF: -0.017214 ns (at least 0), u_ingress.port_old[55]$_DFF_P_/QN to u_ingress.tail[112]$_DFF_P_/D; 18 of 56043 endpoints miss, by 0.05288 ns in all
   OPEN  electrical   7 of 13 items passed, 1679 s
         fail slew/func/SS: 57 pins over; worst u_txn_table.forward_b[11]$_SDFF_PP0_/D 0.8013 ns (at most 0.32), wire36878/A 0.4976 ns (at most 0.32)
         fail slew/func/TT: 56 pins over     fail slew/func/FF: 56 pins over (and the same in shift)

Worst slack by mode and corner (the check's ``sta.tsv``)::

   func   SS setup +3.8 ps    hold +10.4 ps
   func   TT setup +178.9 ps  hold +0.1 ps
   func   FF setup +229.9 ps  hold -17.2 ps
   shift  SS, TT, FF setup over +950 ps, hold as func

Setup, which missed by 30.5 ps on 14 endpoints in run 017, passes at every
corner. Hold at TT, -1.6 ps in run 017, passes by 0.1 ps.

Of the 57 slew misses at SS, 54 are the test-enable (SE) pins of staging
clock gate clones (``u_staging.g_tx_entry[N].u_gate.u_gate_split_M``) and
two are buffer inputs on the same net, ``net60946``, which a BUFx24
(``wire60946``) drives to 56 pins, up to 498 ps. The worst, 801 ps, is a
tied input: ``u_txn_table.forward_b[11]`` D is one of 21 pins on
``scan_tie_15``, driven by one TIELOx1. Run 017 had 354 pins over at SS.

The clocks check::

   OPEN  clocks       11 of 16 items passed, 4598 s
         fail port_skew/func/SS/clk: 0.05758 ns (at most 0.05), u_ingress.port_old[141]$_DFF_P_/CLK at 0.3649, mean 0.3074; 17 of 1447 port registers over
         fail slew/func/TT: 66.664 ps (at most 60), u_staging.g_tx_entry[4].entry[50]$_DFF_P_/CLK; 1 of 26432 pins over
         fail port_skew/func/TT/clk: 0.055511 ns (at most 0.05)    fail port_skew/func/FF/clk: 0.057208 ns (at most 0.05)
         fail slew/shift/TT: 66.664 ps (at most 60), the same pin

The one pin's clock slew fell from 72.7 ps (the flow's list) to 66.7 ps with
its gate clone one size up, still over 60 ps. Port register skew, which
passed in run 017, fails on 17 ``u_ingress`` port registers after the
latency step. The routing check had not ended when this record was
written.

What this run decided
---------------------

- The repair on the routed layout closes setup and most slew misses and
  belongs in the chain; it is the ``hold`` stage from ``f0ba669`` on.
- Clock changes made in the same round as the hold repair undo it: the
  latency step moved 142 clock drivers, and the hold misses at FF came back
  behind one of them, with insertion and skew worse at both corners. The
  step is taken out (``a841799``).
- Left for a next round: one tie cell for each tied pin or small group of
  pins, a buffer tree on the staging gate clones' test-enable net, and hold
  repair on the routed layout again without clock changes.

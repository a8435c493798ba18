Repair on the routed layout: tie cells, group buffers and a gate clone
======================================================================

Run 018's sign-off left three kinds of miss that the repair commands of the
``hold`` stage do not reach (``runs/018-routed-repair.rst``): one tie cell on
20 inputs, a scan-enable net of 55 pins driven from 25 um away, and a gate
clone whose two flops lie 24 um apart. Its hold miss at FF sat behind a clock
gate that the latency step had upsized, a step taken out since.

This run is the ``hold`` and ``finish`` stages of commit 709d9a2 on run
018's routed database (``routed.odb``, from a fresh clone of f0ba669). The
stages up to ``route`` were not run again: at 709d9a2 they differ from
f0ba669 only in procedures that ``flow/load.tcl`` gained for the later
stages. The sessions ran by hand in a scratch clone, with the commands and
settings of ``flow/flow.mk`` at 8 threads, from 04:20 to 06:07 UTC (the
repair session twice stopped on the way, as below, before the run recorded
here); then,
beside one another::

   signoff run signoff/pce.toml --only slack,electrical,clocks -j 4 --out build/signoff-closure
   signoff run signoff/pce.toml --only routing -j 4 --out build/signoff-routing

What changed in ``flow/hold_eco.tcl``
-------------------------------------

- Each input on a tie net but the nearest gets a tie cell of its own,
  placed beside it and legalized with the other new cells.
- A signal net with at least 8 loads whose routed loads read over 288 ps
  (90% of the 320 ps limit) at SS or FF is driven group by group: one BUFx4
  at the centre of each group of at most 12 loads within 20 um.
- A listed clock gate (clock slew over 54 ps at TT) whose flops lie more
  than 10 um apart is cloned, one clone beside each further group.
- The resizer judged the nets that it changed on wire load models with no
  wire (``[WARNING EST-0027] no estimated parasitics``). Now every net is
  estimated from the placement, the extracted parasitics are read over the
  estimates, and the nets changed above are estimated again, so that the
  resizer judges changed nets on their Steiner wires and every other net on
  its extracted parasitics. The changes have to come first: made after the
  estimate, they stop the next repair command (``[ERROR EST-0104]
  inconsistent parasitics state``), and estimating one net before any
  estimate crashed the session in ``computeAverageCutResistance``.
- Hold margin 10 ps (was 5).

The repair session
------------------

``flow/hold_eco.tcl`` (9 minutes)::

   Tie net scan_tie_15: 20 inputs, 19 given tie cells of their own
   Net net60946: 55 loads at up to 538.2 ps, driven in 8 groups
   Wide nets over 288 ps: 12, group buffers added: 92
   Clock gate u_staging.g_tx_entry\[4\].u_gate.u_gate_split_43: 1 clones for its flops apart (72.7 ps of slew at the typical corner)
   Nets given the placement estimate: 127
   [INFO RSZ-0034] Found 13 slew violations.
   [INFO RSZ-0038] Inserted 15 buffers in 13 nets.
   [INFO RSZ-0094] Found 12 endpoints with setup violations.
   [INFO RSZ-0046] Found 369 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 19 hold buffers.
   [INFO RSZ-0046] Found 4 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   ECO: 604 new or resized cells, 1102 nets to route again

Before the repair: SS setup -12.0 ps, FF hold -15.3 ps (as in run 018). On
the estimates after it: SS setup +5.8 ps, hold +10.0 ps in the functional
mode and on the paths between the clocks. Run 018's round needed 385 hold
buffers for the same misses on the wire-load estimate; this one needed 25.
Legalization moved the 604 cells by at most 20.2 um.

Detailed routing of the changed nets: 2,442 violations after the first
pass, 2 at the end (the two M4 markers of runs 015 to 018), 74 minutes with
pin access, peak 47.8 GB, no DRT-1231.

Routed and extracted (flow report, ``finish``)::

   Routed and extracted, corner slow, setup
   clk                                     4.5
   Routed and extracted, corner fast, hold
   clk                                    -0.1

Sign-off checks on this layout
------------------------------

``--only slack,electrical,clocks`` and ``--only routing``::

   OPEN  electrical   11 of 13 items passed, 1925 s
         fail slew/func/SS: 1 pins over; worst wire60909/A 0.3259 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst wire60909/A 0.3259 ns (at most 0.32)
   OPEN  slack        34 of 36 items passed, 1927 s
         fail hold/func/FF: -0.002644 ns (at least 0), u_ingress.port_old[53]$_DFF_P_/QN to u_ingress.tail[110]$_DFF_P_/D; 1 of 56090 endpoints miss, by 0.002644 ns in all
         fail hold/shift/FF: -0.002644 ns (at least 0), the same path; 1 of 56044 endpoints miss
   FAIL  clocks       16 of 17 items passed, 4859 s
         fail pending/*: nothing fails under the pending row pce:clocks: remove the row
   OPEN  routing      5 of 6 items passed, 2369 s
         fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: inst:u_txn_table.u_lookup_way3.u_macro and u_txn_table.u_record_lo.macro_rdata[0] at 173.220 172.344 um, inst:u_txn_table.u_record_lo.u_macro and u_txn_table.u_record_hi.macro_rdata[0] at 173.220 214.344 um

Worst slack by mode and corner (the slack check's ``sta.tsv``)::

   func   SS setup +4.5 ps    hold +9.5 ps
   func   TT setup +179.5 ps  hold +12.3 ps
   func   FF setup +231.2 ps  hold -2.6 ps
   shift  SS, TT, FF setup over +950 ps, hold as func

Every clock item passes: the clock slew at TT, over 60 ps on one flop in
runs 017 and 018, and the port register skew, which the latency step had
broken in run 018. The clocks check fails only because the pending list
still held a row for it. Slew: one pin over at SS (run 018: 57), a repair
buffer's input at 325.9 ps. Hold: one endpoint at FF (run 018: 18). The
routing markers are those of runs 015 to 018; own targets and the clock
report were not run on this layout.

What this run decided
---------------------

- One tie cell per tied input, group buffers on wide nets and judging
  changed nets on placement estimates end the slew misses of run 018.
- A gate clone beside the far flop ends the clock slew miss that upsizing
  the gate did not (72.7 ps in the flow's list, 49.5 ps after rerouting).
- One round of repair leaves hold at FF within a few ps, since its own
  routing moves wires: the first round's +10.0 ps estimate read -0.1 ps in
  the flow's report. The ``hold`` stage now runs a second round on the
  first one's rerouted layout (dbfd654), as run 020 does.

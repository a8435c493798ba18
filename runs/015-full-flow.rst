Full flow with the tree over macros
===================================

``make finish`` ran from a worktree of commit e348cfe, then of 36ee77e (which
changes only the routing stage). Synthesis, floorplan and placement are those
of run 014 (the same inputs, copied with their stage hashes). The clock tree
stage ran at 7 threads, and routing and the stages after it at 14.

Clock tree
----------

Try P of the tree (run 011 lists the tries; P lets branch points stand over
macros) on this placement gave, with wires estimated from the placement,
nominal delays at SS::

   GROUP flops            26175  min  294.1  mean  327.4  max  381.9  spread   87.8
   GROUP srams               18  min  290.1  mean  300.3  max  308.5  spread   18.4
   GROUP port_registers    1450  min  299.4  mean  328.7  max  377.4  spread   78.0

Setup closed after the tree, and hold repair left the input ports'
registers short again::

   [INFO RSZ-0094] Found 1811 endpoints with setup violations.
       final |  ... |    +0.0% |   10.257 |    -2485.6 |        0.0 |      0 | u_txn_table.u_record_lo.u_macro/addr_in[1]
   [INFO RSZ-0046] Found 15114 endpoints with hold violations.
       final |       0 |   15430 |            0 |    +2.6% | -96.849 | -39444.012 | u_ingress.port_new[192]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Hold buffers: 15430, 1124.8 um2

Slack by path group after the tree (``report_checks -format slack_only``)::

   corner slow, setup   clk 9.5     ring_clk 4897.9   path delay 110.8
   corner slow, hold    clk -97.1   ring_clk 15.0
   corner fast, setup   clk 233.8   ring_clk 4934.5   path delay 254.8
   corner fast, hold    clk -73.7   ring_clk -6.3

The worst hold paths start at ``wr_old`` and ``wr_new``: the port registers
behind the ingress port gate clones are clocked up to 90 ps after the mean
register arrival that the input budgets count from, and one hold buffer of
10 ps was all that the repair put on each. A second ``repair_timing -hold``
with ``-max_passes 50`` on the same database, run by hand, added 4,199
buffers and brought the worst hold from -90.7 ps to -53.8 ps at SS, again
ending with RSZ-0064: the repair gives up before these paths are mended, and
the tree stage needs repeated passes or a delay chain on each late input.

Shift hold: 591 endpoints, 1,786 buffers, worst hold after repair +14.8 ps.

Global route
------------

No overflow, 5.7 minutes, 2,041,208 um of wire::

   M2             1386153        484663           34.96%             0 /  0 /  0
   M3             1902069       1049611           55.18%             0 /  0 /  0
   M4             1464434        275951           18.84%             0 /  0 /  0
   M5             1616333        624938           38.66%             0 /  0 /  0
   M6             1220964        297603           24.37%             0 /  0 /  0
   M7             1299704        230308           17.72%             0 /  0 /  0
   Total          8889657       2963074           33.33%             0 /  0 /  0

Setup repair at global route found 346 endpoints and closed them (WNS
+5.0 ps). Slack by path group at global route::

   corner slow, setup   clk 4.4     ring_clk 4897.0   path delay 60.5
   corner slow, hold    clk -87.3   ring_clk 41.5
   corner fast, setup   clk 169.1   ring_clk 4934.3   path delay 203.9
   corner fast, hold    clk -64.9   ring_clk 10.4

Detailed route
--------------

Detailed routing needed about 47 GB of memory at 14 threads, all of the
machine's 48 GB; a 24 GB swap file outside the repository kept it running.
Its first iteration took about 30 minutes and left 57,192 violations::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 57192.

The violations fell to 2 by the sixth iteration and stayed there until the
router stopped at iteration 64, 110 minutes after it started::

   57192. 7588. 5496. 154. 6. 2. 2. ... 2.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 1711928 um.

Both markers were M4 spacing between a macro's obstruction and the access
stub of a neighbouring record macro's unread output bit::

   violation type: Metal Spacing
     srcs: inst:u_txn_table.u_record_lo.u_macro net:u_txn_table.u_record_hi.macro_rdata\[0\]
     bbox = (173.2080, 214.3200) - (173.2320, 214.3680) on Layer M4

The clean-up stage ``flow/eco.tcl`` removes every one-pin net on an SRAM
output (19 of them) with its wires before fill. The two markers' nets are
read, so they stayed (sign-off ``routing``, below).

Routed and extracted
--------------------

The finish stage extracts with the platform's OpenRCX rules and times both
corners (``report_checks -format slack_only``)::

   corner slow, setup   clk -48.2    ring_clk 4898.1   path delay 116.5
   corner slow, hold    clk -80.7    ring_clk 40.1
   corner fast, setup   clk 225.8    ring_clk 4933.7   path delay 255.9
   corner fast, hold    clk -61.2    ring_clk 5.3
   tns max -1838.6

The worst setup endpoints are the north port's data register and the record
macro's address, both about 50 ps worse than at global route::

   u_commit.pu_data[173]$_DFFE_PP_/D                     1248.9 1297.1  -48.2 (VIOLATED)
   u_txn_table.u_record_lo.u_macro/addr_in[3]            1192.7 1231.2  -38.5 (VIOLATED)

``make clock-report``'s script on the routed database and its SPEF::

   Clock     Group              Pins    Least     Mean  Largest   Spread
   clk       flops             26175    285.9    320.7    380.5     94.6     (slow)
   clk       srams                18    283.3    295.1    301.0     17.7
   clk       port_registers     1450    285.9    320.6    374.7     88.7
   ring_clk  flops               301    104.9    114.4    142.6     37.6
   clk       flops             26175    193.4    219.0    263.8     70.4     (fast)
   clk       srams                18    190.8    200.2    204.6     13.8
   clk       port_registers     1450    193.4    219.7    260.7     67.4
   TARGET insertion_slow FAIL 380.5 ps (limit 350 ps, flops and SRAMs)
   TARGET skew_slow FAIL 94.6 ps (limit 80 ps, flops of one clock)
   TARGET insertion_fast PASS 263.8 ps (limit 350 ps, flops and SRAMs)
   TARGET skew_fast PASS 70.4 ps (limit 80 ps, flops of one clock)

The own target scripts on the final database and netlist, each after its bad
case failed::

   TARGET outline PASS core 219.73 x 329.67 um, height 1.500 times width (1.5 within 1%), starting utilization 53.98% (54% within 1 point)
   TARGET hold PASS 5.2% (limit 10%), 17,216 hold buffers, 1255.0 of 24144.5 um2 of standard cells
   TARGET slvt PASS 5.6% (limit 25%), 9,509 of 170,998 standard cells end in _SL, taps, fill and decap left out
   TARGET scan PASS 16 chains of 1654 to 1655 flops (within 10% required), 26,466 of 26,466 scan flops and 1 lockup latch on them
   TARGET cells FAIL 170,998 standard cells (plan 50,000, 3.42 times, pass 33,500 to 75,000), 18 macros (18 planned)
   TARGET scan-sim PASS 16 chains of 1654 to 1655 flops shift a 1980-cycle pattern, 26466 of 26466 scan flops
   xcheck: PASS, no control output unknown in 2000 cycles after reset

The Liberty views failed at first on ``write_timing_model -corner``, whose
option is ``-scene`` in this OpenROAD; with that fixed (commit 32c8b1d) both
views were written, each in a session of its own corner.

Sign-off
--------

``signoff run signoff/pce.toml --record`` ran on this layout from the
worktree of c60f268 that built it (with its bench), starting at 05:18. Its
results, with the old pending rows that no longer apply shown as ``nothing
fails under the pending row``::

   PASS  lock, rebuilt, size, bench, design, coverage, mutants
   FAIL  antenna, crossings, equiv, placement, drc, grid, power, lvs,
         parasitics, corners: nothing fails but the stale pending row
   OPEN  structure    fail unread_input: wr_beats[7], wr_first
   OPEN  gatesim      0 of 24: ERROR cycle 1: flit sent without a transmit credit
   OPEN  rtl          fail registers: 11324 of 26331 registers' next states differ from the RTL
   OPEN  electrical   fail slew/func/SS: 1326 pins over; worst u_deframer.g_entry[4].u_gate.u_gate_split_4/SE 6.159 ns
                      fail port_buffers: 13 ports meet logic with no buffer or pad between
   OPEN  slack        fail setup/func/SS: -0.0482 ns, u_staging.pr_head[0] to u_commit.pu_data[173]; 165 endpoints
                      fail hold/func/SS: -0.10157 ns, wr_new[158] to u_ingress.port_new[158]; 608 endpoints
                      fail hold/func/FF: -0.079642 ns, wr_new[141] to u_ingress.port_new[141]; 931 endpoints
   FAIL  macros       nothing fails but the stale pending row
   PASS  exceptions, constrained, sdc
   OPEN  clocks       fail port_skew/func/SS/clk: 0.051837 ns (at most 0.05), u_ingress.port_old[150]$_DFF_P_/CLK at 0.3661, mean 0.3142; 71 of 1449 port registers over

   OPEN  ir           fail drop/VDD: 6.4724 % (at most 3), 45.3 mV at clkbuf_8_25__f_clk (70.47, 45.63)
                      fail drop/VSS: 3.1047 % (at most 3), 21.7 mV at sram_clock_buffer_8 (122.958, 88.02)

The run was still in its routing check, tile by tile, two hours after it
started, when this record was written; record and goals had not run. The timing audits of each mode took about 25 minutes a corner at SS.

The gate-level runs failed because the bench judged the link outputs in the
first cycles from power-up, before the core reset had acted: from random
starts the netlists showed a flit at cycle 1 and a receive credit at cycle 2.
The bench now counts neither before the first reset has acted, and the
interface says that the outputs are undefined for those four cycles. With
that bench (b393dd1), ``--only gatesim`` passed every run on both netlists
from every start, and ``--only function,structure`` passed bench, design,
coverage, mutants and structure (with the two unread write-port inputs,
which the interface lets the engine ignore, under ``[[allow]]``).

An earlier form of the bench fix, which also held back the bench's write-port
driver for those four cycles, made run ``resets`` with seed 2 fail on the RTL
(``ERROR cycle 3175: flit sent while lnk_ready is 0``). That form was not
kept, and the failure was not diagnosed: it may show a reset case of the
design that the kept bench does not reach.

The ``rtl`` check matches registers by name. Its first reading here named
673 flops with generated names as the cause; the second full run below shows
the cause more exactly: 45 flops have generated names (``_262770_`` and so
on), and arrays that the RTL writes whole in one cycle were merged by
synthesis into one wide word, so that ``u_commit.counters[1][0]`` of the RTL
is ``u_commit.counters[0][16]`` in the netlist. 416 RTL registers and 257
netlist registers have no partner, and 11,324 next states that read them
differ or could not be paired (597 differ, 190 undecided).

Second full sign-off
--------------------

``signoff run signoff/pce.toml -j 7 --record`` ran again on the same layout
from a worktree of 9eeff47 (the bench fix and the current pending rows), and
finished in 6,247 s::

   SIGNOFF FAIL pce (not signed off): 23 passed; failed: record; open: rtl, routing, ir, slack, clocks, electrical
   PASS  lock, rebuilt, size, bench, structure, design, coverage, equiv, gatesim, mutants, crossings, drc, lvs,
         placement, parasitics, corners, exceptions, constrained, sdc, grid, power, macros, goals
   OPEN  routing      fail rules/Metal_Spacing/M4: 2: inst:u_txn_table.u_lookup_way3.u_macro and
                      u_txn_table.u_record_lo.macro_rdata[0] at 173.220 172.344 um, inst:u_txn_table.u_record_lo.u_macro
                      and u_txn_table.u_record_hi.macro_rdata[0] at 173.220 214.344 um
   OPEN  ir           fail drop/VDD: 6.4724 %, fail drop/VSS: 3.1047 % (as above)
   OPEN  rtl, slack, clocks, electrical: as above
   FAIL  record       nothing fails under the pending row pce:record: remove the row
         note: 18 figures were written to runs/signoff.csv, not compared

``runs/signoff.csv`` holds the figures of this run (setup -48.2 ps, hold
-101.6 ps, 197.83 mW, 148,660 synthesized cells, 1,711,930 um of wire).

The two routing markers are the router's own two (see Detailed route). They
lie on read outputs (``rdata[0]`` of both record macros), whose nets the
clean-up stage does not touch, so that stage removed neither. The tile-by-tile
check reported other markers that changed with its tile size: in one box of
25 x 60 um, ``drt::check_drc`` on the final database gave 31 markers with
0.57 um cells, 2 with 1.87 um cells and none with 3.04 um cells, none of them
in common, and the sign-off verdict kept only the two that every tile size
found.

The IR check's own maps (``ir/VDD.current.csv`` and ``ir/VSS.current.csv``)
show why VDD drops twice as much as VSS: the currents summed over the M9
resistors are 5.34 A on VDD and 2.01 A on VSS, while M8 carries 1.81 A on
each. The feed points stood between M8 straps, 4 um from the nearest VSS
strap but 6 um from the nearest VDD one, so the VDD current ran further along
the thin M9 straps. The drop map falls from about 43 mV in the south to
14 mV in the north on VDD (19 to 4 mV on VSS), following the staging field's
power density.

CI
--

``.ci/run`` from a fresh clone of 5ad4e7e with an empty HOME passed in about
30 minutes: ``make test`` (lock not applicable outside the project's home,
design, bench, coverage and mutants pass), then placement, ``signoff
--early`` (PARTIAL, every check passing), the floorplan check after its bad
case, and the four-state reset check after its bad case.

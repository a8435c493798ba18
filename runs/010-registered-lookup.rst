Registered lookup address
=========================

``make place FLOW_THREADS=4`` ran on commit 9c5196d, with synthesis,
floorplan and placement all run again. Against run 008 the
lookup macros take their address from the issue register, so the table
pipeline has an issue cycle (ISS) ahead of DEC, and the answer, commit
notices and delta CRC result of a taken message act on the record states at
DEC, a cycle after the take, in step with the prepare that carries them. The
run 009 cuts were made again: ``protocol_error`` takes its three sources from
registers, the answer queue writes its free slots whatever the decision, and
the framer picks its next flit ahead of the link check.

============================== ==========================
Figure                         Value
============================== ==========================
Cells (synthesis)              149,722
Area (synthesis, Liberty)      38,772 um2
Core                           219.94 um x 329.94 um
Starting utilization           53.99%
Placed cells, area (no taps)   149,225, 21,586 um2
Macros                         18
Scan chains                    16 of 1,654 to 1,655 flops, one lockup latch
WNS, func (ps)                 -8.9
TNS, func (ns)                 -0.04
Violating endpoints            9
Worst hold, func (ps)          -9.7
WNS, shift (ps)                0.0
============================== ==========================

Every violating endpoint is an address pin of the record macros::

   u_txn_table.u_record_lo.u_macro/addr_in[3] (fakeram_256x64)  920.0  928.9   -8.9 (VIOLATED)
   u_txn_table.u_record_hi.u_macro/addr_in[3] (fakeram_256x64)  920.0  926.8   -6.8 (VIOLATED)
   u_txn_table.u_record_lo.u_macro/addr_in[2] (fakeram_256x64)  920.0  926.5   -6.5 (VIOLATED)
   u_txn_table.u_record_hi.u_macro/addr_in[2] (fakeram_256x64)  920.0  925.8   -5.8 (VIOLATED)
   u_txn_table.u_record_lo.u_macro/addr_in[1] (fakeram_256x64)  920.0  924.3   -4.4 (VIOLATED)
   u_txn_table.u_record_hi.u_macro/addr_in[1] (fakeram_256x64)  920.0  922.6   -2.6 (VIOLATED)
   u_txn_table.u_record_lo.u_macro/addr_in[7] (fakeram_256x64)  920.0  922.5   -2.5 (VIOLATED)
   u_txn_table.u_record_lo.u_macro/addr_in[4] (fakeram_256x64)  920.0  922.3   -2.3 (VIOLATED)
   u_txn_table.u_record_hi.u_macro/addr_in[4] (fakeram_256x64)  920.0  920.3   -0.3 (VIOLATED)

That path starts at the HIT stage's set (``u_txn_table.s2``), compares it
with the queued lookup writes, patches the way entries, compares the tags and
selects the hit record as the record read address, all in the HIT cycle.

This is the third placement of the change. The first (commit 8d035f0)
registered the lookup address and made the answer queue and
``protocol_error`` cuts. Its worst groups were ``u_txn_table.s_decode``, the
issue register (-115.5 ps, 41 endpoints), where the local ring's subtraction
for the 128-record limit ran through the issue decision into the select of
every field, then ``pp_dcrc`` (-52.7 ps) behind the RES decision's load
enable, ``new_seq4`` (-25.1 ps) and ``u_framer.stage_flit`` (-22.9 ps). The
second (commit b89cd3d) checked the record room a cycle ahead, asking for two
free records while an insert is in flight, loaded the prepare register's
fields whenever it is empty, and picked the framer's flit ahead of the link
check. Its worst paths ran from the engine mode flags through the issue
decision into the same selects (``s_decode``, -52.0 ps, 61 endpoints). This
run takes the fields from the waiting prepare or the first ready local
candidate, so that only the operation's kind waits for the issue checks, and
reads the new-number flag for REC from the registered flags, since a bulk
RESYNC waits for an empty pipeline.

=========================================== ========= ========= =========
Placement                                   WNS (ps)  TNS (ns)  Endpoints
=========================================== ========= ========= =========
Run 008                                     -95.4     -10.2     353
8d035f0, registered lookup address          -115.5    -4.28     51
b89cd3d, room check and framer pick         -52.0     -1.79     63
9c5196d, issue fields by candidate          -8.9      -0.04     9
=========================================== ========= ========= =========

The answer leaves a cycle later: ``FIGURE prepare_ack_cycles`` rose from 8 to
9 (limit 11), and ``FIGURE update_4k_cycles`` stays at 257. All twelve bench
runs pass. ``signoff run signoff/pce.toml --only
lock,design,bench,coverage,mutants`` on 9c5196d gave::

   PASS  coverage     3 of 3 items passed, 36 s
   FAIL  mutants      2 of 3 items passed, 319 s
           fail pending/all: nothing fails under the pending row pce:mutants:all: remove the row

Lines are 99.4% and branches 97.9% covered. The general draw of the mutants
catches 26 of 30 (86.7%, bar 85%) and the control draw 17 of 20 (85%, bar
70%), so the mutants check fails only on its pending row, which no longer
applies. The draws changed with the code. One control survivor is the new
term of ``pipe_empty`` that waits for a message's delayed effects, which the
bench does not tell apart, so a message taken in the cycle before a RESYNC or
failover bulk pass is not checked. The clock tree, hold repair, routing and the fast corner were not
run, and ``check_floorplan`` and ``signoff --early`` were not run on this
placement.

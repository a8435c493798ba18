The rtl check passes on a synthesis that keeps every register
=============================================================

Two parts, both in scratch clones: a full run of the floorplan gap under the
record macros (commit ``4dc7f7a``), stopped in detailed routing, and two
syntheses that take the ``rtl`` check's misses of run 022 away.

Part 1: the record-macro gap, as far as detailed routing
--------------------------------------------------------

A fresh clone of ``4dc7f7a`` (``flow/macros.tcl`` puts 0.144 um under each
record macro; everything else as run 021) ran ``make finish`` at 8 threads
from 15:39 UTC. Synthesis, floorplan, placement and the clock tree ran as
before; at placement (ideal clocks)::

   wns max -152.5
   tns max -1218.6
   worst slack min 9.3

Global routing had no overflow (2,123,793 um, 34.76% of the resources) and
read, after the route stage's repair::

   At global route, corner slow, setup   path delay 53.2   clk 9.6     ring_clk 4899.4
   At global route, corner slow, hold    clk -5.1          ring_clk 35.0
   At global route, corner fast, setup   path delay 220.3  clk 193.1   ring_clk 4936.6
   At global route, corner fast, hold    clk -31.5         ring_clk 10.1

Detailed routing started at 16:50 and was stopped at 17:27, in its first
iteration, once part 2 had shown a synthesis that passes the ``rtl`` check:
a layout of the old synthesis could not be the one signed off. The gap's
effect on the two M4 markers is therefore judged in run 024.

Part 2: what the rtl check could not pair
-----------------------------------------

Run 022 left 10,791 registers not proved with the constant-1 registers
removed from the RTL (``071315e``). Its ``points.txt`` names three kinds of
root: RTL registers with no partner (``pp_stripe[31:8]``, equal to
``pp_lock_tag`` and merged with it by synthesis; the copies of the reset
synchronizers and settle counters in ``u_regs.u_command`` and
``u_regs.u_status``, merged into ``u_config``'s; ``dq_peer_start``,
``dr_req_start``, ``pr_req_count``), registers of one name on both sides
that the check would not pair (``u_deframer.count``,
``u_framer.notice_count``, ``u_txn_table.peer_node`` and more), and the
deframer's registers, which it found to differ. Every register that reads
one of them is then unproved in turn.

Trial A: the RTL of ``071315e`` and a synthesis wrapper that sets ``keep``
on every register cell once memories are mapped, so that Yosys merges no
two registers (``flow/synth.tcl``)::

   make floorplan FLOW_THREADS=4          149,545 cells, 26,707 flops (26,431 before)
   signoff run signoff/pce.toml --only rtl -j 2   (files.odb = floorplan.odb)
   OPEN  rtl          5 of 6 items passed, 1706 s
         fail registers: 6923 of 26581 registers' next states differ from the RTL
         note: 13 registers of the RTL have no partner: u_txn_table.notice_pair[1], ...
         note: 15 registers of the final netlist have no partner: u_deframer.rx_kind[3], u_deframer.rx_kind[4], ...

The macro inputs now pass. Of the rest, 4,802 differ, all of them in the
deframer and the registers that read it. The final netlist has five
``rx_kind`` registers for the RTL's three: the flow's synthesis extracts
``rx_kind`` as a state machine and recodes it one-hot, and the check pairs
bits 0 to 2 by name with the RTL's binary bits. ``rx_kind`` reaches the
table's ``rx_ready``, which the deframer's buffer, count and head register
read.

Trial B: trial A with ``SYNTH_ARGS = -noabc -nofsm`` (no state machine
recoded)::

   make floorplan FLOW_THREADS=4          149,751 cells (38,801.6 um2), 26,705 flops, rx_kind of 3 bits
   signoff run signoff/pce.toml --only rtl -j 2   (files.odb = floorplan.odb)
   FAIL  rtl          7 of 8 items passed, 987 s
         fail pending/*: nothing fails under the pending row pce:rtl: remove the row
         note: compared only with scan_en = 0
         note: not a full proof: 256 of 82235 compare points rest on 20000 random cycles
               (u_deframer.alloc_pointer[0], u_deframer.alloc_pointer[1], u_deframer.alloc_pointer[2] and 253 more)

Every item of the check passes; the one failure is the pending row that no
longer has anything under it. On the same netlist, ``--only
size,structure,crossings``: size passes (149,730 synthesized cells by the
check's count) and crossings passes 8 of 8 items with the register
handshakes' reset synchronizers now kept apart; structure fails only on the
scan ports, which this netlist, taken before the scan stage, leaves
unconnected (16 constant outputs, 16 unread inputs, no lockup latch for the
[[allow]] entry to match). 256 compare points (the deframer's allocation
pointer and other adder and CRC cones) rest on the random runs, as the
check allows for an undecided point.

Trial C: trial B without the RTL change (``069b658`` reverted), to see
whether synthesis alone closes the check::

   make floorplan FLOW_THREADS=2          26,690 flops
   signoff run signoff/pce.toml --only rtl -j 2   (files.odb = floorplan.odb)
   OPEN  rtl          4 of 6 items passed, 865 s
         fail registers: 674 of 26640 registers' next states differ from the RTL: u_framer.stage_flit[179], ...
         fail macros: 2 of 1998 macro inputs differ from the RTL: u_txn_table.u_record_lo.u_macro/ce_in, u_txn_table.u_record_lo.u_macro/we_in
         note: 38 registers of the RTL have no partner: u_framer.notice_bank[3][111], u_framer.notice_bank[3][95], ...
         note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved
               or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

The registers with no partner are the constant-1 bits of the notice banks
and the rest that ``069b658`` stops storing; the record macros' chip and
write enables read the record queue's low-word enable. The RTL change is
needed as well.

What this run decided
---------------------

- ``main`` takes the RTL of ``071315e`` (``069b658``, an RTL change after
  the freeze whose reason is this check's report) and the synthesis of
  trial B (``be8ae6b``). Synthesis grows by 246 cells and 274 flops against
  run 017's 149,505.
- The ``pce:rtl`` row stays in ``signoff/pending`` until the check passes on
  a layout of this synthesis (run 024).
- CI passed from a fresh clone of ``be8ae6b`` with an empty HOME (31.7
  minutes, beside run 024): design, bench, coverage and mutants on the new
  RTL, the flow through placement, the early sign-off run, the floorplan
  check and the four-state reset check, each own check after its bad case
  failed.

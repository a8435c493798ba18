The rtl check on the synthesized netlist, and a trial of the RTL
================================================================

Run 018's sign-off of its layout left the ``rtl`` check open with 11,213 of
26,515 registers not proved. This run asks whether the layout stages or
synthesis cause it, and tries one RTL change that the answer suggests. Both
parts ran in scratch clones at 2 cores each, beside run 021.

The check on run 018's synthesized netlist
------------------------------------------

The configuration of ``1b850c9`` with ``files.odb`` pointing at run 018's
``floorplan.odb`` (the synthesized netlist with macros placed, before scan
and every later stage)::

   signoff run signoff/pce.toml --only rtl -j 2 --out build/signoff-rtl

   OPEN  rtl          4 of 6 items passed, 2096 s
         fail registers: 11205 of 26511 registers' next states differ from the RTL
         fail macros: 232 of 1998 macro inputs differ from the RTL: u_txn_table.u_record_lo.u_macro/addr_in[0], ...
         note: 183 registers of the RTL have no partner: u_framer.notice_bank[3][111], u_framer.notice_bank[3][95], ...
         note: 64 registers of the final netlist have no partner: u_commit.request_count[0], ...

The same figures as on the layout, so scan, the tree, repair and routing are
not the cause: it lies between the RTL and the synthesized netlist (where
equiv, against the final netlist, and gatesim pass).

What synthesis does that the check's reading of the RTL does not
-----------------------------------------------------------------

The RTL, read with ``read_slang`` and flattened in Yosys, has 27,264
register bits; 1,789 of them have no register of that name in run 018's
``synth.v``. Yosys ``opt_dff`` on the flattened RTL turns these register
bits with no reset into constants equal to 1 (a register without reset that
only ever loads a constant may be taken as that constant)::

   u_txn_table.nq_peer_rec[7]                     the notice's peer record, {1'b1, ...}
   u_framer.notice_bank[0..3] bits 15, 31, ... 127 the same bit, stored in the notice banks
   u_txn_table.record_queue[0..3] lo_en           the record write's low-word enable, always 1
   u_txn_table.record_last lo_en

The notice bank bits and the record queue's ``lo_en`` bits are among the
check's RTL registers with no partner. ``lo_en`` also feeds the record
macros' chip and write enables, but the 232 macro inputs that differ still
differ without it (below). Register bits that hold a
constant 0 (241 bits, among them ``nq_local_rec[7]`` and bits 7, 23, ... of
the notice banks) are not among them.

Other registers with no partner are not of this kind: counters and pointers
whose names are the same on both sides (``u_deframer.count``,
``u_framer.notice_count``, ``notice_read``, ``notice_write``,
``u_txn_table.lookup_count``, ``record_count``, ``answer_read``,
``prep_id``, ``slot_alloc``, ``peer_node``), and registers that synthesis
merges as duplicates: the three register handshakes in ``pce_regs`` each
have their own reset synchronizers and settle counter on the same clocks and
resets, and ``synth.v`` holds only ``u_regs.u_config``'s copies of
``u_dst_reset_sync``, ``u_src_reset_sync`` and ``settle``, while the check
lists ``u_command``'s and ``u_status``'s as RTL registers with no partner.
Why the counters stay unpaired was not found.

A trial of the RTL
------------------

Commit ``071315e`` (branch ``rtl-constant-bits``, not on ``main``) carries
those constants instead of storing them: the table's notice registers hold
the low seven bits of each record number, the framer's notice banks and sent
notices hold 14 bits per notice and put the top bits back where the records
are read, and the record write loses ``lo_en``, since every record write
writes the low word. Results, in a scratch clone::

   signoff run signoff/pce.toml --only lock,design,bench -j 3
   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        16 of 16 items passed, 42 s
   make synth floorplan   (148,415 synthesized cells; run 018: 149,487)
   signoff run signoff/pce.toml --only rtl -j 2   (on that floorplan.odb)
   OPEN  rtl          4 of 6 items passed, 1599 s
         fail registers: 10791 of 26465 registers' next states differ from the RTL
         fail macros: 232 of 1998 macro inputs differ from the RTL
         note: 141 registers of the RTL have no partner: dr_req_start[7], ...
         note: 60 registers of the final netlist have no partner: u_deframer.count[0], ...

What this run decided
---------------------

- The rtl check's misses come from synthesis, not from the layout stages.
- Removing the constant-1 registers takes 414 registers off the misses and
  leaves the record macros' inputs and the counters unproved, so the trial
  does not close the check and stays off ``main``; the RTL at ``main`` is
  still the frozen ``8259282``.
- Not run: mutants, coverage and gatesim on the trial RTL.

# Synthesis: the flow's own script, with register names kept
# The flow's script is sourced unchanged, with two of its passes wrapped.
#
# Memories become registers before the coarse passes. The RTL keeps small arrays (counters, queues, banks) as
# unpacked arrays of words, which Yosys reads as memories. Left to the coarse passes, a memory whose words are
# all written in one cycle is merged into one wide word, so that u_commit.counters[1][0] (word 1, bit 0 of the
# RTL) came out as u_commit.counters[0][16], and the register comparison with the RTL could not pair such
# registers. Mapped first, each word keeps its own name.
set ::pce_memories_mapped 0
proc synth {args} {
  if {!$::pce_memories_mapped} {
    set ::pce_memories_mapped 1
    yosys proc
    yosys memory_collect
    yosys memory_map
    yosys opt_clean
    # Every register of the RTL stays a register of its own. Merged into one, equal registers without a reset
    # (pp_stripe[31:8] and pp_lock_tag, say) and the register handshakes' equal reset synchronizers left RTL
    # registers with no partner in the rtl check, and every register that reads them unproved (run 023).
    yosys setattr -set keep 1 t:\$*dff* t:\$*DFF*
  }
  yosys synth {*}$args
}

# Before flip-flop mapping, nets are split into bits and every register is named again after the net that it
# drives, as the flow's first renaming does.
proc dfflibmap {args} {
  # Equal registers were kept apart through the coarse and fine passes; a register that nothing reads goes now,
  # as it would have gone without the keep (run 024: the lookup entries' spare bits reached the macros' pins).
  yosys setattr -unset keep t:\$*dff* t:\$*DFF*
  yosys opt_clean
  yosys splitnets
  yosys rename -wire t:*DFF*
  yosys dfflibmap {*}$args
}
source $::env(SCRIPTS_DIR)/synth.tcl

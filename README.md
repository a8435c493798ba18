# Hairstreak-PCE

Hairstreak-PCE is the parity commit engine of a dual-controller storage
array's interconnect chip. Before a controller changes parity, the engine
stages the parity deltas of an update (P by XOR, Q by a GF(2^8) multiply),
mirrors them with the stripe intent to the peer controller over one link,
waits for the peer's acknowledgment and then hands the deltas to the local
parity update path. It also holds the peer's mirrored deltas until the peer
commits, and replays them if the peer fails. The block is one flat ASAP7
design at 1.0 GHz with 18 SRAM macros, written in SystemVerilog and built with
OpenROAD-flow-scripts synthesis followed by the project's own Tcl stages.

![Routed layout of run 042, the head's RTL, before the repair on the routed layout (M7 and M9 shown): the staging SRAM pairs and the table's SRAM column](runs/042-routed.png)

The block is **not signed off**, and the head's RTL has no finished layout.
The head's RTL (that of `89f25d8`) mends twelve faults at the block's ports that
bench cases written from the documents showed (`runs/038-protocol-repairs.rst`,
`runs/039-counter-and-order.rst`, `runs/040-counter-exchange.rst`), and the
restart epoch's rules (`runs/042-restart-epoch.rst`): `EPOCH` stays two above
the counter's top byte, a core reset raises it by two, or by three if it is
even, to an odd value, and the firmware writes back a copy of it as an even
value, so no reset sequence that the interface allows steps the counter more
than five epochs (plus two per unread ring reset) at a restart. Each case failed on the rules before its
repair and passes on the head. `make test` passes at `ed30b0f`, the head's
RTL and bench, and `make model` checks the epoch rules in a model of their
own.

The floorplan is built on the frozen outline, die 224.100 x 333.990 um and
core 219.780 x 329.670 um. The head's RTL synthesizes to 165,505 cells and
21,238.5 um2 (run 042), a starting utilization of 56.58% on the frozen core
against the 54% target, so the outline target misses (`signoff/pending`,
`pce_outline_utilization`); most of the growth is the peer staging in
blocks on a free list.

Run 044 lays out the RTL with every mend once on the frozen outline: `make
signoff FLOW_THREADS=8` in a fresh clone of `defb8b8` (the RTL of `89f25d8`
with one comment changed), begun at 17:04 UTC on 2026-12-28
(`runs/044-layout-of-the-mends.rst`). At the commit of this text it has not
finished, so the block is **not signed off**, and the last finished layout
is run 034's, of `32f95ec`. Run 044 placed at WNS -221.4 ps on a scan input
and TNS -5.8 ns with ideal clocks, read +10.2 ps of setup at SS and +10.5 ps
of hold at FF after the clock tree, and after the route stage's repairs
-63.8 ps of setup at SS (TNS -1.8 ns) with no overflow: run 042's figures to
the digit, since the netlist and thread count are the same. The worst paths
are table paths launched from a clock branch about 215 ps later than their
capturing flops, whose nets the global router detours in the congested table
region; no stage after the clock tree moves a clock arrival, so the repair
on the routed layout has these paths to mend by sizing and buffering alone.
Detailed routing ended at 22:29 UTC with no violation and no antenna
violation at 1,871,841 um, as run 042's did. Routed and extracted, before
any repair, it read -85.6 ps of setup at SS and -109.7 ps of hold at FF, and
at the commit of this text the hold stage's first round is in its detailed
routing of the changed nets. A `make signoff` of this
design takes about 9 to 11 hours at 8 threads (run 044's stages so far, run
042's hold stage and run 034's later stages and sign-off; an estimate),
longer than one session of the machine that builds it, so each routing and
repair stage (`route`, `droute`, `hold`, `hold_2`, `close`, `finish`) is
kept once it has ended and `make signoff` goes on from the first one that
has not.

The last finished layout, run 034, is of the RTL before the port repairs
(`32f95ec`); the figures in the table below are that RTL's where the row
names run 034. Its whole sign-off ended in `SIGNOFF FAIL pce (not signed
off): 27 passed; failed: clocks, record`: the latest port register of `clk`
is clocked 68.4 ps after the mean at SS (limit 50 ps), and its routed wire
length lies 2.6% above the record of run 029. Run 029, on an earlier RTL,
ended in SIGNOFF PASS (`runs/029-vt-apply.rst`). Every ECO script in the
tree is a stage of `make finish` (`flow/hold_eco.tcl`, `flow/close_eco.tcl`,
`flow/eco.tcl`, `flow/vt_pick.tcl`, `flow/vt_apply.tcl`); none is kept
outside the build.

## Targets and results

Figures come from run 034 (flow, synthesis and RTL of `32f95ec`, the RTL
before the protocol repairs; sign-off command 1.6d) where the row names it,
from `make test` at the head where the row names the head, and else from the
run named. Timing rests on the typical-only SRAM views, so every timing
figure is an estimate.

| Target | Limit | Result | Source |
|---|---|---|---|
| Cycles per 4 KB RAID-6 update, one way | at most 257 | 257 at the head (run 034: 257) | `make test` at the head, `bench`; run 034 sign-off, `goals` |
| Peer prepare to ACK or NACK | at most 11 cycles | 9 at the head (run 034: 9); 9 cycles for one-beat prepares every 3 cycles | `make test` at the head, `bench` |
| Peer RESYNC request to its answer, no peer transaction held | at most 11 cycles (specification) | within 11 in all 33 cases of the sweeps at the head's RTL (run 031); 12 to 15 cycles in 10 of them with run 029's RTL | run 031, bench run `resync` |
| Both directions at full load | stated | 258.4 local, 257.9 peer at the head (run 034 the same) | `make test` at the head, `bench` |
| Placed setup at SS (trial goal) | WNS no worse than -50 ps | **misses** at the head: -221.4 ps (a scan input; the table's `ack_write[5]` at -64.8 ps), TNS -5.8 ns with ideal clocks (runs 042 and 044); `50403be` -218.9 ps, TNS -29.6 ns (run 041); `01a3c6b` -116.2 ps, TNS -13.0 ns (run 040); `a904533` -172.1 ps (the framer's `stage_flit[2]`), TNS -58.4 ns (run 039); `8f326f6` -179.6 ps, TNS -12.1 ns (`make place` at 4 threads in a clone), and at the placer's former density of 0.60 -1,108.2 ps, TNS -730.7 ns (CI); `88c3276` -165.0 ps, TNS -58.8 ns (run 038); run 025, the RTL of run 034: -163.8 ps, TNS -513.9 ps | run 042's, run 041's, run 040's, run 039's and run 038's records |
| Routed setup, 1.0 GHz | slack at least 0 | +15.6 ps at SS in `func` (`u_txn_table.s3[112]` to `u_txn_table.new_seq4`); TT, FF and `shift` pass (run 029: +5.0 ps) | run 034 sign-off, `slack` |
| Routed hold, every corner and mode | slack at least 0 | passes; worst +6.0 ps at FF (`u_ingress.port_old[30]` to `u_ingress.tail[87]`; run 029: +0.7 ps) | run 034 sign-off, `slack` |
| Clock slew | at most 60 ps | 51.4 ps at TT, the corner of the limit (run 029: 52.5 ps) | run 034 sign-off, `clocks` |
| Port register skew | at most 50 ps | **misses**: 68.4 ps at SS, 64.0 at TT, 64.4 at FF (clk, 71 of 1,447 over); ring_clk 16.6 ps at SS; run 029: 47.9 ps at SS | run 034 sign-off, `clocks` |
| Clock insertion delay | at most 350 ps | 396.4 ps at SS, 290.8 ps at FF (run 029: 370.5 and 265.1 ps) | run 034, `make clock-report` |
| Skew at flops | at most 80 ps | 111.8 ps at SS, 98.4 ps at FF (run 029: 92.3 and 75.6 ps) | run 034, `make clock-report` |
| Hold buffers | under 10% of cell area | 7.4% (24,850 buffers, 1,811.6 of 24,527.9 um2); run 029: 7.3% | run 034, `make targets` |
| SLVT share | at most 25% of cells | 5.7% (10,295 of 180,573); run 029: 5.3% | run 034, `make targets` |
| Outline | 1.5 times as tall as wide, 54% start | **misses** at the head: 56.58% on the frozen core 219.78 x 329.67 um (runs 042 and 044; `50403be`: 56.62%, `01a3c6b`: 56.60%, `a904533`: 56.63%, `88c3276`: 56.53%); run 034 (before the freeze was built in): core 219.67 x 329.40 um, 54.01% | run 042 floorplan log; run 034, `make targets` |
| Cells as placed | about 50,000 (locked bar 100,000) | 180,573 standard cells (3.61 times) on run 034; the head synthesizes to 165,505 (run 042; run 034's RTL: 148,920) | run 034, `make targets`; run 042 |
| Macros | 18 | 18 | run 034 |
| Scan | 16 chains within 10% | 16 chains of 1,655 to 1,656 flops; every chain shifts in `make scan-sim` | run 034 |
| Routed setup and hold, the flow's own extraction | slack at least 0 | +15.6 ps at SS, +1.5 ps of hold at FF (`finish` stage) | run 034 |
| Routing | no overflow, no marker | no overflow; no router marker, and the routing check passes (runs 015 to 021: 2 M4 markers at the record macros' pins) | run 034 sign-off, `routing` |
| Static IR drop | 3% per rail | passes: 1.90% on VDD, 1.63% on VSS | run 034 sign-off, `ir` |
| Slew | at most 320 ps | no pin over at any corner in either mode (worst 290.6 ps at SS) | run 034 sign-off, `electrical` |
| DRC and LVS | no class of error beyond a stock block's | pass | run 034 sign-off, `drc` and `lvs` |
| Power | stated | 197.3 mW on the workload (an estimate: the SRAMs count only what their views state) | run 034 sign-off, `power` |
| Full sign-off | SIGNOFF PASS, and the own targets pass | the command: SIGNOFF FAIL on `clocks` (port register skew) and `record` (wire length 2.6% over run 029's record), 27 checks passed; own targets: clock insertion, skew and the cell count miss. Run 029, on the RTL before `9c867f9`: SIGNOFF PASS | run 034 sign-off |

## What is closed and what is open

Closed on the head's RTL (`89f25d8`):

- The twelve port faults, each with its case in an existing bench run
  (the sign-off's bench takes at most 12 runs), failing before and passing
  after (`runs/038-protocol-repairs.rst` names each case and its failing
  line): `lnk_ready` is held until the flits chosen before its fall have
  left; local and replayed updates carry the node ID that they were
  prepared under; no notice is handed to the framer between a RESYNC
  request's decode and its answer and bulk pass; peer staging is 128
  blocks of four beats taken from free chains and freed in any order, with
  the sender counting blocks, and the fit sees a notice three flits ahead;
  local records are taken in ring order past held ones and first sends go
  in arrival order; a prepare refused as busy is sent again three flits
  after the peer's last notice, and one refused for no space at once; a
  restart epoch (register `EPOCH`, kept by the ring side) starts the
  sequence counter and tags the RESYNC request number; received prepares
  are taken at full rate; the resolver decides numbers exactly 2^31 apart
  by node ID; the send and replay picks made in a bulk cycle are dropped
  (`runs/039-counter-and-order.rst`); each counter takes the numbers of
  the RESYNC requests and answers it receives, and of two numbers exactly
  2^31 apart the one with bit 31 set, so the exchange leaves both counters
  equal (`runs/040-counter-exchange.rst`).
- The restart epoch's rules (`runs/042-restart-epoch.rst`): `EPOCH` stays
  two above the counter's top byte, a core reset raises it by two, or by
  three if it is even, to an odd value, and the firmware writes back its
  copy as an even value and keeps two more, so a restart lies above every
  number given and at most five epochs past the counter's top byte, plus two per ring reset since the
  copy was read. The resets run's `stale_copies` case fails on the RTL of
  `50403be` and `unseen_core_reset` on the rules of `c066bb6`; both pass
  on the head. `model/pce_epoch.m` finds no error in 26,425,055 states,
  and its variant with a lead of one and any later `EPOCH` repeats a key
  (`make model` at `890528c`).
- Local staging counted by each freed record's length
  (`runs/043-free-pointer-case.rst`): the both_ways run's free pointer
  case fills local staging after 4 KB updates at records 64 to 67 beside
  one-beat records, and expects exactly 1,024 flits. It fails with the
  record locator's free request taken from `free_rec[6:1]`
  (`pce_txn_table.sv:2451`) and with the free step two flits long at one
  record, and passes on the head's RTL. The interface states the
  ingress unit's two-beat buffer, which takes up to two beats after local
  staging fills.
- `make test` (lock, design, bench, coverage and mutants) passes at
  `ed30b0f`, the head's RTL and bench: bench (the 4 KB update in 257
  cycles, a prepare answered in 9), coverage (99.7% of lines, 99.0% of
  branches) and mutants (93.3%), with the three survivors listed under
  weaknesses.
- `make model` at `890528c`, the head's models: every model passes
  (message model 3,590,516 states, two stripes 1,761,638, table pipeline
  12,883,733, restart epoch 26,425,055) and the epoch model's variant
  finds its repeated key.
  `make proofs` and `make differences` ran on the RTL of `01a3c6b`; none
  of their models holds the deframer or the register ring, the units that
  the head changes since: every proof passes and every bad case fails
  (drain at step 19, delta CRC at 9, forwarding at 11, link at 2), and
  both searches find their counterexample (steps 5 and 12).
- The floorplan on the frozen outline, and `make check-floorplan`'s
  comparison of the placed die with the locked goals (its bad case widens
  the die by a site and fails on it, run 038's record).
- The documents: the 26 corrections of false or missing rules, and the
  rules that the repairs change (`doc/specification.rst`,
  `doc/interface.rst`, `doc/integration.rst`).

Closed on run 034's layout of the RTL before the repairs (`32f95ec`), by
one whole run of the sign-off command with the bench of `345fa98`:

- Every check but `clocks` and `record`: `design`, `size`, `bench`,
  `coverage`, `mutants`, `goals`, `structure`, `crossings`, `equiv`,
  `gatesim` (the synthesized and the final netlist), `rtl`, `placement`,
  `grid`, `macros`, `routing`, `lvs`, `drc`, `power`, `ir`, `rebuilt`,
  `electrical`, `parasitics`, `corners`, `slack`, `sdc`, `constrained` and
  `exceptions`; `lock` (no lock folder beside a clone), `antenna` (no kit
  rules), `frozen`, `levels` and `faults` have nothing to judge. Of
  `clocks`, 13 of 16 items pass: slew, the `ring_clk` port registers and
  every clock's arrival.
- Run 029's layout, on the RTL before `9c867f9`, passed every check
  (SIGNOFF PASS, with the bench of `cd63987`).
- Own targets on run 034 (each after its bad case failed): outline (on
  the outline of that time), hold-buffer area, SLVT share, scan chains, scan
  shift simulation, the four-state reset check, and clock insertion at FF.
- `make signoff` from a clean checkout (runs 030 and 034).
- CI (`.ci/run`) passed from a fresh clone of `ed30b0f` (the head's RTL,
  flow and bench) with an empty HOME, in 46.0 minutes beside run 044's
  hold stage: `make test` passed, the placement read WNS -221.4 ps and TNS
  -5.8 ns as runs 042 and 044 did, `make check-floorplan` ended OPEN on the
  listed utilization miss (56.58%) after its bad case failed, and both
  reset checks did as they should.

Open (each with its figure in `signoff/pending`):

- The head's layout and whole sign-off: run 044 (`make signoff` of
  `defb8b8`, the RTL of `89f25d8`) has not finished at this commit
  (`runs/044-layout-of-the-mends.rst`), and no layout of the RTL with the
  port repairs has finished; the last finished layout is run 034's, of
  `32f95ec`, and every figure of a finished layout below is its. At global
  route run 044 read -63.8 ps on table paths launched from a clock branch
  about 215 ps later than their capturing flops, whose nets the global
  router detoured in the congested table region; no repair on the routed
  layout moves a clock arrival, so the tree or its routing must change for
  setup to close. Runs 039 (`a904533`), 040 (`01a3c6b`) and 042
  (`89f25d8`) routed with no violation and stopped in their hold stages,
  and run 041 (`50403be`) in its route stage (their records in `runs/`).
- Placement of the head's RTL: run 042's global placement ended without a
  divergence at 1.49 million um; that of `01a3c6b` had detected one and
  gone back to its iteration 419 (1.50 million um, run 040). With the
  placer's former target density of 0.60, placement of `8f326f6` spread
  the cells until the wire length had doubled (WNS -1,108.2 ps);
  `flow/place.tcl` takes 0.65 since.
- Outline: 56.58% starting utilization on the frozen core against 54%
  (`make check-floorplan` prints the item as failing and ends OPEN, since
  the miss is listed; the outline target of `make targets` fails). What
  limits it is the peer staging in blocks: its link array, free-chain
  vector, per-record lookup places and the sender's block counts, about
  800 flops more than the ring they replace, and the search
  logic of the local record ring.
- Port register skew (sign-off `clocks`): 68.4 ps at SS on run 034's
  layout against 50 ps; run 037's routed tree read 30.3 ps by the
  project's script (`runs/036-tree-split.rst`), and no sign-off has judged
  a layout with that tree.
- Record (sign-off `record`): run 034's wire length is 2.6% over the figure
  that `runs/signoff.csv` holds from run 029. The file is renewed with
  `signoff run signoff/pce.toml --record` on the head's layout once its
  sign-off passes.
- Clock insertion 396.4 ps at SS and skew 111.8 ps at SS and 98.4 ps at FF
  on run 034's layout (limits 350 and 80 ps), after three attempts (SLVT
  tree with M5 wire estimate, gates lifted one level, upsizing late
  branches on the routed layout); the split of the crowded level-8 nets
  is the fourth, which run 037's routed tree read at 366.2 ps and 84.6 ps
  at SS before its repair. What limits insertion at SS is the depth of one
  tree from the south-edge root to about 26,000 flops of `clk`.
- Size: 180,573 cells on run 034's layout and 165,505 synthesized cells on
  the head (run 042) against the planned 50,000, with `Q_LANES` at its lower bound
  of 16.
- Surviving mutants on the head's RTL (`make test` at `ed30b0f`): three,
  where earlier draws left them: the RESYNC answer term
  (`pce_commit.sv:269`), the delta CRC's forwarded state
  (`pce_txn_table.sv:1922`) and the locator's client order (line 2473).
  The drain flag term (line 2253), a survivor of earlier draws, is set
  aside by the mutants check in this one. Bit 2 of the answer
  count (line 2034), which survived a draw on the last path changes, is
  caught by the errors run's answer backlog case, and the survivors that
  the repairs brought before (a peer record's replay pick, one record's
  lookup place, the late free of a chain, the ring search's lowest-bit
  pick) by the cases named in run 038's record. `make
  proofs` proves that three of them change nothing: the drain flag term
  (`pce_txn_table.sv:2253`) and the delta CRC's forwarded state (line 1922)
  by k-induction on the table with free SRAM outputs, and the commit unit's
  RESYNC answer term (`pce_commit.sv:269`) by PDR on a miter of the commit
  unit and the framer. The delta CRC proof now assumes that a prepare names
  only a free or noticed peer record, which the deframer's free chains
  keep; a stricter model of the chains failed k-induction on a replay's end
  and a delta CRC result in one cycle, which the engine is argued never to
  meet but no proof shows. The link proof's bad case fails at step 2 on a
  register that shifts while reset is held, so it does not show the bad
  mutant's effect after reset (so on the earlier RTL as well). `make
  differences` shows that the locator's client order (line 2473) changes
  when a client's record read issues; it moves only end cycles, and the
  specification states no latency that it breaks. The proof of the free
  peer record at RES (`formal/live.sby`) was removed: the repaired table
  gives a freed peer record again before its old lookup entry is cleaned
  and filters such hits by the record's place, by design.
- Repairs argued rather than proved: the deframer's second free port relies
  on a refusal, a CRC failure and a replay's end never landing in one
  cycle (a comment, not an assertion); the record take's search leaves out
  the staged mask on the invariant that staged records lie between the
  free pointer and the last record taken (checked in every bench cycle by a
  probe, not by proof). Keys are unique until the counter has passed
  through all 2^32 numbers, counted in the numbers given and the steps of
  restarts, each at most five epochs above the counter's top byte plus two
  for each ring reset since the firmware last read `EPOCH`, so it takes
  at least 52 resets with no update between to carry it round (256 epochs
  at five a reset), as it takes
  2^32 numbers given. This rests on the firmware keeping its copy of
  `EPOCH` as `doc/interface.rst` states; the bench's ring-reset-alone steps
  of the resets run do not write it back. Where the peer restarts, the
  engine gives numbers above the peer's restart, the peer then fails and
  the engine is reset in both domains within 8 ms, before its firmware has
  read `EPOCH` again, the engine's restart can lie below those numbers, and
  it can give them again in solo mode, where no replay can follow them; the
  epoch model counts this as no error, and no bench case runs it. An `EPOCH`
  written 126 to 128 epochs ahead of the counter's top byte while the core
  runs is set back to two above it, which no firmware that keeps its duty
  writes. The table can decode one received flit right behind a
  RESYNC request before its bulk pass, which a conforming peer never sends.
  A peer in the fatal state refuses every prepare as busy, and the engine
  then repeats the prepare once per answer until the firmware acts. The
  storm run's held-stripe case cannot catch a lost lookup place on the
  record given last. `model/pce_ref.py` still builds 8-bit request numbers,
  and the Murphi message model still has the staging ring; neither models
  the epoch or the blocks, so the message model judges the earlier rules,
  apart from the counter's take of RESYNC requests and answers, its choice
  at half the modulus and the resolver's tie there, which it follows. The
  epoch rules are checked in `model/pce_epoch.m` alone, without
  transactions, at up to three resets, five numbers and one death. The bench's check that every number after a core reset lies
  above the engine's largest before it is left out where the exchange
  carried the counter 2^31 or more past that number; there the restart's
  own check (above every number used) and the check against the counter
  after the exchange stand. The free pointer case runs on the both_ways
  run's one seed and was run against two faults only
  (`runs/043-free-pointer-case.rst`).
- A stage's hash covers its command line with the thread count, so a
  target run with another `FLOW_THREADS` than the build's runs synthesis
  and the floorplan again and sets every later stage up to run again
  (`runs/034-forward-flags-flow.rst`).
- The miters in `formal/` repeat the port lists of the modules that they
  compare, and the property files (`formal/*_props.sv`) each repeat the
  same start-from-reset preamble. The SRAM stand-ins for the proofs
  (`formal/sram_free.sv`, `formal/sram_model.sv`) each repeat the
  wrappers' port lists. `formal/formal.mk` patches sources at line
  numbers, which every RTL change moves; a stale number fails the patch
  step. The bench's added cases repeat their hold-and-release steps
  in places, and the deframer's and table's port lists repeat the shape
  of each other's. `model/pce_epoch.m` repeats the message model's serial
  compare and larger-of rule, since each Murphi model is a file of its
  own.
- `flow/hold_eco.tcl` does not take up the wires of a cell whose pins the
  repair swapped (one cell in each of run 026's rounds; the routing and lvs
  checks passed), which `flow/close_eco.tcl` does, and the two scripts
  share their opening and closing steps, written twice so that the hold
  stage's inputs stayed those of run 026. `flow/vt_pick.tcl` judges its
  swaps with the swapped cells' nets estimated; the finish stage's
  extraction and the sign-off command judge the result. The clock tree
  stage's split of the crowded level-8 nets gathers a net's input pins with
  the same six lines as `flow/hold_eco.tcl` does, written out rather than
  shared through `flow/load.tcl`, whose change would set every stage from
  the floorplan on to run again.

## RTL freeze

RTL freeze is declared at commit `8259282`. From there on an RTL change needs
a reason from a report, a review or a failing test, named in its commit
message and in `runs/`. Eight changes have been made since. The first,
`069b658`, whose reason is the `rtl` check's report (runs 022 and 023); it
stores no register
that could only ever hold a 1 without a reset (the notice's peer record top
bit in the table, the framer's notice banks and sent notices, the record
write's low-word enable); no port changes, and the bench passes (run 022).
The second change, after run 029, answers a peer's RESYNC request without
waiting for the table's bulk pass when no peer record is held
(`runs/031-resync-answer.rst`); its reason is the resync run's failing
RESYNC latency check (`4e14b18`, 12 to 15 cycles against 11). No port
changes, and `make test`'s groups pass on it (run 031). The third, after
run 032's global route, registers the HIT stage's set compares with the
queued lookup writes a stage early, at LK (`runs/033-forward-flags.rst`);
its reason is run 032's setup miss at global route on the paths into the
record macros' address (-45.4 ps after one repair pass, -6.2 ps after two).
A k-induction proof (`make proofs`, `formal/forward.sby`) shows that the
registered flags equal the compares they replace, and `make test`'s groups
pass (run 033). The fourth, after run 037, mends the nine port faults
above; its reason is the bench cases, each of which failed on the RTL of
`5867014` (`runs/038-protocol-repairs.rst`). The ports are unchanged; the
register ring gains `EPOCH` (0x06), and the RESYNC flit's request number
widens to 12 bits. `make test`'s groups pass on it. The fifth, `a904533`,
mends the sequence counter's take of the RESYNC answer, the resolver's
compare of numbers exactly 2^31 apart and the send pick across a bulk
action; its reason is the bench cases of `runs/039-counter-and-order.rst`,
which failed on the RTL of `23e62c7`. The ports and registers are
unchanged, and `make test`'s groups pass on it. The sixth, `01a3c6b`, has
each counter take the numbers of RESYNC requests as well as answers, with
bit 31 choosing between two numbers exactly 2^31 apart, and the ring side
raise `EPOCH` across a step of 2^31; its reason is the bench cases of
`runs/040-counter-exchange.rst`, which failed on the RTL of `173b5be`. The
ports and registers are unchanged, and `make test`'s groups pass on it. The
seventh, `5b50703` with `50403be`, selects the deframer's take and
give-back of blocks at the end of the free-block sum; its reason is run
040's repair on the
routed layout, which left -91.4 ps of setup at SS on `free_blocks`. A Yosys
equivalence run proves the deframer unchanged in value, and all twelve
bench runs pass. The eighth, `c066bb6` with `89f25d8`, keeps `EPOCH` two
above the counter's top byte and raises it by two, or by three if it is
even, to an odd value at a core reset, and the firmware's duty becomes a copy of `EPOCH` written back as an
even value; its reason is a reset sequence that the earlier duty allowed,
three restarts 127 epochs ahead, after which keys repeated, and the bench
case `stale_copies`, which fails on the RTL of `50403be`
(`runs/042-restart-epoch.rst`). The ports and registers are unchanged.

The frozen outline is the one that the RTL of `8259282` gave at 54%
starting utilization with the synthesis of `2f44cfa`: die 224.100 x 333.990
um (74,847 um2), core 219.780 x 329.670 um (run 017). `flow/floorplan.tcl`
builds that die and core whatever the netlist, and the locked limits hold
the die as goals. Until the head, the floorplan followed the synthesized
area, so runs 032 and 034 had other dies (224.370 x 334.530 um and 223.992
x 333.720 um). On the frozen core the RTL of `5867014` starts at 53.94% and
`88c3276` at 56.53% (run 038), `a904533` at 56.63% (run 039), `01a3c6b` at
56.60% (run 040), `50403be` at 56.62% (run 041) and the head's at 56.58%
(run 042).

## Using it

Required tools: the `signoff` command (only its SIGNOFF PASS is a sign-off),
OpenROAD, Yosys with `read_slang`, OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, Icarus Verilog and KLayout; `rumur` (Debian package) for
`make model`; SymbiYosys with Yices for `make proofs`.

| Command | What it does |
|---|---|
| `make test` | The test command: `signoff run signoff/pce.toml --only lock,design,bench,coverage,mutants` |
| `make place` | Synthesis, floorplan, placement and placed timing in `build/flow/` |
| `make finish` | The rest of the flow: clock tree, hold repair, global routing (stage `route`), detailed routing (stage `droute`), the repair on the routed layout (stages `hold` and `hold_2`, one round each: clock slew at the typical corner, tie cells, wide nets, design rules, setup and hold on extracted parasitics, detailed routing of the changed nets into `rerouted.odb` and `rerouted_2.odb`), the last setup repair with a 15 ps margin (stage `close`, into `closed.odb`), threshold-voltage swaps on the finished routing (`flow/vt_pick.tcl`, `flow/vt_apply.tcl`, after `tests/cases/vt_swap_bad.tcl` fails), fill, GDS and the hand-off views (see `doc/integration.rst`) |
| `make signoff` | Everything from a clean checkout, then `signoff run signoff/pce.toml` and the own target scripts below; it fails if any of them fails |
| `make targets` | Outline, hold-buffer area, SLVT share, scan chains and cell count on `build/flow/final.odb`, each after its bad case fails |
| `make scan-sim` | Shifts a pattern through all 16 chains of the final netlist in Icarus, after a netlist with a broken chain fails |
| `make clock-report` | Clock latency and skew by pin group at both corners from the routed layout and its extracted parasitics, after its bad case fails |
| `make xcheck` | Four-state reset check of the synthesized netlist in Icarus (and `make xcheck-bad`, which must fail) |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | Holds the placed design to the frozen outline, the floorplan and scan targets, after its bad case fails; a miss listed in `signoff/pending` under the check's own key prints FAIL and ends OPEN |
| `make power-sources` | Writes the supply feed points at the bump sites from the power grid |
| `make model` | The Murphi models with rumur (messages, table pipeline and restart epoch), and the epoch model's bad case, which must repeat a key |
| `make proofs` | SymbiYosys proofs that three mutants the bench leaves alive change nothing and that the registered forwarding flags equal their compares (`formal/`), each after its bad case fails; outside CI, about 25 minutes |
| `make differences` | SymbiYosys searches that find the first difference of two other surviving mutants |
| `make ci` | What `.ci/run` runs, about 40 minutes on 8 threads beside a layout run |

`build/` is a link to a folder under `/var/cache` on a development machine;
a fresh checkout creates it as a plain folder. Each stage is redone when the
content of its inputs or its command changes (the thread count is part of the
command). Detailed routing of this design needs about 47 GB of memory at 8 or 14
threads.

The documents are in `doc/` (`specification.rst`, `interface.rst`,
`design_review.rst`, `integration.rst`), and the run records in `runs/`.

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

![Routed layout, run 021: the staging SRAM pairs and the table's SRAM column](runs/021-routed.png)

The block is **not signed off**. The sign-off figures below come from run
020 (commit `dbfd654`): the clock tree and routing of run 018 (fresh clone of
`f0ba669`; the stages up to `route` are unchanged since but for shared
procedures, and the tree stage gives the same database to the byte), then
the `hold` stage's two rounds of repair on the routed layout and the
`finish` stage (`runs/019-tie-group-clone.rst`, `runs/020-second-round.rst`).
On it the sign-off command's slack check passes at every corner in both
modes, the clocks check passes, one pin is 5.9 ps over the slew limit
at SS, and the routing check finds the two M4 markers of the record macros'
pins. The last full sign-off is run 017's (`make signoff` in one piece from
a fresh clone of `3250872`, `runs/signoff.csv`): `SIGNOFF FAIL` with 23
checks passed; the checks that runs 018 to 020 did not repeat (bench,
gatesim, coverage, mutants, equiv, crossings, drc, lvs, ir and the rest)
are run 017's, and `rtl` is run 018's. The design is 3.6 times its planned
cell count.

The head (`d430540`) has not been routed in detail. It differs from the
layout of runs 018 to 020 in three ways (from run 021's in the first two):

- `069b658` (RTL), `be8ae6b` and `d430540` (synthesis) take the `rtl`
  check's misses away: registers that would hold a constant 1 without a
  reset carry the constant, synthesis keeps equal registers apart instead
  of merging them, drops the registers that nothing reads before
  flip-flop mapping, and recodes no state machine. On the synthesized
  netlist the `rtl` check then passes every item (runs 023 and 025,
  `runs/023-rtl-check-synthesis.rst`, `runs/025-unread-registers.rst`),
  where run 022 left 11,205 registers unproved.
- `4dc7f7a` and `d430540` stand every macro of the table column 0.144 um
  above the macro below it, clear of the M4 spacing between its rdata[0]
  pin and the neighbour's obstruction, the cause of the two routing
  markers of runs 015 to 021. Run 024 (the gap under the record macros
  alone, and a synthesis that still kept unread registers) routed with no
  marker there and three at the lookup ways
  (`runs/024-keep-registers-gap.rst`); the head has the gap there too and
  leaves those pins unconnected again.
- `1b850c9` added, in the repair on the routed layout, a buffer beside a
  scan flop whose net reads over 90% of the slew limit (run 021,
  `runs/021-scan-flop-buffer.rst`). On run 021 the sign-off slack check
  passes at every corner in both modes (SS setup +4.1 ps, FF hold +4.0 ps),
  the electrical check passes (worst slew 287.4 ps at SS), the routing check
  finds the two record-macro markers, and its clocks check did not finish.

At global route the head reads +32.4 ps of setup at SS and -19.7 ps of
hold at FF, with no overflow (run 025), against -43.0 ps of setup in run
024, whose synthesis mapped a path from the table's stage-2 register to a
record macro's address two logic gates deeper, and +9.6 ps with the
synthesis of runs 017 to 021 (run 023). The full run of the head (about
5 hours 20 minutes to the routed layout and its two rounds of repair at 8
threads, then the sign-off) is the next step.

## Targets and results

Figures come from run 020 (hold and finish stages of `dbfd654` on run 018's
routed database; RTL `8259282`) where the row names it, else from the run
named. Timing rests on the typical-only SRAM views, so every timing figure
is an estimate.

| Target | Limit | Result | Source |
|---|---|---|---|
| Cycles per 4 KB RAID-6 update, one way | at most 257 | 257 | run 017 sign-off, `bench` |
| Peer prepare to ACK or NACK | at most 11 cycles | 9 | run 017 sign-off, `bench` |
| Both directions at full load | stated | 258.4 local, 257.9 peer | run 017 sign-off, `bench` |
| Placed setup at SS (trial goal) | WNS no worse than -50 ps | -7.6 ps, TNS -9.2 ps (run 016); runs 017 and 018's netlist: -49.2 ps on D pins, -177.0 ps on one scan input's wire | runs 016, 017, 018 |
| Routed setup, 1.0 GHz | slack at least 0 | +4.1 ps at SS, +180.9 at TT, +229.4 at FF, both modes (run 020: +1.7 at SS); run 024's synthesis: -61.8 ps at SS after one round of repair (flow report); the head: +32.4 ps at SS at global route (run 025) | run 021 sign-off, `slack`; runs 024, 025 |
| Routed hold, every corner and mode | slack at least 0 | +9.6 ps at SS, +13.7 at TT, +4.0 at FF, both modes (run 018: -17.2 ps at FF) | run 021 sign-off, `slack` |
| Clock slew | at most 60 ps | 49.5 ps at TT, the corner of the limit (runs 017 and 018: 68.2 and 66.7 ps) | run 020 sign-off, `clocks` |
| Port register skew | at most 50 ps | 46.4 ps at SS, 43.6 at TT, 44.0 at FF (run 018: 57.6 ps at SS) | run 020 sign-off, `clocks` |
| Clock insertion delay | at most 350 ps | 371.3 ps at SS, 266.2 ps at FF | run 020, `make clock-report` |
| Skew at flops | at most 80 ps | 88.7 ps at SS, 73.9 ps at FF | run 020, `make clock-report` |
| Hold buffers | under 10% of cell area | 7.1% (23,885 buffers, 1,741.2 of 24,650.2 um2) | run 020, `make targets` |
| SLVT share | at most 25% of cells | 5.7% (10,280 of 181,198) | run 020, `make targets` |
| Outline | 1.5 times as tall as wide, 54% start | core 219.78 x 329.67 um, 54.01% | run 020, `make targets` |
| Cells as placed | about 50,000 (locked bar 100,000) | 181,198 standard cells (3.62 times) | run 020, `make targets` |
| Macros | 18 | 18 | run 020 |
| Scan | 16 chains within 10% | 16 chains of 1,651 to 1,652 flops; every chain shifts in `make scan-sim` | run 020 |
| Routing | no overflow, no marker | no overflow; 2 M4 markers at the record macros' rdata[0] pins (runs 020 and 021); run 024: 3 router markers at the lookup ways' rdata[0] pins, none at the record macros; the head: not routed in detail | runs 020 and 021 sign-off, `routing`; run 024 router |
| Static IR drop | 3% per rail | passes | run 017 sign-off, `ir` |
| Slew | at most 320 ps | no pin over at any corner, worst 287.4 ps at SS (run 020: 1 pin at 325.9 ps behind a scan flop; run 018: 57) | run 021 sign-off, `electrical` |
| DRC and LVS | no class of error beyond a stock block's | pass | run 017 sign-off |
| Full sign-off | SIGNOFF PASS | not signed off | runs 017 to 020 |

## What is closed and what is open

Closed:

- Specification, interface and review table (`doc/`), the Murphi models
  (`make model`, outside CI) and the Python reference model.
- Full RTL and the self-checking testbench; in run 017's full sign-off the
  bench, gatesim on both netlists, coverage, mutants, equiv, crossings,
  structure, design, drc, lvs, placement, macros, grid, power, ir, corners,
  parasitics, sdc, constrained and exceptions pass.
- Routed setup and hold at every corner in both modes (run 020): the `hold`
  stage repairs design rules, setup and hold on the routed layout's
  extracted parasitics in two rounds, the second on the first one's
  rerouted layout, with one tie cell for each tied input, group buffers on
  wide nets over the slew limit, a clone for a clock gate whose flops lie
  apart, and placement estimates for every net that it changes.
- Clock slew and port register skew in both modes (run 020 sign-off,
  `clocks`).
- Slew and capacitance at every corner in both modes (run 021 sign-off,
  `electrical`): the repair on the routed layout buffers a scan flop's net
  over 90% of the slew limit beside the flop.
- Port buffers: each `scan_in` meets one buffer at its pin.
- Own targets (run 020, each after its bad case failed): outline,
  hold-buffer area, SLVT share, scan chains, scan shift simulation, clock
  insertion and skew at FF; the four-state reset check passed in CI.
- CI (`.ci/run`) passed from a fresh clone of `36e0b11` with an empty HOME
  (30.1 minutes, beside a flow run).

Open (each with its figure in `signoff/pending`):

- Routing: two M4 markers on runs 015 to 021, at the record macros'
  rdata[0] pins, which lie 48 nm above the macro's lower edge while the
  macro abutted the one below (a one-halo gap stopped the power grid,
  PDN-0179). With 0.144 um under each record macro, run 024 routed with no
  marker there but with 3 of the same kind at the lookup ways, whose
  rdata[0] pins (the entry's spare bit, which nothing reads) its synthesis
  had connected to kept registers. The head drops those registers again
  and puts the gap under every macro of the column (run 025, global route
  with no overflow); its detailed routing has not run.
- Setup at SS: run 024's synthesis missed by 61.8 ps after one round of
  repair (flow report), worst from `u_txn_table.s2[106]` through two
  equality compares and the record select to
  `u_txn_table.u_record_lo.u_macro/addr_in[5]`, mapped with 17 logic gates
  where the synthesis of runs 017 to 021 used 15. The head's synthesis
  reads +32.4 ps at global route (run 025); the record macro's clock
  arrived 44.9 ps before the launching flop's in run 024, which is room
  for useful skew if the routed layout needs it.
- Clock insertion 371.3 ps and skew 88.7 ps at SS (limits 350 and 80 ps),
  after three attempts (SLVT tree with M5 wire estimate, gates lifted one
  level, upsizing late branches on the routed layout); FF passes.
- `rtl`: the last layout checked (run 018's) leaves 11,213 of 26,515
  registers' next states unproved and 232 SRAM inputs. Synthesis was the
  cause (run 022): it turned registers without reset that only load a 1
  into constants, merged equal registers (such as `pp_stripe[31:8]` with
  `pp_lock_tag`, and the register handshakes' reset synchronizers), and
  recoded the deframer's `rx_kind` one-hot, so that the check paired its
  bits with the RTL's binary ones (run 023). The head's RTL and synthesis
  (`069b658`, `d430540`) pass every item of the check on the synthesized
  netlist (runs 023 and 025); the row stays open until a layout of them
  passes.
- Size: 181,198 cells against the planned 50,000.
- `make signoff` now runs two rounds of repair: the flow takes about 4 hours
  18 minutes to the routed layout plus about 1 hour 40 minutes for the
  second round, and the full sign-off about 2 hours 20 minutes, so the whole
  target has not run in one piece at this head. Runs 019 and 020 ran the
  `hold` and `finish` stages by hand, with the commands of `flow/flow.mk`,
  on run 018's routed database. Detailed routing needs about 48 GB of
  memory (a swap file outside the repository made up the machine's 47 GB).

## RTL freeze

RTL freeze is declared at commit `8259282`. From there on an RTL change needs
a reason from a report, a review or a failing test, named in its commit
message and in `runs/`. One change has been made since: `069b658`, whose
reason is the `rtl` check's report (runs 022 and 023); it stores no register
that could only ever hold a 1 without a reset (the notice's peer record top
bit in the table, the framer's notice banks and sent notices, the record
write's low-word enable); no port changes, and the bench passes (run 022). The frozen
outline is the one that the RTL of `8259282` gives at 54% starting
utilization with the synthesis of `2f44cfa`: die 224.100 x 333.990 um
(74,847 um2), core 219.780 x 329.670 um (run 017; run 014's netlist gave
224.046 x 333.990 um). The outline follows the synthesized area; the
head's RTL and synthesis (149,109 cells against 149,505) give the same die,
224.100 x 333.990 um (run 025's floorplan log).

## Using it

Required tools: the `signoff` command (only its SIGNOFF PASS is a sign-off),
OpenROAD, Yosys with `read_slang`, OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, Icarus Verilog and KLayout; `rumur` (Debian package) for
`make model`.

| Command | What it does |
|---|---|
| `make test` | The test command: `signoff run signoff/pce.toml --only lock,design,bench,coverage,mutants` |
| `make place` | Synthesis, floorplan, placement and placed timing in `build/flow/` |
| `make finish` | The rest of the flow: clock tree, hold repair, routing, the repair on the routed layout (stage `hold`, two rounds: clock slew at the typical corner, tie cells, wide nets, design rules, setup and hold on extracted parasitics, detailed routing of the changed nets into `rerouted.odb` and `rerouted_2.odb`), fill, GDS and the hand-off views (see `doc/integration.rst`) |
| `make signoff` | Everything from a clean checkout, then `signoff run signoff/pce.toml` and the own target scripts below; it fails if any of them fails |
| `make targets` | Outline, hold-buffer area, SLVT share, scan chains and cell count on `build/flow/final.odb`, each after its bad case fails |
| `make scan-sim` | Shifts a pattern through all 16 chains of the final netlist in Icarus, after a netlist with a broken chain fails |
| `make clock-report` | Clock latency and skew by pin group at both corners from the routed layout and its extracted parasitics, after its bad case fails |
| `make xcheck` | Four-state reset check of the synthesized netlist in Icarus (and `make xcheck-bad`, which must fail) |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets, after its bad case fails |
| `make power-sources` | Writes the supply feed points at the bump sites from the power grid |
| `make model` | Both Murphi models with rumur |
| `make ci` | What `.ci/run` runs, about 25 minutes on 8 threads |

`build/` is a link to a folder under `/var/cache` on a development machine;
a fresh checkout creates it as a plain folder. Each stage is redone when the
content of its inputs or its command changes (the thread count is part of the
command). Detailed routing of this design needs about 47 GB of memory at 8 or 14
threads.

The documents are in `doc/` (`specification.rst`, `interface.rst`,
`design_review.rst`, `integration.rst`), and the run records in `runs/`.

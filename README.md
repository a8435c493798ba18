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

![Routed layout, run 027: the staging SRAM pairs and the table's SRAM column](runs/027-routed.png)

The block is **not signed off**. The figures below come from run 027
(`runs/027-close-stage.rst`, flow of `c13fafa`, which the head `0fb9ae8`
keeps, with the synthesis and RTL of `d430540`), run in the clone of run 026
(`runs/026-head-routed.rst`, whose stages up to global routing are run
025's), then the sign-off command in groups side by side, each with its
own `--out`, and the own targets. On that layout every check of the
sign-off command passes or has nothing to judge, but
`slack`: setup at SS in `func` mode reads -0.3 ps on 1 of 56,279 endpoints
(`u_txn_table.notice_pick[0]` to `u_txn_table.nq_peer_index[3]`); hold
passes at every corner in both modes. Routing leaves no marker, and the
`rtl` check passes on the routed netlist. The checks did not run as one
`signoff run` (that takes about 2 hours 20 minutes), and `record` compared
nothing (the groups wrote their figures to `runs/signoff.csv`, committed
with them).

Setup at SS is the one sign-off miss left after three attempts: the second
repair round's 5 ps margin (run 026: -4.2 ps on 7 endpoints), the `close`
stage's last setup repair with a 15 ps margin (run 027: -0.3 ps; it counted
on 19.4 ps from placement estimates of routed nets and gained 4.4 ps), and
threshold-voltage swaps alone on the finished routing (run 028,
`runs/028-vt-swaps.rst`: +5.3 ps, but the nets on the two swapped cells lost
their wires in the database and failed `lvs` and `parasitics`, so the
swaps were taken out again, `0fb9ae8`). The design is 3.6 times its planned
cell count.

## Targets and results

Figures come from run 027 (flow of `c13fafa`, synthesis and RTL of
`d430540`, sign-off command 1.6d) where the row names it, else from the run
named. Timing rests
on the typical-only SRAM views, so every timing figure is an estimate.

| Target | Limit | Result | Source |
|---|---|---|---|
| Cycles per 4 KB RAID-6 update, one way | at most 257 | 257 | run 027 sign-off, `bench` and `goals` |
| Peer prepare to ACK or NACK | at most 11 cycles | 9 | run 027 sign-off, `bench` and `goals` |
| Both directions at full load | stated | 258.4 local, 257.9 peer | run 027 sign-off, `bench` |
| Placed setup at SS (trial goal) | WNS no worse than -50 ps | -163.8 ps, TNS -513.9 ps with ideal clocks (run 025, the head's placement); +9.1 ps after the tree, +32.4 ps at global route | run 025 |
| Routed setup, 1.0 GHz | slack at least 0 | -0.3 ps at SS in `func`, 1 endpoint; TT, FF and `shift` pass (run 026: -4.2 ps on 7 endpoints; run 021: +4.1 ps) | run 027 sign-off, `slack` |
| Routed hold, every corner and mode | slack at least 0 | passes; worst +0.7 ps at FF (the flow's own report reads +2.9 ps) | run 027 sign-off, `slack` |
| Clock slew | at most 60 ps | 52.5 ps at TT, the corner of the limit | run 027 sign-off, `clocks` |
| Port register skew | at most 50 ps | 47.9 ps at SS (clk); run 026: 44.5 at TT, 44.2 at FF, ring_clk under 7 ps | run 027 sign-off, `clocks` |
| Clock insertion delay | at most 350 ps | 370.5 ps at SS, 265.1 ps at FF | run 027, `make clock-report` |
| Skew at flops | at most 80 ps | 92.3 ps at SS, 75.6 ps at FF | run 027, `make clock-report` |
| Hold buffers | under 10% of cell area | 7.3% (24,604 buffers, 1,793.6 of 24,540.9 um2) | run 027, `make targets` |
| SLVT share | at most 25% of cells | 5.3% (9,607 of 180,269) | run 027, `make targets` |
| Outline | 1.5 times as tall as wide, 54% start | core 219.78 x 329.67 um, 54.00% | run 027, `make targets` |
| Cells as placed | about 50,000 (locked bar 100,000) | 180,269 standard cells (3.61 times) | run 027, `make targets` |
| Macros | 18 | 18 | run 027 |
| Scan | 16 chains within 10% | 16 chains of 1,655 to 1,656 flops; every chain shifts in `make scan-sim` | run 027 |
| Routing | no overflow, no marker | no overflow; no router marker, and the routing check passes (runs 015 to 021: 2 M4 markers at the record macros' pins) | runs 026 and 027 sign-off, `routing` |
| Static IR drop | 3% per rail | passes | run 027 sign-off, `ir` |
| Slew | at most 320 ps | no pin over at any corner in either mode | run 027 sign-off, `electrical` |
| DRC and LVS | no class of error beyond a stock block's | pass | run 027 sign-off, `drc` and `lvs` |
| Power | stated | 197.1 mW on the workload (an estimate: the SRAMs count only what their views state) | run 027 sign-off, `power` |
| Full sign-off | SIGNOFF PASS | not signed off | run 027 |

## What is closed and what is open

Closed on run 027's layout (sign-off command, each check in its group):

- `design`, `size`, `bench`, `coverage`, `mutants`, `goals`, `structure`,
  `crossings`, `equiv`, `gatesim` (the synthesized and the final netlist),
  `rtl`, `placement`, `grid`, `macros`, `routing`, `lvs`, `drc`, `power`,
  `ir`, `rebuilt`, `electrical`, `parasitics`, `corners`; `lock` (no lock
  folder beside a clone), `antenna` (no kit rules), `frozen`, `levels` and
  `faults` have nothing to judge; `clocks`, `sdc`, `constrained` and
  `exceptions` pass (port register skew 47.9 ps at SS against 50 ps).
- `rtl` on the routed netlist (every item, 256 of 82,235 compare points on
  20,000 random cycles rather than by proof): the RTL change `069b658` and
  the synthesis of `be8ae6b` and `d430540` took away run 018's 11,213
  unproved registers.
- Routing with no marker: every macro of the table column stands 0.144 um
  above the one below (`4dc7f7a`, `d430540`), clear of the M4 spacing
  between a macro's rdata[0] pin and the neighbour's obstruction.
- Hold at every corner in both modes, and slew and capacitance: the
  `hold` stage's two rounds on the routed layout's extracted parasitics.
- Own targets (run 027, each after its bad case failed): outline,
  hold-buffer area, SLVT share, scan chains, scan shift simulation, the
  four-state reset check, and clock insertion and skew at FF.
- The specification, interface and review table (`doc/`), the Murphi
  models (`make model`, outside CI) and the Python reference model.
- CI (`.ci/run`) passed from a fresh clone of `8d080de` with an empty HOME
  (25.9 minutes, beside run 027's sign-off checks).

Open (each with its figure in `signoff/pending`):

- Setup at SS: -0.3 ps on 1 endpoint (run 027), after three attempts. The
  path runs from `u_txn_table.notice_pick[0]` through a buffer net of 34
  loads (244 ps of slew at its far load) and the notice pick's select of
  `local_is_done` to `u_txn_table.nq_peer_index[3]`, whose clock arrives
  22.4 ps before the launching flop's, less pessimism. What limits it:
  every repair of a routed net is judged on placement estimates until the
  net is routed again, and the one repair that keeps the wires (swaps of
  threshold voltage, run 028) lost the swapped cells' wires in the
  database.
- Clock insertion 370.5 ps and skew 92.3 ps at SS (limits 350 and 80 ps),
  after three attempts (SLVT tree with M5 wire estimate, gates lifted one
  level, upsizing late branches on the routed layout); FF passes.
- Size: 180,269 cells against the planned 50,000.
- `make signoff` has not run in one piece at this head: the flow takes
  about 6 hours 40 minutes at 8 threads (detailed routing 1 hour 39
  minutes, the two repair rounds 2 hours 10 minutes, the close stage about
  1 hour), and the whole sign-off about 2 hours 20 minutes; runs 026 and 027
  ran the sign-off checks in groups, and run 026's detailed routing ran in a
  session of its own with the route stage's command on run 025's global
  route. Detailed routing needs about 48 GB of memory (a swap file outside
  the repository made up the machine's 47 GB).
- Known weaknesses: six mutants survive the bench, each read in the RTL and
  judged to have no effect at the ports without a proof (run 013 and run
  026's records); `flow/hold_eco.tcl` does not take up the wires of a cell
  whose pins the repair swapped (one cell in each of run 026's rounds; the
  routing and lvs checks passed), which `flow/close_eco.tcl` does, and the
  two scripts share their opening and closing steps, written twice so that
  the hold stage's inputs stayed those of run 026.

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
| `make finish` | The rest of the flow: clock tree, hold repair, routing, the repair on the routed layout (stage `hold`, two rounds: clock slew at the typical corner, tie cells, wide nets, design rules, setup and hold on extracted parasitics, detailed routing of the changed nets into `rerouted.odb` and `rerouted_2.odb`), the last setup repair with a 15 ps margin (stage `close`, into `closed.odb`), fill, GDS and the hand-off views (see `doc/integration.rst`) |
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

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

![Routed layout, run 017: the staging SRAM pairs and the table's SRAM column](runs/017-routed.png)

The block is **not signed off**. `make signoff` ran in one piece from a
fresh clone of commit `3250872` (run 017, `runs/signoff.csv`): the flow from
RTL to GDS and the hand-off views took 2 hours 48 minutes at 8 threads and
the sign-off command and the own target scripts 2 hours 37 minutes more. It ended `SIGNOFF FAIL`: clocks fails
(one flop's clock slew at TT, 68.2 ps against 60 ps), and rtl, slack,
electrical and routing are open; 23 checks pass. A repair on the
routed layout (`make hold-eco`) mends setup, hold and slew on that layout on
estimates, but its detailed routing has not yet run, so it is not in the
chain to GDS. The design is 3.6 times its planned cell count.

## Targets and results

Figures come from run 017 (`make signoff` from a clean checkout of
`3250872`, RTL `8259282`) unless a row names another run. Timing rests on
the typical-only SRAM views, so every timing figure is an estimate.

| Target | Limit | Result | Source |
|---|---|---|---|
| Cycles per 4 KB RAID-6 update, one way | at most 257 | 257 | run 017 sign-off, `bench` |
| Peer prepare to ACK or NACK | at most 11 cycles | 9 | run 017 sign-off, `bench` |
| Both directions at full load | stated | 258.4 local, 257.9 peer | run 017 sign-off, `bench` |
| Placed setup at SS (trial goal) | WNS no worse than -50 ps | -7.6 ps, TNS -9.2 ps (run 016); run 017's netlist: -49.2 ps on D pins, -177.0 ps on one scan input's wire | runs 016, 017 |
| Routed setup at SS, 1.0 GHz | slack at least 0 | -30.5 ps, 14 endpoints (run 016: +6.1 ps) | run 017 sign-off, `slack` |
| Routed hold, every corner and mode | slack at least 0 | -17.0 ps at FF (65 endpoints in func, 66 in shift), -1.6 ps at TT (5) | run 017 sign-off, `slack` |
| Clock slew | at most 60 ps | 68.2 ps at TT on one flop clock pin | run 017 sign-off, `clocks` |
| Port register skew | at most 50 ps | passes | run 017 sign-off, `clocks` |
| Clock insertion delay | at most 350 ps | 370.6 ps at SS, 266.0 ps at FF | run 017, `make clock-report` |
| Skew at flops | at most 80 ps | 89.3 ps at SS, 73.9 ps at FF | run 017, `make clock-report` |
| Hold buffers | under 10% of cell area | 6.9% (23,390 buffers, 1,705.1 of 24,541.9 um2) | run 017, `make targets` |
| SLVT share | at most 25% of cells | 5.8% (10,381 of 180,282) | run 017, `make targets` |
| Outline | 1.5 times as tall as wide, 54% start | core 219.78 x 329.67 um, 54.01% | run 017, `make targets` |
| Cells as placed | about 50,000 (locked bar 100,000) | 180,282 standard cells (3.61 times) | run 017, `make targets` |
| Macros | 18 | 18 | run 017 |
| Scan | 16 chains within 10% | 16 chains of 1,651 to 1,652 flops; every chain shifts in `make scan-sim` | run 017 |
| Routing | no overflow, no marker | no overflow; 2 M4 markers at the record macros' rdata[0] pins | run 017 router and sign-off |
| Static IR drop | 3% per rail | passes | run 017 sign-off, `ir` |
| Slew | at most 320 ps | 354 pins over at SS (worst 791 ps); every port meets a buffer | run 017 sign-off, `electrical` |
| DRC and LVS | no class of error beyond a stock block's | pass | run 017 sign-off |
| Full sign-off | SIGNOFF PASS | not signed off | run 017 |

## What is closed and what is open

Closed:

- Specification, interface and review table (`doc/`), the Murphi models
  (`make model`, outside CI) and the Python reference model.
- Full RTL and the self-checking testbench; in run 017's full sign-off the
  bench, gatesim on both netlists, coverage, mutants, equiv, crossings,
  structure, design, drc, lvs, placement, macros, grid, power, ir, corners,
  parasitics, sdc, constrained and exceptions pass.
- `make signoff` from a clean checkout, in one piece (run 017).
- Port buffers: each `scan_in` now meets one buffer at its pin (run 017).
- Own targets (run 017, each after its bad case failed): outline,
  hold-buffer area, SLVT share, scan chains, scan shift simulation,
  four-state reset check, insertion and skew at FF.
- CI (`.ci/run`) passed from a fresh clone of `cb090ca` with an empty HOME.

Open (each with its figure in `signoff/pending`):

- Setup at SS (-30.5 ps) and hold at FF (-17.0 ps) and TT (-1.6 ps) after
  routing. The netlist of the synthesis wrapper (`2f44cfa`) starts about
  40 ps worse at placement than run 016's. `make hold-eco` repairs design
  rules, setup and hold on the routed layout's extracted parasitics; on
  run 017's layout it reached +5.2 ps setup and +5.0 ps hold on estimates
  with 12 resized cells and 247 buffers, but the detailed routing of its
  588 changed nets grows to the whole machine's memory, like the first
  detailed routing, and has not run to its end beside other runs.
- Slew: 354 pins at SS up to 791 ps (`make hold-eco` found 50 nets over
  and buffered them, not yet routed).
- Clock slew at TT on one flop (68.2 ps against 60 ps).
- Clock insertion (370.6 ps) and skew (89.3 ps) at SS (run 017).
- Routing: two M4 spacing markers between the table column's abutted
  macros; every bit of both record macros is used, and a one-halo gap
  stopped the power grid (PDN-0179).
- `rtl`: 11,202 of 26,508 registers' next states differ or could not be
  paired; 187 RTL and 69 netlist registers have no partner, mostly packed
  arrays whose bits synthesis names in another order
  (`u_framer.notice_bank`, `u_txn_table.peer_node`).
- Size: 180,282 cells (run 017) against the planned 50,000.
- `make signoff` needs about 48 GB of memory for detailed routing (a swap
  file outside the repository made up the machine's 47 GB) and runs for
  about five hours.
- The head adds `make hold-eco` and a shared dont-use procedure after
  `3250872`, and renames the detailed routing reports after the database
  written (`routed_drc.rpt`); the chain that `make signoff` builds is
  otherwise the same.

## RTL freeze

RTL freeze is declared at commit `8259282`, the last commit that changed
`rtl/`. From here on an RTL change needs a reason from a report, a review or
a failing test, named in its commit message and in `runs/`. The frozen
outline is the one that this RTL gives at 54% starting utilization with
the synthesis of `2f44cfa`: die 224.100 x 333.990 um (74,847 um2), core
219.780 x 329.670 um (run 017; run 014's netlist gave 224.046 x 333.990 um).

## Using it

Required tools: the `signoff` command (only its SIGNOFF PASS is a sign-off),
OpenROAD, Yosys with `read_slang`, OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, Icarus Verilog and KLayout; `rumur` (Debian package) for
`make model`.

| Command | What it does |
|---|---|
| `make test` | The test command: `signoff run signoff/pce.toml --only lock,design,bench,coverage,mutants` |
| `make place` | Synthesis, floorplan, placement and placed timing in `build/flow/` |
| `make finish` | The rest of the flow: clock tree, hold repair, routing, fill, GDS and the hand-off views (see `doc/integration.rst`) |
| `make hold-eco` | Repair of design rules, setup and hold on the routed layout's extracted parasitics, then detailed routing of the changed nets into `rerouted.odb` (not yet in the chain to GDS; its routing has not run to its end) |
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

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

![Routed layout, run 018: the staging SRAM pairs and the table's SRAM column](runs/018-routed.png)

The block is **not signed off**. Run 018 built the layout from a fresh
clone of commit `f0ba669` with the repair on the routed layout now in the
chain to GDS (`make finish`, 4 hours 18 minutes at 8 threads), and ran the
sign-off command's slack, electrical, clocks and routing checks on it
(`runs/018-routed-repair.rst`). Routed setup now passes at every corner;
hold at FF misses by 17.2 ps on 18 endpoints, and 57 pins are over the slew
limit. The last full sign-off is run 017's (`make signoff` in one piece from
a fresh clone of `3250872`, `runs/signoff.csv`): `SIGNOFF FAIL` with 23
checks passed; the checks that run 018 did not repeat (bench, gatesim,
coverage, mutants, equiv, rtl, crossings, drc, lvs, ir and the rest) are
run 017's. The design is 3.6 times its planned cell count.

## Targets and results

Figures come from run 018 (fresh clone of `f0ba669`, RTL `8259282`) where
the row names it, else from run 017 (`make signoff` from a clean checkout
of `3250872`). Timing rests on the typical-only SRAM views, so every timing
figure is an estimate.

| Target | Limit | Result | Source |
|---|---|---|---|
| Cycles per 4 KB RAID-6 update, one way | at most 257 | 257 | run 017 sign-off, `bench` |
| Peer prepare to ACK or NACK | at most 11 cycles | 9 | run 017 sign-off, `bench` |
| Both directions at full load | stated | 258.4 local, 257.9 peer | run 017 sign-off, `bench` |
| Placed setup at SS (trial goal) | WNS no worse than -50 ps | -7.6 ps, TNS -9.2 ps (run 016); runs 017 and 018's netlist: -49.2 ps on D pins, -177.0 ps on one scan input's wire | runs 016, 017, 018 |
| Routed setup at SS, 1.0 GHz | slack at least 0 | passes at every corner in both modes (run 017: -30.5 ps) | run 018 sign-off, `slack` |
| Routed hold, every corner and mode | slack at least 0 | -17.2 ps at FF, 18 endpoints in func and in shift; TT and SS pass | run 018 sign-off, `slack` |
| Clock slew | at most 60 ps | 66.7 ps at TT on one flop clock pin (run 017: 68.2 ps) | run 018 sign-off, `clocks` |
| Port register skew | at most 50 ps | 57.6 ps at SS, 55.5 at TT, 57.2 at FF on 17 of 1,447 port registers (run 017: passes) | run 018 sign-off, `clocks` |
| Clock insertion delay | at most 350 ps | 382.8 ps at SS, 280.8 ps at FF (run 017: 370.6 and 266.0) | run 018, `make clock-report` |
| Skew at flops | at most 80 ps | 100.1 ps at SS, 88.4 ps at FF (run 017: 89.3 and 73.9) | run 018, `make clock-report` |
| Hold buffers | under 10% of cell area | 7.0% (23,775 buffers, 1,733.2 of 24,635.8 um2) | run 018, `make targets` |
| SLVT share | at most 25% of cells | 5.7% (10,304 of 180,983) | run 018, `make targets` |
| Outline | 1.5 times as tall as wide, 54% start | core 219.78 x 329.67 um, 54.01% | run 018, `make targets` |
| Cells as placed | about 50,000 (locked bar 100,000) | 180,983 standard cells (3.62 times) | run 018, `make targets` |
| Macros | 18 | 18 | run 018 |
| Scan | 16 chains within 10% | 16 chains of 1,651 to 1,652 flops; every chain shifts in `make scan-sim` | run 018 |
| Routing | no overflow, no marker | no overflow; 2 M4 markers at the record macros' rdata[0] pins | run 018 router; run 017 sign-off, `routing` |
| Static IR drop | 3% per rail | passes | run 017 sign-off, `ir` |
| Slew | at most 320 ps | 57 pins over at SS (54 clock gate SE pins on one scan-enable net, one tied D pin at 801 ps); every port meets a buffer (run 017: 354) | run 018 sign-off, `electrical` |
| DRC and LVS | no class of error beyond a stock block's | pass | run 017 sign-off |
| Full sign-off | SIGNOFF PASS | not signed off | runs 017, 018 |

## What is closed and what is open

Closed:

- Specification, interface and review table (`doc/`), the Murphi models
  (`make model`, outside CI) and the Python reference model.
- Full RTL and the self-checking testbench; in run 017's full sign-off the
  bench, gatesim on both netlists, coverage, mutants, equiv, crossings,
  structure, design, drc, lvs, placement, macros, grid, power, ir, corners,
  parasitics, sdc, constrained and exceptions pass.
- `make signoff` from a clean checkout, in one piece (run 017, before the
  `hold` stage joined the chain).
- Routed setup at every corner (run 018): the `hold` stage repairs setup,
  hold and design rules on the routed layout's extracted parasitics and
  routes the changed nets again.
- Port buffers: each `scan_in` meets one buffer at its pin.
- Own targets (run 018, each after its bad case failed): outline,
  hold-buffer area, SLVT share, scan chains, scan shift simulation; the
  four-state reset check passed in run 017.
- CI (`.ci/run`) passed from a fresh clone of `01382d7` with an empty HOME
  (28 minutes).

Open (each with its figure in `signoff/pending`):

- Hold at FF: -17.2 ps on 18 endpoints (run 018), 8 of the flow report's 12
  on `u_ingress.tail`, behind a clock gate clone that run 018's repair
  upsized to shorten the clock's latest branches. That upsizing step came
  out of the flow after run 018 (`a841799`) and has not been rerun.
- Slew: 57 pins at SS (run 018): the test-enable pins of 54 staging clock
  gate clones on one scan-enable buffer's net, and one flop's D pin on a
  TIELOx1 that ties 21 pins.
- Clock slew at TT: 66.7 ps on one flop (run 018; 68.2 ps in run 017),
  after its clock gate clone was upsized; port register skew 57.6 ps at SS
  on 17 `u_ingress` port registers, after the latency step above.
- Clock insertion (382.8 ps at SS) and skew (100.1 ps at SS, 88.4 ps at FF),
  worse than run 017's 370.6 and 89.3 ps at SS and 73.9 ps at FF after the
  upsizing above.
- Routing: two M4 spacing markers between the table column's abutted
  macros; every bit of both record macros is used, and a one-halo gap
  stopped the power grid (PDN-0179).
- `rtl` (run 017; not run on run 018's layout): 11,202 of 26,508
  registers' next states differ or could not be paired; 187 RTL and 69
  netlist registers have no partner.
- Size: 180,983 cells (run 018) against the planned 50,000.
- `make signoff` now runs the `hold` stage too: the flow took 4 hours
  18 minutes in run 018 and the full sign-off about 2 hours 20 minutes in
  run 017, so the whole target has not run in one piece at this head.
  Detailed routing, first and after the repair, needs about 48 GB of memory
  (a swap file outside the repository made up the machine's 47 GB).
- The head differs from run 018's `f0ba669` in the repair's clock step
  (taken out) and one shared procedure for taking up wires; neither has
  been run through routing.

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
| `make finish` | The rest of the flow: clock tree, hold repair, routing, the repair on the routed layout (stage `hold`: clock slew at the typical corner, design rules, setup and hold on extracted parasitics, detailed routing of the changed nets into `rerouted.odb`), fill, GDS and the hand-off views (see `doc/integration.rst`) |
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

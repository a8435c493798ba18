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

![Routed layout, run 015: the staging SRAM pairs and the table's SRAM column](runs/015-routed.png)

The block is **not signed off**. The flow runs from RTL to GDS and the
hand-off views. The last full sign-off run (run 015, `runs/signoff.csv`)
ended `SIGNOFF FAIL` with 23 checks passing and rtl, routing, ir, slack,
clocks and electrical open. Run 016 changed the clock tree, hold repair,
port buffers and the power grid; the sign-off command's slack, clocks,
electrical and ir checks on its layout show routed setup met at SS, the
clock tree's items and the IR drop closed, and hold at FF, some slew misses
and three scan inputs still open. The design is 3.6 times its planned cell
count.

## Targets and results

Layout figures come from run 016 (flow of commit `04a66a4`, RTL `8259282`)
unless a row names run 015 (flow of `c60f268`). Functional figures come
from the full sign-off run of run 015 (`runs/signoff.csv`). Timing rests on
the typical-only SRAM views, so every timing figure is an estimate.

| Target | Limit | Result | Source |
|---|---|---|---|
| Cycles per 4 KB RAID-6 update, one way | at most 257 | 257 (257.4 from the first header) | run 015 sign-off, `bench` |
| Peer prepare to ACK or NACK | at most 11 cycles | 9 | run 015 sign-off, `bench` |
| Both directions at full load | stated | 258.4 local, 257.9 peer | run 015 sign-off, `bench` |
| Placed setup at SS (trial goal) | WNS no worse than -50 ps | -7.6 ps, TNS -9.2 ps (ideal clocks) | run 016 |
| Routed setup at SS, 1.0 GHz | slack at least 0 | +6.1 ps | run 016, sign-off `slack` |
| Routed hold, every corner and mode | slack at least 0 | -22.3 ps (shift, FF, 87 endpoints), -18.6 ps (func, FF, 84), -14.1 ps (SS, 1) | run 016, sign-off `slack` |
| Port register skew | at most 50 ps | passes | run 016, sign-off `clocks` |
| Clock insertion delay | at most 350 ps | 366.1 ps at SS, 260.1 ps at FF | run 016, `make clock-report` |
| Skew at flops | at most 80 ps | 87.6 ps at SS, 69.0 ps at FF | run 016, `make clock-report` |
| Hold buffers | under 10% of cell area | 6.9% (23,090 buffers) | run 016, `make targets` |
| SLVT share | at most 25% of cells | 5.6% | run 016, `make targets` |
| Outline | 1.5 times as tall as wide, 54% start | core 219.73 x 329.67 um, 54.00% | run 016, `make targets` |
| Cells as placed | about 50,000 (locked bar 100,000) | 178,395 standard cells (3.57 times) | run 016, `make targets` |
| Macros | 18 | 18 | run 016 |
| Scan | 16 chains within 10% | 16 chains of 1,654 to 1,655 flops; every chain shifts in `make scan-sim` | run 016 |
| Routing | no overflow, no marker | no overflow; 2 M4 markers at the record macros' rdata[0] pins | run 015 sign-off, run 016 router |
| Static IR drop | 3% per rail | VDD 1.83%, VSS 1.62% | run 016, sign-off `ir` |
| Slew | at most 320 ps | 116 pins over at SS (worst 378 ps) | run 016, sign-off `electrical` |
| DRC and LVS | no class of error beyond a stock block's | pass | run 015 sign-off |
| Full sign-off | SIGNOFF PASS | not signed off | run 015 |

## What is closed and what is open

Closed:

- Specification, interface and review table (`doc/`), the Murphi models
  (`make model`, outside CI) and the Python reference model.
- Full RTL and the self-checking testbench; in run 015's full sign-off the
  bench, gatesim on both netlists, coverage (99.5% lines, 98.1% branches),
  mutants, equiv, crossings, structure, drc, lvs, placement, macros, grid,
  power, corners, parasitics, sdc, constrained, exceptions and goals pass.
- Routed setup at SS (run 016), port register skew and the other clock
  items of the sign-off command, and the static IR drop (run 016).
- Own targets: outline, hold-buffer area, SLVT share, scan chains, scan
  shift simulation, four-state reset check, insertion and skew at FF.
- CI (`.ci/run`) passed from a fresh clone of `cb090ca` with an empty HOME.

Open (each with its figure in `signoff/pending`):

- Hold at FF, mostly on scan inputs of neighbouring flops (-22.3 ps), and
  one scan input at SS: no hold repair runs after routing yet.
- Slew: 116 pins at SS up to 378 ps; `scan_in[0]`, `scan_in[3]` and
  `scan_in[7]` meet logic with no buffer.
- Clock insertion (366.1 ps) and skew (87.6 ps) at SS.
- Routing: two M4 spacing markers between the table column's abutted
  macros; a one-halo gap stopped the power grid (PDN-0179) and was reverted.
- `rtl`: arrays written whole in one cycle were merged by synthesis into one
  wide word, so their registers lost their RTL names. Commit `2f44cfa` maps
  memories before the coarse passes, which gives every word its name in
  synthesis; it has not yet gone through layout or the `rtl` check.
- Size: 178,395 cells against the planned 50,000.
- Run 016 had only the slack, clocks, electrical and ir checks of the
  sign-off command; its full run, and `make signoff` in one piece from a
  clean checkout, have not been done. Detailed routing takes about 90
  minutes and 48 GB at 8 threads, and a full sign-off run about 105 minutes,
  so the whole target runs for about five hours; a swap file outside the
  repository made up the memory.
- The README figures above do not yet cover the head commit's synthesis
  change (`2f44cfa`), which changes the netlist; `make` at the head
  rebuilds that netlist, not run 016's.

## RTL freeze

RTL freeze is declared at commit `8259282`, the last commit that changed
`rtl/`. From here on an RTL change needs a reason from a report, a review or
a failing test, named in its commit message and in `runs/`. The frozen
outline is the one that this RTL gives at 54% starting utilization: die
224.046 x 333.990 um (74,829 um2), core 219.726 x 329.670 um (run 014).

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

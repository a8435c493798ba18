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
hand-off views, and the full sign-off run on the routed design of run 015
gave the results below, except its routing check, which had not finished
when they were written. Routed timing misses 1.0 GHz at SS by 48 ps of setup
and by up to 102 ps of hold on the write port's input registers, the clock
tree misses its insertion and skew limits at SS, the static IR drop is twice
its limit on VDD, and the design is 3.4 times its planned cell count.

## Targets and results

Layout figures come from run 015: the RTL of commit `8259282` (frozen, see
below) through the flow of commit `c60f268` and the views of `32c8b1d`.
Functional figures come from `make test` and the sign-off runs at
`b393dd1`. Timing rests on the typical-only SRAM views, so every timing figure
is an estimate; flow timing uses the flow's own OpenRCX extraction, and the
sign-off command extracts again.

| Target | Limit | Result | Source |
|---|---|---|---|
| Cycles per 4 KB RAID-6 update, one way | at most 257 | 257.0 (257.4 from the first header) | run 013, bench run `workload` |
| Peer prepare to ACK or NACK | at most 11 cycles | 9 | run 013, bench run `latency` |
| Both directions at full load | stated | 258.4 local, 257.9 peer | run 013, bench run `both_ways` |
| Placed setup at SS (trial goal) | WNS no worse than -50 ps | -27.1 ps, TNS -2.55 ns (ideal clocks) | run 014 |
| Routed setup at SS, 1.0 GHz, func | slack at least 0 | -48.2 ps, 165 endpoints, TNS -1.84 ns (sign-off and the flow agree) | run 015, sign-off |
| Routed hold at SS and FF | slack at least 0 | -101.6 ps at SS (608 endpoints), -79.6 ps at FF (931), on the `wr_old`/`wr_new` input registers; the flow's own extraction gave -80.7 and -61.2 ps | run 015, sign-off |
| Clock insertion delay | at most 350 ps | 380.5 ps at SS, 263.8 ps at FF | run 015, `make clock-report` |
| Skew at flops | at most 80 ps | 94.6 ps at SS, 70.4 ps at FF | run 015, `make clock-report` |
| Hold buffers | under 10% of cell area | 5.2% (17,216 buffers, 1,255 um2) | run 015, `make targets` |
| SLVT share | at most 25% of cells | 5.6% (9,509 of 170,998) | run 015, `make targets` |
| Outline | 1.5 times as tall as wide, 54% start | core 219.73 x 329.67 um (1.500), 53.98% | run 015, `make targets` |
| Cells as placed | about 50,000 (locked bar 100,000) | 170,998 standard cells (3.42 times) | run 015, `make targets` |
| Macros | 18 | 18 | run 015 |
| Scan | 16 chains within 10% | 16 chains of 1,654 to 1,655 flops; every chain shifts in `make scan-sim` | run 015 |
| Routing | no overflow, no DRC marker, M1 to M7 signal | no overflow; 2 markers after detailed routing, both on one-pin SRAM output nets, removed before fill | run 015 |
| Static IR drop | 3% per rail | VDD 6.47%, VSS 3.10% (sign-off, bump-site feed points) | run 015 |
| DRC and LVS | no class of error beyond a stock block's | pass | run 015, sign-off |
| Sign-off, full run on run 015 | SIGNOFF PASS | not signed off; misses below | run 015 |

## What is closed and what is open

Closed:

- Specification, interface and review table (`doc/`), the Murphi models
  (`make model`, outside CI) and the Python reference model.
- Full RTL and the self-checking testbench: all twelve bench runs pass on the
  RTL, and every run passes on the synthesized and on the final netlist from
  three random starts and from all ones (sign-off `gatesim`). Coverage 99.5%
  of lines and 98.1% of branches; mutants 27 of 30 (bar 26) and 18 of 20
  in control logic (bar 14). The bench found a lost wake in the table
  (run 013), fixed in `8259282`.
- Placed timing within the trial goal (-27.1 ps at SS, run 014).
- The whole flow to GDS in `make finish`: clock gates split by location and
  a tree over the two clock ports, SRAM clock pins tapped one level early,
  hold repair at both corners and in shift mode, global routing with no
  overflow, detailed routing, removal of one-pin SRAM output nets, fill, GDS,
  netlist, SPEF, LEF and a Liberty view of each corner.
- In the sign-off run of run 015: equivalence of the synthesized and final
  netlists, crossings, placement, macros, power grid with the feed points at
  the bump sites, power, antennas, DRC, LVS, corners, parasitics, sdc,
  constrained and exceptions pass, each with nothing left under its old
  pending row, and the clock tree's items but one.
- Own targets on the routed design: outline, hold-buffer area (5.2%), SLVT
  share (5.6%), 16 balanced scan chains, the scan shift simulation of every
  chain, the four-state reset check, and insertion and skew at FF.

Open (each with its figure in `signoff/pending`):

- Setup at SS: -48.2 ps on 165 endpoints (north port data register, record
  macro address); the flow's own repair after routing is not written yet.
- Hold at every corner on the write port's input registers (`wr_new`,
  `wr_old`, up to -101.6 ps at SS in sign-off): they are clocked up to 90 ps
  after the mean register arrival, and the tree stage's hold repair gives up
  on them with one 10 ps buffer on the worst (run 015 shows that repeated
  passes mend them step by step).
- Clock insertion (380.5 ps) and skew (94.6 ps) at SS.
- Electrical: the scan enable pins of the cloned clock gates are not
  buffered (6.2 ns slew), since the resizer skips the scan enable that the
  functional SDC holds constant; 13 input ports meet logic with no buffer.
- `rtl`: synthesis leaves 673 flops with generated names, so the sign-off
  command cannot pair 10,727 RTL registers with the netlist's; equivalence
  of the synthesized and final netlists and every gate-level run pass.
- Size: 170,998 cells against the planned 50,000. The table's flop arrays,
  the deframer's 16-entry receive buffer and the staging read queues hold
  most of the 26,466 flops.
- Port register skew at SS: 51.8 ps against 50 ps (71 of 1,449 port
  registers, the write port's, clocked late by their gate clones).
- Static IR drop from the bump-site feed points: VDD 6.47% and VSS 3.10%
  against 3% per rail; the worst points lie over the staging field.
- Sign-off checks that had not finished when these figures were written:
  routing (the router's own result was 2 markers, removed by the clean-up
  stage), record and goals (see `signoff/pending`).
- `make signoff` has not run from a clean checkout in one piece: its stages
  ran in worktrees, with synthesis to placement reused from run 014 by stage
  hash, and the command and the own target scripts ran on the result. The
  flow takes about three and a half hours on 14 threads, and the sign-off
  run over two more; detailed routing needed more memory than the machine's
  48 GB, which a swap file outside the repository made up.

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
command). Detailed routing of this design needs about 47 GB of memory at 14
threads.

The documents are in `doc/` (`specification.rst`, `interface.rst`,
`design_review.rst`, `integration.rst`), and the run records in `runs/`.

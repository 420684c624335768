# Fabric Request Decoder

The request decoder serves one fabric port of a memory-pool switch, and each of
the switch's 16 ports holds its own copy. It takes packets from the port's link
layer as a 256-bit flit stream, checks each packet's CRC-32 and sequence number,
translates its fabric address through a 4-way page table cache, cuts the request
at the media interleave boundary and issues up to four pieces to four media
ports. Failures return as NACKs on the completion port, and configuration and
counters sit behind AXI4-Lite. The block is laid out flat in ASAP7 at 1.06 GHz
(943 ps at SS, 0.63 V, 100 C) with ten SRAM macros.

![Placed layout](runs/layout_placed.png)

The picture shows the routed block of Run 08 (commit ec9ad5c, `make picture
PICTURE_DB=...`): the ten macros in grey, flip-flops coloured by unit (parser
blue, splitter red, media queues green, payload buffer orange, AXI4-Lite
yellow, completion pink), and other cells in light grey. Ingress enters on the
west edge and the media ports leave on the east edge.

## Status

This is the A0 netlist taken through scan, the clock tree, routing and GDS,
and judged by the full `signoff run` in both modes at SS, TT and FF: Run 07
with detailed routing started by hand, and Run 08 through `make` to detailed
routing at commit ec9ad5c. The block is **not signed off**. Every item that failed in Run 08
stands in `signoff/pending` with its figure and cause. The RTL is frozen at
commit 69aeb03; after it, an RTL change needs a reason from a report, a review
or a failing test. One change has been made since, at commit 2290691: the
divider samples `axil_rst_n` only between `axil_clk` edges, with a multicycle
hold on that path, because Run 08 read setup +16.6 ps and hold -80.4 ps at SS
on the one endpoint `u_clock_reset.axil_reset_sampled_reg/D`, a window that
no repair can open. The specification lists it under its freeze.

The block is flat, so the flat timing across a hierarchy that the specification
asks of hierarchical designs does not apply.

After Run 08 the flow gained a new supply grid (867e245), delay in front of
early clock gates (9c2deed) and a per-layer routing adjustment (8d0f57f). Run
09 took them to global routing, and the grid was judged by sign-off's `ir` on
copies of the Run 07 database. No full run has judged them yet. The route
repair stage that commit ec9ad5c put in the chain stopped on its buffer cap
(RSZ-0060) in Run 08, so that run was judged as routed, with its final stage
run by hand; the stage now ends the repair at the cap and goes on.

The targets of the specification against what has been measured are given
below. Each figure names its run. SRAM timing and power rest on the kit's
typical-only fakeram views and the assumed 4 mW a macro, so every timing,
power and drop figure is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Ingress rate, workload run | at least 271 Gb/s | 271.5 Gb/s | sign-off `bench`, Run 08 |
| Single-flit read latency | at most 7 cycles | 6 cycles | sign-off `bench`, Run 08 |
| Cells | about 50,000 | 46,239 flat after synthesis, 62,513 placed with the tree and hold buffers | Run 08 |
| Die aspect ratio | 1.58 to 1.62 | 1.600 (231.552 x 144.720 um) | Run 08 |
| Starting utilization | 54% | 52.2% at the floorplan, 57.5% routed | Run 08 |
| Setup at SS, 5% OCV, 28 ps | no negative slack | +16.6 ps (TT +30.8, FF +37.9) | sign-off, Run 08 |
| Hold at SS and FF | no negative slack | -80.4 ps at SS (414 endpoints), -52.2 ps at FF (1,381 endpoints) | sign-off, Run 08 |
| Insertion delay, core_clk and axil_clk | 350 ps, 420 ps | 462.1 ps and 352.5 ps at most (mean 400.7 ps and 343.3 ps) | `check_targets.tcl`, sign-off SS parasitics, Run 08 |
| Skew | 80 ps | 117.7 ps core_clk, 15.6 ps axil_clk; 61 ps on placement parasitics with the gate balance | Run 08; Run 09 |
| Port registers from the mean arrival | 47 ps | within 47 ps | sign-off `clocks`, Run 08 |
| Clock pin slew at TT | 60 ps | 61.8 ps, 4 pins over | sign-off `clocks`, Run 08 |
| Port-path setup slack for B0 | at least 140 ps | 165.4 ps or more (media inputs the least) | `check_targets.tcl`, sign-off SS parasitics, Run 08 |
| SLVT share | at most 28% | 5.6% | Run 08 |
| Global routing overflow | none | none, 22.0% usage | Run 08 |
| Detailed routing | clean | 23 markers, 4 shorts after four passes | sign-off `routing`, Run 08 |
| DRC | clean | 0 judged markers on 72 of 360 windows | sign-off `drc`, Run 08 |
| LVS | clean | 4 shorts | sign-off `lvs`, Run 08 |
| Power, workload at 943 ps | no target | 95.7 mW, of which 75.7 mW macros | sign-off `power`, Run 08 |
| Static IR drop at the bump sites | 3% a rail | 5.31% VDD, 4.77% VSS; 1.82% and 2.33% with the grid of 867e245 on a copy of Run 07 | sign-off `ir`, Run 08; Run 09 record |
| Line and branch coverage | at least 90% | 100% and 100% | sign-off `coverage`, Run 08 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | sign-off `mutants`, Run 08 |
| Bench on both netlists, random and all-ones starts | passes | 24 of 24 | sign-off `gatesim`, Run 08 |
| Scan shift, every chain | passes | 8 chains of 1,471 or 1,472 flip-flops | `make scan-shift` on the Run 08 database |
| No control output unknown after reset | passes | 18 outputs known for 320 cycles | `make four-state` on the Run 08 database |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS from a full `signoff run signoff/request_decoder.toml` signs
the block off. It also uses Yosys with `read_slang`, OpenROAD, Verilator, KLayout
with its Python module, the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, and, for `make model` only, the Debian package `rumur`.

## Test command

```
make ci
```

`make ci` runs `signoff run signoff/request_decoder.toml --only
lock,design,bench,coverage,mutants`, the unit benches, the flow through global
placement with its own checks, the floorplan and scan check with its planted
faults, and `signoff run --early` on the placed database. On a clean clone
it took 27 minutes on 15 cores shared with a detailed routing run (commit
9c2deed), and about 15 minutes alone (commit 69aeb03).

Other targets:

| Target | What it does |
|---|---|
| `make flow` | synthesis, scan, floorplan, power grid, global and detailed placement |
| `make clock-tree`, `global-route`, `detail-route`, `final`, `gds` | the later stages, each from the one before |
| `make route-repair` | slew, setup and hold repair on the extracted routes, then rerouting of the touched nets; the final stage starts from it |
| `make signoff` | every stage from a clean checkout to GDS, the full `signoff run`, then the own checks |
| `make targets` | utilization, SLVT share, insertion delay and skew of each clock, and port-path slack against the B0 margin |
| `make scan-shift` | a gate-level shift through every scan chain |
| `make four-state` | a four-state gate-level run in which no control output may be unknown after reset |
| `make cell-count` | cells by unit |
| `make port-slack` | port-path setup slack of the placed design against the B0 margin |
| `make picture` | the layout picture above |
| `make model` | the Murphi models (outside CI) |
| `make unit` | the unit benches and their listed misses |
| `make bench-depth DEPTH=N` | the workload at another media queue depth |

Each own check has a target with the suffix `-bad` that plants a fault in a
copy of the database and requires the check to fail on it.

## Open items

- **Not signed off.** Run 08 failed `slack`, `electrical`, `clocks`,
  `routing`, `lvs` and `ir`; each stands in `signoff/pending` with its figure
  and cause. The changes made since (grid, gate balance, routing layers, route
  repair in the chain) have not been through a full run.
- **Hold.** The repair after the tree stops on the path from `axil_rst_n` to
  `u_clock_reset.axil_reset_sampled_reg`, which the flow's session, with both
  corners loaded, reads 194 ps short because the divided clock takes the slow
  corner's latency at the fast one. Sign-off reads it at -80.4 ps at SS. The
  rest are mostly scan shift inputs between branches of the tree. Route repair
  on Run 08's routed database inserted 6,774 hold buffers, which took the
  flow's total hold miss from 13.7 to 2.4 ns, and then stopped the stage at its
  cap of 10% new buffers. Run again with the cap at 20%, the hold repair's log
  counted 1,262 inserted buffers with 0.37 ns left, but the database gained
  9,978 cells (9,973 BUFx2 in LVT, 5 in SLVT), a difference that has not been
  traced. Its legalization then moved neighbours, and 26,296 nets were cleared
  for rerouting; with the unchanged cells locked during legalization (commit
  4ced421), a run of the stage on the same database, stopped before
  rerouting, moved no old cell and cleared 18,389 nets. The reset path itself
  has an RTL and SDC fix (commit 2290691) that no layout had used before Run 10.
  Hold repair with one corner loaded has not been tried.
- **Clock tree.** core_clk misses its insertion delay (462.1 ps against 350)
  and skew (117.7 ps against 80) targets on the routed database (Run 08). The
  builder puts the clock gates on its macro tree and pads the register tree to
  their subtrees. `flow/clock_balance.tcl` cut the register skew from 116 to
  61 ps on the Run 09 placement, but the latest branch, 13 levels deep, still
  sets the insertion delay.
- **Detailed routing** stops after four passes, which took 2 hours 43 minutes at
  12 threads and left 25 violations, 4 of them shorts (Run 08). The per-layer
  adjustment moved 40% of M2's wire up in Run 09's global route; its effect on
  detailed routing is not measured.
- **Drop.** The grid of Run 08 read 5.3% at the bump sites. The grid now in the
  flow read 1.8% and 2.3% on a copy of the Run 07 database, not on a run of its
  own.
- **Utilization** starts at 52.2% rather than 54%, because the macro band sets
  the core's height at 1.6:1. The flat netlist is 46,239 cells, 7.5% short of
  the planned 50,000 at the deepest accepted media queue.
- **One mutant survives**, a stage T write pointer bit
  (`request_splitter.sv:431`). It changes no output for any input, since the
  comparison it feeds has the same result for every pointer value, but
  sign-off's proof gave up on it, so it stays a survivor.
- **Two unit bench cases fail** and stay in as listed misses: the drain with two
  ports at 16 KB granules behind a depth-4 media queue (0.897 of line rate),
  and the drain behind a stage T that issues whole requests.
- **A stream of atomics alone** runs at about 172 Gb/s, because every atomic is
  stored in bank 0 of the payload buffer.
- **The die outline** is not yet a locked goal on `die_area_um2`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `sim/` | simulation models of the three SRAM macros and the clock gate cell |
| `model/` | reference model of the block and the Murphi models |
| `tb/`, `tests/` | top-level bench, unit benches, test cases |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | Yosys and OpenROAD scripts, one a stage |
| `scripts/` | project checks and helpers |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, model checking, design review, integration notes |
| `runs/` | run table and run records |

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

The picture shows the routed block of Run 10 (commit 2290691, `make picture
PICTURE_DB=...` on its final database): the ten macros in grey, flip-flops
coloured by unit (parser blue, splitter red, media queues green, payload
buffer orange, AXI4-Lite yellow, completion pink), and other cells in light
grey. Ingress enters on the west edge and the media ports leave on the east
edge.

## Status

This is the A0 netlist taken through scan, the clock tree, routing and GDS,
and judged by the full `signoff run` in both modes at SS, TT and FF. The
latest judged run is Run 10: `make signoff` on a clean clone of commit
2290691 through detailed routing at 14 threads, then, for time, the final
stage, the stream and the full sign-off run outside `make` on the routed database,
without the route repair stage. The block is **not signed off**: the run
ended SIGNOFF FAIL, on `ir` only because its pending row no longer had
anything to cover, with `slack`, `electrical`, `clocks`, `routing` and
`lvs` open. Every item that failed stands in `signoff/pending` with its
Run 10 figure and cause, and the `ir` row is gone.

The RTL is frozen at commit 69aeb03; after it, an RTL change needs a reason
from a report, a review or a failing test. One change has been made since,
at commit 2290691: the divider samples `axil_rst_n` only between `axil_clk`
edges, with a multicycle hold on that path, because Run 08 read setup
+16.6 ps and hold -80.4 ps at SS on the one endpoint
`u_clock_reset.axil_reset_sampled_reg/D`, a window that no repair can open.
The specification lists it under its freeze. In Run 10 that endpoint meets
hold but misses setup by 29.9 ps at SS (see Open items).

The block is flat, so the flat timing across a hierarchy that the specification
asks of hierarchical designs does not apply.

After Run 10 the repairs changed (commits e1aa40c and b32fba9). With both
corners loaded in one OpenROAD session, OpenSTA gives the divided `axil_clk` the slow
corner's latency at the fast corner and the reverse, so the repair after the
tree chased hold misses that sign-off, one corner at a time, does not see,
and left real ones: on the Run 10 tree, -76.7 ps at SS and -53.1 ps at FF,
read one corner at a time. The repairs now run in OpenROAD sessions of one corner
each, hold repair may use the HB delay cells, and the route repair carries
its changes to the routed database as a netlist diff with a netlist and a
guide check. Run 11 took the new repair after the tree to global routing:
hold +2.4 ps at SS and -15.8 ps at FF (2 SRAM address pins) after the tree,
with 5,545 hold buffers against 12,073. No full run has used these commits.

The targets of the specification against what has been measured are given
below. Each figure names its run. SRAM timing and power rest on the kit's
typical-only fakeram views and the assumed 4 mW a macro, so every timing,
power and drop figure is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Ingress rate, workload run | at least 271 Gb/s | 271.5 Gb/s | sign-off `bench`, Run 10 |
| Single-flit read latency | at most 7 cycles | 6 cycles | sign-off `bench`, Run 10 |
| Cells | about 50,000 | 45,821 flat after synthesis, 61,473 placed with the tree and hold buffers | Run 10 |
| Die aspect ratio | 1.58 to 1.62 | 1.600 (231.552 x 144.720 um) | sign-off `goals`, Run 10 |
| Starting utilization | 54% | 52.2% at the floorplan (Run 08), 57.9% routed | `check_targets.tcl`, Run 10 |
| Setup at SS, 5% OCV, 28 ps | no negative slack | -29.9 ps at SS on `axil_rst_n` to `u_clock_reset.axil_reset_sampled_reg/D` (2 endpoints), -8.9 ps at TT, +3.0 ps at FF | sign-off, Run 10 |
| Hold at SS and FF | no negative slack | -89.1 ps at SS (849 endpoints), -72.0 ps at FF (1,234 endpoints), as routed without route repair | sign-off, Run 10 |
| Insertion delay, core_clk and axil_clk | 350 ps, 420 ps | 519.3 ps and 422.0 ps at most (mean 449.6 ps and 398.2 ps) | `check_targets.tcl`, sign-off SS parasitics, Run 10 |
| Skew | 80 ps | 133.8 ps core_clk, 37.1 ps axil_clk | `check_targets.tcl`, sign-off SS parasitics, Run 10 |
| Port registers from the mean arrival | 47 ps | core_clk 61.4 ps at SS, 311 of 1,080 over; axil_clk 23.9 ps | sign-off `clocks`, Run 10 |
| Clock pin slew at TT | 60 ps | 58.2 ps | sign-off `clocks`, Run 10 |
| Port-path setup slack for B0 | at least 140 ps | 173.0 ps or more (media inputs the least) | `check_targets.tcl`, sign-off SS parasitics, Run 10 |
| SLVT share | at most 28% | 7.1% | `check_targets.tcl`, Run 10 |
| Global routing overflow | none | none, 23.6% usage | Run 10 |
| Detailed routing | clean | 19 markers, 5 shorts after four passes | sign-off `routing`, Run 10 |
| DRC | clean | 0 judged markers on 72 of 360 windows | sign-off `drc`, Run 10 |
| LVS | clean | 4 shorts | sign-off `lvs`, Run 10 |
| Power, workload at 943 ps | no target | 95.8 mW, of which 75.7 mW macros | sign-off `power`, Run 10 |
| Static IR drop at the bump sites | 3% a rail | 1.82% VDD, 2.29% VSS | sign-off `ir`, Run 10 |
| Line and branch coverage | at least 90% | 100% and 100% | sign-off `coverage`, Run 10 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | sign-off `mutants`, Run 10 |
| Bench on both netlists, random and all-ones starts | passes | 24 of 24 | sign-off `gatesim`, Run 10 |
| Scan shift, every chain | passes | 8 chains of 1,471 or 1,472 flip-flops | `make scan-shift` on the Run 10 database |
| No control output unknown after reset | passes | 18 outputs known for 320 cycles | `make four-state` on the Run 10 database |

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
it took 12 minutes on 15 cores shared with a detailed routing run (commit
6454514), and about 15 minutes alone (commit 69aeb03).

Other targets:

| Target | What it does |
|---|---|
| `make flow` | synthesis, scan, floorplan, power grid, global and detailed placement |
| `make clock-tree`, `global-route`, `detail-route`, `final`, `gds` | the later stages, each from the one before |
| `make route-repair` | slew, setup and hold repair on the extracted routes in sessions of one corner each, the changes applied to the routed database as a netlist diff, then rerouting of the touched nets; the final stage starts from it |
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

- **Not signed off.** Run 10 left `slack`, `electrical`, `clocks`,
  `routing` and `lvs` open; each stands in `signoff/pending` with its figure
  and cause. The one-corner repairs of commits e1aa40c and b32fba9 have not
  been through a full run; the next release run is `make signoff` at the head.
- **Hold.** Run 10 was judged as routed, without route repair: -89.1 ps at SS
  (849 endpoints) and -72.0 ps at FF (1,234), mostly scan shift inputs
  between branches of the tree. Its repair after the tree loaded both
  corners and left -76.7 ps at SS and -53.1 ps at FF, read one corner at a
  time. The one-corner repair closed hold after the same tree to +2.4 ps at SS
  and -15.8 ps at FF (two address pins of the SRAM
  `u_address_translator.u_way0.u_mem`), in Run 11. The new route repair,
  run on Run 10's routed database, closed hold at both corners in the flow's
  view with 5,066 buffers and applied its changes cleanly; its detailed
  routing of the 10,192 rerouted nets took 45.8 minutes for its first pass
  (5,161 violations left) and had not ended when the Run 11 record was
  written.
- **The reset sampling endpoint misses setup.** After the RTL change of
  commit 2290691, `axil_rst_n` to `u_clock_reset.axil_reset_sampled_reg/D`
  meets hold but misses setup by 29.9 ps at SS and 8.9 ps at TT (Run 10). The
  input budget of `axil_rst_n` (848.7 ps) leaves 94 ps of the cycle to this
  `core_clk` register, through an input buffer, an inverter and the AO21 of
  the load enable. No repair has been tried on it yet.
- **`check_targets.tcl` misses a path.** Its AXI4-Lite inputs read +651.5 ps
  at the worst, although its port list `axil_*` takes in `axil_rst_n`, which
  sign-off reads at -29.9 ps. Why has not been traced; until it is, the
  check's AXI4-Lite and reset figures are not to be trusted.
- **Clock tree.** core_clk misses its insertion delay (519.3 ps against 350)
  and skew (133.8 ps against 80), and axil_clk its insertion delay (422.0 ps
  against 420), on the routed database with sign-off's SS parasitics
  (Run 10). The builder puts the clock gates on its macro tree and pads the
  register tree to their subtrees. `flow/clock_balance.tcl` cut the register
  skew from 116 to 61 ps on the Run 09 placement, but the routed Run 10
  database reads 133.8 ps. The core_clk port registers spread 61.4 ps from the
  mean arrival at SS against 47 ps (311 of 1,080), which Run 08 met; the
  cause has not been traced.
- **Detailed routing** stops after four passes, which took 2 hours 34 minutes
  at 14 threads and left 20 violations, 5 of them shorts (Run 10), against
  2 hours 43 minutes and 25 at 12 threads in Run 08. The per-layer adjustment
  of commit 8d0f57f changed little there.
- **Slew.** 25 data pins exceed 320 ps at SS on the routed database (worst
  374.5 ps), left for the route repair, which Run 10 did not run.
- **Utilization** starts at 52.2% rather than 54%, because the macro band sets
  the core's height at 1.6:1. The flat netlist is 45,821 cells (Run 10), 8.4%
  short of the planned 50,000 at the deepest accepted media queue.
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

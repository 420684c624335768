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

The picture shows the routed block of Run 16 (the commands of `make
picture` on its final database): the ten macros in grey, flip-flops
coloured by unit (parser blue, splitter red, media queues green, payload
buffer orange, AXI4-Lite yellow, completion pink), and other cells in light
grey. Ingress enters on the west edge and the media ports leave on the east
edge.

## Status

This is the A0 netlist taken through scan, the clock tree, routing and GDS,
and judged by the full `signoff run` in both modes at SS, TT and FF. The
latest judged run is Run 16: `make signoff NUM_THREADS=14 SIGNOFF_CORES=12
SIGNOFF_FLAGS=--record` in one build folder, started empty, in which `make`
ran every stage from synthesis through the route repair, the stream, the
full sign-off run and the own checks, with the stage scripts of commit
92a5aa8 (the Run 16 record gives its one restart and what it kept). The
block is **not signed off**: two sign-off items stay open, each in
`signoff/pending` with its Run 16 figure and cause:

- `slack`: setup -3.8 ps at SS on one endpoint, launched by an SRAM clock
  pin with 190 ps of slew; hold passes in both modes at every corner;
- `clocks`: 52 clock pins over the 60 ps slew limit at TT (208.9 ps at
  worst), from the balance buffers in front of the ungated sinks; port skew
  passes.

The own check `targets` stands in `signoff/pending` too (core_clk insertion
delay and skew, and the media inputs' port-path slack for B0). Routing is
clean, LVS finds no short or open, and slew on data pins passes. The run
itself printed SIGNOFF FAIL, because those three items had
pending rows from Run 12 that no longer fail; the rows were then removed.

Commit 3148ec2, after Run 16, changes the clock tree: SLVT tree buffers,
and balance buffers grouped by 15 um squares with a BUFx12 for each SRAM's
clock pins. It has been run to the tree step (Run 17), and `make signoff` at that
commit (Run 18) had reached detailed routing, with setup +0.4 ps and hold
+0.8 ps at SS and no overflow at global routing, when these figures were
written. Commit 0de2737 then adds a 10 ps setup margin to the route repair.
The figures below are Run 16's unless a row says otherwise.

The RTL is frozen at commit 69aeb03; after it, an RTL change needs a reason
from a report, a review or a failing test. One change has been made since,
at commit 2290691: the divider samples `axil_rst_n` only between `axil_clk`
edges, with a multicycle hold on that path, because Run 08 read setup
+16.6 ps and hold -80.4 ps at SS on the one endpoint
`u_clock_reset.axil_reset_sampled_reg/D`, a window that no repair can open.
The specification lists it under its freeze. Run 10 then read -29.9 ps of
setup at SS there; since commit 425b878 the clock stage delays that
register's clock by buffers of useful skew: Run 12 read +3.5 ps at SS
there, +13.5 ps at TT and +22.7 ps at FF, and in Run 16 it is the worst
setup path at TT (+37.7 ps) and FF (+45.0 ps).

The block is flat, so the flat timing across a hierarchy that the specification
asks of hierarchical designs does not apply.

The targets of the specification against what has been measured are given
below. Each figure names its run. SRAM timing and power rest on the kit's
typical-only fakeram views and the assumed 4 mW a macro, so every timing,
power and drop figure is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Ingress rate, workload run | at least 271 Gb/s | 271.5 Gb/s | sign-off `bench`, Run 16 |
| Single-flit read latency | at most 7 cycles | 6 cycles | sign-off `bench`, Run 16 |
| Cells | about 50,000 | 45,831 flat after synthesis, 60,766 routed with the tree, hold and repair buffers | Run 16 |
| Die aspect ratio | 1.58 to 1.62 | 1.600 (231.552 x 144.720 um) | sign-off `goals`, Run 16 |
| Starting utilization | 54% | 52.2% at the floorplan (Run 08), 58.7% routed | `check_targets.tcl`, Run 16 |
| Setup at SS, 5% OCV, 28 ps | no negative slack | -3.8 ps at SS (1 endpoint, `u_address_translator.u_way3.u_mem/rd_out[0]` to `u_address_translator.s_turn_next[1]_reg/D`), +37.7 ps at TT, +45.0 ps at FF | sign-off, Run 16 |
| Hold at SS and FF | no negative slack | +21.7 ps at SS, +19.0 ps at TT, +14.0 ps at FF in the functional mode; +5.5 ps at FF in the shift mode | sign-off, Run 16 |
| Insertion delay, core_clk and axil_clk | 350 ps, 420 ps | 439.0 ps and 419.6 ps at most (mean 364.7 ps and 370.2 ps) | `check_targets.tcl`, sign-off SS parasitics, Run 16 |
| Skew | 80 ps | 96.6 ps core_clk, 76.3 ps axil_clk | `check_targets.tcl`, sign-off SS parasitics, Run 16 |
| Port registers from the mean arrival | 47 ps | core_clk 35.8 ps at SS, none of 1,080 over | sign-off `clocks`, Run 16 |
| Clock pin slew at TT | 60 ps | 208.9 ps at `release_first_line[7]_reg/CLK`, 52 of 11,774 pins over | sign-off `clocks`, Run 16 |
| Port-path setup slack for B0 | at least 140 ps | 134.5 ps on the media inputs, 156.9 ps or more on the others | `check_targets.tcl`, sign-off SS parasitics, Run 16 |
| SLVT share | at most 28% | 6.0% | `check_targets.tcl`, Run 16 |
| Global routing overflow | none | none, 22.89% usage | Run 16 |
| Detailed routing | clean | clean: 0 violations, 0 shorts, 0 of 61,457 nets open | sign-off `routing`, Run 16 |
| DRC | clean | 0 judged markers on 72 of 360 windows | sign-off `drc`, Run 16 |
| LVS | clean | 0 shorts, 0 opens (metal and vias traced to the cells' pins; the kit has no LVS deck) | sign-off `lvs`, Run 16 |
| Power, workload at 943 ps | no target | 96.3 mW, 75.7 mW of it the SRAMs' assumed power | sign-off `power`, Run 16 |
| Static IR drop at the bump sites | 3% a rail | 1.82% VDD, 2.30% VSS | sign-off `ir`, Run 16 |
| Line and branch coverage | at least 90% | 100% and 100% (1,000 lines, 455 branches) | sign-off `coverage`, Run 16 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | sign-off `mutants`, Run 16 |
| Bench on both netlists, random and all-ones starts | passes | 24 of 24 | sign-off `gatesim`, Run 16 |
| Scan shift, every chain | passes | 8 chains of 1,471 or 1,472 flip-flops | `make scan-shift` in `make signoff`, Run 16 |
| No control output unknown after reset | passes | 18 outputs known for 320 cycles | `make four-state` in `make signoff`, Run 16 |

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
it took 13 minutes on 15 cores shared with a clock stage and a sign-off run
(commit 4f2cf62), and about 15 minutes alone (commit 69aeb03).

Other targets:

| Target | What it does |
|---|---|
| `make flow` | synthesis, scan, floorplan, power grid, global and detailed placement |
| `make clock-tree`, `global-route`, `detail-route`, `final`, `gds` | the later stages, each from the one before |
| `make route-repair` | slew, setup and hold repair on the extracted routes in sessions of one corner each, the changes applied to the routed database as a netlist diff, incremental global routing of the touched nets, then detailed routing of every net again in a new session; the final stage starts from it |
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

- **Not signed off.** Run 16 left `slack` (setup -3.8 ps at SS on one
  endpoint) and `clocks` (clock pin slew at TT) open, and the own check
  `targets`; each stands in `signoff/pending` with its figure and cause.
  Both sign-off items come from the balance buffers in front of the ungated
  sinks: single BUFx2 or BUFx4 cells drove groups that mixed registers with
  SRAM clock pins of 25 fF each, up to 58 fF. Commit 3148ec2 groups those
  sinks by 15 um squares as well as by leaf net and drives each SRAM's
  clock pins with a BUFx12; on Run 16's placement, with the tree step alone
  and placement parasitics, no clock pin then exceeds 53 ps of slew at SS
  (74 did). It has not yet been routed or judged.
- **Clock tree targets.** On Run 16's routed database with sign-off's SS
  parasitics, core_clk insertion is 439.0 ps at most (mean 364.7 ps)
  against 350 ps and its skew 96.6 ps against 80 ps; axil_clk meets both
  (419.6 ps, 76.3 ps). The three latest core_clk sinks sit behind the one
  slow balance buffer above, and the rest arrive by 401.0 ps. Commit
  3148ec2 also builds the tree with SLVT BUFx12: at the tree step on
  placement parasitics the mean fell from 393.0 to 347.2 ps and the SLVT
  share rose from 7.0% to 10.1% (Run 17). Whether the routed tree meets
  350 and 80 ps is open; the tree is frozen for B0, so it must meet them
  in A0.
- **Media inputs' margin for B0.** The worst media input path keeps
  134.5 ps against the 140 ps that the B0 budget change needs (168.2 ps in
  Run 12): `media2_ready` passes two hold cells of 106.4 ps in all before
  its logic. The hold repair on the inputs and the B0 margin pull against
  each other there; no change has been tried yet.
- **The route repair's reading of setup.** The route repair repaired
  `u_address_translator.s_turn_next[1]_reg/D` to +0.7 ps on the flow's own
  extraction, where sign-off read -3.8 ps on the rerouted block. The
  repair does not yet leave a margin for that difference.
- **Detailed routing** in its own stage stops after four passes (24
  violations in Run 16); only the route repair's routing of every net,
  with up to nine passes, reaches the final database, and it ended with
  none after seven (1 hour 37 minutes at 14 threads).
- **Utilization** starts at 52.2% rather than 54%, because the macro band sets
  the core's height at 1.6:1. The flat netlist is 45,821 cells (sign-off's
  synthesis, Run 16), 8.4% short of the planned 50,000 at the deepest
  accepted media queue.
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
- **Repeated code.** `duplicates` lists the `detailed_route` call that
  `flow/detail_route.tcl` and `flow/route_detail_again.tcl` share, and two
  buffer insertion loops of the same shape in `flow/clock_balance.tcl`.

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

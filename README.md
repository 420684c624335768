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

The picture shows the routed block of Run 12 (`make picture
PICTURE_DB=...` on its final database): the ten macros in grey, flip-flops
coloured by unit (parser blue, splitter red, media queues green, payload
buffer orange, AXI4-Lite yellow, completion pink), and other cells in light
grey. Ingress enters on the west edge and the media ports leave on the east
edge.

## Status

This is the A0 netlist taken through scan, the clock tree, routing and GDS,
and judged by the full `signoff run` in both modes at SS, TT and FF. The
latest judged run is Run 12: `make signoff NUM_THREADS=14 SIGNOFF_CORES=12
SIGNOFF_FLAGS=--record` on a clean clone, every stage from synthesis through
detailed routing through `make` in one build folder, with the scripts of
commit 3597bab (the Run 12 record gives the two restarts and what they
kept). The block is **not
signed off**: the run ended SIGNOFF OPEN (22 passed; open: `routing`,
`lvs`, `slack`, `clocks`, `electrical`), and every item that failed stands
in `signoff/pending` with its Run 12 figure and cause. `make` itself stopped
in the route repair's detailed routing (DRT-1231, a pin without an access
point), so the final stage, the stream, the sign-off run and the own checks
ran outside `make`, by its commands, on the database of detailed routing:
the judged block has no repair after routing, as in Run 10. Run 13 ran
`make signoff` again in the same build folder from the route repair, with
the retry of commit e965bac; the route repair's routing stopped three times
on DRT-1231 and `make` with it, so nothing new was judged (Run 13 record).

Since Run 12 the clock stage has changed (commits dd7a121, 5fc85c5 and
858934f: parasitics before the constraints, and a tree without the
builder's latency padding whose early branches are delayed towards the mean
arrival). Runs 14 and 15 took Run 12's placement through global routing
with them; no database built with them has yet been routed in detail or
judged, so the figures below are still Run 12's unless a row says
otherwise.

The RTL is frozen at commit 69aeb03; after it, an RTL change needs a reason
from a report, a review or a failing test. One change has been made since,
at commit 2290691: the divider samples `axil_rst_n` only between `axil_clk`
edges, with a multicycle hold on that path, because Run 08 read setup
+16.6 ps and hold -80.4 ps at SS on the one endpoint
`u_clock_reset.axil_reset_sampled_reg/D`, a window that no repair can open.
The specification lists it under its freeze. Run 10 then read -29.9 ps of
setup at SS there; since commit 425b878 the clock stage delays that
register's clock by two buffers of useful skew, and Run 12 reads
+3.5 ps at SS there, +13.5 ps at TT and +22.7 ps at FF.

The block is flat, so the flat timing across a hierarchy that the specification
asks of hierarchical designs does not apply.

The targets of the specification against what has been measured are given
below. Each figure names its run. SRAM timing and power rest on the kit's
typical-only fakeram views and the assumed 4 mW a macro, so every timing,
power and drop figure is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Ingress rate, workload run | at least 271 Gb/s | 271.5 Gb/s | sign-off `bench`, Run 12 |
| Single-flit read latency | at most 7 cycles | 6 cycles | sign-off `bench`, Run 12 |
| Cells | about 50,000 | 45,831 flat after synthesis, 60,196 placed with the tree and hold buffers | Run 12 |
| Die aspect ratio | 1.58 to 1.62 | 1.600 (231.552 x 144.720 um) | sign-off `goals`, Run 12 |
| Starting utilization | 54% | 52.2% at the floorplan (Run 08), 58.7% routed | `check_targets.tcl`, Run 12 |
| Setup at SS, 5% OCV, 28 ps | no negative slack | +3.5 ps at SS, +13.5 ps at TT, +22.7 ps at FF, each on `axil_rst_n` to `u_clock_reset.axil_reset_sampled_reg/D` | sign-off, Run 12 |
| Hold at SS and FF | no negative slack | -4.4 ps at SS (3 endpoints), -16.1 ps at TT (20), -24.1 ps at FF (126), as routed without route repair | sign-off, Run 12 |
| Insertion delay, core_clk and axil_clk | 350 ps, 420 ps | 526.2 ps and 421.7 ps at most (mean 447.3 ps and 397.8 ps) | `check_targets.tcl`, sign-off SS parasitics, Run 12 |
| Skew | 80 ps | 140.0 ps core_clk, 37.1 ps axil_clk | `check_targets.tcl`, sign-off SS parasitics, Run 12 |
| Port registers from the mean arrival | 47 ps | core_clk 59.1 ps at SS, 303 of 1,080 over | sign-off `clocks`, Run 12 |
| Clock pin slew at TT | 60 ps | passes | sign-off `clocks`, Run 12 |
| Port-path setup slack for B0 | at least 140 ps | 168.2 ps or more (media inputs the least) | `check_targets.tcl`, sign-off SS parasitics, Run 12 |
| SLVT share | at most 28% | 7.7% | `check_targets.tcl`, Run 12 |
| Global routing overflow | none | none, 23.1% usage | Run 12 |
| Detailed routing | clean | 22 markers, 6 shorts after four passes | sign-off `routing`, Run 12 |
| DRC | clean | 0 judged markers on 72 of 360 windows | sign-off `drc`, Run 12 |
| LVS | clean | 3 shorts | sign-off `lvs`, Run 12 |
| Power, workload at 943 ps | no target | 95.5 mW | sign-off `power`, Run 12 |
| Static IR drop at the bump sites | 3% a rail | 1.82% VDD, 2.29% VSS | sign-off `ir`, Run 12 |
| Line and branch coverage | at least 90% | 100% and 100% | sign-off `coverage`, Run 10 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | sign-off `mutants`, Run 10 |
| Bench on both netlists, random and all-ones starts | passes | 24 of 24 | sign-off `gatesim`, Run 12 |
| Scan shift, every chain | passes | 8 chains of 1,471 or 1,472 flip-flops | `scan_shift_sim.py` on the Run 12 database |
| No control output unknown after reset | passes | 18 outputs known for 320 cycles | `four_state_reset.py` on the Run 12 database |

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

- **Not signed off.** Run 12 left `slack`, `electrical`, `clocks`,
  `routing` and `lvs` open; each stands in `signoff/pending` with its figure
  and cause.
- **`make signoff` stops in the route repair.** Its detailed routing of
  the 1,702 rerouted nets stopped in its third pass with DRT-1231 on
  `u_request_splitter.t_entry[1][284]_reg/SE`, a pin of a net that the
  repairs did not change (Run 12). In Run 13 the retry of commit e965bac
  destroyed that net's wires and routed again in the same session; each
  attempt began with more violations than the one before (2,595, 4,100
  and 5,584 after the first pass), the second stopped with DRT-1231 on
  `u_request_splitter.c_descriptor[67]_reg/SI` and the third on
  `u_media_queue2.entries[10][21]_reg/SE`, and `make` stopped again with
  nothing judged. Since commit
  d7b9358 each attempt runs in a new session from one database written
  after the incremental global routing, with the nets of every pin named
  so far unrouted; that has run only as far as the router's setup, on
  Run 12's repaired routing. Each attempt takes about 70 minutes to its
  third pass at 14 threads.
- **Hold.** Run 12 was judged as routed, without route repair: -4.4 ps at SS
  (3 endpoints), -16.1 ps at TT (20) and -24.1 ps at FF (126), against
  -89.1 ps, -79.8 ps and -72.0 ps in Run 10. On that database the route
  repair read -4.4 ps at SS and brought hold at SS and FF to +15 ps in its
  own view, with 12 and 796 hold cells, before its routing stopped.
- **The port reference before the parasitics.** The SDC's `at_mean_arrival`
  picks the register at the mean clock arrival as the reference of the port
  budgets, from the arrivals at the moment the SDC is read. Up to commit
  6baf7b3 the clock stage and global routing read the SDC before their
  parasitics, so the reference came from arrivals without wire parasitics
  (80 ps early on Run 12's routed database). Since commit dd7a121 every
  stage after the tree reads its parasitics first. On Run 12's placement
  (Run 14, to global routing) the clock stage's setup repair then ended at
  +0.1 ps with 79 resizes, where Run 12's ended at -28.2 ps after 847, and
  global routing read setup +0.5 ps at SS where Run 12 read -93.8 ps. No
  run has yet routed and judged a database built this way.
- **`check_targets.tcl` read one path group.** Up to commit 8983016 it took
  the first path that `find_timing_paths` returned for each interface, one
  for each capturing clock, so the AXI4-Lite inputs were read against
  `axil_clk` alone (+651.5 ps in Run 10, where sign-off read -29.9 ps from
  `axil_rst_n` to a `core_clk` register). It now takes the least slack over
  all of them; on the clock tree database of Run 12 the AXI4-Lite inputs
  read -7.9 ps where the old script read +638.4 ps.
- **Clock tree.** On the routed database of Run 12, core_clk misses its
  insertion delay (526.2 ps against 350) and skew (140.0 ps against 80),
  and axil_clk its insertion delay (421.7 ps against 420), with sign-off's
  SS parasitics; the core_clk port registers spread 59.1 ps from the mean
  arrival at SS against 47 ps (303 of 1,080), all before it. The builder
  treated the clock gates as macros and padded the register tree and the
  gates' feeds with delay buffers to their subtrees' latency, and the late
  gate branches pulled the mean of all sinks above the port registers.
  Commits 5fc85c5 and 858934f build the tree without that padding and
  delay the early branches (ungated registers, SRAM clock pins, clock
  gates) towards the mean of all sinks. On Run 12's placement at global
  routing (Run 15, global-route parasitics, func mode, late arrivals) the
  core_clk sinks then arrive from 410.1 to 506.0 ps (mean 438.4 ps) where
  the padded tree read 457.5 to 612.0 ps (mean 529.0 ps), and every port
  register lies within 31.4 ps of the mean. Global-route parasitics read
  clock arrivals later than sign-off's extraction, and the tree has not
  yet been routed or judged; whether it meets 350 and 80 ps is open. The
  latest sink is an SRAM read clock, on which the balance's buffers
  overshoot.
- **Detailed routing** stops after four passes, which took 1 hour 42 minutes
  at 14 threads and left 22 violations, 6 of them shorts (Run 12).
- **Slew.** 19 data pins exceed 320 ps at SS on the routed database (worst
  360.6 ps), left for the route repair, which stopped before it wrote a
  database (Run 12).
- **Utilization** starts at 52.2% rather than 54%, because the macro band sets
  the core's height at 1.6:1. The flat netlist is 45,821 cells (sign-off's
  synthesis, Run 12), 8.4%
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

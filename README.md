# Fabric Request Decoder

The request decoder serves one fabric port of a memory-pool switch, and each of
the switch's 16 ports holds its own copy. It takes packets from the port's link
layer as a 256-bit flit stream, checks each packet's CRC-32 and sequence number,
translates its fabric address through a 4-way page table cache, cuts the request
at the media interleave boundary and issues up to four pieces to four media
ports. Failures return as NACKs on the completion port, and configuration and
counters sit behind AXI4-Lite. The block is laid out flat in ASAP7 at 1.06 GHz
(943 ps at SS, 0.63 V, 100 C) with ten SRAM macros, and ships in two
revisions: A0, and B0, which the top level's I/O-budget and bus-move ECO makes
from the A0 database by script.

![Routed layout](runs/layout_placed.png)

The picture shows A0 of this revision, the final database of Run 30
(`make picture PICTURE_DB=build/flow/final/request_decoder.odb`): the ten
macros in grey, flip-flops coloured by unit (parser blue, splitter red,
media queues green, payload buffer orange, AXI4-Lite yellow, completion
pink), and other cells in light grey. Ingress enters on the west edge and
the media ports leave on the east edge.

## Release 1.0 and this revision

Release 1.0 (commit 4e8f89d) shipped A0 and B0, both signed off by Run 25, one
`make signoff` from an empty build folder that printed **SIGNOFF PASS** for
both revisions, and by the release runs (`signoff run ... --release`).

This revision changes the RTL of release 1.0 and is laid out again:

- each media port has a slot in the payload drain, which sends a write's or
  atomic's command with its first payload read, in place of the port lock of
  stage T, so writes and atomics that share a port run at line rate;
- the drain serves nearly empty media queues first, so line rate holds at
  every queue depth from 4 to 12;
- the media queues have the planned depth of 8 instead of 12, and the outline
  is derived again for 54% starting utilization (222.048 x 140.400 um);
- ENABLE, INTERLEAVE and the indirect read are reset only by a reset of both
  domains, so an AXI4-Lite reset alone no longer changes the interleave that
  live traffic uses, and an indirect read written during a core reset returns
  the selected entry.

**This revision is signed off: the sign-off runs of its A0 and B0 print
SIGNOFF PASS, and so do their release runs (`signoff run ... --release`).**

Run 30, `make signoff NUM_THREADS=12 SIGNOFF_FLAGS=--record`, started from
an empty build folder at commit a9fa31f, continued from its floorplan at
commit c1603f1, and went on in the same folder at commit 9fb1ad3 from the
A0 final database and GDS, to the B0 ECO and the own checks. The sign-off
runs and the release runs of both revisions were made on Run 30's final
databases at commit b30717d (record "Runs 27 to 30: drain slots, depth 8 and a
new outline", section 6). No metal ECO was made for these changes, so no
ECO patch of them stands in the tree.

## Targets and results

The targets of the specification against what has been measured are given
below. The columns of this revision hold Run 30's figures; the columns of
release 1.0 hold Run 25's figures for the RTL of commit 4e8f89d (record
"Run 25: make signoff from an empty build folder again").
SRAM timing and power rest on the kit's typical-only fakeram views and the
assumed 4 mW a macro, so every timing, power and drop figure is an estimate.

| Target | Specification | This revision, A0 (Run 30) | This revision, B0 (Run 30) | Release 1.0, A0 (Run 25) | Release 1.0, B0 (Run 25) | Source |
|---|---|---|---|---|---|---|
| Ingress rate, lowest of the workload run's 32 streams, each judged on its own (specification, section 7.1) | at least 271 Gb/s in every stream | 271.5 Gb/s in every stream at seed 1; 271.1 Gb/s at depths 4, 8 and 12, seeds 1 to 4 (`make bench-depth`) | the same RTL: 271.5 Gb/s | 271.5 Gb/s on the run's earlier four streams | the same | sign-off `bench`, `scripts/bench_at_depth.sh` |
| Single-flit read latency | at most 7 cycles | 6 cycles | 6 cycles | 6 cycles | 6 cycles | sign-off `bench` |
| Cells | about 44,000 synthesized at media queue depth 8 (specification, section 1) | 44,409 synthesized; 56,341 placed instances | 56,589 placed instances; 248 added and 0 removed by the ECO | 46,160 synthesized at depth 12, 61,296 instances in the final netlist | 259 instances added and 0 removed by the ECO | sign-off `size`, `placement`, B0 repair log |
| Die area | 30,851 to 31,413 um2 at depth 8 (section 5.1) | 31,176 um2 (222.048 x 140.400 um, 1.582) | the same outline (frozen) | 32,517 um2 (228.096 x 142.560 um, 1.600) | the same outline (frozen) | sign-off `goals` |
| Starting utilization | 53.5 to 54.5% | 53.9% | \- | 53.9% | \- | floorplan stage, `check_targets.tcl` |
| Setup at SS, 5% OCV, 28 ps | no negative slack | +9.5 ps; +20.7 ps at TT, +28.2 ps at FF | +9.6 ps; +20.7 ps at TT, +28.3 ps at FF | +17.8 ps; +27.4 ps at TT, +33.5 ps at FF | +18.4 ps; +27.7 ps at TT, +33.8 ps at FF | sign-off `slack` |
| Hold in both modes at SS, TT and FF | no negative slack | +7.8 ps at FF | +9.6 ps at FF | +8.4 ps at FF | +9.4 ps at FF | sign-off `slack` |
| Slew | 320 ps | 279.4 ps at SS | 315.8 ps at SS | 296.9 ps at FF | 317.3 ps at FF | sign-off `electrical` |
| Insertion delay, core_clk and axil_clk | 350 ps, 420 ps | 335.3 ps and 347.6 ps | 336.4 ps and 347.2 ps, tree frozen | 340.9 ps and 367.2 ps | 341.6 ps and 365.5 ps, tree frozen | `check_targets.tcl` |
| Skew | 80 ps | 52.8 ps, 67.9 ps | 53.8 ps, 67.8 ps | 52.0 ps, 68.0 ps | 52.0 ps, 67.8 ps | `check_targets.tcl` |
| Port-path setup slack | A0: at least 140 ps at A0's budgets; B0: no negative slack at B0's budgets | 160.8 ps or more | +9.6 ps or more; every group at its budget (`make b0-budgets`) | 162.0 ps or more | +18.4 ps or more on every group | `check_targets.tcl`, sign-off `slack` |
| SLVT share | at most 28% | 9.4% | 9.3% | 8.6% | 8.9% | `check_targets.tcl` |
| Routing | no overflow, clean | no overflow (24.31% usage); 0 violations | 0 violations; every net routed again | none; 0 violations | 0 violations; every net routed again | stage logs, sign-off `routing` |
| DRC, LVS, IR drop | clean, clean, 3% a rail | pass; pass; drop 2.25% (VSS) | pass; pass; drop 2.19% (VSS) | pass; drop 2.41% | pass; drop 2.42% | sign-off `drc`, `lvs`, `ir` |
| Power, workload at 943 ps | no target | 99.43 mW | 100.04 mW | 99.36 mW | 99.98 mW | sign-off `power` |
| Coverage, mutants | 90%; 26 of 30 | 100% lines and branches; 29 of 30 caught, the survivor proved equivalent at the ports while valid is high (`make mutant-proof`) | the same RTL | 100%; 29 of 30 | the same RTL | sign-off `coverage`, `mutants` |
| Unit benches | pass, misses listed | 17 pass; 1 listed miss (whole-request stage T, 0.714, bounds 0.709 to 0.719) | the same RTL | 2 listed misses | \- | `make unit`, `make unit-bad` |
| Scan shift, four-state reset | pass | pass: 1,565 shift cycles; 18 outputs known | pass: 1,565 shift cycles; 18 outputs known | pass: 1,796 shift cycles; 18 outputs known | pass | `make scan-shift`, `make four-state`, and their B0 targets |
| B0: disturbed instances, budgets, frozen clock tree | at most 2%; 50/52/45/45%; no clock-cell change | \- | 0.87%; budgets pass; 0 clock-tree changes | \- | 1.09%; budgets pass; 0 clock-tree changes | sign-off `goals`, `frozen`, `make b0-budgets` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks, 30 at `--release` | SIGNOFF PASS: 30 checks, 31 at `--release` | SIGNOFF PASS: 29 checks, 30 at `--release` | SIGNOFF PASS: 30 checks, 31 at `--release` | `signoff run` |

The layout figures of this revision come from Run 30's sign-off runs, and
from `scripts/check_targets.tcl` on each revision's final database with
sign-off's SS parasitics (for B0 its insertion, skew and SLVT figures only,
since its port budgets are those of `make b0-budgets`). The depth figures
come from `scripts/bench_at_depth.sh` on the RTL of commit a9fa31f.

## Status

Closed in this revision: the line-rate cases of writes and atomics that share
a port, the depth-4 drain, the AXI4-Lite reset under live traffic, the
indirect read across a core reset, and the queue depth, each with a test in
the bench that failed on release 1.0's RTL; the specification's and
interface's gaps; the workload figure judged on every stream; and the unit
runner's rule for a listed miss (`make unit-bad` rejects six planted faults).

Open:

- **Five-hour target.** Run 25 took 5 hours 45 minutes. Run 30 ran in two
  parts, 18:58 to 22:28 to the A0 GDS and 22:42 to 00:20 for the sign-off
  runs, the B0 ECO and the own checks, about 5 hours 8 minutes in all.
  Every net is routed four times (in the detailed route, in both repair
  rounds and in B0). `ROUTE_ROUNDS=1` leaves out one round but read hold
  -4.1 ps at FF in Run 26, so the default stays at two.
- **Incremental detailed routing cannot finish on this block**, so the
  route repair, the route ECO and B0 route every net again, although B0's
  plan asks for the touched nets alone; the router stops on DRT-1231 at
  pins that no change touched (record "Run 26: trials of the B0 and
  one-round routing settings", section 1).
- **The two-corner session of the threshold-swap step** reads the
  `axil_rst_n` sample 30 ps worse than sign-off, because `axil_clk` takes
  slow delays up to its divider at FF there.
- **Known limits** of the drain's wait, a second indirect read, the reset
  paths of `axil_clk` and the spread streams, which are judged at ingress
  only, are listed in the Integration Notes, section 10.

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
lock,design,bench,coverage,mutants` and then the proof of the surviving
mutant (`make mutant-proof`), the unit benches and their planted faults
(`make unit-bad`), the flow through global
placement with its own checks, the floorplan and scan check with its planted
faults, the check of B0's port budgets on the placed design and on a planted
fault, and `signoff run --early` of A0 and of B0 on the placed database. On a
clean clone of commit cc6555c with an empty HOME it took 8 minutes on 15
cores, with no other run beside it.

Other targets:

| Target | What it does |
|---|---|
| `make flow` | synthesis, scan, floorplan, power grid, global and detailed placement |
| `make clock-tree`, `global-route`, `detail-route`, `final`, `gds` | the later stages, each from the one before |
| `make route-repair` | slew, setup and hold repair on the extracted routes in sessions of one corner each, the changes applied to the routed database as a netlist diff with incremental global routing of the touched nets, then detailed routing of every net again in a new session (`REPAIR_REROUTE = all`), and LVT-to-SLVT swaps on the paths below the setup margin on its own extraction |
| `make route-eco` | one more round on the extraction of the routed database: slew, setup and hold repair, buffers and SLVT drivers for nets that stay over the slew limit, detailed routing of every net again on its guides (`ECO_REROUTE = all`), and the LVT-to-SLVT swap step; the final stage starts from it |
| `make signoff` | every stage from a clean checkout to the A0 GDS, then the full `signoff run` of A0 on `SIGNOFF_BESIDE_CORES` cores beside the B0 ECO to its GDS, the full `signoff run` of B0, the pin order tables and the own checks; `ROUTE_ROUNDS=1` leaves out the route repair and runs the route ECO on the detailed route (Run 26: hold -4.1 ps at FF, so not signed off) |
| `make b0` | the B0 ECO from the A0 final database, to its GDS (Integration Notes, section 8) |
| `make b0-budgets`, `b0-floorplan` | B0's port budgets as the timer holds them in both modes, and the floorplan and pin check on the B0 database |
| `make b0-scan-shift`, `b0-four-state` | the scan shift and the four-state reset run on the B0 database |
| `make targets` | utilization, SLVT share, insertion delay and skew of each clock, and port-path slack against the B0 margin |
| `make scan-shift` | a gate-level shift through every scan chain |
| `make mutant-proof` | the proof that the mutant left alive by the mutants check is equivalent at the ports while valid is high, with the same bit held at 0 and a drain command without its slot as planted faults |
| `make four-state` | a four-state gate-level run in which no control output may be unknown after reset |
| `make cell-count` | cells by unit |
| `make port-slack` | port-path setup slack of the placed design against the B0 margin |
| `make picture` | the layout picture above |
| `make handoff` | the hand-off views of one revision (`HANDOFF_REVISION=a0` or `b0`) from its final database, GDS and sign-off parasitics, into `build/handoff/a0` or `b0` (Integration Notes, section 1) |
| `make pin-order-table` | the committed pin order table of a revision, `doc/pin_order_a0.csv` or `b0` |
| `make model` | the Murphi models (outside CI) |
| `make unit` | the unit benches and their listed misses |
| `make unit-bad` | the unit runner on planted faults, each of which must fail |
| `make bench-depth DEPTH=N` | the workload at another media queue depth |

Each own check has a target with the suffix `-bad` that plants a fault in a
copy of the database and requires the check to fail on it.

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

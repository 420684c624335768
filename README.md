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

The picture shows the routed A0 block of Run 25 (`make picture
PICTURE_DB=build/flow/final/request_decoder.odb`, on the database that its
sign-off run judged): the ten macros in grey, flip-flops coloured by unit
(parser blue, splitter red, media queues green, payload buffer orange,
AXI4-Lite yellow, completion pink), and other cells in light grey. Ingress
enters on the west edge and the media ports leave on the east edge.

## Release 1.0

Release 1.0 ships A0 and B0. Every figure of the release comes from Run 25
at commit 4e8f89d: one `make signoff` from an empty build folder that built
A0 to its GDS and B0 by its ECO, and printed **SIGNOFF PASS** for both. The
release runs (`signoff run ... --release`) printed SIGNOFF PASS for both
revisions on those databases. What is closed and what is open is under
"Status" and "Open items" below.

## Targets and results

The targets of the specification against what has been measured are given
below. Every figure is from Run 25 (record "Run 25: make signoff from an
empty build folder again"). SRAM timing and power rest on the kit's
typical-only fakeram views and the assumed 4 mW a macro, so every timing,
power and drop figure is an estimate.

| Target | Specification | A0, Run 25 | B0, Run 25 | Source |
|---|---|---|---|---|
| Ingress rate, lowest of the workload run's streams, each judged on its own (specification, section 7.1) | at least 271 Gb/s in every stream | to be measured (Run 25 measured 271.5 Gb/s on the run's earlier four streams) | to be measured | sign-off `bench` |
| Single-flit read latency | at most 7 cycles | 6 cycles | 6 cycles | sign-off `bench` |
| Cells | about 46,000 synthesized (specification, section 1) | 46,160 after synthesis, 61,296 instances in the final netlist | 259 instances added and 0 removed by the ECO | sign-off `size`, `make scan-shift`, sign-off `frozen` |
| Die area | 32,130 to 32,710 um2 | 32,517 um2 (228.096 x 142.560 um, 1.600) | the same outline (frozen) | sign-off `goals`, `frozen` |
| Starting utilization | 53.5 to 54.5% | 53.9% at the floorplan, 60.7% routed | 60.9% routed | `check_targets.tcl` |
| Setup at SS, 5% OCV, 28 ps | no negative slack | +17.8 ps (`axil_rst_n` to `u_clock_reset.axil_reset_sampled_reg`); +27.4 ps at TT, +33.5 ps at FF | +18.4 ps (the same path); +27.7 ps at TT, +33.8 ps at FF | sign-off `slack` |
| Hold in both modes at SS, TT and FF | no negative slack | +8.4 ps at FF in both modes (`u_packet_parser.queue_entry[4][81]_reg` to `c_sequence[5]_reg`); at least +13.7 ps at SS and TT | +9.4 ps at FF in both modes (`payload_write_data[254]_reg` to `u_request_splitter.c_descriptor[64]_reg`); at least +13.4 ps at SS and TT | sign-off `slack` |
| Slew | 320 ps | 296.9 ps at FF (`miss_data[13]_reg/SE`), 286.9 ps at SS, no pin over | 317.3 ps at FF (`miss_data[2]_reg/SE`), 303.7 ps at SS, no pin over | sign-off `electrical` |
| Insertion delay, core_clk and axil_clk | 350 ps, 420 ps | 340.9 ps (mean 311.4 ps) and 367.2 ps | 341.6 ps (mean 311.7 ps) and 365.5 ps, with the tree frozen | `check_targets.tcl`, sign-off SS parasitics |
| Skew | 80 ps | 52.0 ps core_clk, 68.0 ps axil_clk | 52.0 ps, 67.8 ps | `check_targets.tcl`, sign-off SS parasitics |
| Port registers from the mean arrival, clock pin slew | 47 ps, 60 ps | pass | pass | sign-off `clocks` |
| Port-path setup slack | A0: at least 140 ps at A0's budgets; B0: no negative slack at B0's budgets | 162.0 ps on the media inputs, 181.3 ps or more on the others | +18.4 ps or more on every group; the moved miss/fill bus +24.9 ps (inputs) and +61.7 ps (outputs) | `check_targets.tcl`, sign-off SS parasitics |
| SLVT share | at most 28% | 8.6% | 8.9% | `check_targets.tcl` |
| Global routing overflow | none | none, 24.08% usage | incremental global routing of the touched nets | global route stage, B0 ECO |
| Detailed routing | clean | 0 violations left by the detailed route, the route repair and the route ECO, each of which routes every net | 0 violations left; every net routed again (see "Open items") | stage logs; sign-off `routing` passes |
| DRC, LVS, IR drop | clean, clean, 3% a rail | pass (LVS traces metal to the cells' pins, since the kit has no deck); drop 2.41% (VSS), 1.63% (VDD) | pass; drop 2.42% (VSS), 1.63% (VDD) | sign-off `drc`, `lvs`, `ir` |
| Power, workload at 943 ps | no target | 99.36 mW | 99.98 mW | sign-off `power` |
| Coverage, mutants, gate-level bench | 90%; 26 of 30 | 100% lines and branches; 29 of 30 caught; 24 of 24 | the same RTL; 24 of 24 on B0's netlist | sign-off `coverage`, `mutants`, `gatesim` |
| Scan shift, four-state reset | pass | pass: 1,796 shift cycles; 18 control outputs known after reset | pass on B0's database, the same figures (run after Run 25 with the targets `b0-scan-shift` and `b0-four-state`, which `make signoff` now runs) | `make scan-shift`, `make four-state`, `make b0-scan-shift`, `make b0-four-state` |
| B0: disturbed instances, B0 budgets, frozen clock tree | at most 2%; 50/52/45/45%; no clock-cell change | \- | 1.09% (259 added, 225 resized, 187 moved, 0 removed, of 61,286); budgets pass in both modes; 0 clock-tree changes | sign-off `goals` and `frozen`, `make b0-budgets` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; release run 30 | SIGNOFF PASS, 30 checks; release run 31 | `signoff run` |

The A0 figures come from the full sign-off run on Run 25's final database
(record, section 3) and from `make targets`, `make scan-shift` and `make
four-state` on that database and that run's SS parasitics (section 4). The
B0 figures come from B0's full sign-off run (section 6) and from
`check_targets.tcl` with B0's constraints on B0's database and its SS
parasitics (section 7).

## Status

**A0 is signed off from an empty build folder (Run 25, commit 4e8f89d).**
`make signoff NUM_THREADS=12 SIGNOFF_FLAGS=--record` started from an empty
build folder, built A0 to its GDS in 4 hours 9 minutes, and the full
`signoff run signoff/request_decoder.toml` on that database printed
**SIGNOFF PASS** (29 checks passed; `record` not applicable in a run with
`--record`). Figures:
- setup +17.8 ps at SS, +27.4 ps at TT, +33.5 ps at FF;
- hold +8.4 ps at FF in both modes (Run 24 read -1.9 ps in the shift mode);
- no pin over the slew limit (worst 0.297 ns against 0.32);
- drop 2.41%, power 99.36 mW;
- die 32,517 um2 at 1.60, inside the specification's outline.

`make targets`, `make scan-shift` and `make four-state` pass on the same
database and that run's SS parasitics, and `make handoff
HANDOFF_REVISION=a0` and `make handoff-bad` pass on it. `runs/signoff.csv`
holds the run's A0 figures. The record is "Run 25: make signoff from an
empty build folder again".

**B0 is signed off in the same run.** The B0 ECO, made by script from
that A0 database, routed every net again with no violation left, and the
full `signoff run signoff/request_decoder_b0.toml` printed **SIGNOFF
PASS** (30 checks passed):
- 0 clock-tree, logic, outline, pin and pin-order changes outside the moved
  miss/fill bus;
- 259 instances added, 225 resized, 187 moved, 0 removed: 1.09% of A0's
  61,286, against 2%;
- setup +18.4 ps at SS, hold +9.4 ps at FF in both modes, no pin over the
  slew limit (worst 0.317 ns);
- port-path slack at B0's budgets of +18.4 ps or more on every group
  (AXI4-Lite inputs; the moved miss/fill inputs +24.9 ps), on sign-off's
  SS parasitics.

`make b0-budgets`, `make b0-floorplan` and `make b0-floorplan-bad` pass on
the B0 database, and `make signoff` ended with every sign-off run and own
check at exit 0, 5 hours 45 minutes after it started.

**Release 1.0.** Both release runs printed **SIGNOFF PASS** on Run 25's
databases: `signoff run signoff/request_decoder.toml --release` (30 checks
passed, `record` among them, which judges `runs/signoff.csv`) and
`signoff run signoff/request_decoder_b0.toml --release -j 8` (31 checks
passed), each with an `--out` folder of its own. Every figure of the
release comes from Run 25, at commit 4e8f89d. B0's first release run had
failed on `rebuilt` alone, because it was started beside `make handoff
HANDOFF_REVISION=b0`, which empties `build/handoff/b0` first; the second
was started after the hand-off had ended, on the same B0 database (record
"Run 25: make signoff from an empty build folder again", section 7).
`make handoff` built the views of both revisions from the signed-off
databases, and `make handoff-bad` rejected every planted fault on each.
Nothing stands in `signoff/pending`. The commits after 4e8f89d change the
records and documents, add the `ROUTE_ROUNDS` setting, whose default keeps
every stage's inputs and settings as Run 25 hashed them, mend the
planting of the SPEF fault in `make handoff-bad`, and add the scan shift
and the four-state reset run on the B0 database to `make signoff`'s own
checks (`b0-scan-shift`, `b0-four-state`), which passed on Run 25's B0
database when run by themselves.

Closed: A0 and B0 signed off from one `make signoff` from an empty build
folder, the own checks of both revisions, the hand-off views of both
revisions, and both release runs. Open, below under "Open items": the
five-hour target, the routing of every net again in the route repair, the
route ECO and B0 (not an incremental routing of the touched nets), one
surviving mutant, two unit bench misses, and the threshold-swap step's
two-corner reading of `axil_rst_n`.

The RTL is frozen at commit 69aeb03 and has two recorded changes since, in
the specification's freeze list: the divider's sample of `axil_rst_n`
(commit 2290691) and the alternation of atomics between the payload banks
(commit 35d079c), which takes a stream of atomics alone from 175.1 Gb/s to
271.5 Gb/s.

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
mutant (`make mutant-proof`), the unit benches, the flow through global
placement with its own checks, the floorplan and scan check with its planted
faults, the check of B0's port budgets on the placed design and on a planted
fault, and `signoff run --early` of A0 and of B0 on the placed database. On a
clean clone of commit 1e09c6a it took 9.9 minutes on 15 cores, beside a
detailed routing at 12 threads.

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
| `make mutant-proof` | the proof that the mutant left alive by the mutants check is equivalent, with the same bit held at 0 as its planted fault |
| `make four-state` | a four-state gate-level run in which no control output may be unknown after reset |
| `make cell-count` | cells by unit |
| `make port-slack` | port-path setup slack of the placed design against the B0 margin |
| `make picture` | the layout picture above |
| `make handoff` | the hand-off views of one revision (`HANDOFF_REVISION=a0` or `b0`) from its final database, GDS and sign-off parasitics, into `build/handoff/a0` or `b0` (Integration Notes, section 1) |
| `make pin-order-table` | the committed pin order table of a revision, `doc/pin_order_a0.csv` or `b0` |
| `make model` | the Murphi models (outside CI) |
| `make unit` | the unit benches and their listed misses |
| `make bench-depth DEPTH=N` | the workload at another media queue depth |

Each own check has a target with the suffix `-bad` that plants a fault in a
copy of the database and requires the check to fail on it.

## Open items

- **The five-hour target of the closure plan is missed.** Run 25 reached
  A0's GDS in 4 hours 9 minutes and A0's SIGNOFF PASS in 4 hours 39
  minutes; B0 signed off at 5 hours 42 minutes, and the own checks ended at
  5 hours 45 minutes. Four routings of every net, of 61 to 73 minutes of
  router time each at 12 threads on this machine, are most of it; the same
  detailed routing took 61 minutes on Run 24's machine and 73 on Run 25's.
  `make signoff ROUTE_ROUNDS=1` leaves out the route repair and saves one
  of them (A0's GDS at about 3 hours). In Run 26, on Run 25's detailed
  route, it read hold -4.1 ps at FF on two endpoints (an SRAM write-data
  pin the worst), so A0 did not sign off, and the default stays at two
  rounds (record "Run 26: trials of the B0 and one-round routing settings",
  section 2; specification, section 7.9).
- **Incremental detailed routing cannot finish on this block**, so the
  route repair, the route ECO and B0 each route every net again, although
  B0's plan asks for the touched nets alone. In Run 26 B0 was routed with
  `B0_REROUTE=touched` on Run 25's B0 inputs: the router stopped on
  DRT-1231 at `u_media_queue0.entries[4][43]_reg/SE` in its first pass,
  and, with that net unrouted, at two SI pins in its third pass; two of
  the three pins had stopped Run 22's route ECO too. The standing wire of
  each of those nets touches its pin's M2 bar at both ends (SE) or beside
  the pin's via to M1 (SI) (record "Run 26: trials of the B0 and one-round
  routing settings", section 1); why the router then finds no access point
  was not settled.
- **The two-corner session of the threshold-swap step** reads the
  `axil_rst_n` sample 30 ps worse than sign-off, because `axil_clk` takes
  slow delays up to its divider at FF there, and the step spends its round
  on that path.
- **One mutant survives**, a stage T write pointer bit
  (`request_splitter.sv:437`), which sign-off's proof did not decide in its
  time limit. In the mutated netlist the bit feeds only
  `write_ahead[3][2]`. Bit 0 of `3 - write_pointer` is held at 1, which
  changes that distance only at pointer values 1 and 3, and at both the
  compare gives the same result. `make mutant-proof`
  (`scripts/mutant_equivalence.sh`, also in `make ci`) repeats the proof on
  the splitter alone, whose inputs are all free. It reads the RTL as the
  mutants check does (`read_slang --ignore-assertions`), patches that one
  line in the one instance, and proves the bit held at 1 equivalent by
  Yosys's `equiv_induct` and by a SAT check with every flip-flop cut. The
  same bit held at 0 must be refuted in three ways (an unproven cell, the
  cut check, and a trace from the zero state whose outputs differ in cycle
  5), or the check fails. It printed PASS in 172 s on one thread. No test
  can catch this mutant, so the mutants check stays at 29 of 30.
- **Two unit bench cases fail** and stay in as listed misses: the drain with two
  ports at 16 KB granules behind a depth-4 media queue (0.897 of line rate),
  and the drain behind a stage T that issues whole requests.
- **Run 19's worst path** (`s_hit[2]_reg` to a tag macro's address) is no
  longer among the worst and was not studied further.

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

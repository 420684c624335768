=====================================================
Run 25: make signoff from an empty build folder again
=====================================================

Run 25 is ``make signoff NUM_THREADS=12 SIGNOFF_FLAGS=--record`` from an
empty build folder at commit 4e8f89d, with nothing edited in the checkout
during the run. It is the first run with the shift-mode hold repair
(commit 8a5d0f4) and the route ECO's 288 ps slew target (commit 6e01797).
All timing, power and drop figures rest on the typical-only SRAM views and
are estimates.

Both revisions signed off in this run. A0's full sign-off printed
**SIGNOFF PASS** (29 checks passed) at 02:02, and B0's printed **SIGNOFF
PASS** (30 checks passed) at 03:05, each on the database that this run
built. A0's ``signoff run ... --release``, run beside B0's sign-off,
printed SIGNOFF PASS with ``record`` judged against the figures that the
run wrote. The whole run, to the end of the own checks, took about 5 hours
50 minutes on a machine about 20% slower than Run 24's (section 1).

1 Stage times
=============

At 12 threads on 15 cores, from the stage stamps and the newest file of
each stage folder. The machine was not the one of Run 24: the same
detailed routing, with the same inputs and result (4 violations after pass
7, none after the last), took 73 minutes 28 seconds here against 61
minutes in Run 24, so every routing stage is about 20% slower.

=========================================  ==========  ========
Stage                                      Start       Minutes
=========================================  ==========  ========
synthesis to detailed placement            21:23       6
clock tree                                 21:29       9
global route                               21:38       8
detailed route                             21:46       76
route repair (every net routed again)      23:02       76
route ECO (every net routed again)         00:18       72
final, GDS                                 01:30       2
A0 sign-off at 3 cores, beside B0          01:32       30
B0 repair, to its reroute                  01:31       8
B0 detailed routing to its GDS             01:39       68
B0 sign-off at 6 cores                     02:47       17
own checks                                 03:05       3
=========================================  ==========  ========

A0 reached its GDS 4 hours 9 minutes after the start, 25 minutes later
than in Run 24, and A0's sign-off printed SIGNOFF PASS at 02:02, 4 hours
39 minutes after the start. The four routings of every net took 73, 65,
61 and 59 minutes of router time (detailed route, route repair, route ECO,
B0).

2 A0 stages
===========

.. code-block:: text

   global route:   setup_wns 14.4 ps, hold_ss_wns 21.1 ps (SS session)
   detailed route: 4 violations after pass 7, 0 after the last pass
   route repair:   before repair: setup 17.8 ps at SS, hold 13.7 ps at SS
                   before FF hold repair (func.sdc): hold -13.1 ps, 17 endpoints
                   after FF hold repair (func.sdc): hold 8.0 ps, 0 endpoints
                   before FF hold repair (shift.sdc): hold -3.1 ps, 11 endpoints
                   after FF hold repair (shift.sdc): hold 8.0 ps, 0 endpoints
                   after setup repair: setup 17.8 ps at SS, hold 22.7 ps at SS
                   netlist diff: A 98 R 6 M 0 W 317 X 0 N 98 D 0
                   route_detail_incremental: wires of 60841 nets destroyed
                   detailed routing: 0 violations left (65 min 17 s)
                   swapped cells: 8, swaps undone for hold: 0
   route ECO:      before repair: setup 18.1 ps at SS, hold 22.7 ps at SS
                   before FF hold repair (func.sdc): hold -2.6 ps, 2 endpoints
                   after FF hold repair (func.sdc): hold 8.0 ps, 0 endpoints
                   before FF hold repair (shift.sdc): hold 8.0 ps, 0 endpoints
                   nets over 288 ps: 9, drivers to a stronger or SLVT master: 4, buffers for far loads: 9
                   after setup repair: setup 18.1 ps at SS, hold 22.7 ps at SS
                   netlist diff: A 15 R 4 M 0 W 63 X 0 N 15 D 0
                   route_detail_incremental: wires of 61356 nets destroyed
                   detailed routing: 0 violations left (60 min 51 s, peak 27.4 GB)
                   swapped cells: 0, swaps undone for hold: 0

Up to the route repair's hold repair the figures are those of Run 24,
since the inputs are the same. The shift-mode session then found 11
endpoints below 0 (worst -3.1 ps) that Run 24's flow did not time, and
added 21 hold buffers. In the route ECO, on the extraction of the
rerouted block and after its functional-mode repair, the shift mode read
+8.0 ps with no endpoint below the margin. The slew session flagged 9 nets over 288 ps, among them ``_15614_``,
the net that stopped Run 24's B0.

3 A0 sign-off
=============

``signoff run signoff/request_decoder.toml -j 3 --record`` on the final
database, beside the B0 ECO, in 29 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 512 s
   PASS  electrical   13 of 13 items passed, 505 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS request_decoder: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` has nothing to judge in a run with ``--record``, which writes
the figures to ``runs/signoff.csv`` instead of comparing them.

=====================  ========  ========  ========
Worst slack (ps)       SS        TT        FF
=====================  ========  ========  ========
setup, func            +17.8     +27.4     +33.5
hold, func             +22.6     +13.7     +8.4
hold, shift            +22.6     +13.7     +8.4
=====================  ========  ========  ========

- Setup: the ``axil_rst_n`` sample at every corner
  (``u_clock_reset.axil_reset_sampled_reg/D``).
- Hold at FF in both modes: ``u_packet_parser.queue_entry[4][81]_reg/QN``
  to ``c_sequence[5]_reg/D``, +8.4 ps. The AXI4-Lite input paths that
  failed in Run 24 are no longer the worst in the shift mode.
- Slew: no pin over 0.32 ns; the worst is 0.2969 ns at
  ``miss_data[13]_reg/SE`` at FF and 0.2869 ns at ``_57246_/B`` at SS.
  Capacitance: worst 19.33 fF against 23.04 fF.
- Power 99.36 mW on the workload at SS; IR drop 2.41% (VSS) and 1.63%
  (VDD) against 3%.
- Port-register skew at SS: ``core_clk`` 25.0 ps against 47.2 ps,
  ``axil_clk`` 44.6 ps against 94.3 ps.
- Goals: die area 32,517 um2 (32,130 to 32,710), aspect 1.60, ingress
  271.5 Gb/s, read latency 6 cycles.
- Every other check passed: lock, rebuilt, size, placement, structure,
  design, lvs, equiv, crossings, power, parasitics, corners, grid, rtl,
  bench, ir, routing, coverage, macros, gatesim, exceptions, constrained,
  clocks, sdc, drc and mutants.

4 A0 own checks and hand-off
============================

On A0's final database and the SS parasitics of its sign-off run, run by
hand beside the B0 detailed routing once the A0 sign-off had ended, since
``make signoff`` runs them only after B0. The first attempt of ``make
targets`` and ``make scan-shift`` stopped at once on a stamp file
(``mv: cannot stat 'build/flow/synth.inputs.new'``), because two ``make``
commands were started side by side in the same build folder and each
checked the stamps. No stamp changed (their times are those of the run),
and both passed when run again one after the other:

.. code-block:: text

   check_targets: PASS, 0 figures miss their targets
     start_utilization_pct 53.9, slvt_share_pct 8.6
     core_clk_insertion_max_ps 340.9, core_clk_skew_ps 52.0
     axil_clk_insertion_max_ps 367.2, axil_clk_skew_ps 68.0
     port_slack_media_input_ps 162.0 (the least of the port groups against 140)
   scan_shift_sim: PASS, 1796 shift cycles (80 s)
   four_state_reset: PASS, 18 control outputs, 320 cycles after 8 of reset (17 s)

``make handoff HANDOFF_REVISION=a0`` wrote every view (exit 0): GDS, LEF
abstract, netlist, Liberty at SS, TT and FF, SPEF at SS, TT and FF, the
SDC of each mode (each read again alone: "stands alone and gives the same
slack at all 1238 ports"), and the pin order table. The three SPEF files
have one SHA-256: sign-off's extraction uses the kit's one set of
resistance and capacitance values.

``make handoff-bad HANDOFF_REVISION=a0`` failed at first: ``could not
plant ['spef']``. Sign-off's SPEF now names its nets through a name map
(``*18201 media0_ready``), and the planting script looked for the plain
name. With the script reading the map (``tests/cases/bad_handoff.py``),
every planted fault was rejected: the abstract's four faults, the
constraints that source a helper, the input delay changed by 100 ps, the
SPEF without ``media0_ready`` ("1 loaded drivers have no parasitics") and
the timing model without AXI4-Lite arcs.

5 B0
====

The B0 ECO from Run 25's A0 final database, beside A0's sign-off run:

.. code-block:: text

   b0: 196 pins on the south edge from x 164.384 to 224.936 um
   b0: 166 port buffers and tie cells moved to their pins
   b0: 4021 clock cells and 2966 clock nets held
   before repair: setup -204.5 ps at SS, hold 22.6 ps at SS
   before repair: port slack miss_fill: -204.5 ps
   b0: buffers on 282 moved nets
   after repair: setup 9.2 ps at SS, hold 22.6 ps at SS
   after repair: port slack ingress 156.5, completion 53.1, media 33.9,
                 miss_fill 9.2, axil 17.8 ps (over B0's budgets and margin)
   before FF hold repair (func.sdc): hold 8.4 ps, 0 endpoints
   after FF hold repair (func.sdc): hold 10.0 ps, 0 endpoints
   before FF hold repair (shift.sdc): hold 9.3 ps, 0 endpoints
   after FF hold repair (shift.sdc): hold 10.0 ps, 0 endpoints
   after setup repair: setup 2.1 ps at SS, hold 22.6 ps at SS
   netlist diff: A 259 R 57 M 166 W 658 X 0 N 259 D 0
   nets rerouted: 638
   route_detail_incremental: wires of 59781 nets destroyed
   detailed routing: 0 violations left (58 min 56 s, peak 27.3 GB)
   swapped cells: 185, swaps undone for hold: 0
   b0 slew: pins over the limit 0, drivers swapped 0, undone for hold 0, pins over the limit after 0

The B0 ECO took 01:31 to 02:47: 8 minutes of repair, the routing of
every net, the threshold-swap step, the slew step and the GDS. The slew
step found no pin over the limit: ``_15614_``, which stopped Run 24's B0
at 334.6 ps, had its driver strengthened in A0's route ECO.

6 B0 sign-off
=============

``signoff run signoff/request_decoder_b0.toml -j 6 --record`` on the B0
database, in 17 minutes:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS request_decoder_b0: 30 passed; not applicable: antenna, levels, faults, record

The frozen check, from the A0 final database:

.. code-block:: text

   clock_tree  0 changes
   logic       0 changes
   outline     0 changes
   pins        0 changes    (frozen.except allows the 196 moved bus pins)
   pin_order   0 changes
   cells_added 259, cells_resized 225, cells_moved 187, cells_removed 0
   goals eco_disturbed_pct 1.0949 (at most 2)

The disturbed share is (259 + 225 + 187) / 61,286, A0's placed instances
in sign-off's count, with taps and fill left out. The frozen check also
counts 20,659 nets whose wires changed, since B0 routes every net again.

=====================  ========  ========  ========
Worst slack (ps)       SS        TT        FF
=====================  ========  ========  ========
setup, func            +18.4     +27.7     +33.8
hold, func             +22.1     +13.4     +9.4
hold, shift            +22.1     +13.4     +9.4
=====================  ========  ========  ========

- Setup at every corner on the ``axil_rst_n`` sample. The miss/fill
  outputs after the move: ``miss_data[9]_reg/QN`` to ``miss_data[9]``,
  +61.7 ps at SS, the worst output path of the block at B0's 45% budget.
- Hold at FF in both modes: ``payload_write_data[254]_reg/QN`` to
  ``u_request_splitter.c_descriptor[64]_reg/SI``, +9.4 ps.
- Slew: no pin over; worst 0.3173 ns at ``miss_data[2]_reg/SE`` at FF.
  Capacitance: worst 19.93 fF against 23.04 fF.
- IR drop 2.42% (VSS), power 99.98 mW, cell area 9,697 um2.
- Port-register skew at SS: ``core_clk`` 23.6 ps, ``axil_clk`` 44.4 ps.

7 Own checks, hand-off and release runs
=======================================

``make signoff``'s own checks, after B0's sign-off, all passed, and the
run ended at 03:08 with ``signoff: sign-off run exit 0, B0 sign-off run
exit 0, own checks exit 0``:

.. code-block:: text

   PASS targets
   PASS scan-shift
   PASS four-state
   PASS b0-budgets        (50% ingress and completion, 52% media, 45% miss/fill
                           and AXI4-Lite, in both modes)
   PASS b0-floorplan      (south_bus_pins: 196 pins on the south edge, in order;
                           macros_unmoved: 10 macros where A0 has them)
   PASS b0-floorplan-bad  (rejected both planted B0 faults)

Port-path setup slack of each group at B0's budgets, on B0's database and
the SS parasitics of its sign-off run, from ``scripts/check_targets.tcl``
run by hand with ``constraints/b0/func.sdc`` (its verdicts against 140 ps
are A0's margin and do not apply to B0; at B0's budgets each group needs
0 ps or more):

==============  ==========  ==========
Group           Input, ps   Output, ps
==============  ==========  ==========
ingress         +170.8      +239.1
completion      +66.4       +241.3
media           +56.2       +186.4
miss/fill       +24.9       +61.7
AXI4-Lite       +18.4       +342.4
reset           +126.2      \-
==============  ==========  ==========

The miss/fill paths after the move read -204.5 ps before B0's repair, in
the flow's session, and +24.9 ps (inputs) and +61.7 ps (outputs) on
sign-off's parasitics after it.

``make handoff HANDOFF_REVISION=b0`` wrote every view (exit 0), with the
abstract check (``abstract build/handoff/b0/request_decoder.lef: PASS``),
both modes' SDC standing alone at all 1238 ports, and each Liberty model
with 1052 pins with arcs and 186 exempt. ``make handoff-bad
HANDOFF_REVISION=b0`` rejected every planted fault. Each revision's
``make handoff`` writes, into ``build/handoff/a0`` or ``b0``:

.. code-block:: text

   request_decoder.gds          request_decoder_SS.spef
   request_decoder.lef          request_decoder_TT.spef
   request_decoder.v            request_decoder_FF.spef
   request_decoder_SS.lib       request_decoder_func.sdc
   request_decoder_TT.lib       request_decoder_shift.sdc
   request_decoder_FF.lib       request_decoder_pins.csv
   manifest.txt                 (SHA-256 of every input and view)

The release runs, with ``--out`` folders of their own, after each full
sign-off run:

.. code-block:: text

   signoff run signoff/request_decoder.toml --release -j 3
     PASS  record       20 of 20 items passed
     SIGNOFF PASS request_decoder: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff run signoff/request_decoder_b0.toml --release -j 8
     ERROR rebuilt      0 of 1 items passed
             error run: rebuilt.built: there is no file build/handoff/b0/request_decoder_pins.csv
     PASS  record       21 of 21 items passed
     SIGNOFF FAIL request_decoder_b0 (not signed off): 30 passed; failed: rebuilt

B0's first release run was started at the same moment as ``make handoff
HANDOFF_REVISION=b0``, which empties ``build/handoff/b0`` first, so the
pin order table that the ``rebuilt`` check compares with
``doc/pin_order_b0.csv`` was missing when the check read it. The same
check passed in B0's full sign-off run of ``make signoff``, and again
alone after the hand-off had written the table (``signoff run
signoff/request_decoder_b0.toml --only rebuilt``: PASS, a partial run that
signs nothing off).

B0's release run was then repeated on the same B0 database and hand-off
folder, with nothing else running, at commit e150d8c (which changes only
records and documents against the run's commit), and took 14 minutes:

.. code-block:: text

   signoff run signoff/request_decoder_b0.toml --release -j 8 --out build/signoff/b0_release
     PASS  rebuilt      1 of 1 items passed
     PASS  frozen       6 of 6 items passed
     PASS  goals        7 of 7 items passed
     PASS  record       21 of 21 items passed
     SIGNOFF PASS request_decoder_b0: 31 passed; not applicable: antenna, levels, faults

Release 1.0 is declared on Run 25's databases.

8 Scan shift and four-state reset on B0
=======================================

The scan shift and the four-state reset run had been own checks of A0
alone. They were run on Run 25's B0 database after the release run, by
the targets ``b0-scan-shift`` and ``b0-four-state``, which ``make signoff``
now runs among its own checks:

.. code-block:: text

   netlist: 61555 instances, 11807 SDFH flops, 0 other flops
   PASS coverage: 11807 flops on 8 chains, every SDFH flop once
   PASS balance: lengths 1475 to 1476
   scan_shift_sim: PASS, 1796 shift cycles (113 s)
   four_state_reset: PASS, 18 control outputs, 320 cycles after 8 of reset (27 s)

``make scan-shift-bad`` and ``make four-state-bad`` were run after them
on copies of A0's and of B0's database (``GATE_SIM_DB`` set to each), and
rejected their planted faults on both: chains 3 and 5 failed and the other
six passed ("scan_shift_sim rejected both planted faults"), and the
unreset ``completion_valid`` was the one control output that failed
("four_state_reset rejected the planted fault").

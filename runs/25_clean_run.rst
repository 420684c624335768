=====================================================
Run 25: make signoff from an empty build folder again
=====================================================

Run 25 is ``make signoff NUM_THREADS=12 SIGNOFF_FLAGS=--record`` from an
empty build folder at commit 4e8f89d, with nothing edited in the checkout
during the run. It is the first run with the shift-mode hold repair
(commit 8a5d0f4) and the route ECO's 288 ps slew target (commit 6e01797).
All timing, power and drop figures rest on the typical-only SRAM views and
are estimates.

@@VERDICT@@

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
B0 detailed routing                        01:39       @@
B0 sign-off at 6 cores                     @@          @@
=========================================  ==========  ========

A0 reached its GDS 4 hours 9 minutes after the start, 25 minutes later
than in Run 24, and A0's sign-off printed SIGNOFF PASS at 02:02, 4 hours
39 minutes after the start. The four routings of every net took 73, 65,
61 and @@ minutes of router time (detailed route, route repair, route ECO,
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

@@B0@@


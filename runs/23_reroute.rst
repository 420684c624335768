=====================================================
Run 23: route ECO and B0 with every net routed again
=====================================================

Run 23 continues Run 22's build folder (commit 16d1154 to the route
repair) at commit f06729f: the route ECO and the B0 ECO on Run 22's route
repair database, each routing every net again on its guides. It is not a
run from an empty build folder. All timing, power and drop figures rest on
the typical-only SRAM views and are estimates.

1 Why the incremental routing cannot finish on this block
=========================================================

Run 22's route ECO routed only its 12 touched nets and the 31 nets of
their neighbours among the standing wires. The router stopped twice on
DRT-1231, at ``u_media_queue0.entries[4][43]_reg/SE`` (as in Run 21's
route repair) and then at ``u_media_queue0.entries[0][75]_reg/SI``, pins
that no repair had touched, and its first pass left 1,629 violations.

The router's first pass was then run, in a session of its own at 7
threads with ``-droute_end_iter 0``, on Run 22's route repair database as
it stands, with no net left without wires (the session counted 0):

.. code-block:: text

   nets without wires: 0
       Completing 30% with 587 violations.
       Completing 60% with 1002 violations.
       Completing 80% with 1385 violations.
       elapsed time = 00:21:14, memory = 24171.37 (MB).
   [ERROR DRT-1231] Pin u_media_queue0.entries\[4\]\[43\]_reg/SE does not have access point

The router's detailed route of that database had ended with 0 violations.
Read back from the database, the same wires show it about 1,400, and the
same pin has no access point, although nothing is left to route. By the
router's source (``FlexDR::main`` and the worker's set-up), its
incremental mode skips the nets that have wires in its first three
passes, but each tile still checks its shapes and builds the access of
the pins in it, so the stop does not depend on what the ECO changed. The
same pass on the route ECO's input (Run 22's 12 touched nets unrouted)
read 608 violations at 30%, against 587 on the unchanged database, and
was stopped there to free memory.

The route repair already routes every net again on its guides (62
minutes in Run 22). Commit f06729f does the same in the route ECO and in
the B0 ECO (``ECO_REROUTE`` and ``B0_REROUTE`` in the Makefile), and ends
the route ECO with the threshold-swap step, as the route repair does.

2 The route ECO
===============

``make route-eco NUM_THREADS=12`` on Run 22's route repair database, then
``make gds``. The repairs are those of Run 22's route ECO, since their
inputs are the same:

.. code-block:: text

   before repair: setup 17.3 ps at SS, hold 23.8 ps at SS
   before FF hold repair: hold -2.3 ps, 2 endpoints
   after FF hold repair: hold 8.6 ps, 0 endpoints
   slew_split_0: 13 loads of net2123 more than 40 um from its driver, buffer at (89.6, 21.6) um
   slew_split_1: 1 loads of _15614_ more than 40 um from its driver, buffer at (49.3, 110.6) um
   nets over the slew limit: 2, drivers swapped to SLVT: 2, buffers for far loads: 2
   netlist diff: A 5 R 2 M 0 W 27 X 0 N 5 D 0
   route_detail_incremental: wires of 61673 nets destroyed
   detailed routing: 0 violations left

The detailed routing of every net took 54 minutes 31 seconds at 12
threads (peak 26.9 GB), with 14,021 violations after pass 0 and none
after pass 6. The threshold-swap step then swapped no cell; its
two-corner session reads setup -13.5 ps at SS on the ``axil_rst_n``
sample, which sign-off reads about 30 ps better (record "Run 22: closure
from one build folder"), and found no LVT cell to swap on that path.

3 A0 sign-off
=============

``signoff run signoff/request_decoder.toml -j 3 --record`` on the final
database (route ECO, ``make gds``), beside the B0 ECO, printed SIGNOFF FAIL
with 27 checks passed and three failed, ``slack``, ``electrical`` and
``record``, each only because ``signoff/pending`` still listed it:
``nothing fails under the pending row ...: remove the row``. The run
wrote its figures to ``runs/signoff.csv``. With the pending list empty,
the same command without ``--record`` (about 27 minutes at 3 cores)
printed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS request_decoder: 30 passed; not applicable: frozen, antenna, levels, faults

=====================  ========  ========  ========
Worst slack (ps)       SS        TT        FF
=====================  ========  ========  ========
setup, func            +13.8     +26.8     +32.9
hold, func             +23.8     +18.4     +9.0
hold, shift            +16.7     +8.7      +0.7
=====================  ========  ========  ========

- Setup at SS: ``payload_write_valid_reg/QN`` to
  ``drain_free_entries[1]_reg/D``; the ``axil_rst_n`` sample is the worst
  path at TT and FF.
- Hold at FF in the shift mode, +0.69 ps: ``axil_araddr[2]`` to
  ``u_axil_registers.read_address[0]_reg/D``, an input path; in the
  functional mode +9.0 ps, ``payload_write_data[226]_reg/QN`` to a scan
  input. Run 22's failing endpoint at the tag SRAM's write data is no
  longer among the worst.
- Slew: no pin over 0.32 ns; the worst is 0.3137 ns at
  ``slew_split_120663/A`` at SS (a buffer input on the route ECO's split
  net2123) and 0.3042 ns at ``miss_data[2]_reg/SE`` at FF.
- Capacitance: worst 16.36 fF against 23.04 fF.
- IR drop 2.41% (VSS) and 1.63% (VDD) against 3%; power 99.39 mW on the
  workload at SS.
- Port-register skew at SS: core_clk 24.7 ps against 47.2 ps, axil_clk
  44.8 ps against 94.3 ps.

The own checks on the same database and on that run's SS parasitics:

.. code-block:: text

   check_targets: PASS, 0 figures miss their targets
     start_utilization_pct 53.9, slvt_share_pct 8.7,
     core_clk insertion max 340.0 ps (skew 50.9), axil_clk 367.2 ps (skew 68.4),
     port slack at least 161.6 ps (media inputs) on every group against 140
   scan_shift_sim: PASS, 1796 shift cycles (80 s)
   four_state_reset: PASS, 18 control outputs, 320 cycles after 8 of reset (23 s)

4 B0
====

``make build/flow/b0/request_decoder.gds NUM_THREADS=12`` at commit
f06729f, from Run 23's A0 final database, beside A0's sign-off run:

.. code-block:: text

   b0: 196 pins on the south edge from x 164.384 to 224.936 um
   b0: 166 port buffers and tie cells moved to their pins
   before repair: setup -205.4 ps at SS, hold 23.8 ps at SS
   before repair: port slack miss_fill: -205.4 ps
   b0: buffers on 282 moved nets
   after repair: setup 10.0 ps at SS, hold 23.8 ps at SS
   before FF hold repair: hold 9.0 ps, 0 endpoints
   after FF hold repair: hold 11.2 ps, 0 endpoints
   netlist diff: A 244 R 48 M 166 W 606 X 0 N 244 D 0
   nets rerouted: 576
   route_detail_incremental: wires of 60155 nets destroyed
   detailed routing: 0 violations left
   swapped cells: 65, swaps undone for hold: 3

The routing of every net took 65 minutes 15 seconds at 12 threads (peak
27.5 GB). Its full sign-off run (``signoff run
signoff/request_decoder_b0.toml -j 10``) printed SIGNOFF FAIL with 29
checks passed and one failed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst _60260_/A1 0.3201 ns (at most 0.32)
   SIGNOFF FAIL request_decoder_b0 (not signed off): 29 passed; failed: electrical

That run's other figures:

- ``frozen``: clock_tree, logic, outline, pins and pin_order show 0
  changes.
- ``eco_disturbed_pct``: 0.86% against 2%.
- Setup at SS: +17.1 ps.
- Hold at FF: +8.3 ps in the functional mode and +1.4 ps in the shift
  mode.

The pin hangs on net ``_01801_``. Its driver is the scan flop
``u_address_translator.fill_held_media_page[11]_reg``, 55 um away, with
22.75 fF of wire. In A0 the worst slew was 0.3137 ns elsewhere. The flow's
extraction reads the same 0.3201 ns.

Commit 58f86ab adds a step after the threshold swap,
``eco/b0_slew_swap.tcl``. It swaps the driver of each net over the limit
to its SLVT twin, which changes no wire, and undoes a swap that leaves
less than the B0 hold margin. The step and the final stage were run by
hand in the same build folder, on the swap step's output and its
extraction; the GDS was then streamed with ``make``:

.. code-block:: text

   b0 slew: u_address_translator.fill_held_media_page\[11\]_reg to SDFHx1_ASAP7_75t_SL for _60260_/A1, hold at least 42.1 ps through u_address_translator.fill_held_media_page\[11\]_reg/QN
   b0 slew: pins over the limit 1, drivers swapped 1, undone for hold 0, pins over the limit after 0

The same full sign-off run on that database then printed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS request_decoder_b0: 31 passed; not applicable: antenna, levels, faults

- ``frozen``: 0 changes to clock_tree, logic, outline, pins and
  pin_order; the swapped flop stays on its clock leaf.
- Instances: 244 added, 102 resized and 185 moved. ``eco_disturbed_pct``
  is 0.86% against 2%.
- Setup: +17.1 ps at SS, +26.9 ps at TT and +33.2 ps at FF, all on the
  ``axil_rst_n`` sample.
- Hold: +22.4, +16.0 and +8.3 ps at SS, TT and FF in the functional mode.
  In the shift mode, +1.4 ps at FF, from ``axil_wdata[3]`` to
  ``u_axil_registers.write_data[3]_reg``.
- Slew: worst 0.3155 ns. IR drop: 2.42%. Power: 100.0 mW.

The ``record`` check compares with the B0 rows of ``runs/signoff.csv``.
The first B0 run, with ``--record``, wrote them before the slew swap.

The own B0 checks on that database also pass:

.. code-block:: text

   check_floorplan: all checks passed                                       (make b0-floorplan)
   check_b0_budgets: every group of constraints/b0/shift.sdc at its B0 budget  (make b0-budgets)

5 What is still open
====================

- These passes do not come from one ``make signoff`` from an empty build
  folder. Stage times at 12 threads:

  =======================================  ==========
  Stage                                    Minutes
  =======================================  ==========
  synthesis to global route (Run 22)       19
  detailed route (Run 22)                  69
  route repair (Run 22)                    72
  route ECO (Run 23)                       about 60
  B0 ECO (Run 23)                          about 80
  sign-off of A0 beside B0, then of B0     about 25
  =======================================  ==========

  They add up to about five and a half hours.
- The B0 slew step was run by hand in this build folder. In a clean run
  ``make`` runs it inside the B0 stage.
- ``make handoff`` was run for A0 on Run 23's database and ended with exit
  0. It was not run for B0.

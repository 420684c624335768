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

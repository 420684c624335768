===============================================
Run 24: make signoff from an empty build folder
===============================================

Run 24 is the first ``make signoff NUM_THREADS=12 SIGNOFF_FLAGS=--record``
from an empty build folder at one commit, 6324fa1, with nothing edited
during the run. It built A0 to its GDS, ran A0's full sign-off beside the
B0 ECO, then B0's full sign-off and the own checks. All timing, power and
drop figures rest on the typical-only SRAM views and are estimates.

A0 printed **SIGNOFF FAIL** on one item, hold at FF in the shift mode
(-1.9 ps), and the B0 ECO stopped in its last step, with three pins over the slew
limit, so B0 had no sign-off run. The causes and the fixes (commits
8a5d0f4 and 6e01797) are in sections 4 and 5; neither fix has yet been
through routing and sign-off.

1 Stage times
=============

At 12 threads on 15 cores, from the stage stamps and the newest file of
each stage folder:

=========================================  ==========  ========
Stage                                      Start       Minutes
=========================================  ==========  ========
synthesis to detailed placement            15:22       5
clock tree                                 15:27       8
global route                               15:35       6
detailed route                             15:41       61
route repair (every net routed again)      16:43       64
route ECO (every net routed again)         17:48       76
final, GDS                                 19:05       2
A0 sign-off at 3 cores, beside B0          19:06       33
B0 ECO, to its failed slew step            19:06       80
own checks: targets, scan, four-state      20:26       4
=========================================  ==========  ========

A0 reached its GDS in 3 hours 44 minutes, and B0 failed 5 hours 4
minutes after the start. A run that passes adds the B0 sign-off (about
15 minutes at 6 cores) and the B0 checks, so a full run comes to about
5.5 hours, against the five hours that the closure plan sets. Four full
detailed routings are most of it: 61 minutes (detailed route), 55 and 66
minutes of router time (route repair, route ECO), and about 60 (B0).

``b0-budgets`` then began the B0 routing again under the own checks, since
its target depends on the B0 database. The run was stopped there, at
20:41; ``b0-budgets``, ``b0-floorplan`` and ``b0-floorplan-bad`` did not
run. Commit c6d0b69 makes a B0 check fail at once when the B0 database is
missing.

2 A0 stages
===========

.. code-block:: text

   global route:   setup_wns 14.4 ps, hold_ss_wns 21.1 ps (SS session)
   detailed route: 4 violations after pass 7, 0 after the last pass
   route repair:   before repair: setup 17.8 ps at SS, hold 13.7 ps at SS
                   before FF hold repair: hold -13.1 ps, 17 endpoints
                   after FF hold repair: hold 8.0 ps, 0 endpoints
                   netlist diff: A 77 R 6 M 0 W 241 X 0 N 77 D 0
                   route_detail_incremental: wires of 60938 nets destroyed
                   detailed routing: 0 violations left (55 min 19 s)
                   swapped cells: 12, swaps undone for hold: 0
   route ECO:      before repair: setup 18.3 ps at SS, hold 22.1 ps at SS
                   before FF hold repair: hold -1.3 ps, 1 endpoints
                   after FF hold repair: hold 8.1 ps, 0 endpoints
                   nets over the slew limit: 2, drivers swapped to SLVT: 2, buffers for far loads: 2
                   netlist diff: A 8 R 2 M 0 W 36 X 0 N 8 D 0
                   route_detail_incremental: wires of 61403 nets destroyed
                   detailed routing: 0 violations left (65 min 39 s, peak 27.2 GB)
                   swapped cells: 0, swaps undone for hold: 0

The detailed-route stage ended clean, unlike Runs 19 to 22 (13 to 24
violations left).

3 A0 sign-off
=============

``signoff run signoff/request_decoder.toml -j 3 --record`` on the final
database:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 273 s
           fail hold/shift/FF: -0.001895 ns (at least 0), axil_araddr[3] to
           u_axil_registers.read_address[1]_reg/D; 7 of 24729 endpoints miss, by 0.009243 ns in all
   SIGNOFF FAIL request_decoder (not signed off): 28 passed; failed: slack;
   not applicable: frozen, antenna, levels, faults, record

=====================  ========  ========  ========
Worst slack (ps)       SS        TT        FF
=====================  ========  ========  ========
setup, func            +17.6     +27.2     +33.3
hold, func             +22.8     +13.6     +7.5
hold, shift            +15.9     +6.6      -1.9
=====================  ========  ========  ========

- Setup: the ``axil_rst_n`` sample at every corner.
- Hold at FF in the shift mode: ``axil_araddr[3]`` to
  ``u_axil_registers.read_address[1]_reg/D``, through the port buffer, an
  AND3 and an AO21, all LVT; 7 endpoints miss, by 9.2 ps in all.
- Every other check passed: electrical, corners, equiv, grid, bench, rtl,
  coverage, power (99.36 mW), routing, macros, ir (2.41%), exceptions,
  clocks, constrained, sdc, gatesim, drc, mutants and goals.

The run wrote its figures to ``runs/signoff.csv``. Since the database did
not sign off, that file is left as Run 23 recorded it.

4 Cause of the shift-mode hold miss, and the fix
================================================

The path in sign-off's report at FF, shift mode:

.. code-block:: text

   0.1903 ^ u_request_splitter.t_entry[0][148]_reg/CLK   (reference of the input delay)
   0.1909 v axil_araddr[3] (in)
   0.2010 v input7792/Y (BUFx2_ASAP7_75t_L)
   0.2116 v _58483_/Y (AND3x1_ASAP7_75t_L)
   0.2224 v _58484_/Y (AO21x1_ASAP7_75t_L)
   0.2225 v u_axil_registers.read_address[1]_reg/D       data arrival
   0.2114 ^ u_axil_registers.read_address[1]_reg/CLK     (behind u_axil_gate)
   0.2244   data required (8 ps uncertainty, 5 ps library hold)
   -0.0019  slack (VIOLATED)

In the shift mode the AXI4-Lite inputs count from the register at the
mean arrival of ``core_clk`` (``axil_reference`` is ``core_reference`` in
``constraints/shift.sdc``), while their capture registers hang on the
``axil_clk`` branch behind the divider's clock gate, 21 ps later here. In
the functional mode they count from the mean arrival of ``axil_clk``, so
the same paths have about 20 ps more hold margin there. Every session of
the flow reads ``constraints/func.sdc``, so no hold repair saw these
paths; Run 23's +0.7 ps on the same path was luck of the routing.

Commit 8a5d0f4 repairs hold at FF a second time, with the shift mode's
constraints and the same margin, in the route repair, the route ECO and
the B0 ECO (``SHIFT_HOLD`` and ``B0_SHIFT_HOLD``). The session alone, on
copies:

.. code-block:: text

   A0 final database, sign-off's FF.spef, constraints/shift.sdc, margin 8 ps:
     before FF hold repair: hold -5.6 ps, 13 endpoints
     Inserted 8 hold buffers.
     after FF hold repair: hold 8.2 ps, 0 endpoints
   B0 repair database (3_hold_fast.odb), constraints/b0/shift.sdc, margin 10 ps:
     before FF hold repair (shift.sdc): hold -5.6 ps, 13 endpoints
     after FF hold repair (shift.sdc): hold 10.1 ps, 0 endpoints

The flow's session reads the worst path 3.7 ps below sign-off, so a repair
to 8 ps leaves margin for the reroute. The next ``make signoff`` from an
empty build folder is the test of the fix.

5 B0
====

The B0 ECO from Run 24's A0 final database:

.. code-block:: text

   b0: 196 pins on the south edge from x 164.384 to 224.936 um
   b0: 166 port buffers and tie cells moved to their pins
   b0: 4021 clock cells and 2966 clock nets held
   before repair: setup -204.8 ps at SS, hold 22.8 ps at SS
   before repair: port slack miss_fill: -204.8 ps
   b0: buffers on 282 moved nets
   after setup repair: setup 8.1 ps at SS, hold 22.8 ps at SS
   after setup repair: port slack ingress 157.9, completion 53.1, media 35.4,
                       miss_fill 10.8, axil 17.6 ps (over B0's budgets and margin)
   before FF hold repair: hold 7.5 ps, 0 endpoints
   after FF hold repair: hold 10.0 ps, 0 endpoints
   netlist diff: A 270 R 55 M 166 W 691 X 0 N 270 D 0
   nets rerouted: 649
   route_detail_incremental: wires of 59706 nets destroyed
   detailed routing: 0 violations left
   swapped cells: 94, swaps undone for hold: 0
   b0 slew: pins over the limit 5, drivers swapped 1, undone for hold 0, pins over the limit after 3
   Error: b0_slew_swap.tcl, 80 b0_slew_swap: pins still over the slew limit:
          slew_split_120666/A _60451_/B1 _44986_/A2

The three pins left hang on one net, ``_15614_``, in the step's session
(SS, B0's shift-mode constraints, B0's extraction):

.. code-block:: text

   pin slew_split_120666/A net _15614_ driver _44985_/Y INVx1_ASAP7_75t_SL fanout 4
   slew_split_120666/A                   320.00  334.56  -14.56 (VIOLATED)
   _60451_/B1                            320.00  334.47  -14.47 (VIOLATED)
   _44986_/A2                            320.00  333.59  -13.59 (VIOLATED)

``_15614_`` has been near the limit since Run 22 (0.325 ns at the output
of ``_44985_``). A0's route ECO gave it an SLVT driver and a buffer for
its one far load, and A0's sign-off passed it; B0 routed every net again
and took it to 334.6 ps. Its driver is already SLVT, so the B0 step, which
may change no footprint, has nothing left to swap.

Commit 6e01797 acts at A0's route ECO, which routes every net again after
it anyway: ``route_slew_nets.tcl`` judges nets against 288 ps (10% under
the limit, ``ROUTE_SLEW_TARGET_PS``), and moves each flagged driver to the
SLVT master of its next drive strength. The session alone, on Run 24's
route ECO input:

.. code-block:: text

   slew_split_1: 1 loads of _15614_ more than 40 um from its driver, buffer at (49.3, 110.6) um
   ...
   nets over 288 ps: 8, drivers to a stronger or SLVT master: 3, buffers for far loads: 8

The B0 figures of this run are therefore the repair's and the router's
only: no B0 database was written, no B0 sign-off ran, and the frozen
check's counts, the port-path slack on sign-off's parasitics and the
miss/fill slack after the move were not measured. The disturbed share
from the netlist diff alone would be (270 + 55 + 166) / 61,517 = 0.80%
before the threshold swaps.

6 Own checks
============

On A0's final database and that run's SS parasitics:

.. code-block:: text

   PASS targets
   PASS scan-shift
   PASS four-state

``b0-budgets``, ``b0-floorplan`` and ``b0-floorplan-bad`` did not run
(section 1).


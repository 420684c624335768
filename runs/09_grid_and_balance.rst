.. ============================================================================
.. 09_grid_and_balance.rst : new supply grid, clock gate balance, layer use
.. ============================================================================

===========================================================
Run 09: Supply Grid, Clock Gate Balance and Routing Layers
===========================================================

Run 09 took the changes made after Run 08 to global routing at 3 threads, on
the synthesis, scan and floorplan of Run 08: the supply grid of commit 867e245,
the clock gate balance of commit 9c2deed and the per-layer routing adjustment
of commit 8d0f57f. It was stopped at global routing, since detailed routing,
route repair and sign-off would have taken about four hours more.

Supply grid
===========

The grid of commit 867e245 was first judged on copies of the Run 07 routed
database, whose grid was removed and built again by ``pdngen`` with the new
straps. Sign-off's ``ir`` check ran on each copy with ``--only ir``. The copy
built with the old straps gave Run 07's figures again (5.32% and 4.78%), which
shows that the copies are judged as the run was.

.. table:: Table 1. Drop at the bump sites on copies of the Run 07 database

   ==========================================  =========  =========
   Grid                                        VDD drop   VSS drop
   ==========================================  =========  =========
   Run 07: M8, M9 1.6 um at 10 um; M7 at 20    5.32%      4.78%
   M8 2 um at 5 um; M7 at 10; macro M5 1.35    2.40%      2.81%
   M8, M9 2 um at 5 um; M7 at 10; M5 1.35      1.82%      2.33%
   ==========================================  =========  =========

The last row is the grid of commit 867e245, with the feed points written by
``scripts/bump_sources.tcl`` from that grid: each 16 um pad feeds the two or
three straps of its net that lie under it, at the same bump sites as before.
The worst point stayed at the register file ``u_sequence_unit.u_state0`` on
VDD and moved to a clock gate's dummy load beside it on VSS. The figures are
estimates, since the SRAM power is assumed.

Clock tree
==========

Before the balance step, on this placement, the register clock pins arrived
between 364.4 and 480.5 ps at SS on placement parasitics. The ungated
registers arrived between 419.1 and 472.2 ps (mean 438.0 ps), and the branches
of the 189 clock gates between 365.7 and 480.2 ps, each within about 3 ps. The
builder's tree has 9 to 13 buffer levels above a register.

``flow/clock_balance.tcl`` put 146 buffers in front of the early gates in its
first round and 6 in its second. The arrivals then ran from 419.1 to 480.5 ps,
a register skew of 61.4 ps against 116.1 ps, and the mean rose from 425.2 to
437.9 ps. The latest branch, behind ``clock_gate_5_clone_4`` at 13 levels, is
unchanged, so the insertion target of 350 ps is still missed.

After the tree, the repair of both corners gave these figures, against Run 08
on the old grid without the balance:

.. table:: Table 2. Repair after the tree

   =====================  ===========  ===========
   Figure                 Run 08       Run 09
   =====================  ===========  ===========
   Setup WNS at SS        -61.1 ps     -47.7 ps
   Hold TNS at SS         -9,860 ps    -4,216 ps
   Hold TNS at FF         -20,375 ps   -10,935 ps
   Hold buffers           3,941        9,618
   Cells                  62,083       61,994
   =====================  ===========  ===========

Before repair, the total hold miss at both corners was -59.6 ns on the
balanced tree against -81.2 ns in Run 08; after it, -12.1 ns against -23.1 ns.
Both repairs stopped (RSZ-0064) with the same worst endpoint,
``u_clock_reset.axil_reset_sampled_reg/D`` at -194 ps, the first register
behind the ``axil_rst_n`` input. The flow's session loads both corners, and
the divided clock then takes the slow corner's latency at the fast one, so the
flow reads this path worse than sign-off, which loads one corner at a time and
read -80.4 ps on it at SS in Run 08. Repairing hold in a session with one
corner loaded has not been tried.

Global routing
==============

With 0.6 on M2, 0.45 on M3 and 0.15 on M4 to M7, global routing ended with no
overflow, at 23.2% usage and 589,095 um of wire, and with setup at -2.2 ps under
the flow's margin:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)
   M2              302161        137898           45.64%
   M3              573060        240543           41.98%
   M4              725733        190082           26.19%
   M5              773675        125275           16.19%
   M6              624768        143201           22.92%
   M7              625377          3851            0.62%

Against Run 08, M2 carries 40% less wire and M4 and M5 about 60% more. M7
stays almost unused, so the M7 pairs of the new grid cost no routing. Whether
detailed routing is faster has not been measured.

.. ============================================================================
.. 11_hold_by_corner.rst : repairs in sessions of one corner each
.. ============================================================================

=============================================
Run 11: Repairs in Sessions of One Corner Each
=============================================

Run 11 took the repair after the tree of commit e1aa40c to global routing, at
2 threads, on the synthesis, scan, floorplan and placement of Run 10 (commit
2290691, 14 threads), whose stage inputs are the same in content. The tree
itself was built again by the same script and gave the same tree. The route
repair of commit b32fba9 was tried on Run 10's databases as described at the
end of this record. No full run has used either commit yet.

Cause
=====

The repair after the tree loaded the SS and FF views in one session. In such
a session OpenSTA gives ``axil_clk``, the clock divided from ``clk``, the slow
corner's latency up to its divider at the fast corner, and the fast corner's
at the slow one. The same tree (Run 10, before repair) read as follows on
placement parasitics in sessions with both corners loaded and with one,
by ``scripts/hold_views.tcl``:

.. table:: Table 1. Hold on the Run 10 tree before repair

   ==================  ==============  ==============  ===================
   Session             Hold at SS      Hold at FF      Worst endpoint
   ==================  ==============  ==============  ===================
   SS and FF loaded    -149.2 ps       -120.5 ps       axil_clk crossings
   SS alone            -90.7 ps        \-              scan input, core_clk
   FF alone            \-              -61.9 ps        scan input, core_clk
   ==================  ==============  ==============  ===================

In the two-corner session the worst paths were scan inputs between
``axil_clk`` and ``core_clk`` registers; in sessions of one corner those paths
read -10.6 ps (SS) and -10.3 ps (FF). Sign-off loads one corner at a time.
The repair of the old flow chased the two-corner figures: it inserted 12,073
BUFx2 cells, stopped (RSZ-0064) at -130.9 ps on such a crossing, and left the
tree, read again one corner at a time, at -76.7 ps (785 endpoints) at SS and
-53.1 ps (1,397 endpoints) at FF, close to the -52.2 ps at 1,381 endpoints
that sign-off read at FF in Run 08.

Change
======

Commit e1aa40c runs the repair after the tree in four sessions: slew, setup
and SS hold with the SS view; FF hold with the FF view; setup again at SS
without buffer removal, with the legalization; and the FF line of the report.
Global routing repairs with the SS view alone. Hold repair may use the HB1xp67
to HB4xp67 delay cells, which the platform's bar on fractional drive
strengths otherwise keeps out.

On the SS session's database, the FF session needed 12,062 BUFx2 cells and
left -19.7 ps (306 endpoints) without the HB cells, and 4,013 cells with
+7.9 ps left with them. Then, with the HB cells in both sessions:

.. table:: Table 2. Repair after the tree, same tree, figures one corner a session

   ====================  ===================  ===================
   Figure                Run 10 (old flow)    Run 11
   ====================  ===================  ===================
   Setup WNS at SS       -52.2 ps (334)       -40.2 ps (521)
   Hold WNS at SS        -76.7 ps (785)       +2.4 ps (0)
   Hold WNS at FF        -53.1 ps (1,397)     -15.8 ps (2)
   Hold buffers          12,073               2,785 + 2,760
   Cells                 61,306               60,173
   Design area, macros   18,438 um2           18,692 um2
   ====================  ===================  ===================

Endpoint counts are in brackets. The two FF misses left are address inputs
of the SRAM ``u_address_translator.u_way0.u_mem``. The FF hold buffers raised
the SS setup misses from 201 to 840 endpoints before the last setup repair,
which took them back to -27.6 ps; legalization then gave -40.2 ps.

Global routing
==============

Global routing (2 threads) had no overflow, with 23.1% of the resources used
(45.2% of M2, 42.5% of M3) and 584,768 um of wire, against 23.6% and
597,030 um in Run 10. Its repair, now with the SS view alone, ended at:

.. table:: Table 3. After global routing, flow view with the 140 ps B0 margin

   ====================  =======================  ===================
   Figure                Run 10 (two corners)     Run 11 (SS alone)
   ====================  =======================  ===================
   Setup WNS at SS       -63.1 ps                 -90.1 ps (550)
   Setup TNS at SS       -15,907 ps               -27,413 ps
   Hold WNS at SS        -123.1 ps (mixed view)   -27.2 ps (290)
   Cells                 61,473                   60,202
   Design area, macros   18,486 um2               18,712 um2
   ====================  =======================  ===================

In both runs the worst setup paths run from ``media0_ready`` to the media 0
head register, whose flow budget carries the 140 ps B0 margin, so -90.1 ps
here is about +50 ps against the budget that sign-off reads, and short of
the 140 ps port-path target. The repair at global routing made the worst
path 11 ps worse (from -79.0 ps). Why Run 11 ends 27 ps worse than Run 10 on
these paths has not been traced; the route repair and detailed routing that
would follow were not run on this database. The SS hold misses that global
routing parasitics show (290 endpoints) are left to the route repair, as in
the old flow.

Route repair
============

The route repair of the old flow ran in one two-corner session and started
the incremental global router before its changes. With the repairs in
sessions of one corner each, the router cannot watch them: it reroutes only
nets that are made, or whose pins move, while it watches. Commit b32fba9
writes the routed netlist's state in the first session, writes the changes as
a netlist diff in the last repair session, and applies the diff to the routed
database after the router has started (``flow/netlist_diff.tcl``). Two checks
guard it: the netlist after the diff must equal the repaired one in cells,
masters and connections, and every rerouted net must have guides.

These were tried on the Run 10 global-route database, with a hold repair of
1,349 buffers and a setup repair that resized 26 cells and removed 21: the
checks passed on 68,381 cells and 210,771 connections. With the diff applied
before the router started, 476 nets had no guides and the guide check
stopped the stage; with one connection left out of the diff, the netlist
check stopped it.

The new route repair was then run outside ``make`` on Run 10's routed database, with
that database's SPEF extracted by ``flow/extract_routes.tcl``, the repair
sessions at 4 threads and the reroute at 14, while Run 10's sign-off ran.
Figures are the flow's, with the 140 ps B0 margin on the port budgets:

.. table:: Table 4. Route repair of commit b32fba9 on the Run 10 routed database

   =============================  =================================================
   Session                        Result
   =============================  =================================================
   SS: slew, setup, SS hold       4 slew misses mended with 5 buffers; setup -40.0
                                  to -38.5 ps (427 endpoints, media ready paths);
                                  SS hold -89.1 ps to +15.0 ps with 1,485 buffers
   FF: hold                       -34.9 ps (223 endpoints) to +15.0 ps with 3,581
                                  buffers
   SS: setup again                28 cells resized; setup -38.5 ps, SS hold +13.5 ps
   Reroute: diff applied          5,072 new and 122 resized cells; netlist check
                                  passed on 72,125 cells and 218,259 connections;
                                  5,158 changed cells moved by legalization, none
                                  of the 61,716 locked; 10,192 nets rerouted
   =============================  =================================================

The flow's one-corner view on the routed database agrees with sign-off: with
the same extracted SPEF, ``scripts/hold_views.tcl`` read -72.0 ps of hold at
FF (1,241 endpoints) and -89.1 ps at SS (883), where sign-off read -72.0 ps
(1,234) and -89.1 ps (849). The repair sessions see only 4 pins over the slew
limit where sign-off counted 25 over 320 ps; that difference has not been
traced. The reroute's global routing took under three minutes. Its detailed
routing, although it had only the 10,192 nets to route, ran its first pass
over the whole die: 45.8 minutes at 14 threads (peak 29.6 GB), leaving 5,161
violations, about as long as a first pass of the full routing. Its second
pass was running when this record was written, so no routed and repaired
database has been judged. A route repair through ``make`` therefore takes
over an hour after detailed routing: about 10 minutes of extraction and
repair sessions and 46 minutes of the first routing pass, before the later
passes.

.. ============================================================================
.. 07_first_routing.rst : first pass to detailed routing
.. ============================================================================

======================================
Run 07: First Pass to Detailed Routing
======================================

The flow was run from synthesis at commit 69aeb03 with the changes of Run 06:
the media queues' head registers off the clock gates, the B0 port margin in the
flow's repair, the M8 and M9 mesh at a 10 um pitch, and clock gates split by
register group before the tree. Stages ran at 8 threads, through
``make clock-tree`` and ``make global-route``, and detailed routing by hand on
the global-route database.

Placement and tree
==================

The figures of each stage are given in the following table. Timing is at SS on
placement or global route parasitics, with the flow's 140 ps margin on the
B0 port budgets, so it reads lower than the constraints alone give.

.. table:: Table 1. Run 07 stages

   ==================  ==========  =========  ==========  ===========  ======
   Stage               Setup WNS   Hold SS    Hold FF     Cells        SLVT
   ==================  ==========  =========  ==========  ===========  ======
   synthesis           \-          \-         \-          46,285       10.0%
   detail placement    +0.6        \-         \-          46,545       5.6%
   clock tree, repair  -5.5        -194.8     -104.7      61,800       5.0%
   global route        -30.0       -226.9     -135.8      61,880       5.2%
   ==================  ==========  =========  ==========  ===========  ======

Hold was repaired after the tree with a 15 ps margin and a cap of 40% new cells
(8,801 buffers, RSZ-0064: not all repaired). The hold figures come from a
session with both corners loaded, in which the divided clock takes the slow
corner's latency at the fast corner as well, so the worst of them are paths to
and from the AXI4-Lite registers that sign-off, with one corner loaded, does
not see. With SS loaded alone, 280 scan shift inputs still missed hold (worst
-82.1 ps), and with FF alone 855 (worst -57.5 ps), 68 data inputs (-11.7 ps)
and 53 SRAM inputs (-12.5 ps).

The clock gate split added 106 gates to 68 of the 96 synthesis gates. It was
measured on the Run 06 placement, where the register skew fell from 131 to
85 ps and the mean insertion delay rose from 430 to 471 ps, because the gates'
own tree needs one more level. On this placement the register arrivals at SS
were 427 to 561 ps before repair, a skew of 134 ps, against 354 to 505 ps
(151 ps) for the same tree built without the split.

``scripts/check_targets.tcl`` on the global-route database, with global route
parasitics, gave the following figures.

.. code-block:: text

   core_clk_insertion_max_ps             613.9      <=350.0  FAIL
   core_clk_insertion_mean_ps            513.4            -  NOTE
   core_clk_skew_ps                      172.3       <=80.0  FAIL
   axil_clk_insertion_max_ps             483.5      <=420.0  FAIL
   axil_clk_skew_ps                       16.7       <=80.0  PASS
   port_slack_completion_input_ps        151.4      >=140.0  PASS
   port_slack_media_input_ps             149.7      >=140.0  PASS
   port_slack_miss_fill_output_ps        138.9      >=140.0  FAIL
   slvt_share_pct                          5.1         <=28  PASS

The media ready inputs rose from 7.0 ps (Run 06) to 149.7 ps once the head
registers left the clock gates, and the completion ready input from 77.8 to
151.4 ps under the flow's margin.

Global route
============

Global routing ended with no overflow at 22.1% usage, and 607,663 um of wire.

Detailed routing
================

Detailed routing with the flow's script ran at 8 threads for 55 minutes in
its first iteration, ending with 17,760 violations, and was 40% into the second
when it was stopped, because at that pace it would have taken several hours
more. It was started again from the global-route database at 14 threads
with the iterations capped at three (``-droute_end_iter 2``), a setting that is
not in the committed script. The violations after each iteration are given in
the following table.

.. table:: Table 2. Detailed routing violations

   =========  ==========  ==========
   Iteration  Violations  Minutes
   =========  ==========  ==========
   0          17,760      34.8
   1          2,454       50.2
   2          1,593       31.3
   =========  ==========  ==========

The routed database was written with its violations, and the final stage
placed fillers and streamed the GDS from it. The full sign-off run on that
database is given under "Full sign-off of the routed database" below. The
iterations take long
because the first one leaves violations across the whole core, so the next two
still reroute most clips. The router's report gives the kinds of the
remaining violations:

.. code-block:: text

   621 violation type: Lef58EolKeepOut
   345 violation type: Recheck
   316 violation type: Metal Spacing
   130 violation type: Lef58SpacingEndOfLine
   112 violation type: Short
    69 violation type: Lef58CutSpacingTable

Of the 1,277 markers with a place in the router's report, most lie in two
kinds of place: the narrow channels beside the SRAM columns' pin edges (x from
58 to 68 um and from 85 to 97 um, y from 35 to 75 um), where the SRAMs' M4
pins and the logic placed in the channels meet, and the dense media queue
region east of the SRAMs. 516 are M2 end-of-line keep-outs.

Sign-off before routing
=======================

The checks that need no routed wires were run on a copy of the global-route
database with fill and a stream, with ``signoff run -D flow=...``:

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    2 of 2 items passed
   PASS  gatesim      24 of 24 items passed, 288 s
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       15 of 15 items passed
   FAIL  rtl          4 of 6 items passed, 518 s

``gatesim`` ran every bench run on the synthesized and the final netlist from
three random starts and from all ones, which covers the memories' contents
after reset (design review, finding 13). ``structure`` needed the reserved and
constant bits of the port words listed under ``[[allow]]``. ``rtl`` found 1,300
registers of the RTL without a partner in the netlist. Synthesis merged four
144-bit media queue entries into one word and dropped their constant reserved
bits (``u_media_queue3.entries[0..2][0..531]`` for the RTL's twelve entries),
so the names no longer match, and the 2,336 registers whose next state reads
them cannot be proved. The AXI4-Lite counters and the completion queue's words
were widened the same way, and ``c_descriptor`` of the splitter was folded into
the read port of the parser's descriptor queue.

Mapping the register arrays to flip-flops ahead of ``synth``, with
``memory -nordff -nowiden -nosat``, keeps one flip-flop for each RTL word bit
under its RTL name. On a fresh synthesis with that line (46,249 cells against
46,295) ``rtl`` proved every register and ``equiv`` passed, on a database
without placement. Without ``-nosat`` the shared write ports put a select in
front of every word, which cost 8,913 cells. The line is not in the flow yet,
because the layout of this run was made without it.

The scan shift simulation passed on all 8 chains (1,472 or 1,473 flip-flops,
11,777 in all), and the four-state run found no control output unknown in 320
cycles after reset, both on the same database.

Full sign-off of the routed database
====================================

The full ``signoff run`` (signoff 1.6d) judged the final database and GDS of
this run in both modes, at SS, TT and FF with extracted parasitics, with the
configuration of commit adcd36b and ``-D flow=`` pointing at the run's
folder. It took 45 minutes at ``-j 6``. Its verdict:

.. code-block:: text

   SIGNOFF FAIL request_decoder (not signed off): 19 passed; failed: routing,
   ir, drc, lvs, slack, clocks, electrical; open: rtl

The failed items, as the run printed them:

.. code-block:: text

   FAIL  slack        hold/func/SS: -0.12726 ns, fill_held_media_page[26]_reg/QN
                      to s_page[17]_reg/SI; 430 of 24653 endpoints miss
                      hold/func/FF: -0.095036 ns; 1356 of 24653 endpoints miss
   FAIL  clocks       port_skew/func/SS/core_clk: 0.072892 ns (at most 0.04715),
                      47 of 1080 port registers over
                      slew/func/TT: 75.668 ps (at most 60), 5 of 11777 pins over
   FAIL  electrical   slew/func/SS: 91 pins over; worst 0.3872 ns (at most 0.32)
   FAIL  ir           drop/VDD: 5.3186 % (at most 3), 33.5 mV
                      drop/VSS: 4.7768 % (at most 3), 30.1 mV
                      both at u_sequence_unit.u_state0.u_mem
   FAIL  routing      1169 router markers in 26 rules, 102 shorts
   FAIL  lvs          45 shorts in the GDS
   FAIL  drc          23 markers in 4 rules (M4.AUX.3, M4.S.1, M4.S.2,
                      V4.S.1-2-3) on 72 of 360 windows
   OPEN  rtl          1,300 RTL registers without a partner (pending)

Setup passed at every corner: +5.3 ps at SS, +22.4 ps at TT and +28.0 ps at FF
in the func mode. The workload power was 95.7 mW, of which 75.7 mW is the
macros' (their Liberty figure and the assumed 4 mW each), so power and drop
are estimates. The clock's mean arrival at SS was 457.9 ps and its skew
163.9 ps. Antenna is not applicable, since the kit has no antenna rules.
Every other check passed: size, structure, placement, design, equiv,
crossings, grid, coverage, power, bench, parasitics, corners, macros and
gatesim.

The causes, from the reports:

- Hold: the worst paths are scan shift inputs between neighbouring flip-flops
  on different branches. The launching register sits under the register tree
  (arrival 391 ps at SS) and the capturing one under a clock gate, behind five
  delay buffers that the builder put in front of the gate's leaf (arrival
  586 ps). Hold repair after the tree stopped at its cap (RSZ-0064), and there
  was no repair on the routed database.
- Drop: the worst points are the narrow register files, whose 4 mW goes up
  through the M5 straps at a 2.7 um pitch over each macro, the core's M6
  straps and one M7 pair every 20 um. Standard cells away from the macros saw
  at most about 10 mV. The Run 06 estimate of 2.5% had read M8 and M9 with
  the resistance that the flow sets for them, far below the 0.4 ohm a square
  that sign-off takes from the kit.
- Routing, LVS and DRC: the router stopped after three passes with violations
  left, and the shorts in the GDS are the router's shorts.
- Slew: 91 data pins over 320 ps at SS after extraction; the flow had no
  repair after routing.

The project's own checks on the same database:

.. code-block:: text

   scan_shift_sim: PASS, 1793 shift cycles (158 s)
   four_state_reset: PASS, 18 control outputs, 320 cycles after 8 of reset
   check_targets (sign-off's SS parasitics):
   core_clk_insertion_max_ps             550.8      <=350.0  FAIL
   core_clk_insertion_mean_ps            457.9            -  NOTE
   core_clk_skew_ps                      158.2       <=80.0  FAIL
   axil_clk_insertion_max_ps             402.8      <=420.0  PASS
   axil_clk_skew_ps                       15.8       <=80.0  PASS
   port_slack_completion_input_ps        166.7      >=140.0  PASS
   port_slack_media_input_ps             156.6      >=140.0  PASS
   port_slack_miss_fill_output_ps        166.1      >=140.0  PASS
   slvt_share_pct                          5.1         <=28  PASS
   utilization_pct                        57.8    54(start)  NOTE

On extracted parasitics every port path has at least 140 ps of slack, which
closes the B0 port-path finding on this database. The core_clk tree misses its
insertion delay and skew targets.

.. ============================================================================
.. 08_full_pass.rst : the flow through make, routing capped at four passes
.. ============================================================================

=================================
Run 08: Full Pass Through Make
=================================

The flow was run with ``make`` from synthesis at commit d2d3979, which maps the
register arrays to one flip-flop for each RTL word ahead of ``synth`` and caps
detailed routing at four passes. Stages ran at 8 threads up to global routing
and at 12 threads from detailed routing on, from a checkout of commit ec9ad5c,
whose stages up to detailed routing are those of d2d3979.

Stages
======

The figures of each stage are given in the following table. Timing is at SS on
placement or global route parasitics, with the flow's 140 ps margin on the B0
port budgets.

.. table:: Table 1. Run 08 stages

   ==================  ==========  =========  ==========  ===========  ======
   Stage               Setup WNS   Hold SS    Hold FF     Cells        SLVT
   ==================  ==========  =========  ==========  ===========  ======
   synthesis           \-          \-         \-          46,249       10.1%
   detail placement    -3.8        \-         \-          46,395       5.6%
   clock tree, repair  -61.1       -176.3     -104.4      62,083       5.1%
   global route        -3.6        -177.0     -111.9      62,148       5.6%
   ==================  ==========  =========  ==========  ===========  ======

After the tree, hold repair inserted 3,941 buffers and stopped short
(RSZ-0064). It put two of them on the ``media3_ready`` input ahead of its
fanout, which took that input to -61.1 ps under the flow's margin; the setup
repair at global route brought the worst path back to -3.6 ps.

Global routing ended with no overflow, at 22.0% usage and 606,159 um of wire.
M2 and M3 carried 37% of their capacity and M4 to M7 1 to 22%:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)
   M2              621831        228915           36.81%
   M3              840443        315147           37.50%
   M4              650962        123737           19.01%
   M5              711508         74109           10.42%
   M6              547806        121946           22.26%
   M7              580442          5826            1.00%

Detailed routing
================

Detailed routing ran its four passes at 12 threads in 2 hours 43 minutes, and
left 25 violations: 11 M2 end-of-line keep-outs, 9 metal spacing, 4 shorts and
1 cut spacing. The second pass ran while ``make ci`` used the same cores.

.. table:: Table 2. Detailed routing violations

   =========  ==========  ==========
   Pass       Violations  Minutes
   =========  ==========  ==========
   0          18,546      47.8
   1          2,156       62.6
   2          1,238       35.5
   3          25          16.6
   =========  ==========  ==========

No antenna violation was found by ``check_antennas``.

Sign-off
========

The route repair stage of commit ec9ad5c was still running when detailed
routing ended, so the final stage and the stream were run by hand on the
routed database, with the scripts of that commit, and the full ``signoff run``
(signoff 1.6d) judged them in both modes at SS, TT and FF with extracted
parasitics, with ``-D flow=`` pointing at that folder and ``--record``. It took
47 minutes at ``-j 6``. Its verdict:

.. code-block:: text

   SIGNOFF FAIL request_decoder (not signed off): 21 passed; failed: routing,
   ir, lvs, slack, clocks, electrical

The failed items, as the run printed them:

.. code-block:: text

   FAIL  slack        hold/func/SS: -0.080421 ns, axil_rst_n to
                      u_clock_reset.axil_reset_sampled_reg/D; 414 of 24635 miss
                      hold/func/FF: -0.052176 ns; 1381 of 24635 endpoints miss
                      hold/shift/SS: -0.064671 ns,
                      u_request_splitter.c_descriptor[1]_reg/QN to
                      payload_write_line[3]_reg/SI
   FAIL  electrical   slew/func/SS: 13 pins over; worst _73777_/B 0.3553 ns
                      (at most 0.32)
   FAIL  clocks       slew/func/TT: 61.789 ps (at most 60),
                      u_request_splitter.t_locked[1]_reg/CLK; 4 of 11774 over
   FAIL  ir           drop/VDD: 5.3138 % (at most 3), 33.5 mV
                      drop/VSS: 4.7671 % (at most 3), 30 mV
                      both at u_sequence_unit.u_state0.u_mem
   FAIL  routing      23 markers in 7 rules; 4 shorts on M2 and M3
   FAIL  lvs          4 shorts: VDD to _14395_, _02915_ to _28682_,
                      net7272 to u_media_queue2.even_data[34], _33705_ to _33959_

Against Run 07, ``rtl`` now proves every register, since synthesis keeps the
RTL's words; ``drc`` found no judged marker on its 72 windows; the port
registers now lie within 47 ps of the mean arrival; the hold miss fell from
21.0 to 11.1 ns in all at FF; and the slew misses from 91 to 13 pins. Setup
passed at every corner: +16.6 ps at SS, +30.8 ps at TT and +37.9 ps at FF.
Power on the workload was 95.7 mW, of which 75.7 mW is the macros' (their
Liberty figure and the assumed 4 mW each); leakage was 2.3 mW. The clock's
mean arrival at SS was 400.7 ps. These are estimates, since the SRAM views
are typical only and the SRAM power is assumed.

The project's own checks on the same database:

.. code-block:: text

   scan_shift_sim: PASS, 1792 shift cycles (166 s); lengths 1471 to 1472
   four_state_reset: PASS, 18 control outputs, 320 cycles after 8 of reset
   check_targets (sign-off's SS parasitics):
   utilization_pct                        57.5    54(start)  NOTE
   slvt_share_pct                          5.6         <=28  PASS
   core_clk_insertion_max_ps             462.1      <=350.0  FAIL
   core_clk_insertion_mean_ps            400.7            -  NOTE
   core_clk_skew_ps                      117.7       <=80.0  FAIL
   axil_clk_insertion_max_ps             352.5      <=420.0  PASS
   axil_clk_skew_ps                       15.6       <=80.0  PASS
   port_slack_completion_input_ps        186.5      >=140.0  PASS
   port_slack_media_input_ps             165.4      >=140.0  PASS
   port_slack_miss_fill_output_ps        247.2      >=140.0  PASS
   port_slack_reset_input_ps             136.0        >=0.0  PASS

Route repair
============

The route repair stage read the SPEF of the routed database, written in a
session of its own, and found 5,469 endpoints with hold misses in the flow's
two-corner view. It inserted 6,774 hold buffers, which took the flow's total
hold miss from 13.7 to 2.4 ns (the worst, on the AXI4-Lite reset path, stayed
at -163.7 ps), and then stopped with RSZ-0060 when it reached its cap of 10%
new buffers. The error ended the stage, so make stopped there. The stage now
has a cap of 20% and ends the repair, not the stage, at the cap.

The stage of commit 0576f84, with the cap at 20%, was then run by hand on the
same routed database and SPEF. Its hold repair ended (RSZ-0064) with a log
line of 1,262 inserted buffers and 4.0% more area (a later count on the
database, after this record was written, found 9,978 new cells, 9,973 of them
BUFx2 in LVT, a difference not yet traced), with the flow's total hold miss at 0.37 ns (from
13.7 ns), the worst still the AXI4-Lite reset path at -163.7 ps in the flow's
two-corner view. It then cleared the wires of 26,296 nets on moved, resized or
new cells for rerouting. Its detailed routing had not ended when this record
was written, so no database with the repair has been judged.

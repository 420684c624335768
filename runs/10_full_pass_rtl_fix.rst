.. ============================================================================
.. 10_full_pass_rtl_fix.rst : full pass at commit 2290691, judged as routed
.. ============================================================================

==============================================
Run 10: Full Pass After the Reset Sampling Fix
==============================================

Run 10 is ``make signoff NUM_THREADS=14 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record``
started on a clean clone of commit 2290691 with an empty build folder. It is
the first full run with the supply grid of commit 867e245, the clock gate
balance of commit 9c2deed, the per-layer routing adjustment of commit 8d0f57f
and the RTL change after the freeze (the divider's sample of ``axil_rst_n``).
Every stage from synthesis to detailed routing ran through ``make`` at 14
threads. When detailed routing ended, ``make`` was stopped before its route
repair stage, which would have taken the run past the time left for it, and
the final stage, the stream and the full ``signoff run`` were run outside ``make`` on
the routed database, with the scripts and settings of that commit. The judged
database therefore has no repair after routing.

Stages
======

Timing is at SS on placement or global route parasitics, with the flow's
140 ps margin on the B0 port budgets. The repair after the tree and at global
routing loaded both corners in one session, so their hold figures, and the
setup figures of ``axil_clk`` crossings, mix the corners' clock latencies
(Run 11 record).

.. table:: Table 1. Run 10 stages

   ==================  ==========  ==========  ==========  ========  ======  =======
   Stage               Setup WNS   Hold SS     Hold FF     Cells     SLVT    Minutes
   ==================  ==========  ==========  ==========  ========  ======  =======
   synthesis           \-          \-          \-          45,821    11.4%   3
   scan to placement   -6.0        \-          \-          46,423    6.6%    12
   clock tree, repair  -52.2       -123.5      -116.7      61,306    6.4%    23
   global route        -63.1       -123.1      -127.7      61,473    7.2%    44
   detailed route      \-          \-          \-          \-        \-      154
   ==================  ==========  ==========  ==========  ========  ======  =======

Minutes are from the stages' file times. After the tree the hold repair
inserted 12,073 buffers and stopped (RSZ-0064) at -130.9 ps on a scan input
between ``axil_clk`` and ``core_clk`` registers. Read one corner at a time
(``scripts/hold_views.tcl``), that database had -76.7 ps of hold at SS
(785 endpoints) and -53.1 ps at FF (1,397).

Global routing ended with no overflow, at 23.6% usage and 597,030 um of wire;
M2 carried 45.8%, M3 43.4%, M4 26.3%, M5 16.7%, M6 22.6% and M7 1.0%.

Detailed routing ran its four passes in 2 hours 34 minutes at 14 threads
(peak 27.8 GB), and left 20 violations, 5 of them shorts:

.. table:: Table 2. Detailed routing violations

   =========  ==========
   Pass       Violations
   =========  ==========
   0          15,254
   1          1,484
   2          864
   3          20
   =========  ==========

Run 08 left 25 after its four passes in 2 hours 43 minutes at 12 threads, so
the layer adjustment of commit 8d0f57f changed little in detailed routing.
``check_antennas`` found no violation.

Sign-off
========

The full ``signoff run`` (signoff 1.6d, ``-j 12 --record``) judged the final
database and the GDS in both modes at SS, TT and FF with extracted
parasitics. It took 28 minutes. It ran with the pending list of commit
2290691, whose ``ir`` row no longer had anything to cover:

.. code-block:: text

   SIGNOFF FAIL request_decoder (not signed off): 21 passed; failed: ir;
   open: routing, lvs, slack, clocks, electrical

The items that failed, as the run printed them:

.. code-block:: text

   OPEN  slack        setup/func/SS: -0.029937 ns, axil_rst_n to
                      u_clock_reset.axil_reset_sampled_reg/D; 2 of 24641 miss
                      setup/func/TT: -0.008934 ns, same path; 1 miss
                      hold/func/SS: -0.089083 ns,
                      u_payload_buffer.slot_lines_left[6]_reg/QN to
                      u_request_splitter.s_out_entry[80]_reg/SI; 849 miss
                      hold/func/TT: -0.079774 ns; 1055 miss
                      hold/func/FF: -0.07199 ns; 1234 miss
                      (the shift mode reads the same hold figures)
   OPEN  electrical   slew/func/SS: 25 pins over; worst c_page[32]_reg/SI
                      0.3745 ns (at most 0.32)
   OPEN  clocks       port_skew/func/SS/core_clk: 0.061416 ns (at most
                      0.04715), u_packet_parser.flit_slot[133]_reg/CLK at
                      0.3882, mean 0.4496; 311 of 1080 port registers over
                      port_skew/func/TT/core_clk: 0.050602 ns; 58 over
   OPEN  routing      19 markers in 6 rules; 5 shorts on M2 and M3
   OPEN  lvs          4 shorts: VDD to net1895, _23312_ to _28104_ to
                      net5616, _23764_ to net7500, _29865_ to _29877_
   FAIL  ir           nothing fails under the pending row
                      request_decoder:ir: remove the row

Against Run 08:

- ``ir`` passes with the grid of commit 867e245: 1.82% on VDD and 2.29% on
  VSS (14.5 mV), both at the register file ``u_sequence_unit.u_state0``,
  against 5.31% and 4.77%.
- Clock slew passes (58.2 ps at TT against 61.8 ps).
- The RTL change of commit 2290691 took the hold miss off
  ``u_clock_reset.axil_reset_sampled_reg/D`` (-80.4 ps at SS in Run 08), but
  that endpoint now misses setup by 29.9 ps at SS and 8.9 ps at TT (+3.0 ps
  at FF). The input budget of ``axil_rst_n`` is 848.7 ps against a
  ``core_clk`` register, and the data path is an input buffer, an inverter
  and the AO21 of the new load enable.
- Hold is worse at SS (-89.1 ps, 849 endpoints, against -80.4 ps and 414)
  and at FF (-72.0 ps, 1,234 endpoints, against -52.2 ps and 1,381), as the
  repair after the tree left it, read one corner at a time.
- The core_clk port registers now spread 61.4 ps from the mean arrival at
  SS, against the 47.15 ps limit; Run 08 had them within it.
- ``drc`` judged no marker on its 72 of 360 windows (79,707 markers in the
  17 rules that stock blocks break too are not judged); ``rtl``, ``equiv``,
  ``gatesim`` (24 of 24), ``coverage`` (100% of 1,000 lines and 455
  branches) and ``mutants`` (29 of 30, 20 of 20 control) pass.

Power on the workload at 943 ps was 95.8 mW, of which 75.7 mW is the macros'
(their Liberty figure and the assumed 4 mW each) and 2.4 mW leakage. Cell
area was 9,345.5 um2, wire 488,211 um. These figures, the drop and every
timing figure are estimates, since the SRAM views are typical only and the
SRAM power is assumed.

The project's own checks on the same database, with sign-off's SS parasitics
for ``check_targets`` (``make targets TARGETS_SPEF=...``):

.. code-block:: text

   scan_shift_sim: PASS, 1792 shift cycles (139 s); lengths 1471 to 1472
   four_state_reset: PASS, 18 control outputs, 320 cycles after 8 of reset
   check_targets (sign-off's SS parasitics):
   utilization_pct                        57.9    54(start)  NOTE
   slvt_share_pct                          7.1         <=28  PASS
   core_clk_insertion_max_ps             519.3      <=350.0  FAIL
   core_clk_insertion_mean_ps            449.6            -  NOTE
   core_clk_skew_ps                      133.8       <=80.0  FAIL
   axil_clk_insertion_max_ps             422.0      <=420.0  FAIL
   axil_clk_skew_ps                       37.1       <=80.0  PASS
   port_slack_completion_input_ps        232.7      >=140.0  PASS
   port_slack_media_input_ps             173.0      >=140.0  PASS
   port_slack_miss_fill_output_ps        208.2      >=140.0  PASS
   port_slack_reset_input_ps             130.6        >=0.0  PASS

``check_targets`` reads +651.5 ps as the worst AXI4-Lite input path, whose
port list ``axil_*`` takes in ``axil_rst_n``, where sign-off reads -29.9 ps
from ``axil_rst_n`` to a ``core_clk`` register. Why the check misses that
path had not been traced when this record was written; commit 8983016 found
it: the script read only the first of the paths that ``find_timing_paths``
returns, one for each capturing clock.

``make own-checks`` as run by ``make signoff`` reads estimated parasitics; it
gave the same verdicts (insertion 569.7 ps, skew 133.8 ps, axil_clk
insertion 476.6 ps). The clock gate balance of commit 9c2deed, which met
61 ps of register skew on placement parasitics in Run 09, did not hold the
skew on the routed database.

The pending list was then brought up to date from this run: the ``ir`` row
was removed, and the other rows carry Run 10's figures.

Route repair on this database
=============================

The route repair of commit b32fba9 was run outside ``make`` on this routed database,
at 4 threads, while the sign-off ran. The Run 11 record gives its figures.

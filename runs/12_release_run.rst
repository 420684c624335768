.. ============================================================================
.. 12_release_run.rst : make signoff from a clean clone, end to end
.. ============================================================================

=====================================
Run 12: Release Run Through ``make``
=====================================

Run 12 is ``make signoff NUM_THREADS=14 SIGNOFF_CORES=12
SIGNOFF_FLAGS=--record`` on a clean clone with an empty build folder. It is
the first run in which every stage, from synthesis through the route repair,
the final stage, the stream, the full ``signoff run`` and the own checks, ran
through ``make`` in one build folder. It was started at commit ae5a8c6 and
stopped twice for a change whose cause the run itself showed; each time the
clone was brought to the new commit and ``make signoff`` started again in the
same build folder, and ``make`` built again only the stages whose inputs had
changed in content:

- at commit 425b878, during the clock stage: the useful skew on the divider's
  reset sample (``flow/clock_balance.tcl``). Synthesis, scan, floorplan,
  supply grid and placement were kept; their inputs are the same in both
  commits.
- at commit 3597bab, during the route repair's rerouting: the route repair
  now reads the SPEF before the constraints (see "Route repair" below). The
  stages up to detailed routing were kept.

The route repair's detailed routing then stopped with an error (below), and
``make`` with it. The final stage, the stream, the full ``signoff run`` and
the own checks were then run outside ``make``, by the commands of the
Makefile, on the database of detailed routing: the judged database has no
repair after routing, as in Run 10.

Stages
======

Timing is at SS with the flow's 140 ps margin on the B0 port budgets, on
placement parasitics up to the tree and global-route parasitics at global
routing, one corner a session. Minutes are from the databases' file times.

.. table:: Table 1. Run 12 stages

   ==================  ==========  ==========  ==========  ========  ======  =======
   Stage               Setup WNS   Hold SS     Hold FF     Cells     SLVT    Minutes
   ==================  ==========  ==========  ==========  ========  ======  =======
   synthesis           \-          \-          \-          45,831    11.4%   2
   scan to placement   -6.0        \-          \-          46,423    6.6%    5
   clock tree, repair  -40.2       +2.4        -15.8       60,171    7.2%    14
   global route        -93.8       -31.1       \-          60,196    7.7%    26
   detailed route      \-          \-          \-          \-        \-      107
   ==================  ==========  ==========  ==========  ========  ======  =======

The tree took 5,544 hold cells (2,785 and 2,759 in the SS and FF sessions),
against 12,073 in Run 10. The useful skew of commit 425b878 put two BUFx2 in
front of ``u_clock_reset.axil_reset_sampled_reg/CLK``, which moved from
443.3 to 480.8 ps against an ungated mean of 443.2 ps on placement
parasitics; on the same placement the path from ``axil_rst_n`` went from
-6.6 to +25.9 ps.

Global routing ended with no overflow, at 23.1% usage and 584,771 um of wire;
M2 carried 45.3%, M3 42.5%, M4 25.6%, M5 15.9%, M6 23.1% and M7 0.7%.

Detailed routing ran its four passes in 1 hour 42 minutes at 14 threads
(peak 28.4 GB):

.. table:: Table 2. Detailed routing violations

   =========  ==========  =======
   Pass       Violations  Minutes
   =========  ==========  =======
   0          15,445      30.2
   1          1,543       40.3
   2          980         21.3
   3          22          10.4
   =========  ==========  =======

``check_antennas`` found no violation.

Route repair
============

The route repair as first run (commit 425b878) read the SDC before the
SPEF. ``at_mean_arrival`` in the SDC picks as the port budgets' reference the
register at the mean clock arrival, from the arrivals of the moment: these
had no wire parasitics, and with the SPEF read the chosen register arrived
at 559.2 ps at SS (late-derated) against a mean of 477.6 ps over the
core_clk sinks. The port paths were therefore judged about 80 ps off: the SS
session read setup -53.3 ps and hold -26.8 ps (333 endpoints), mostly on
port paths, and the stage added 1,297 cells and rerouted 2,897 nets. Its
rerouting was stopped. With the SPEF read before and after the constraints
(commit 3597bab), the same routed database read setup +3.5 ps and hold
-4.4 ps (3 endpoints) at SS:

.. code-block:: text

   before repair: setup 3.5 ps at SS, hold -4.4 ps at SS
   after repair: setup 3.5 ps at SS, hold 15.1 ps at SS
   before FF hold repair: hold -17.8 ps, 108 endpoints
   after FF hold repair: hold 15.0 ps, 0 endpoints
   after setup repair: setup 0.3 ps at SS, hold 20.3 ps at SS
   netlist diff: A 814 R 51 M 0 W 2543 X 0 N 814 D 0
   cells new, resized and moved by the repairs: 814, 51, 0
   changed cells moved again by legalization: 824
   nets rerouted: 1702

The repairs added 4 slew buffers, 12 hold cells at SS and 796 at FF, and
resized 78 cells. The stages before routing read the SDC before their
estimated parasitics in the same way, so their port-path figures (the
global-route setup of -93.8 ps among them) rest on a reference chosen
without wire parasitics. They are left as they are until the next full run.
Read by ``scripts/hold_views.tcl`` of commit 6baf7b3 (parasitics before and
after the constraints) on placement parasitics, the clock stage's database
has setup +0.6 ps and hold +23.9 ps at SS and hold -15.8 ps at FF
(2 endpoints), where the stage's own report read setup -40.2 ps and hold
+2.4 ps at SS: the setup repair after the tree chased port-path misses of
about 40 ps that this reading does not show.

The stage then applied the diff (netlist check passed), rerouted the 1,702
nets, and started detailed routing at 14 threads. Its first pass took
34.5 minutes and left 2,595 violations, its second left 1,485, and in its
third pass the router stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_request_splitter.t_entry\[1\]\[284\]_reg/SE does not have access point
   Error: route_reroute.tcl, 98 DRT-1231

That pin's net, ``net1965`` (35 loads behind the buffer
``load_slew1965``), is not named in the repair's netlist diff. No database was written, and ``make`` stopped. Commit
e965bac makes the stage destroy the wires of the named pin's net and route
again, at most three times, on DRT-1231 alone; that retry has not yet run on
a routed database.

Sign-off
========

The full ``signoff run`` (signoff 1.6d, ``-j 14 --record``) judged the final
database and the GDS in both modes at SS, TT and FF with extracted
parasitics, with the pending list of commit e965bac (Run 10's rows). It took
19 minutes:

.. code-block:: text

   SIGNOFF OPEN request_decoder (not signed off): 22 passed; open: routing,
   lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

The items that stayed open, as the run printed them (shortened):

.. code-block:: text

   OPEN  slack        hold/func/SS: -0.004439 ns, s_hit[1]_reg/QN to
                      u_request_splitter.s_out_entry[52]_reg/D; 3 of 24641 miss
                      hold/func/TT: -0.016119 ns,
                      u_payload_buffer.slot_line[2]_reg/QN to
                      payload_write_data[230]_reg/SI; 20 miss
                      hold/func/FF: -0.024085 ns, same path; 126 miss
                      (the shift mode reads the same hold figures)
   OPEN  electrical   slew/func/SS: 19 pins over; worst c_page[32]_reg/SI
                      0.3606 ns (at most 0.32)
   OPEN  clocks       port_skew/func/SS/core_clk: 0.059072 ns (at most
                      0.04715), u_media_queue0.ready_last_reg/CLK at 0.3882,
                      mean 0.4473; 303 of 1080 port registers over
                      port_skew/func/TT/core_clk: 0.048829 ns; 1 over
   OPEN  routing      22 markers: Lef58EolKeepOut 12 on M2,
                      Lef58SpacingEndOfLine 1 on M2, Metal Spacing 1 each on
                      M2, M3 and M4, Short 2 on M2 and 4 on M3; 6 shorts
   OPEN  lvs          3 shorts: VDD to _33117_ to net1895, _23563_ to net5619
                      to net5622 to net7244, _28070_ to net5609

Against Run 10:

- Setup passes at every corner: +3.5 ps at SS, +13.5 ps at TT and +22.7 ps
  at FF, each on ``axil_rst_n`` to ``u_clock_reset.axil_reset_sampled_reg/D``,
  which read -29.9 ps at SS in Run 10. The useful skew of commit 425b878
  closed it, with 3.5 ps to spare at SS.
- Hold, still without route repair, is -4.4 ps at SS (3 endpoints) and
  -24.1 ps at FF (126), against -89.1 ps (849) and -72.0 ps (1,234): the
  repair one corner a session (commit e1aa40c) left little for after
  routing.
- Slew: 19 pins over 320 ps at SS (worst 360.6 ps) against 25 (374.5 ps).
- The core_clk port registers spread 59.1 ps from the mean at SS (303 of
  1,080 over) against 61.4 ps (311). Every port register arrives at or
  before the mean of all core_clk sinks, in a reading of the routed
  database with the flow's SPEF by a short OpenSTA script that is not in
  the repository (late-derated arrivals; 986 port registers found by
  tracing the ports' nets, none after the mean, 328 more than 47.15 ps
  before it); the clock gate branches
  that arrive after the ungated registers pull the mean up, and the gate
  balance of ``flow/clock_balance.tcl`` only delays early branches.
- ``drc`` judged no marker on its 72 of 360 windows (79,935 markers in the 17
  rules that stock blocks break too are not judged); ``ir`` passes at 1.82%
  on VDD and 2.29% on VSS; ``rtl``, ``equiv``, ``gatesim`` (24 of 24),
  ``coverage`` and ``mutants`` pass, with the one survivor of earlier runs.

Power on the workload at 943 ps was 95.5 mW. Cell area was 9,571.1 um2 and
wire 481,492 um. These figures, the drop and every timing figure are
estimates, since the SRAM views are typical only and the SRAM power is
assumed.

The own checks on the same database, ``check_targets`` with sign-off's SS
parasitics (the commands of ``make scan-shift``, ``make four-state`` and
``make targets TARGETS_SPEF=...``, run outside ``make``):

.. code-block:: text

   scan_shift_sim: PASS, 1792 shift cycles (149 s); lengths 1471 to 1472
   four_state_reset: PASS, 18 control outputs, 320 cycles after 8 of reset
   check_targets (sign-off's SS parasitics):
   utilization_pct                        58.7    54(start)  NOTE
   slvt_share_pct                          7.7         <=28  PASS
   core_clk_insertion_max_ps             526.2      <=350.0  FAIL
   core_clk_insertion_mean_ps            447.3            -  NOTE
   core_clk_skew_ps                      140.0       <=80.0  FAIL
   axil_clk_insertion_max_ps             421.7      <=420.0  FAIL
   axil_clk_skew_ps                       37.1       <=80.0  PASS
   port_slack_media_input_ps             168.2      >=140.0  PASS
   port_slack_miss_fill_input_ps         231.3      >=140.0  PASS
   port_slack_ingress_input_ps           233.7      >=140.0  PASS
   port_slack_axil_input_ps                3.5        >=0.0  PASS
   port_slack_reset_input_ps             130.7        >=0.0  PASS

Every B0 port path keeps at least 140 ps at SS; the least is 168.2 ps, on
the media inputs. The AXI4-Lite inputs are now read over both capturing
clocks (commit 8983016) and agree with sign-off's +3.5 ps.

The pending list was then brought up to date from this run: every row
carries Run 12's figures. With that list (commit d769819), ``signoff run
--only slack,electrical,clocks,routing,lvs`` on the same database and GDS
left each of the five OPEN under its new row, none failed:

.. code-block:: text

   SIGNOFF PARTIAL request_decoder (not signed off): 0 passed; open: routing,
   lvs, slack, clocks, electrical

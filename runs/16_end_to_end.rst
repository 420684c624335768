.. ============================================================================
.. 16_end_to_end.rst : make signoff from synthesis to the own checks
.. ============================================================================

=======================================
Run 16: ``make signoff`` End to End
=======================================

Run 16 is ``make signoff NUM_THREADS=14 SIGNOFF_CORES=12
SIGNOFF_FLAGS=--record`` in one build folder, started empty. It is the first
run in which ``make`` itself ran every stage, from synthesis through the
route repair, the final stage, the stream, the full ``signoff run`` and the
own checks, without a stage run by hand. It was started twice:

- at commit d7b9358, in an empty build folder. Synthesis, scan, floorplan,
  supply grid, placement, the clock stage and global routing ran; detailed
  routing had just started when the run was stopped.
- at commit 92a5aa8, in the same build folder. Its stage inputs from
  synthesis through detailed routing have the same content as at d7b9358,
  so ``make`` kept those stages and ran detailed routing again from its
  start, then the route repair (changed by 92a5aa8, see below) and the rest.

The own checks ran in a second ``make`` that ``make signoff`` calls, which
read the Makefile of commit 15080e1: ``check_targets`` there reads the SS
parasitics that the sign-off run extracted (commit fa76917).

The run ended with sign-off's verdict SIGNOFF FAIL, and ``make`` with exit 1,
only because three items that failed in Run 12 now pass and their pending
rows were stale (below). No stage failed.

Stages
======

Timing is at SS with the flow's 140 ps margin on the B0 port budgets, on
placement parasitics up to the tree, global-route parasitics at global
routing and the flow's extraction in the route repair, one corner a
session. Minutes are from the databases' file times.

.. table:: Table 1. Run 16 stages

   ==================  ==========  ==========  ==========  ========  ======  =======
   Stage               Setup WNS   Hold SS     Hold FF     Cells     SLVT    Minutes
   ==================  ==========  ==========  ==========  ========  ======  =======
   synthesis           \-          \-          \-          45,831    11.4%   3
   scan to placement   -6.0        \-          \-          46,423    6.6%    11
   clock tree, repair  -7.1        +14.0       +2.4        60,477    6.1%    20
   global route        -0.1        +10.6       \-          60,494    6.1%    15
   detailed route      \-          \-          \-          \-        \-      101
   route repair        +0.4        +24.1       +15.0       60,766    6.0%    112
   ==================  ==========  ==========  ==========  ========  ======  =======

The clock stage is that of Run 15 (commits 5fc85c5 and 858934f): 641
buffers in front of the ungated sinks, and the reset sample
``u_clock_reset.axil_reset_sampled_reg`` 37.6 ps after the ungated mean
with 7 buffers. Global routing ended with no overflow at 22.89% usage and
580,394 um of wire.

Detailed routing ran its four passes in 1 hour 41 minutes at 14 threads
(peak 28.8 GB) and left 24 violations; ``check_antennas`` found none.

Route repair
============

On the routed database and the flow's extraction, before any repair:
setup -3.9 ps and hold +7.1 ps at SS, and hold -2.8 ps at FF
(4 endpoints). In Run 12 the same reading was setup +3.5 ps, hold -4.4 ps
at SS and -17.8 ps at FF (108 endpoints).

.. code-block:: text

   before repair: setup -3.9 ps at SS, hold 7.1 ps at SS
   after repair: setup 0.7 ps at SS, hold 16.6 ps at SS
   before FF hold repair: hold -2.8 ps, 4 endpoints
   after FF hold repair: hold 15.0 ps, 0 endpoints
   after setup repair: setup 0.4 ps at SS, hold 24.1 ps at SS
   netlist diff: A 272 R 10 M 0 W 824 X 0 N 272 D 0
   cells new, resized and moved by the repairs: 272, 10, 0
   changed cells moved again by legalization: 271
   nets rerouted: 559

The repairs added one slew buffer, 2 hold cells at SS and 269 at FF, and
resized 10 cells. Since commit 92a5aa8 the stage then destroys the wires of
every net and routes the whole block again, in a session of its own, on the
guides of the global route stage and, for the 559 touched nets, of the
incremental global routing, with up to nine passes
(``REPAIR_DROUTE_END_ITER``). Runs 12 and 13 had routed only the touched
nets among the standing wires and stopped four times on DRT-1231. This time
the router reached no violation in its seventh pass, in 1 hour 37 minutes
(peak 28.9 GB):

.. table:: Table 2. Detailed routing violations

   =====  ================  =======  ==============  =======
   Pass   Detailed route    Minutes  Route repair    Minutes
   =====  ================  =======  ==============  =======
   0      14,825            25.7     14,816          26.7
   1      1,636             41.8     1,613           35.2
   2      922               22.1     957             19.4
   3      24                11.5     34              11.6
   4      \-                \-       1               3.4
   5      \-                \-       1               0.0
   6      \-                \-       0               0.4
   =====  ================  =======  ==============  =======

``check_antennas`` found no violation, and the supply check passed.

Sign-off
========

The full ``signoff run`` (signoff 1.6d, ``-j 12 --record``) judged the final
database and the GDS in both modes at SS, TT and FF with extracted
parasitics, with the pending list of commit 545e062 (Run 12's rows). It took
23 minutes:

.. code-block:: text

   SIGNOFF FAIL request_decoder (not signed off): 23 passed; failed: routing,
   lvs, electrical; open: slack, clocks; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

``routing``, ``lvs`` and ``electrical`` failed only on their pending rows,
as the run printed for each: ``nothing fails under the pending row ...:
remove the row``. Every other item of the three passed:

.. code-block:: text

   routing   0 of 61457 signal nets open; 0 violations; 0 shorts
   lvs       0 shorts; 0 of 61459 nets open; 0 of 1238 ports lack their label
   electrical  13 of 14 items passed (the 14th is the stale row)

The items that stayed open, as the run printed them (shortened):

.. code-block:: text

   OPEN  slack   setup/func/SS: -0.003786 ns,
                 u_address_translator.u_way3.u_mem/rd_out[0] to
                 u_address_translator.s_turn_next[1]_reg/D; 1 of 24641
                 endpoints miss
   OPEN  clocks  slew/func/TT: 208.91 ps (at most 60),
                 release_first_line[7]_reg/CLK; 52 of 11774 pins over
                 slew/shift/TT: the same

Slack by mode and corner, from the run's report:

.. table:: Table 3. Worst slack, ps

   ======  =========  ========  ========  =========  =========  ========
   Mode    Setup SS   Setup TT  Setup FF  Hold SS    Hold TT    Hold FF
   ======  =========  ========  ========  =========  =========  ========
   func    -3.8       +37.7     +45.0     +21.7      +19.0      +14.0
   shift   +5,063     +5,181    +5,241    +19.1      +11.7      +5.5
   ======  =========  ========  ========  =========  =========  ========

Against Run 12:

- Hold passes in both modes at every corner, where Run 12, judged without
  route repair, missed by 24.1 ps at FF (126 endpoints).
- Setup misses by 3.8 ps at SS on one endpoint. The path launches at the
  SRAM clock pin ``u_address_translator.u_way3.u_mem/clk``, which the balance
  buffer ``port_balance_4159733`` (BUFx4) drives together with another
  SRAM's clock pin and ten registers over 58.3 fF. At SS its output slew is
  190 ps, and the launching clock arrives at 415.5 ps against a capturing
  clock of 324.6 ps. The route repair had repaired this endpoint to
  +0.7 ps on the flow's extraction.
- Port skew now passes: the core_clk port registers lie within 35.8 ps of
  the mean arrival at SS (0 of 1,080 over 47.15 ps), where Run 12 read
  59.1 ps (303 over).
- Clock pin slew fails at TT on 52 pins, worst 208.9 ps at
  ``release_first_line[7]_reg/CLK`` against 60 ps; Run 12 passed it. The
  balance buffers of commit 858934f drive groups that mix registers and
  SRAM clock pins of 25 fF each.
- Slew on data pins passes (19 pins over 320 ps in Run 12), routing is clean
  (22 markers, 6 shorts in Run 12), and LVS finds no short (3 in Run 12).
- ``drc`` judged no marker on its 72 of 360 windows (80,078 markers in the
  17 rules that stock blocks break too are not judged); ``ir`` passes at
  1.82% on VDD and 2.30% on VSS, at ``u_sequence_unit.u_state0.u_mem``;
  ``rtl``, ``equiv``, ``gatesim`` (24 of 24), ``coverage`` and ``mutants``
  pass, with the one survivor of earlier runs.

Power on the workload at 943 ps was 96.3 mW, of which 75.7 mW is the SRAMs'
assumed power. Cell area was 9,587.9 um2 and wire 478,559 um with 587,172
vias. These figures, the drop and every timing figure are estimates, since
the SRAM views are typical only and the SRAM power is assumed.

Own checks
==========

The own checks of ``make signoff`` on the same database:

.. code-block:: text

   OPEN targets (listed in signoff/pending)
   PASS scan-shift
   PASS four-state

``check_targets`` with sign-off's SS parasitics:

.. code-block:: text

   utilization_pct                        58.7    54(start)  NOTE
   slvt_share_pct                          6.0         <=28  PASS
   core_clk_insertion_max_ps             439.0      <=350.0  FAIL
   core_clk_insertion_mean_ps            364.7            -  NOTE
   core_clk_insertion_min_ps             342.4            -  NOTE
   core_clk_skew_ps                       96.6       <=80.0  FAIL
   core_clk_register_skew_ps              91.5            -  NOTE
   axil_clk_insertion_max_ps             419.6      <=420.0  PASS
   axil_clk_skew_ps                       76.3       <=80.0  PASS
   port_slack_ingress_input_ps           268.4      >=140.0  PASS
   port_slack_completion_input_ps        156.9      >=140.0  PASS
   port_slack_media_input_ps             134.5      >=140.0  FAIL
   port_slack_miss_fill_input_ps         182.6      >=140.0  PASS
   port_slack_axil_input_ps               26.8        >=0.0  PASS
   port_slack_reset_input_ps              42.1        >=0.0  PASS

(outputs: 406.2, 354.2, 295.6 and 243.1 ps for ingress, completion, media
and miss and fill, all over 140 ps.)

Against Run 12, core_clk insertion fell from 526.2 to 439.0 ps at most and
from 447.3 to 364.7 ps on average, and skew from 140.0 to 96.6 ps. In the
flow's extraction of the routed database (before the route repair), the
sinks spread as follows: 10,133 gated registers from 345.1 to 386.5 ps,
1,547 ungated registers from 340.7 to 433.6 ps and 12 SRAM clock pins from
376.7 to 438.7 ps. Only three sinks arrive later than the reset sample
(401.0 ps), which the balance places after the mean on purpose: the two
clock pins of ``u_sequence_unit.u_state1.u_mem`` and
``release_first_line[7]_reg``, all behind the one slow buffer that gives
the worst clock pin slew of the clocks item.

The media inputs keep 134.5 ps for B0, against 168.2 ps in Run 12. The worst
path, ``media2_ready`` to ``media2_data[119]_reg/D``, carries two hold cells
(``hold20804``, HB4xp67, 77.2 ps, and ``hold18107``, 29.2 ps) ahead of its
logic, and its capture register arrives 60 ps before the port budgets'
reference register.

Scan shift passed every chain, and no control output was unknown after
reset.

Checks after the run
====================

The pending list was then brought up to date from this run (commit
4f2cf62): the rows of ``routing``, ``lvs`` and ``electrical`` removed, and
those of ``slack``, ``clocks`` and ``targets`` rewritten with Run 16's
figures and causes. With that list, ``signoff run --only
slack,clocks,electrical,lvs,routing -j 4`` on the same database and GDS
passed the three whose rows were removed and left the other two open under
their new rows, none failed:

.. code-block:: text

   SIGNOFF PARTIAL request_decoder (not signed off): 3 passed; open: slack,
   clocks

The reading of the flow's extraction above and the paths quoted come from
short OpenSTA and odb scripts on the run's databases, which are not in the
repository.

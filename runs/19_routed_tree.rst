===========================================
Runs 18 and 19: the new clock tree, routed
===========================================

Runs 18 and 19 take the clock tree of commit 3148ec2 (SLVT tree buffers,
balance groups by 15 um squares, a BUFx12 for each SRAM's clock pins) to
GDS and through the full sign-off run. Run 19 adds the 10 ps setup margin
of the route repair (commit 0de2737). All timing, power and drop figures
rest on the typical-only SRAM views and are estimates.

1 Runs
======

Run 18 is ``make signoff NUM_THREADS=14 SIGNOFF_CORES=12
SIGNOFF_FLAGS=--record`` at commit 3148ec2, in a build folder into which
Run 16's stages from synthesis through placement were copied with their
input stamps (the inputs are the same). ``make`` ran from the clock stage
through the route repair, the final stage and the GDS. Its sign-off run
was stopped before it ended, and then ran in full on the same database and
GDS from ``make -n signoff``: the recipe of ``signoff`` calls
``$(MAKE)``, so a dry run executes it. That run wrote ``runs/signoff.csv``
and left out the own checks, which the dry run only printed.

Run 19 is the same ``make signoff`` at commit 8294598 in the same build
folder. Its stages through detailed routing have the same inputs as Run
18's and were kept; the route repair, the final stage, the GDS, the
sign-off run and the own checks ran again.

Flow figures at SS, from the stage reports:

.. table:: Table 1. Stages of Runs 18 and 19

   ==================  ==========  ==========  ==========  ========  ======  =======
   Stage               Setup WNS   Hold SS     Hold FF     Cells     SLVT    Minutes
   ==================  ==========  ==========  ==========  ========  ======  =======
   clock tree, repair  -5.1        +7.4        +5.1        60,572    8.5%    15
   global route        +0.4        +0.8        \-          60,599    8.6%    13
   detailed route      \-          \-          \-          \-        \-      93
   route repair, 19    +12.4       +17.6       +15.0       61,175    8.6%    103
   ==================  ==========  ==========  ==========  ========  ======  =======

Global routing ended with no overflow, 23.07% usage and 584,975 um of
wire; M2 was the busiest layer at 44.90%. Detailed routing left 13
violations after its passes. Run 19's route repair then read, on the
flow's extraction:

.. code-block:: text

   before repair: setup -8.6 ps at SS, hold -9.9 ps at SS
   after repair: setup 16.2 ps at SS, hold 17.6 ps at SS
   before FF hold repair: hold -6.4 ps, 5 endpoints
   after FF hold repair: hold 15.0 ps, 0 endpoints
   after setup repair: setup 12.4 ps at SS, hold 17.6 ps at SS
   cells new, resized and moved by the repairs: 211, 56, 0
   nets rerouted: 534

and the router, routing every net again on the guides, went from 14,824
violations to 0 in five passes and 1 h 33 min, at a peak of 28.2 GB.

2 Sign-off
==========

Both sign-off runs printed SIGNOFF FAIL. Every other check passed, and the
only failures were pending rows with nothing left under them. In Run 18 the
``clocks`` row failed that way, and setup at SS missed by 10.5 ps. In Run 19
the ``slack`` and ``clocks`` rows failed that way:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 437 s
         fail pending/*: nothing fails under the pending row request_decoder:slack: remove the row
   FAIL  clocks       13 of 14 items passed, 1238 s
         fail pending/*: nothing fails under the pending row request_decoder:clocks: remove the row
   SIGNOFF FAIL request_decoder (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The report lines that matter, from Run 19:

.. code-block:: text

   setup/func/SS pass 0.00099 ns (at least 0), s_hit[2]_reg/QN to u_address_translator.u_way3.u_mem/addr_in[3]
   hold/func/FF pass 0.007814 ns (at least 0), payload_write_line[6]_reg/QN to u_payload_buffer.u_bank0_low.u_mem/addr_in[6]
   hold/shift/FF pass 0.005207 ns (at least 0), axil_wdata[0] to u_axil_registers.write_data[0]_reg/D
   slew/func/TT pass 39.194 ps (at most 60), payload_write_data[7]_reg/CLK; 0 of 11774 pins over
   port_skew/func/SS/core_clk pass 0.03375 ns (at most 0.04715), u_clock_reset.axil_reset_sampled_reg/CLK at 0.3483, mean 0.3146; 0 of 1080 port registers over

.. table:: Table 2. Sign-off figures, Runs 16, 18 and 19

   ===============================  ==============  ==============  ==============
   Figure                           Run 16          Run 18          Run 19
   ===============================  ==============  ==============  ==============
   Setup at SS                      -3.8 ps (1)     -10.5 ps (2)    +1.0 ps
   Setup at TT, FF                  +37.7, +45.0    +26.6, +33.3    +27.4, +34.0
   Hold, func, SS / TT / FF         +21.7/+19.0/    +18.5/+18.3/    +19.2/+18.3/
                                    +14.0           +8.2            +7.8
   Hold, shift, worst (FF)          +5.5 ps         +5.0 ps         +5.2 ps
   Clock pin slew at TT             208.9 ps (52)   39.5 ps (0)     39.2 ps (0)
   Port skew, core_clk, SS          35.8 ps         33.1 ps         33.8 ps
   Routing, LVS                     clean           clean           clean
   DRC, judged markers              0               0               0
   IR drop, VDD / VSS               1.82/2.30%      1.82/2.30%      1.82/2.30%
   Power                            96.3 mW         98.5 mW         98.5 mW
   Cell area                        9,587.9 um2     9,615.5 um2     9,615.5 um2
   Wire                             478,559 um      477,499 um      477,446 um
   ===============================  ==============  ==============  ==============

The worst setup path at TT and FF is the reset sample's input
``axil_rst_n``, whose register the clock stage delays on purpose. It has
about 11 ps less than in Run 16, and the cause has not been traced. Power
rose by 2.2 mW, and its split against Run 16 was not compared.

3 Own checks
============

Scan shift and the four-state reset check passed. ``check_targets`` on
sign-off's SS parasitics of Run 19:

.. code-block:: text

   core_clk_insertion_max_ps             348.3      <=350.0  PASS
   core_clk_insertion_mean_ps            314.6            -  NOTE
   core_clk_skew_ps                       54.3       <=80.0  PASS
   axil_clk_insertion_max_ps             365.3      <=420.0  PASS
   axil_clk_skew_ps                       68.9       <=80.0  PASS
   slvt_share_pct                          8.6         <=28  PASS
   utilization_pct                        58.8    54(start)  NOTE
   port_slack_media_input_ps             126.1      >=140.0  FAIL
   check_targets: FAIL, 1 figures miss their targets

The tree now meets its insertion delay and skew targets, against 439.0
and 96.6 ps in Run 16. The media inputs miss the B0 margin by 13.9 ps.
On Run 18's database, with the flow's extraction, the worst of them runs:

.. code-block:: text

   724.8 ^ media0_ready (in)
   747.7 ^ hold20891/Y (BUFx4_ASAP7_75t_SL)
   766.8 ^ input8265/Y (BUFx6f_ASAP7_75t_SL)
   ...
  1035.1 v clone21084/Y (BUFx4_ASAP7_75t_L)
  1063.2 v media0_data[55]_reg/D (SDFHx1_ASAP7_75t_L)

The OpenSTA script behind this excerpt read the constraints before the
parasitics, so its port
budgets count from a reference register picked on unannotated arrivals,
and only the cell delays above are comparable with sign-off. The hold
cell sits between the port and its input buffer, ahead of the fanout. It
serves the short path to ``u_media_queue0.ready_last_reg``, and its delay
also lies on the long paths to the output queue's data registers. Moving that
delay onto the short branches, and repairing the clone buffer of 119 ps
on the long ones, has not been tried.

On Run 19's final database, two of the four ready inputs carry a hold
cell at the port (``media0_ready`` a BUFx4, ``media2_ready`` an
HB4xp67), and the other two none. Sign-off's worst hold path at SS in the
functional mode is an input without one, ``media1_ready`` to
``u_media_queue1.ready_last_reg/D``, at +19.2 ps, so the cells were most
likely placed by the hold repair at FF; the FF paths of these inputs were
not read.

4 Pending list
==============

The ``slack`` and ``clocks`` rows were removed, and the ``targets`` row now
names only the media input slack (commit e62def0).

5 Sign-off with the new pending list
====================================

A second full ``signoff run signoff/request_decoder.toml -j 12 --record``
on Run 19's database and GDS, with that list, passed every check. It wrote
``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 312 s
   PASS  clocks       13 of 13 items passed, 1104 s
   SIGNOFF PASS request_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal the first run's (setup +0.99 ps at SS, hold +5.2 ps in the
shift mode at FF, 98.48 mW). The block is signed off at A0 by the
``signoff`` command. The own check ``targets`` still fails on the media
inputs' B0 slack, which ``signoff`` does not measure; it stands in
``signoff/pending``. Setup at SS keeps 1 ps, so any later change to the
routed database needs its own sign-off run.

The path reports above come from short OpenSTA scripts on the run's
databases, which are not in the repository.

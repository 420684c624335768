.. ============================================================================
.. 17_balance_groups.rst : balance buffers by square, SLVT tree, tree step
.. ============================================================================

==================================================
Run 17: Balance Groups and an SLVT Tree, Tree Step
==================================================

Run 17 asks why Run 16 fails clock pin slew and where its insertion delay
stands, and tries two changes to the tree step alone on Run 16's placed
database (``6_detail_place.odb``), at one thread beside Run 16's routing.
Nothing was taken beyond the tree step (``flow/clock_tree.tcl``: the tree,
the SRAM leaves and the balance), so the new buffers are not yet legalized,
and every figure is on placement parasitics at SS, from the commands of
``check_targets.tcl`` and a short OpenSTA script that lists each clock pin's
slew.

Cause
=====

On Run 16's routed database, with the flow's extraction, 78 clock pins had
more than 60 ps of slew at SS, worst 319.8 ps at
``release_first_line[7]_reg/CLK``. Its clock comes through two balance
buffers, the second a BUFx2 that drives 51.3 fF: the register, and the
``wclk`` and ``rclk`` pins of ``u_sequence_unit.u_state1.u_mem``, 25 fF
each in the macros' Liberty. The balance of commit 858934f groups every
ungated sink of a leaf net that needs the same number of buffers, and puts
one buffer (BUFx2 up to four sinks, BUFx4 above) at the group's centre.
SRAM clock pins fell into such groups, and some groups spread over a whole
leaf: the 17 sinks of ``port_balance_229340`` (BUFx4) include the clock pins
of ``u_sequence_unit.u_state0.u_mem``, 32 um from the registers.

Changes
=======

Commit 3148ec2:

- a group of the ungated-sink balance now also shares one 15 um square of
  the core, and each SRAM's clock pins form a group of their own;
- the buffer that drives an SRAM's clock pins is a BUFx12;
- the tree's own buffers are SLVT BUFx12 instead of LVT, since core_clk's
  mean arrival on Run 16's routed database (364.7 ps with sign-off's SS
  parasitics) lies above the 350 ps target.

Results
=======

.. table:: Table 1. Tree step on Run 16's placement, placement parasitics

   =============================  ===========  ============  ==============
   Figure                         Run 16 tree  Groups and    Groups, SRAM
                                               SRAM driver   driver, SLVT
   =============================  ===========  ============  ==============
   Clock pins over 60 ps, SS      74           0             0
   Worst clock pin slew, SS       317.7 ps     52.6 ps       50.3 ps
   core_clk mean arrival          393.8 ps     393.0 ps      347.2 ps
   core_clk latest sink           471.4 ps     429.7 ps      384.8 ps
   core_clk skew                  94.4 ps      58.9 ps       53.2 ps
   axil_clk latest sink           453.5 ps     453.5 ps      403.2 ps
   Balance buffers                721          1,190         1,031
   SLVT share                     7.1%         7.0%          10.1%
   =============================  ===========  ============  ==============

With both changes the latest core_clk sink is the reset sample
``u_clock_reset.axil_reset_sampled_reg``, which the balance places at
least 35 ps after the ungated mean on purpose (384.8 ps against 345.6 ps);
and all sinks, the reset sample among them, span 53.2 ps.
In Run 16, placement parasitics read core_clk's mean 29 ps later than
sign-off's extraction of the routed block (393.8 against 364.7 ps). The
grouping alone was tried first: it left 22 clock pins over 60 ps, all of
them SRAM clock pins (up to 230.8 ps), until their driver became a BUFx12.

Run 18 to global routing
========================

Run 18 is ``make signoff NUM_THREADS=14 SIGNOFF_CORES=12
SIGNOFF_FLAGS=--record`` at commit 3148ec2, in a build folder of its own
into which Run 16's stages from synthesis through placement were copied
with their input stamps (their inputs are the same). ``make`` kept them and
ran from the clock stage. Flow figures at SS, as in the Run 16 record:

.. table:: Table 2. Run 18 to global routing

   ==================  ==========  ==========  ==========  ========  ======  =======
   Stage               Setup WNS   Hold SS     Hold FF     Cells     SLVT    Minutes
   ==================  ==========  ==========  ==========  ========  ======  =======
   clock tree, repair  -5.1        +7.4        +5.1        60,572    8.5%    15
   global route        +0.4        +0.8        \-          60,599    8.6%    13
   ==================  ==========  ==========  ==========  ========  ======  =======

The tree step matched Run 17's third column (969 balance buffers, 62 at
the gates). The clock stage's FF hold session started at -23.0 ps on 546
endpoints, against -19.6 ps on 411 in Run 16. Global routing ended with no overflow and
584,975 um of wire. Run 18 was then routed and judged, and Run 19 followed
it; both are recorded in "Runs 18 and 19: the new clock tree, routed". On
the routed block the tree meets 350 ps of insertion and 80 ps of skew.

.. ============================================================================
.. 14_port_balance.rst : parasitics before the constraints, port balance
.. ============================================================================

=====================================================
Run 14: Port Registers to the Mean, to Global Route
=====================================================

Run 14 takes Run 12's placed database (``6_detail_place.odb`` of the release
run) through the clock stage and global routing with the scripts of commits
dd7a121 and 5fc85c5, by the commands of the Makefile, at 4 threads, while
Run 13 routed on the other cores. It judges two changes before a full run:

- dd7a121: every stage after the tree reads its parasitics before the
  constraints, so that ``at_mean_arrival`` picks the port budgets'
  reference register from arrivals with wire parasitics (placement
  estimates in the clock stage and at global routing, the SPEF in the
  route repair).
- 5fc85c5: the clock stage puts buffers in front of the clock pins of the
  core_clk port registers that arrive more than 10 ps before the mean of
  all core_clk sinks (``flow/clock_balance.tcl``).

It was not routed in detail and not judged by sign-off. Figures are the
flow's, at SS with the 140 ps B0 margin on the port budgets.

Clock stage
===========

.. code-block:: text

   port_balance: 1099 port registers on core_clk
   port_balance round 1: mean of all sinks 464.0 ps, port registers -35.5 to -4.7 ps from it, 0 over 47.15 ps
   port_balance round 1: 130 buffers in front of port registers
   port_balance round 2: mean of all sinks 466.9 ps, port registers -16.3 to 28.4 ps from it, 0 over 47.15 ps
   port_balance round 2: 14 buffers in front of port registers
   port_balance round 3: mean of all sinks 467.1 ps, port registers -10.4 to 28.2 ps from it, 0 over 47.15 ps
   port_balance: 144 buffers in all
   clock_balance: u_clock_reset.axil_reset_sampled_reg from 440.9 to 494.8 ps against an ungated mean of 463.1 ps, 3 buffers

These arrivals are midway between early and late, on placement parasitics,
with ``scan_en`` and ``scan_mode`` free as in the flow. The ungated mean
rose from 443.2 to 463.1 ps: of the 1,547 registers on the ungated tree,
most are port registers.

A first attempt counted the registers behind the divider's gate among the
port registers. They took three buffers each, the axil_clk reference of
the port budgets moved 78 ps later, and the path from ``axil_rst_n`` to the
reset sample read -40.0 ps after the setup repair. The step now leaves
axil_clk's registers out.

.. table:: Table 1. Clock stage, Run 14 against Run 12

   ===========================  ==============  ==============
   Figure                       Run 14          Run 12
   ===========================  ==============  ==============
   Setup before repair          -168.8 ps       -131.7 ps
   Setup repair                 79 resized,     847 resized,
                                23 buffers      44 buffers
   Setup after repair (SS)      +0.1 ps         -28.2 ps
   Hold at FF before its repair -32.3 ps (505)  \-
   Setup at the end (SS)        -7.3 ps (52)    -40.2 ps
   Hold at SS at the end        +24.1 ps        +2.4 ps
   Hold at FF at the end        -15.8 ps (1)    -15.8 ps (2)
   Cells                        60,307          60,171
   SLVT share                   6.1%            7.2%
   ===========================  ==============  ==============

The setup repair's start reads worse, since the port budgets now count from
the register at the mean of arrivals with wire parasitics, which is later;
its end reads better, since it no longer chases the port-path misses of the
old reference.

Global routing
==============

.. code-block:: text

   setup_wns       0.5 ps  tns 0.0 ps  endpoints 0  (session: slow)
   hold_ss_wns     -11.2 ps  tns -36.2 ps  endpoints 6  (session: slow)
   setup_before    -81.7 ps
   cells           60330

No overflow, 23.11% usage (M2 45.2%, M3 42.4%), 585,425 um of wire. Run 12
read setup -93.8 ps and hold -31.1 ps at SS here.

Port registers at global routing, read with global-route parasitics by a
short OpenSTA script outside the repository (late arrivals, the port
registers found as ``flow/clock_balance.tcl`` finds them, 1,067 with a
core_clk arrival):

.. table:: Table 2. Port registers from the mean of all core_clk sinks

   ======  ===================  ================  ==================
   Run     Earliest             Latest            Over 47.15 ps
   ======  ===================  ================  ==================
   12      65.1 ps before       10.0 ps before    313
   14      37.9 ps before       14.4 ps after     0
   ======  ===================  ================  ==================

Sign-off read 59.1 ps and 303 of 1,080 over on Run 12's routed database, so
routing and extraction moved these figures by a few picoseconds there.
Whether none stays over after detailed routing is left to the next full run.

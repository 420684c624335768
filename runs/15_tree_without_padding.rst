.. ============================================================================
.. 15_tree_without_padding.rst : the tree without the builder's padding
.. ============================================================================

=============================================
Run 15: Clock Tree Without Latency Padding
=============================================

Run 15 asks where core_clk's insertion delay comes from, and builds the
tree of commit 858934f on Run 12's placed database. Like Run 14, it ran
beside Run 13, at 4 threads for the whole clock stage and global routing
and at one thread for the trials of the tree step alone. It was not routed
in detail and not judged by sign-off.

Where the insertion goes
========================

On Run 14's clock stage database, the latest core_clk sink on placement
parasitics was ``u_media_queue0.entries[2][5]_reg/CLK`` at 559.7 ps (late)
and the earliest 390.4 ps (early). Its clock path, from
``report_checks -format full_clock_expanded``:

.. code-block:: text

    42.0   42.0 ^ clk (in)
    27.8   69.8 ^ wire9317/Y (BUFx12f_ASAP7_75t_SL)
    62.9  132.7 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
    36.9  169.6 ^ clkbuf_1_0_0_clk/Y (BUFx12_ASAP7_75t_L)
    35.7  205.3 ^ clkbuf_2_1_0_clk/Y (BUFx12_ASAP7_75t_L)
    39.4  244.7 ^ delaybuf_20_core_clk/Y (BUFx12_ASAP7_75t_L)
    28.5  273.2 ^ delaybuf_21_core_clk/Y (BUFx12_ASAP7_75t_L)
    39.0  312.1 ^ delaybuf_19_core_clk/Y (BUFx12_ASAP7_75t_L)
    52.5  364.6 ^ delaybuf_18_core_clk/Y (BUFx12_ASAP7_75t_L)
    48.0  412.7 ^ clkbuf_leaf_9_clk/Y (BUFx12_ASAP7_75t_L)
    40.7  453.4 ^ delaybuf_9_core_clk/Y (BUFx12_ASAP7_75t_L)
    32.6  486.0 ^ clock_gate_76/GCLK (ICGx1_ASAP7_75t_L)
    35.5  521.5 ^ clkbuf_0__42008_/Y (BUFx12_ASAP7_75t_L)
    36.9  558.5 ^ clkbuf_3_3__f__42008_/Y (BUFx12_ASAP7_75t_L)

Five of the ten buffers ahead of the gate are the builder's delay
buffers, about 200 ps. The builder treats the 196 clock gates as macros
with the latency of their subtrees and balances them against the 1,547
ungated registers, whose own tree starts with five more delay buffers
(``delaybuf_37`` to ``delaybuf_41``, 127 ps).

Trials of the tree step
=======================

``flow/clock_tree.tcl`` alone (tree, SRAM leaves, balance) on Run 12's
placement, arrivals midway between early and late on placement
parasitics, as the step prints them:

.. table:: Table 1. Tree step trials

   ===========================  ====================  =================
   Builder options              Arrivals before       Arrivals after
                                balance               balance
   ===========================  ====================  =================
   as in Run 14                 381.2 to 523.2 ps     427.0 to 523.2 ps
   ``-delay_buffer_derate 0``   381.2 to 523.2 ps     same as Run 14
   ``-delay_buffer_derate 0.5`` 381.2 to 523.2 ps     same as Run 14
   ``-no_insertion_delay``      288.9 to 456.6 ps     see below
   ===========================  ====================  =================

``-delay_buffer_derate`` changed nothing. With ``-no_insertion_delay`` the
ungated registers arrived at 306.7 ps on average and the gates' registers
from 357 to 420 ps, so the balance of Run 14, which delays early gates to
the ungated mean, did nothing, and the port registers spread from 89.4 ps
before to 78.3 ps after the mean of all sinks. Commit 858934f therefore
delays the ungated sinks, the SRAM clock pins among them, towards the mean
of all sinks, and then the early gates. A trial that left the SRAM pins
out clocked them about 90 ps before the registers (``u_bank1_high`` at
289 ps).

Clock stage and global routing
==============================

.. code-block:: text

   port_balance: 1099 port registers and 648 other ungated sinks on core_clk
   port_balance round 1: mean of all sinks 378.3 ps, port registers -89.4 to 78.3 ps from it, 942 over 47.15 ps
   port_balance round 1: 564 buffers in front of ungated sinks
   port_balance round 4: mean of all sinks 389.6 ps, port registers -10.2 to 67.0 ps from it, 32 over 47.15 ps
   port_balance: 641 buffers in all
   clock_balance: 80 buffers in all
   clock_balance: u_clock_reset.axil_reset_sampled_reg from 304.5 to 411.3 ps against an ungated mean of 391.2 ps, 6 buffers

The 32 registers over 47.15 ps in the step's own count are the ones that
it finds beyond the 1,067 that a reading in func mode finds (below); they
arrive late only with ``scan_mode`` free. The reset sample reached 20 ps
after the ungated mean instead of 35 ps: the skew step then took its
buffers in one round; it now adds them one at a time after the first.

.. table:: Table 2. Run 15 against Run 14

   ==============================  ==================  ==================
   Figure                          Run 15              Run 14
   ==============================  ==================  ==================
   Clock stage setup (SS)          -7.1 ps (3)         -7.3 ps (52)
   Clock stage hold SS, FF         +14.0, +2.4 ps      +24.1, -15.8 ps
   Global route setup (SS)         +0.3 ps             +0.5 ps
   Global route hold (SS)          +11.4 ps, none      -11.2 ps (6)
   Cells                           60,513              60,330
   Overflow, wire                  none, 580,946 um    none, 585,425 um
   core_clk sinks (GR, late)       410.1 to 506.0 ps   457.5 to 612.0 ps
   Mean of the sinks (GR, late)    438.4 ps            529.0 ps
   Port registers from the mean    -19.4 to +31.4 ps   -37.9 to +14.4 ps
   ==============================  ==================  ==================

The last three rows come from a short OpenSTA script outside the
repository, on the global-route database with global-route parasitics, in
func mode (``scan_en`` and ``scan_mode`` at 0), late arrivals with the 5%
derate, over every core_clk register and SRAM clock pin; the port registers
are the 1,067 with a core_clk arrival there. Global-route parasitics read
clock arrivals later than sign-off's extraction (Run 12: a mean of 528.4 ps
at global routing against 447.3 ps at sign-off), so these are not the
targets' figures. The latest sink of Run 15 is an SRAM read clock
(``u_sequence_unit.u_state1.u_mem/rclk``), on which the buffers of the
balance overshoot: a BUFx2 driving a macro pin is slower than the 20 ps the
step assumes.

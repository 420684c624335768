.. ============================================================================
.. 27_drain_and_outline.rst : drain slots, depth 8, the outline at 54%
.. ============================================================================

=====================================================
Runs 27 to 30: drain slots, depth 8 and a new outline
=====================================================

This round changes the RTL of release 1.0 (drain slots in place of the port
lock, media queues of depth 8, the reset of the configuration by both
domains) and derives the outline again. Run 27 tried the outline to global
routing, Runs 28 and 29 were stopped, and Run 30 builds and signs off both
revisions. Timing figures rest on the typical-only SRAM views and are
estimates.

1 Throughput before and after
=============================

The workload run now measures 32 streams and judges each on its own
(Specification, section 7.1). ``scripts/bench_at_depth.sh`` built it at each
depth and ran seeds 1 to 4. The lowest stream, in Gb/s:

.. code-block:: text

   RTL                                    depth 4   depth 8   depth 12
   release 1.0 (dae1e8b)                  185.1     185.1     185.1
   drain slots, oldest first (da792b7)    258.1     256.5     271.5 (seed 1 only)
   nearly empty queues first (eb52fc3)    271.1     271.1     271.1

On release 1.0's RTL the atomics alternating between ports 1 and 3 were the
lowest stream, and 4-line writes followed by an atomic on one of their ports
read 208.8. With the slots read oldest first, a trace of 4-line writes
alternating between ports 0 and 1 in 16 KB granules at depth 8 showed the
drain reading one port's piece every cycle while the other port's queue ran
dry (``media0_valid`` low for two cycles in every 20). Serving queues that
hold at most two beats first gave every stream at least 271.1 Gb/s.

2 Run 27: the outline at depth 8 to global routing
==================================================

At depth 8 the floorplan of release 1.0 (228.096 x 142.560 um) started at
50.7%. The outline at 54% has a core 133.92 um high, which leaves 7.92 um
between the payload and cache macros of a column. Run 27 is ``make
global-route NUM_THREADS=8`` on the RTL of commit 7ecb4dc (the drain slots
with the oldest-first order) with the depth of 8 of commit 2f6103c, and with
the floorplan's minimum gap set to 7.5 um and the core height rounded to the
nearest step, the rule that commit cfe71e6 then made. It read no overflow on any layer:

.. code-block:: text

   outline: die 221.184 x 138.240 um, core 216.864 x 133.920 um, cells 6859.4 um2, macros 8988.7 um2, utilization 54.6%
   Total          3243907        808224           24.92%             0 /  0 /  0
   setup_wns       -4.9 ps  tns -4.9 ps  endpoints 1  (session: slow)

That start of 54.6% lay above the window, so commit dce9185 widened the die in
0.432 um steps while the start was above 54.5%, and commit c1603f1 takes the
width that starts nearest 54% within 1.58 to 1.62 times the height.

3 Runs 28 and 29: stopped
=========================

Run 28 was ``make signoff NUM_THREADS=12 SIGNOFF_FLAGS=--record`` from an
empty build folder at commit eb52fc3. Its floorplan started at 54.52%,
printed as 54.5%, so it was stopped and restarted in the same folder at
commit dce9185, which started at 54.4%. After the global route's repair it
read setup -78.7 ps (TNS -628.9 ps, no overflow), from
``payload_write_bank_reg`` through the drain's bank check, three class
filters in series, the age compare, the read line select and an 8-bit
increment to ``u_payload_buffer.slot_line[2]_reg``, 37 cells deep.

Run 29 was started at commit a76ebfa from an empty folder and stopped during
synthesis, because commit a9fa31f changed the drain's choice into one
comparison of each slot's three-bit rank with every other slot's and gave
each slot its own line increment. The choice is the same in every state:
``make bench``, ``make unit`` and the depth runs read the same figures.

4 Run 30
========

Run 30 is ``make signoff NUM_THREADS=12 SIGNOFF_FLAGS=--record``, started
from an empty build folder at commit a9fa31f at 18:58. Its synthesis read
44,419 cells and its floorplan 6,985.5 um2 of cells, 140 um2 more than at
commit eb52fc3, so the core height nearest 1.6:1 became 136.08 um and the
start at 1.6:1 fell to 53.3%:

.. code-block:: text

   outline: die 224.640 x 140.400 um, core 220.320 x 136.080 um, cells 6985.5 um2, macros 8988.7 um2, utilization 53.3%

It was stopped and started again in the same folder at commit c1603f1 at
19:01, which kept its synthesis and scan stages:

.. code-block:: text

   outline: die 222.048 x 140.400 um, core 217.728 x 136.080 um, cells 6985.5 um2, macros 8988.7 um2, utilization 53.9%

The bump sites and both pin order tables were written again for this outline
from the floorplan stage's databases (``scripts/bump_sources.tcl``, ``make
pin-order-table``, and for B0 the bus moved by ``eco/b0_common.tcl``).

The drain's rank compare of commit a9fa31f took the path of Run 28 off the
top of the list. Run 30's stages so far:

.. code-block:: text

   detailed placement   wns max -5.77
   global route         Total 3317262 806265 24.31%  0 / 0 / 0
                        setup_wns 6.9 ps  tns 0.0 ps  endpoints 0  (session: slow)
   detailed route       Number of violations = 0   (fourth pass, 54 min 43 s)
   route repair         before repair: setup -6.1 ps at SS, hold -6.0 ps at SS
                        after repair: setup 9.4 ps at SS, hold 15.5 ps at SS
                        FF hold repair: 15 and 18 hold buffers (func.sdc, shift.sdc), hold 8.0 ps
                        cells new, resized and moved by the repairs: 43, 6, 0
                        every net routed again: Number of violations = 0 (fifth pass, 51 min 23 s)
                        after swap: setup -12.4 ps at SS (two-corner session, flow constraints)

The threshold-swap step's two-corner session reads the ``axil_rst_n`` sample
below sign-off's figure, as in Runs 21 and 22 (record "Run 22: closure from one
build folder", section 1).
The route ECO routed every net again with no violation left (third pass)
and swapped no cell. Run 30 was stopped in the final stage, before the
sign-off runs and B0. ``make signoff`` in the same build folder continues it
from the route ECO's database, since each stage is stamped by the content of
its inputs and settings.

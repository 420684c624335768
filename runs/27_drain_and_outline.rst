.. ============================================================================
.. 27_drain_and_outline.rst : drain slots, depth 8, the outline at 54%
.. ============================================================================

=====================================================
Runs 27 to 30: drain slots, depth 8 and a new outline
=====================================================

This round changes the RTL of release 1.0 (drain slots in place of the port
lock, media queues of depth 8, the reset of the configuration by both
domains) and derives the outline again. Run 27 tried the outline to global
routing, Runs 28 and 29 were stopped, and Run 30 builds both revisions to
sign-off runs that end in SIGNOFF OPEN, open only on the locked die-area
goal of depth 12; with the goal of depth 8 the same databases print
SIGNOFF PASS, and so do the release runs (section 6). Timing figures rest
on the typical-only SRAM views and are estimates.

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

The two spread streams are judged at ingress only, since they have no
period to mark. A probe of the bench at commit 0c3083a marked every packet
of them, so that they were measured as the pattern streams are, between
marker packets at ingress and at the media ports. ``spread_4kb`` then read
0.9958 of the cycles at seed 3 and 0.9978 at seed 4, below 0.998, and every
other stream and seed passed. At seeds 1, 3 and 4 the time from each
packet's last ingress flit to its last media beat stayed at most 30
cycles, and the mean of each 100 packets between 16.1 and 20.2 cycles,
with no growth over the stream. The shortfall is therefore the difference
in queueing time of the two marker packets (up to about 20 cycles in a
measured span of about 1,800), not a rate that the media ports cannot
carry. The probe's measure cannot tell these apart on a random stream, so
the bench keeps judging the spread streams at ingress, and this stays a
listed weakness (Integration Notes, section 10).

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
and swapped no cell, and the final stage wrote the A0 GDS at 22:28. The
session then stopped during A0's sign-off run.

5 Run 30: sign-off of A0 and B0
===============================

``make signoff NUM_THREADS=12 SIGNOFF_FLAGS=--record`` was started again in
the same build folder at commit 9fb1ad3 at 22:42 the next session. Each
stage is stamped by the content of its inputs and settings, and commit
9fb1ad3 changed none of them after c1603f1, so it rebuilt no stage and
started A0's sign-off run beside the B0 ECO.

A0's first sign-off run failed on ``goals`` alone:

.. code-block:: text

   FAIL  goals        5 of 7 items passed, 0 s
           fail die_area_um2/min: 31176 (at least 32130)
           fail pending/die_area_um2: nothing fails under the pending row request_decoder:goals:die_area_um2: remove the row
   SIGNOFF FAIL request_decoder (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, levels, faults, record

The pending rows named the figure, while the item that fails is
``die_area_um2/min``. Commit 1e1cf1f keys both rows to that item. The B0 ECO
was still routing, so B0's sign-off run read the corrected rows, and A0's
run was repeated on the same database (``signoff run
signoff/request_decoder.toml -j 3 --record``, 23:25 to 00:03):

.. code-block:: text

   OPEN  goals        5 of 6 items passed, 0 s
           fail die_area_um2/min: 31176 (at least 32130) [open: die 31,176 um2 ...]
   SIGNOFF OPEN request_decoder (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

The B0 ECO ran from 22:43 to 23:55. Its repairs added 248 cells, resized 48
and moved 166, every net was routed again in detail in 55 min 32 s with no
violation left, and the threshold-swap step swapped 10 cells. Against A0,
sign-off's ``frozen`` check counts 248 cells added, 0 removed, 54 resized
and 189 moved, and 19,966 nets whose wires changed. B0's sign-off run then
printed:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 179 s
   OPEN  goals        6 of 7 items passed, 0 s
           fail die_area_um2/min: 31176 (at least 32130) [open: ...]
   SIGNOFF OPEN request_decoder_b0 (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record

and the own checks passed (``targets``, ``scan-shift``, ``four-state``,
``b0-budgets``, ``b0-floorplan``, ``b0-floorplan-bad``, ``b0-scan-shift``,
``b0-four-state``). The make command itself ended with exit 1, since it
counts A0's first sign-off run.

Sign-off's figures of both revisions, and those of ``make targets`` on A0
with sign-off's SS parasitics:

.. code-block:: text

                                     A0           B0
   setup at SS, TT, FF (ps)          +9.5 +20.7 +28.2   +9.6 +20.7 +28.3
   hold at SS, TT, FF (ps)           +17.0 +13.7 +7.8   +15.8 +13.4 +9.6
   worst setup path                  axil_rst_n to u_clock_reset.axil_reset_sampled_reg/D (both)
   worst slew (ps)                   279.4 at SS        315.8 at SS
   clock slew at TT (ps)             46.7               47.9
   IR drop, VDD / VSS (%)            1.71 / 2.25        1.71 / 2.19
   power, workload at SS (mW)        99.43              100.04
   cell area (um2)                   8,565.7            8,622.2
   judged DRC markers                0                  0
   stock markers not judged          73,312             73,567
   ECO disturbed instances           \-                 0.87%
   insertion, core_clk max/mean      335.3 / 300.7 ps
   insertion, axil_clk max/mean      347.6 / 303.6 ps
   skew, core_clk / axil_clk         52.8 / 67.9 ps
   SLVT share                        9.4%
   port-path setup slack             160.8 ps or more at A0's budgets
   scan chains                       8 chains of 1,244 or 1,245 flip-flops, 1,565 shift cycles

The worst setup path at every corner is the ``axil_rst_n`` sample, as in
Run 25 (record "Run 25: make signoff from an empty build folder again").
Release runs (``--release``) were not
made: their bars fail any open item, and the die-area goal stays open until
the lock follows the specification's window.

Commit aadd2fa then changed the bench: its soak resets the AXI4-Lite
domain alone at every interleave, where it had done so only at INTERLEAVE 0
for the old reset of INTERLEAVE. On release 1.0's RTL that soak failed at
each of the 10 seeds run (1 to 8, 10 and 12), within 50 cycles of an
AXI4-Lite reset, and passes at seeds 1 to 14 on this RTL. Both sign-off runs were
repeated on the same databases at that commit (``signoff run ... -j 6
--record``, side by side, 00:42 to 01:10) and printed the same verdicts,
SIGNOFF OPEN on the die-area goal alone, with the same figures.

After the run, ``make handoff NUM_THREADS=4`` and ``make handoff
HANDOFF_REVISION=b0 NUM_THREADS=4`` wrote both revisions' views from these
databases and sign-off parasitics. The abstracts matched the committed pin
order tables, each revision's three SPEF files have one SHA-256 (A0
131775..., B0 ebf249...), and the Liberty view of each corner was written in
a session of its own: the clock-to-output of ``media0_data[62]`` at its
smallest load reads 383.4 ps at SS, 292.0 ps at TT and 241.2 ps at FF in
A0's views. ``make picture
PICTURE_DB=build/flow/final/request_decoder.odb`` drew the README's picture.

6 Run 30: sign-off against the die-area goal of depth 8
=======================================================

At commit b30717d the locked limits hold the die-area window of depth 8,
30,851 to 31,413 um2 (Specification, section 5.1), in place of the window
of depth 12, and ``signoff/pending`` is removed with its two die-area rows.
No stage of the layout changed: every stage's input stamp of build30, from
synthesis to the B0 GDS, was written again from the checkout and compared
equal with the one that built the stage, so both final databases and GDS
files are Run 30's.

The sign-off runs, on this machine, side by side:

.. code-block:: text

   signoff run signoff/request_decoder.toml -j 3 --record                          02:07 to 02:39
     PASS  goals        6 of 6 items passed
     SIGNOFF PASS request_decoder: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff run signoff/request_decoder_b0.toml -j 6 --record                       02:38 to 02:56
     PASS  frozen       6 of 6 items passed
     PASS  goals        7 of 7 items passed
     SIGNOFF PASS request_decoder_b0: 30 passed; not applicable: antenna, levels, faults, record
   signoff run signoff/request_decoder.toml --release -j 3 --out build/signoff/a0_release       02:39 to 03:10
     PASS  rebuilt      1 of 1 items passed
     PASS  record       50 of 50 items passed
     SIGNOFF PASS request_decoder: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff run signoff/request_decoder_b0.toml --release -j 8 --out build/signoff/b0_release    02:58 to 03:11
     PASS  rebuilt      1 of 1 items passed
     PASS  record       51 of 51 items passed
     SIGNOFF PASS request_decoder_b0: 31 passed; not applicable: antenna, levels, faults

Each run's figures line equals that of the same revision's runs in
section 5, and ``--record`` left ``runs/signoff.csv`` unchanged. The DRC
deck ran on the same 69 of 345 windows in all four runs, with 73,312 stock
markers in 17 rules not judged in A0 and 73,567 in 18 rules in B0, as in
section 5. The own checks and the hand-off were not run again: their
inputs are the databases of section 5, whose results stand. The SS
parasitics that A0's sign-off run extracted again differ from the hand-off's
only in the ``*DATE`` line of the SPEF header.


.. ============================================================================
.. 26_trials_after_release.rst : two trials on Run 25's databases
.. ============================================================================

=========================================================
Run 26: trials of the B0 and one-round routing settings
=========================================================

Run 26 is two trials on copies of Run 25's build folder, after release 1.0
had been declared on Run 25's databases. Neither trial changes a default
setting, a committed database input or a figure of the release. Both ran
at 12 threads on the machine of Run 25, one after the other, since each
detailed routing takes up to 27 GB of the machine's 47 GB. All timing
figures rest on the typical-only SRAM views and are estimates.

1 B0 with only the touched nets routed again
============================================

The question: can the B0 ECO route only the nets that it touches, as its
plan asks, instead of every net (``B0_REROUTE = all``)? The trial ran
``make build/flow/b0/request_decoder.odb B0_REROUTE=touched
NUM_THREADS=12`` at commit e150d8c in a copy of Run 25's build folder. The
content stamps kept every earlier stage, including the B0 repair, so the
routing started from Run 25's B0 database with new guides
(``4_reroute_global.odb``): 638 nets changed by the repairs and 1,335 nets
of 666 neighbouring cells without wires, and every other net with the
wires of A0's final database.

.. code-block:: text

   attempt 1, pass 0: 2,380 violations at 30%, 6,048 at 80%, then after 17 minutes
     [ERROR DRT-1231] Pin u_media_queue0.entries\[4\]\[43\]_reg/SE does not have access point
   attempt 2, with the wires of that pin's net (net2024) destroyed too:
     pass 0: 8,328 violations; pass 1: 1,701 violations (20 minutes)
     pass 2, within a minute:
     [ERROR DRT-1231] Pin payload_write_data\[247\]_reg/SI does not have access point
     [ERROR DRT-1231] Pin u_media_queue0.entries\[0\]\[75\]_reg/SI does not have access point

The trial was stopped when the third attempt began, since the second had
stopped on two pins at once and the Makefile unroutes one pin's net an
attempt. The same two ``u_media_queue0`` pins stopped Run 22's route ECO,
in the same passes, on a database with other changes: the errors follow
from A0's routing, not from B0's changes. None of the three flops appears in
the netlist diffs of Run 25's route repair, route ECO or B0 repair.

The three pins were read in the database that the router was given
(``4_reroute_global.odb``):

- ``u_media_queue0.entries[4][43]_reg/SE`` (net2024, 37 pins): the SE pin
  of SDFHx1 is an M2 bar 1.02 um long with a via to M1 at each end. The
  net's wire lands on it at both ends, with a via from M3 at x 167.589 um
  and at x 168.561 um, and so uses the pin's own M2 bar as a piece of its
  route between the two.
- ``payload_write_data[247]_reg/SI`` and
  ``u_media_queue0.entries[0][75]_reg/SI``: the SI pin is an M2 bar of
  0.12 um with one via to M1. Each net's M2 wire ends on the bar 0.045 um
  beside that via (x 53.001 and 196.641 um), not over it.

The router's source (``FlexDRWorker::initNet_term_helper``) raises
DRT-1231 when a net's pin lies in a routing window but none of the pin's
access points does. Where a standing wire touches its pin away from the
access points, a window edge can fall between the two; a wire of the
router's own session starts from an access point, which would explain why
routing every net again never stops so. This reading comes from the
database and the source and was not tested further. Unrouting each named
net, as the flow does, lets the router go on only until the next such pin.

The B0 ECO therefore keeps ``B0_REROUTE = all``, and the deviation from
"route only the touched nets" stays listed. The trial's pass-0 counts also
show what an incremental routing would have cost here: 8,328 violations
after the first pass, against 14,351 when every net is routed again.

2 One round of repair and routing
=================================

The question: does A0 sign off with one round of repair and routing after
the detailed route (``ROUTE_ROUNDS=1``), which saves one routing of every
net? The trial ran ``make gds ROUTE_ROUNDS=1 NUM_THREADS=12`` at commit
6838ebd in another copy of Run 25's build folder, and then ``make signoff
ROUTE_ROUNDS=1 NUM_THREADS=12 SIGNOFF_FLAGS=--record`` in the same folder.
The content stamps kept Run 25's stages up to the detailed route, so the
route ECO started from Run 25's detailed route database, with its FF hold
margin of 12 ps (``ONE_ROUND_HOLD_MARGIN_PS``, specification, section
7.9), a setup margin of 20 ps and the slew target of 288 ps.

.. code-block:: text

   before FF hold repair (func.sdc): hold -13.1 ps, 17 endpoints
   after FF hold repair (func.sdc): hold 12.0 ps, 0 endpoints
   before FF hold repair (shift.sdc): hold -3.1 ps, 11 endpoints
   after FF hold repair (shift.sdc): hold 12.0 ps, 0 endpoints
   nets over 288 ps: 17, drivers to a stronger or SLVT master: 6, buffers for far loads: 11
   after setup repair: setup 17.8 ps at SS, hold 22.7 ps at SS
   cells new, resized and moved by the repairs: 166, 22, 0
   route_detail_incremental: wires of 60338 nets destroyed
   detailed routing: 0 violations left      (router 64 minutes)
   swapped cells: 54, swaps undone for hold: 0

The route ECO took 78 minutes, from 04:57 to the GDS at 06:14. With Run
25's times for the stages before it (99 minutes to the end of the detailed
route, section 1 of that record), A0 would reach its GDS about 2 hours 59
minutes after the start, against 4 hours 9 minutes with two rounds.

A0's full sign-off run, at 3 cores beside the B0 ECO, printed:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
     hold/func/FF  -0.004055 ns (at least 0), s_way_page[24]_reg/QN to
                   u_address_translator.u_way0.u_mem/wd_in[30]; 2 of 24729 endpoints miss,
                   by 0.006742 ns in all
     hold/shift/FF the same two endpoints
   SIGNOFF FAIL request_decoder (not signed off): 28 passed; failed: slack

Every other check passed. Setup read +18.3 ps at SS, +27.8 ps at TT and
+33.8 ps at FF (``axil_rst_n`` sample), the worst slew 0.289 ns, drop
2.41%, power 99.38 mW. The worse of the two endpoints is a write-data pin of
the address translator's way-0 macro. The flow's session had left every
endpoint at +12.0 ps or more, so routing every net again moved this one by
at least 16.1 ps, against the
10.6 ps that Run 25 measured on other endpoints. A margin of 15 ps or more
would cover this drift, but on the same database it cost setup down to
+1.9 ps in the flow's reading (specification, section 7.9), and a miss
after the last routing can only be mended by another routing of every
net, since incremental routing stops (section 1). The default therefore
stays at two rounds, and the one-round setting stays in the Makefile with
this result.

``make targets``, ``make scan-shift`` and ``make four-state`` passed on this
A0 database: SLVT share 8.7%, insertion delay 341.5 ps (``core_clk``) and
366.3 ps (``axil_clk``), skew 52.6 ps and 68.1 ps, and 160.3 ps of
port-path slack on the media inputs, the least against 140 ps.

The B0 ECO ran on this A0 database beside A0's sign-off run, with its
default settings (every net routed again), from 06:15 to its GDS at 07:40;
its repair read hold -4.1 ps at FF on the two endpoints above and took them
to +10.3 ps. B0's full sign-off run then printed:

.. code-block:: text

   PASS  frozen       6 of 6 items passed   (0 changes to clock_tree, logic, outline, pins, pin_order)
   PASS  slack        36 of 36 items passed
   PASS  goals        7 of 7 items passed   (eco_disturbed_pct 0.8396, at most 2)
   SIGNOFF PASS request_decoder_b0: 30 passed; not applicable: antenna, levels, faults, record

with 248 instances added, 82 resized, 185 moved and 0 removed, setup
+17.5 ps at SS, +27.0 ps at TT and +33.1 ps at FF, hold +8.4 ps at FF,
the worst slew 0.265 ns, drop 2.42% and power 99.97 mW. The own checks of
``make signoff`` then passed, among them ``b0-scan-shift`` and
``b0-four-state``, which ran inside ``make signoff`` here for the first
time. ``make signoff`` ended at 08:02 with "sign-off run exit 2, B0
sign-off run exit 0, own checks exit 0" (exit 2: see the next paragraph).
A B0 that signs off on an A0 that does not is no release, and the
one-round flow's B0 was not handed off.

A process error in this trial: the command that was to start ``make
signoff`` once the GDS was written was started twice, so two ``make
signoff`` commands began in the same build folder at 06:15. In one, A0's
sign-off run ran (the result above) and the B0 ECO failed at once in its
repair, beside the other's; it then ran its own checks, on A0 at 06:47 to
06:49, and failed the B0 ones, since the B0 database was being rebuilt. In
the other, A0's sign-off run refused to start ("another run is using
.../signoff/request_decoder; give another --out", hence exit 2), and the
B0 ECO, B0's sign-off run and the own checks went on to the results above.
The B0 ECO's first steps wrote files that the failed command's steps also
wrote, from the same inputs.

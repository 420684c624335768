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

(to follow)

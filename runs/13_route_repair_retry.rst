.. ============================================================================
.. 13_route_repair_retry.rst : make signoff again from the route repair
.. ============================================================================

==============================================
Run 13: The Route Repair Routes Again
==============================================

Run 13 is ``make signoff NUM_THREADS=14 SIGNOFF_CORES=12
SIGNOFF_FLAGS=--record`` in Run 12's clone and build folder, brought to
commit 38e68a0. Since Run 12, only the route repair's inputs had changed in
content (``flow/route_reroute.tcl`` of commit e965bac, which destroys the
wires of a net whose pin the router reports without an access point, and
routes again, at most three times), so ``make`` kept every stage through
detailed routing and started again at the route repair. It tests that retry.

Route repair
============

The repair sessions gave Run 12's figures again, to the cell:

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

The detailed routing of the 1,702 nets then ran three times at 14 threads:

.. table:: Table 1. Detailed routing of the route repair

   =======  ===========  ===========  ==========================================
   Attempt  Pass 0       Pass 1       End
   =======  ===========  ===========  ==========================================
   1        2,595        1,485        DRT-1231 in pass 2 on
                                      ``u_request_splitter.t_entry[1][284]_reg/SE``
                                      (``net1965``), as in Run 12
   2        4,100        2,970        DRT-1231 in pass 2 on
                                      ``u_request_splitter.c_descriptor[67]_reg/SI``
                                      (``net10020``)
   3        5,584        4,454        DRT-1231 in pass 2 on
                                      ``u_media_queue2.entries[10][21]_reg/SE``
   =======  ===========  ===========  ==========================================

The stage allows three attempts, so the third error ended it, and ``make``
stopped at 02:09, 3 hours 53 minutes after it started. No database was
written, and nothing was judged: the final stage, the stream and the
sign-off run did not run, and Run 12's judgement of the unrepaired routing
stands.

Each attempt took 70 to 80 minutes, and each began with more violations
than the one before (2,595, 4,100 and 5,584 after the first pass), though
each had only one more net without wires. The retries ran on in the
session of the failed router, so whatever that router left in the session
was carried into the next attempt. The three pins are ``SE`` and ``SI``
pins of scan flip-flops, on nets that the repairs did not change.

Commit d7b9358 therefore writes the database after the incremental global
routing and runs each attempt in a new session from it, with the nets of
every pin named so far unrouted. That has run only to the router's setup
(on Run 12's repaired routing, with the two pins of the first two
attempts), not through a routing.

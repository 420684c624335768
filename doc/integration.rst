.. ============================================================================
.. integration.rst : integration notes for the chip level
.. ============================================================================

==========================================
Fabric Request Decoder Integration Notes
==========================================

1 Deliverables
==============

The request decoder is handed over as one hard block in two revisions. A0 keeps
the floorplan of the Specification, section 5. B0 is made from the signed-off
A0 database by the ECO script, which is handed over with it, and is proved
equivalent to the unchanged RTL before hand-over. Each revision is handed over
as the files in the following table, which ``make handoff`` writes into
``build/handoff/a0`` or ``build/handoff/b0``.

.. table:: Table 1. Hand-off files

   ===============================  ==============================================================
   File                             Content
   ===============================  ==============================================================
   ``request_decoder.gds``          layout of the block
   ``request_decoder.lef``          abstract: outline, signal pins, obstructions, supply pins
   ``request_decoder_SS.lib``       timing model at SS (0.63 V, 100 C)
   ``request_decoder_TT.lib``       timing model at TT (0.70 V, 25 C)
   ``request_decoder_FF.lib``       timing model at FF (0.77 V, 0 C)
   ``request_decoder.v``            gate-level netlist with the scan chains and SRAM macros
   ``request_decoder_SS.spef``,     parasitics of the routed block at each corner
   ``_TT.spef``, ``_FF.spef``
   ``request_decoder_func.sdc``     constraints of the functional mode
   ``request_decoder_shift.sdc``    constraints of the scan shift mode
   ``request_decoder_pins.csv``     pin order (section 2.1)
   ``manifest.txt``                 SHA-256 sums of the inputs and of every file above
   ===============================  ==============================================================

1.1 Views
---------

The GDS is the final stage's stream. The kit has no layout for the fakeram and
fakeregfile macros, so the GDS holds them as empty cells, which the chip
replaces with the memory layouts.

The abstract obstructs every layer from M1 to M8 over the whole outline, since
the block's signals use M1 to M7 throughout and its supply mesh covers M8. M9
carries only the VDD and VSS straps, which are the block's supply pins, and it
has no obstruction, so that the chip can reach them. The signal pins lie on M4
on the west and east edges and on M5 on the north and south edges.

Each timing model is written by OpenROAD's ``write_timing_model`` in a session
that holds only that corner's cell views and that corner's parasitics, because
with several corners loaded a model takes the slow corner's clock-to-output
delays. The models are of the functional mode. Their arcs count from the
``clk`` pin and include the block's clock insertion delay, whose least and
greatest values are given as the ``clk`` pin's clock tree path. The
constraints behind the models set no port driver, because the command would add
the driver of the ``clk`` pin into every arc, and the models carry no on-chip
variation derate, which the chip applies itself.

A model can count only from a clock pin, and ``axil_clk`` is made inside the
block, so the AXI4-Lite ports have their setup, hold and clock-to-output arcs
against the rising edge of ``clk``. The chip times them over two ``clk``
cycles, between the edges that end a cycle with ``axil_phase`` high
(section 4). The models hold no timing exception, so the hold arc of
``axil_rst_n`` also covers its path to the clock divider's sample register,
which the block's own constraints relieve by one ``clk`` cycle, and is
pessimistic. Inputs that nothing reads, outputs tied to a constant, and
``scan_en`` and ``scan_mode``, which the functional mode holds low, have no
arcs. VDD and VSS are given as supply pins at the corner's voltage.

The SRAM models are typical-only, so the block's timing through its macros is
an estimate. Every port path starts or ends at a register and passes through
no macro.

The netlist leaves out the filler and tap cells, which have no function, and
the supply connections. Its SRAM macros are instances of
``fakeram_256x128``, ``fakeram_256x64`` and ``fakeregfile_128x64``.

The SPEF files are the parasitics that the revision's sign-off run extracted
from its final database at SS, TT and FF. They are the parasitics against which
the block was signed off, and the timing models are written with them.
Sign-off's extraction uses the kit's one set of resistance and capacitance
values, so the three files are the same file (one SHA-256 for all three in
the manifest of Run 30), and the corners differ in the cells' Liberty views
alone.

Each mode's constraints are read from the block's SDC on the final database at
SS, with sign-off's SS parasitics, and written out by OpenSTA's ``write_sdc``.
The block's own SDC finds the mean clock arrival at its registers with a helper
of the sign-off command. The written file stands alone: every port delay names
the register nearest that mean at SS as its ``-reference_pin``. At TT and FF
the mean moves with the tree, and the same register serves as the reference.
Each written file is read again alone in a new session and must give the same
setup and hold slack at every port as the block's SDC.

1.2 Rebuilding the Views
------------------------

The views are rebuilt from a checkout after ``make signoff``, which leaves the
final database and GDS in ``build/flow/final`` and sign-off's parasitics in
``build/signoff/request_decoder/parasitics``::

   make handoff NUM_THREADS=4
   make handoff HANDOFF_REVISION=b0 NUM_THREADS=4

The target empties the revision's folder first and rebuilds no stage of the
flow. It stops when the database, the GDS, a mode's SDC or a corner's SPEF is
missing, when the abstract differs from the pin order table, when a written SDC
times a port differently from its source or still sources a file, when a SPEF
leaves a loaded net without parasitics, and when a model has no arc at a port
that has a path. ``make handoff-bad`` plants a fault for each of these checks
and requires it to fail. The folder is never committed.

2 Pins
======

The pins of A0 are placed by edge in the order of the Specification, Table 9.
In B0 the miss and fill pins move to the east half of the south edge in the
same order, and every other pin stays in place (Specification, section 5.4).
Signals inside the block use M1 to M7, and its supply mesh uses M8 and M9.

2.1 Pin Order Tables
--------------------

``doc/pin_order_a0.csv`` and ``doc/pin_order_b0.csv`` give every signal pin of
each revision with its edge, its position along the edge and its layer. The
position is the centre of the pin in um from the block's south-west corner, y
on the west and east edges and x on the north and south edges. The pins are
listed edge by edge, the west and east edges from north to south and the north
and south edges from west to east.

The tables are generated by ``scripts/pin_order.tcl`` from each revision's
final database (``make pin-order-table HANDOFF_REVISION=a0`` or ``b0``) and
are committed. ``make signoff`` writes the same table from the final database
into the build folder before the sign-off run, whose ``rebuilt`` check requires
the committed table to equal it.

3 Port Budgets
==============

A budget is the share of its clock's period that the chip may use outside the
block, as the input delay before an input pin or the output delay after an
output pin. Delays count from the mean clock arrival at the block's registers.
The SDC drives every input from a ``BUFx4_ASAP7_75t_L`` and loads every output
with 4 fF. The budgets are given in the following table.

.. table:: Table 2. Port budgets

   ==========================================  ============  =====  ========================
   Ports                                       Clock         A0     B0
   ==========================================  ============  =====  ========================
   ingress                                     ``core_clk``  38%    50%
   completion                                  ``core_clk``  38%    50%
   media ports 0 to 3                          ``core_clk``  40%    52%
   miss and fill                               ``core_clk``  45%    45%, pins on the south
                                                                    edge
   AXI4-Lite channels and ``axil_rst_n``       ``axil_clk``  45%    45%
   ``axil_phase``                              ``core_clk``  45%    45%
   ``rst_n``                                   ``core_clk``  38%    38%
   ==========================================  ============  =====  ========================

In shift mode every budget applies as the same share of the 10 ns scan clock.
The scan pins have a budget of 38% of that clock in both revisions.

4 Clocks
========

The chip's clock enters the ``clk`` pin at the south-west corner from the
chip's spine, and the block's own tree takes it to every register. The port
timing of the Liberty view includes the block's insertion delay, so the chip can
balance the registers at the far end of each port against it.

The tree is frozen for B0, so its arrivals at A0 are those that the chip
balances against in both revisions. The following table gives them for the
A0 final database of Run 30, from sign-off's extracted parasitics. The means
are sign-off's ``clocks`` figures; the latest arrival and the skew at SS come
from ``scripts/check_targets.tcl`` (``make targets``) on the same parasitics.

.. table:: Table 3. Clock arrivals at the registers, Run 30

   ============  ==========  ==========  ==========  ===============  ========
   Clock         Mean, SS    Mean, TT    Mean, FF    Latest, SS       Skew, SS
   ============  ==========  ==========  ==========  ===============  ========
   ``core_clk``  300.7 ps    232.5 ps    195.5 ps    335.3 ps         52.8 ps
   ``axil_clk``  303.6 ps    234.2 ps    196.6 ps    347.6 ps         67.9 ps
   ============  ==========  ==========  ==========  ===============  ========

``axil_clk`` is made inside the block by a clock gate that passes every other
``clk`` cycle, so the block has no AXI4-Lite clock pin. The AXI4-Lite master
runs on ``clk`` and launches and captures only at the edges that end a cycle in
which ``axil_phase`` is high, since these are the edges of ``axil_clk``.

In scan mode (``scan_mode`` high) the divider's gate is held open, and every
register shifts on ``clk`` at 100 MHz.

5 Resets
========

Both resets are active low and synchronous, ``rst_n`` to ``clk`` and
``axil_rst_n`` to ``axil_clk``. The chip therefore changes ``axil_rst_n`` only
at edges that end a cycle with ``axil_phase`` high. At power-up both must be
low together for at least 8 ``clk`` cycles, which also resets the clock
divider and returns ENABLE and INTERLEAVE to their reset values. Afterwards
each can be asserted alone, with the effects given in the following table.

.. table:: Table 4. Reset of one domain alone

   ==============  ================================================================
   Reset           Effect
   ==============  ================================================================
   ``rst_n``       Requests in flight are lost without a NACK, and beats queued for
                   the media ports are discarded. Expected sequence values return
                   to 0, the cache is invalidated and the counters are cleared.
                   ``ingress_ready`` stays low through a 256-cycle sweep after the
                   reset. An indirect read in progress is performed after the
                   sweep. The configuration is kept, and ``axil_clk`` keeps running
                   (Specification, section 3.2).
   ``axil_rst_n``  An AXI4-Lite transaction in progress is abandoned, and
                   INDIRECT_SELECT returns to zero. ENABLE and INTERLEAVE are
                   kept, so traffic continues unchanged, and the counters are
                   kept (Specification, section 3.3).
   ==============  ================================================================

6 Power
=======

Each of the ten SRAM macros is assumed to draw 4 mW at SS, 40 mW in all,
because the macro models are typical-only. The block's power and static drop
figures rest on this assumption and are estimates to that extent.

The static drop target of 3% of the supply on each rail is the block's share of
the chip's drop. It is judged with the supplies fed at the chip's bump sites
over the block, not along every M9 strap. The places of these sites are given
as the power sources of each revision's sign-off configuration, and the chip
must feed the block there. The drop in the chip's supply path to those sites
adds to the block's share and must fit in the rest of the chip's budget.

6.1 Supply bump sites
---------------------

The block takes VDD and VSS from the chip's flip-chip bump array above it. It
assumes a square array at a 40 um pitch with VDD and VSS alternating along every
row and column, and a 16 um pad on each bump joined through V9 to every M9
strap of its own net within the pad's width. The sites and the straps that they
land on are given in the Specification, Table 11. Each copy of the block has 12
sites of each net.

The chip places each copy so that a VDD site falls at (7.76 um, 10.20 um) from
the copy's south-west corner. The pattern repeats every 80 um, so copies are
offset from each other by multiples of 40 um in x and in y whose sum is a
multiple of 80 um. Copies 240 um apart along a row and 160 um apart along a
column meet this.

The block's grid is not shown to meet the target from a coarser array. With
bumps at an 80 um pitch a pre-route estimate of an earlier grid read 6.8% on
VDD (Run 06), and the same estimate read 2.5% where sign-off later found 5.3%
(Run 07), so a chip with a coarser array must bring VDD and VSS to these sites
through its own redistribution layer, and the drop in that layer counts
against the chip's share.

7 Scan
======

The block has eight scan chains of SDFH flip-flops, from ``scan_in[i]`` to
``scan_out[i]`` on the south edge, of 1,244 or 1,245 flip-flops each, in
both revisions: ``make scan-shift`` and ``make b0-scan-shift`` shifted
every chain through on Run 30's A0 and B0 databases (1,565 shift cycles). Each flip-flop has only a QN output, so a chain inverts the shifted value
at every stage. ``scan_mode`` high holds the divider's gate open, and
``scan_en`` high selects the shift path and opens every clock gate through its
test enable, so every register shifts on ``clk``. The chip shifts at 100 MHz,
with the budgets of section 3. The functional
views (Liberty) cover the functional mode only, and the shift mode is given
by its own SDC.

8 B0 ECO
========

B0 is made from the A0 final database by ``make b0``, which runs the scripts
in ``eco/`` and the route repair's scripts of ``flow/``:

#. The miss and fill bus is placed on the east half of the south edge, from
   x 164.4 to 218.9 um on M5, in its A0 order from west to east, and the
   bus's port buffers and tie cells are moved to their pins.
#. The clock network is held, and the moved nets get buffers, then setup and
   hold repair against the B0 budgets (``constraints/b0``) with a margin of
   15 ps, in sessions of one corner each.
#. The changes are applied to the A0 routing with the global router
   watching, so the touched nets get new guides, and every net is then
   routed again in detail on its guides. Among the standing wires the
   detailed router stops on DRT-1231 at pins that nothing touched
   (Specification, section 7.9). In Run 30 this routing took 56 minutes at
   12 threads and left no violation.
#. The routed B0 database is extracted, and LVT cells on paths below a
   10 ps setup margin against the B0 budgets are swapped to their SLVT
   twins, which changes no wire (Specification, section 7.9). Each swap
   counts as a resized instance.

The same command rebuilds B0 after a new A0 database. Its sign-off
configuration is ``signoff/request_decoder_b0.toml``, whose frozen check
counts the changed instances against the limit of 2% (Specification,
section 7.6).

9 Obligations of Other Blocks
=============================

The block relies on the other blocks of the switch as given in the following
table.

.. list-table:: Table 5. Obligations
   :header-rows: 1
   :widths: 20 80

   * - Block
     - Obligation
   * - requesters
     - Keep at most 32,767 packets unacknowledged.
   * - requesters
     - After a gap NACK, replay from the NACK's expected value and flip the
       round bit in the header.
   * - requesters
     - When no answer comes before the requester's own timeout, replay from the
       oldest unacknowledged packet and flip the round bit. This recovers a
       loss that no later packet reveals, such as a corrupted last packet or a
       lost NACK.
   * - requesters
     - Treat malformed and fault NACKs as final.
   * - requesters
     - After a core reset of the block, restart at sequence number 0 and
       reissue every unfinished request. The chip must therefore tell every
       requester of such a reset.
   * - link layer
     - Start at most one packet in a flit to keep line rate, send idle slots as
       zero, and hold a flit and its start mask until the flit is taken.
   * - media controllers
     - Take their reset with the core domain, and discard a piece that ends
       without its last beat.
   * - table-walk agent
     - Return each fill with the fabric page of its miss. A fill of any other
       page is discarded and counted.
   * - AXI4-Lite master
     - Run on ``clk`` and align every transfer to ``axil_phase``
       (section 4).
   * - chip supply
     - Feed VDD and VSS at every bump site of the Specification, Table 11, with
       each copy aligned to the array as in section 6.1.

10 Known Limits and Listed Misses
=================================

The following limits apply to both revisions. Figures of the layout come
from Run 30 (record "Runs 27 to 30: drain slots, depth 8 and a new
outline"), unless another run is named. Both revisions are signed off, and
sign-off's pending list is empty.

.. list-table:: Table 6. Known limits and listed misses
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Limit
   * - SRAM views
     - The fakeram and fakeregfile views are typical only, and each macro's
       power is the assumed 4 mW at SS (section 6). Every timing, power and
       drop figure through a macro is an estimate.
   * - Parasitics
     - The kit has one set of resistance and capacitance values, so the SS,
       TT and FF SPEF files of a revision are one file, and the corners
       differ only in the cells' views (section 1.1).
   * - Hold margin at the top
     - The worst hold slack at FF is +7.8 ps in A0 and +9.6 ps in B0. Hold
       timed flat at the top can read a few picoseconds worse than the
       block alone, so the chip's own hold margin at the block's ports
       comes from its flat timing, not from these figures.
   * - Layout checks
     - The kit has no LVS deck: sign-off's LVS traces the metal to the
       cells' pins and compares the GDS with the database. It has no
       antenna rules, so antennas are not checked. Sign-off's DRC deck ran
       on 69 of the die's 345 windows, and sign-off does not judge the
       markers of the rules that stock blocks break too (73,312 markers in
       17 such rules in A0's sign-off run, 73,567 in 18 in B0's).
   * - Scan in the equivalence check
     - Sign-off's equivalence check compares the netlists with ``scan_en``
       and ``scan_mode`` at 0. The chains are checked by a gate-level shift
       through every chain of each revision (section 7).
   * - B0 routing
     - The B0 ECO routes every net again, not only the touched nets,
       because incremental detailed routing stops on pins that no change
       touched (Specification, section 7.9). Sign-off's frozen check counts
       19,966 nets whose wires changed, so B0's parasitics differ from A0's
       across the block, and each revision has its own views.
   * - Throughput corner cases
     - One unit bench case of the payload buffer's drain misses and stays
       listed (``make unit``, bounds 0.709 to 0.719): a stage T that issues
       every piece of a request at once, with 64 B writes, reaches 0.714 of
       line rate. The shipped stage T hands each piece to its port's drain
       slot on its own, and every stream of the workload run reads at least
       271.1 Gb/s at media queue depths 4, 8 and 12 (``make bench-depth``,
       seeds 1 to 4).
   * - Spread streams
     - The workload run's two spread streams, random mixes with no period,
       are judged at ingress only. Measured between marker packets at the
       media ports as well, 4 KB interleave read 0.9958 of line rate at
       seed 3, where each packet's time from ingress to its last media beat
       stayed at most 30 cycles with no growth over the stream, so the
       measure there reflects the queueing time of the two marker packets
       (record "Runs 27 to 30: drain slots, depth 8 and a new outline",
       section 1). No check judges these streams at the media ports.
   * - Drain wait
     - The drain serves nearly empty queues first, then ports with waiting
       commands. A piece on one port has no fixed bound on its wait while
       the other ports' queues stay nearly empty, since the drain's reads
       are shared by all ports (Design Review, row 19).
   * - Indirect reads
     - A second INDIRECT_COMMAND written while the first read is still busy
       can let INDIRECT_BUSY fall for one ``clk`` cycle before the second
       entry is held (Design Review, row 23). Software writes
       INDIRECT_COMMAND only while INDIRECT_BUSY is low.
   * - Reset paths of ``axil_clk``
     - During a reset of both domains ``axil_clk`` runs at the core rate,
       while its paths are timed at 1,886 ps. No check holds the reset paths
       of that domain to one core period (Design Review, row 24).
   * - Mutants
     - One RTL mutant survives the bench: the last bit of the stage T
       command beat of media port 1 held at 1. Stage T sends only reads,
       whose last bit is 1, so the mutant changes ``media1_data`` only while
       ``media1_valid`` is low after a core reset, where the data is
       undefined (Interface, section 1). ``make mutant-proof`` proves it
       equivalent at the ports in every cycle with ``media1_valid`` high.
   * - Flow run time
     - ``make signoff`` from an empty build folder took 5 hours 45 minutes
       on this machine, against a target of five hours, because the flow
       routes every net four times: in the detailed route, in each of
       A0's two repair rounds, and in B0.

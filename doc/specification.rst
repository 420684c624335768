.. ============================================================================
.. specification.rst : request decoder specification
.. ============================================================================

==========================================
Fabric Request Decoder Specification
==========================================

1 Design
========

The request decoder serves one fabric port of a memory-pool switch. Each of
the switch's 16 ports holds its own copy. The block takes packets from the
port's link layer as a 256-bit flit stream, checks each packet's CRC-32 and
sequence number, translates its fabric address to a media address, cuts the
request at the media interleave boundary and issues the pieces to four media
controllers. Requests that cannot be executed return to the requester as NACKs
on the completion port. Configuration and counters sit behind an AXI4-Lite
slave.

The block is implemented flat in ASAP7 as about 44,000 cells after
synthesis and 10 SRAM macros. It runs at 1.06 GHz (943 ps) at the SS corner
(0.63 V, 100 C).

The RTL of A0 is frozen at commit 69aeb03. A later change to it needs a reason
from a report, a review or a failing test, and is recorded with that reason.
Changes since the freeze:

- The divider's sample of ``axil_rst_n`` on ``clk`` is taken only between
  ``axil_clk`` edges outside a core reset (3.1), with a multicycle hold on
  that path. The report line: full sign-off of Run 08 at SS, setup +16.6 ps
  and hold -80.4 ps on the one endpoint
  ``u_clock_reset.axil_reset_sampled_reg/D`` from ``axil_rst_n``, a window
  that no repair can open.
- Atomics alternate between the two payload banks, and the drain reads each
  atomic from its own bank (2.8). Reason (Design Review, row 16): a stream
  of atomics alone read 175.1 Gb/s in the workload run (seed 1, RTL of
  commit 69a7f9b), because every atomic was written to bank 0 and drained
  from it.
- Writes and atomics go to a drain slot of their port, which sends the
  command with the first payload read, in place of the port lock of stage T
  (2.7, 2.8). Reason (Design Review, rows 17 to 20): atomics alternating
  between two ports read 0.68 to 0.71 of line rate, and a 4-line write
  followed by an atomic to one of its ports 0.77.
- ``MEDIA_QUEUE_DEPTH`` is 8, the planned depth, in place of 12 (7.4).
  Reason: peak throughput does not depend on the depth, and the larger
  queues served only the cell count.
- ENABLE, INTERLEAVE and the indirect-read state are reset only while both
  domains are in reset (3.3, 4). Reason: a reset of the AXI4-Lite domain
  alone sent a write and a later read of one line to different ports, and
  an indirect read written during a core reset returned a stale entry with
  INDIRECT_BUSY low.

The units of the block are listed in the following table.

.. table:: Table 1. Units

   ======================  =====================================================================
   Unit                    Function
   ======================  =====================================================================
   ``packet_parser``       ingress register, slot aligner, header capture, payload realignment,
                           descriptor queue
   ``crc_checker``         two CRC-32 engines over one flit
   ``sequence_unit``       per-requester sequence state in two 128x64 macros, compare and advance
   ``address_translator``  4-way, 256-set page table cache in four 256x64 macros, miss and fill
   ``request_splitter``    way select, media address, pieces, credit check, issue (stages S, T)
   ``payload_buffer``      two banks of 256 x 256 bits (four 256x128 macros), drain into beats
   ``media_queue``         one a media port, ``MEDIA_QUEUE_DEPTH`` x 144 bits
   ``completion_queue``    NACK queue to the completion port
   ``axil_registers``      AXI4-Lite slave, configuration, counters, indirect entry access
   ``clock_reset``         divide-by-2 clock gate, ``axil_phase``, reset pipelines
   ======================  =====================================================================

2 Normal Operation
==================

2.1 Flits and slots
-------------------

A flit holds four 64-bit slots. Slot *i* occupies ``ingress_flit[64*i+63:64*i]``.
A flit is transferred when ``ingress_valid`` and ``ingress_ready`` are both high
at a rising edge of ``clk``. Once ``ingress_valid`` is high, the link layer
holds the flit and ``ingress_start`` until the transfer. ``ingress_start[i]``
marks slot *i* as the first slot of a packet.

A packet occupies whole, consecutive slots, possibly across flits: a 2-slot
header, its payload and a 1-slot trailer. Between packets the parser ignores
every slot whose start bit is clear (idle slots, all zero by convention). Inside
a packet the start bits are ignored, and the packet's length follows from its
header alone, as given in the following table.

.. table:: Table 2. Packet kinds

   ========  ======  =======================  =========================================
   Kind      Opcode  Length in slots          Media sub-requests
   ========  ======  =======================  =========================================
   Read      0x1     3                        one command beat a piece
   Write     0x2     3 + 8 x lines            command beat, then four data beats a line
   Atomic    0x3     5                        command beat, then one data beat
   Other     any     3                        none, NACKed as malformed
   ========  ======  =======================  =========================================

At line rate the link layer starts at most one packet in a flit. Two packets
can still end in one flit (the tail of one and the whole of the next). A flit
with two starts (slots 0 and 3) is also handled correctly.

2.2 Header and trailer
----------------------

The header's fields are listed in the following table. Reserved bits are sent as
zero and ignored.

.. table:: Table 3. Header fields

   ======  ========  ==============  =================================================
   Slot    Bits      Field           Meaning
   ======  ========  ==============  =================================================
   0       3:0       opcode          0x1 read, 0x2 write, 0x3 atomic
   0       7:4       atomic_op       operation of an atomic, passed to the media port
   0       15:8      requester       0 to 255
   0       31:16     sequence        sequence number of this requester's packet
   0       41:32     tag             requester's tag, returned in a NACK
   0       43:42     lines           length in 64-byte lines, minus one (1 to 4)
   0       44        round           replay round, flipped by the requester at each replay
   1       51:0      address         fabric byte address bits 57:6 (a line address)
   ======  ========  ==============  =================================================

The payload of a write holds 8 slots a line, in address order, with the line's
byte 0 in bits 7:0 of its first slot. The payload of an atomic holds the
operand in its first slot and the compare value in its second.

The trailer's bits 31:0 hold the CRC-32 of the header and payload slots, and
bits 63:32 are zero. The CRC is the common CRC-32 (polynomial 0x04C11DB7,
reflected input and output, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF, the
value of zlib's ``crc32``). It is computed over the bytes of the header and
payload slots in order, each slot least significant byte first. A packet whose
trailer differs from this (bits 63:32 included) has failed its CRC.

The block checks the trailer as a whole codeword. The CRC register, run over
header, payload and trailer with the slots after the trailer in the same flit
forced to zero, must equal one of four constants chosen by the trailer's slot,
so each engine is a single 288-input linear function. That residue alone would
pass some trailers whose bits 63:32 are not zero, so those bits are also checked
to be zero.

2.3 Malformed packets
---------------------

A packet with a good CRC is malformed if its opcode is not one of the three
kinds, if it is an atomic whose lines field is not zero, or if its lines cross
a 2 MB page (line address bits 14:0 plus lines minus one exceed 0x7FFF). A
malformed packet is NACKed with reason malformed once its sequence number has
been accepted, and nothing of it is issued.

2.4 Sequence rules
------------------

The block holds a 64-bit entry for each requester with its expected value *E*
(bits 15:0), a NACK flag *N* (bit 16) and the round *R* of the last gap NACK
(bit 17). Packets are decided one at a time in arrival order. For a packet
with sequence number *s* and round *r*, with *d* = (*s* - *E*) mod 65536:

#. A packet that failed its CRC is dropped and counted. The entry is unchanged,
   and no NACK is sent, because its header cannot be trusted.
#. If *d* = 0 the packet is accepted. *E* advances by one (0xFFFF wraps to 0)
   and *N* is cleared, while *R* is kept. The packet is then NACKed as malformed, NACKed as a
   translation fault, or issued.
#. If 1 <= *d* < 0x8000 the packet is ahead of a gap and is dropped. Unless
   *N* is set and *R* equals *r*, a NACK with reason gap carries *E* to the
   requester, *N* is set and *R* takes *r*. The first packet ahead of a gap is
   therefore NACKed once in each replay round.
#. If *d* >= 0x8000 the packet is a duplicate. It is dropped and counted.

A requester keeps fewer than 32,768 packets unacknowledged. It replays from the
NACK's expected value, and flips its round bit at each replay. A loss that no
later packet reveals (the last packet corrupted, or a lost NACK) is recovered by
the requester's own timeout, after which it replays from its oldest
unacknowledged packet with the round bit flipped. Malformed and fault NACKs are
final and are not replayed.

The rules were model-checked before the sequence unit was written (Model
Checking, section 1).

2.5 Pipeline
------------

A packet is decided once, after its last slot has arrived. The parser builds a
descriptor and places it in the descriptor queue, which is bypassed when empty.
Descriptors leave the queue one a cycle into stage L. The stages of a
single-flit read that hits in the cache are given in the following table. The
flit is offered in cycle 0 and transferred at edge 1, the edge that ends it.

.. table:: Table 4. Hit path of a single-flit read

   =====  =====  ====================================================================
   Edge   Stage  Work in the cycle before the edge
   =====  =====  ====================================================================
   1      I      flit and start mask transferred and registered
   2      L      header slots selected, CRC checked, sequence and tag macros addressed
   3      C      sequence compare and advance with bypass, 4-way tag compare
   4      S      way select, media address, pieces and ports, credit check, decision
   5      T      commands written into the per-port command queues beside the media queues
   6      M      queue head register loaded, ``mediaN_valid`` rises
   =====  =====  ====================================================================

An uncontended single-flit read that hits therefore raises ``mediaN_valid``
after the sixth edge, five edges after its transfer and in cycle 6, within the
7-cycle limit. The descriptor queue holds five descriptors and is bypassed
when empty. A read that ends in the same flit as the packet ahead of it waits
one cycle in the queue, and until the queue has emptied every later read waits
one cycle too. An uncontended read is one that finds the queue empty.

The ingress stages never stall. ``ingress_ready`` is computed a cycle ahead from
the space left in the descriptor queue and the payload buffer, leaving room for
every flit already in flight. Stages L, C and S stall together. S stalls when a
port's command queue in stage T has no room for a piece, when
the completion queue is full, and while a miss waits for its fill. While the
stages stall, the macros are addressed with the descriptor in C, so its lookup
repeats each cycle. When they move, the macros are addressed with the
descriptor that enters C. After a fill is written, S leaves no earlier than the
second edge after the write, so that the lookup in C has seen the fill.

Stage C is the only commit point. A packet that passes C is always issued or
NACKed later. Packets are decided, issued and NACKed in arrival order.

The sequence entry is read in L and written from the S register. The decision
in C takes the entry from the newest of the S register and the last write when
either names the same requester, since these have not yet reached the read
data.

2.6 Translation
---------------

The fabric page is line address bits 51:15 (2 MB pages). The cache has 256 sets
of 4 ways. The set is page bits 7:0 and the tag is page bits 36:8. Each way's
64-bit entry holds valid (bit 63), tag (bits 62:34) and media page (bits 33:6).
The media line address of a line is the media page followed by the line address
bits 14:0 (43 bits).

On a miss, S raises ``miss_valid`` with the fabric page, requester and a write
flag, and waits. Only one miss is outstanding. ``fill_ready`` is high whenever
the core domain is out of reset, so every fill is accepted. A fill whose page is
the page that S waits for completes the miss. Any other fill (a late fill from
before a core reset, or one that nobody asked for) is discarded and counted.

A completing fill without the fault bit is written into the set's victim way,
which is the lowest invalid way, else the way named by the set's round-robin
pointer. The pointer advances after each fill written into its set, and the
sweep that follows INVALIDATE or a core reset returns every set's pointer to
way 0. The waiting request then continues with the filled media page, and L
and C repeat their lookups before the pipeline moves. A completing fill with
the fault bit writes nothing, and the request is NACKed with reason fault. Its
expected value has already advanced, since a replay would fault again.

Setting CONTROL.INVALIDATE clears every cache entry to zero in a 256-cycle
sweep, during which stages L, C and S hold. The sweep waits while a miss waits
(Interface, Table 4). From the write response on, no new miss is sent until the
sweep has ended, but a miss decided before the response can still appear on
the miss port. STATUS.SWEEP is high from the request to the end of the sweep,
and a request made during a sweep is served by that sweep. A request held in S
when the sweep starts loses its translation and misses again. One whose fill
carried the fault bit keeps the fault and is NACKed. Translation is then
repeated by misses.

2.7 Splitting and issue
-----------------------

The granule is 64 bytes times 2 to the power of INTERLEAVE (0 to 8, so 64 B to
16 KB). A line's media port is bits I+1:I of its line address, where I is
INTERLEAVE. Because pages are larger than granules, the port and the pieces
follow from the fabric address before translation. A request is cut at granule
boundaries into at most four pieces in address order, each to a different port.

S issues every piece of a request in one cycle into stage T, which keeps a
five-entry command queue for each port beside its media queue. S counts a
port's room from registers only: the entries held plus the piece on its way
from S must stay below five, and commands that leave T in the same cycle are
not counted. In every cycle T moves the oldest command of each port that can
go. A read moves into the media queue when the queue has a free beat and the
port is not held. A write or atomic piece moves into the port's slot in the
payload drain when the slot is empty, and a piece that finds both the command
queue and the slot empty goes to the slot straight from S. The drain sends the
piece's command with its first payload read and its data beats from the next
cycle on (section 2.8). A port is held from the cycle its piece enters the
slot until the cycle its last data beat is queued. A write's command and its
data beats therefore enter the port's queue with no other beat between them,
and every port receives its commands in the order of T. Ports do not wait for
each other, so the pieces of one request can reach their ports in different
cycles. An uncontended read, and the first piece of an uncontended write or
atomic, raise ``mediaN_valid`` in cycle 6. The later pieces of a write follow
as the drain reaches them.

Each media beat is 144 bits, a 16-bit control field above 128 data bits, as the
following table gives.

.. table:: Table 5. Media beat

   =========  ===========  ====================================================
   Bits       Field        Meaning
   =========  ===========  ====================================================
   143:142    kind         01 command, 10 data
   141        last         last beat of the piece (a read's command is its last)
   140:139    opcode       01 read, 10 write, 11 atomic
   138:128    reserved     zero
   42:0       media line   command only: media line address of the piece's first line
   44:43      lines        command only: lines in the piece minus one
   54:45      tag          command only
   62:55      requester    command only
   66:63      atomic_op    command only
   68:67      piece        command only: index of the piece in the request
   70:69      pieces       command only: pieces in the request minus one
   127:71     reserved     command only: zero
   127:0      data         data beat: two payload slots, the earlier in bits 63:0
   =========  ===========  ====================================================

The atomic_op field of a command beat is the header's atomic_op, for every
opcode.

A write piece of *n* lines carries 4 x *n* data beats, beat *b* holding payload
slots 2 *b* and 2 *b* + 1 of the piece. An atomic carries one data beat with the
operand in bits 63:0 and the compare value in bits 127:64.

Traffic to one media port is limited by that port to one beat a cycle.

2.8 Payload buffer
------------------

Write and atomic payload is stored on arrival, before its CRC is known, in
256 line slots. Each line slot is one 256-bit word in each bank: the first four
slots of a line go to bank 0 and the last four to bank 1, at the same word
address. An atomic uses one bank of one line slot, and the parser gives
successive atomics the two banks in turn, starting with bank 0 after a core
reset. The bank travels with the atomic's descriptor to the drain. The parser
realigns payload slots into these half-lines, so it writes at most one bank a
cycle, and the banks alternate while write payload or atomics stream in.

The drain holds one piece for each port. In every cycle it reads one
half-line of one piece from the bank that is not being written, and turns it
into two data beats, or one for an atomic. A line is read from bank 0 and then
bank 1, and an atomic from its own bank. A piece can be read when its port's
queue has room for the beats that enter in this cycle and the next, counted
from the registered free count: the command beat with the first read, the beats
still on their way, and the beats of this read. Among the pieces that can be
read, the drain takes first those whose queues hold at most two beats,
counting the beats on their way, so that no port runs dry while another fills
its queue. Next come pieces whose ports have commands waiting in T, then
pieces that have read the first half of a line, then the oldest. A line's two
reads therefore come in successive cycles, which the parser's alternating
writes leave free, and a port's queue receives four beats in two cycles.
Payload of a dropped or NACKed packet is released without being read. Line
slots are released in allocation order.

2.9 Completion port
-------------------

NACKs leave on ``completion_data`` in decision order, from a 4-entry queue. The
NACK word is given in the following table.

.. table:: Table 6. NACK word

   ======  ==========  ===============================================
   Bits    Field       Meaning
   ======  ==========  ===============================================
   3:0     reason      1 gap, 2 malformed, 3 translation fault
   11:4    requester   the packet's requester
   27:12   sequence    gap: expected value; otherwise the packet's own
   37:28   tag         the packet's tag
   38      round       the packet's round bit
   63:39   reserved    zero
   ======  ==========  ===============================================

3 Clocks and Resets
===================

3.1 Clocks
----------

The core clock ``clk`` (SDC clock ``core_clk``, 943 ps) enters at the
south-west corner. ``axil_clk`` is ``clk`` passed by a clock gate on every other
cycle, a generated clock of half the frequency defined on the gate's output.
``axil_phase`` is high in each ``clk`` cycle that ends with a rising edge of
``axil_clk``, so the AXI4-Lite master can align its transfers. ``axil_rst_n`` is
also sampled on ``clk``, and the divider is reset only at a ``clk`` edge where
``rst_n`` is low and that sample is low, so a reset of one domain alone leaves
``axil_clk`` running. The sample is taken at the ``clk`` edges between
``axil_clk`` edges, where ``axil_rst_n`` is settled, and at every ``clk`` edge
while ``rst_n`` is low. A change of ``axil_rst_n`` at an ``axil_clk`` edge
while ``rst_n`` is low may therefore start or end the joint reset one ``clk``
cycle later. While both resets are low the gate is held open, so the
AXI4-Lite reset pipeline still sees edges. At power-up both resets
must be low together for at least 8 ``clk`` cycles.

In scan mode (``scan_mode`` high) the gate is held open, so every register
shifts on ``clk``. Clock gates on wide enabled registers are inserted by
synthesis with their test enable on ``scan_en``.

3.2 Core reset
--------------

``rst_n`` is active low and synchronous to ``clk``. Let edge *k* be the first
rising edge of ``clk`` at which ``rst_n`` is low, and edge *m* the first at which
it is high again. From edge *k* the handshake registers of the core ports are
held in reset, so ``ingress_ready``, ``fill_ready``, ``completion_valid``,
``miss_valid`` and ``mediaN_valid`` are low from edge *k* until at least edge
*m* + 2. The logic behind the ports is in reset from edge *k* + 2 to edge
*m* + 1, so the ports close before the logic is reset and open only after it
has left reset. No transfer completes at edges
*k* + 1 to *m* + 2 on any core port. ``fill_ready`` rises at edge *m* + 2, so
the first fill can be taken at edge *m* + 3.

After the reset, the sequence and tag macros are cleared in a 256-cycle sweep
with ``ingress_ready`` low. STATUS.SWEEP is high from edge *k* + 2 to the end
of this sweep. A core reset therefore has the following effects:

* Every request in flight is lost without a NACK, including a flit or fill
  taken at edge *k*. Beats still queued for a media port are discarded, so a
  piece can end on its port without its last beat. The media controllers are
  reset with the core domain and discard such a piece.
* Every expected value returns to 0 and every cache entry becomes invalid. All
  requesters restart at sequence number 0 and reissue unfinished requests.
* The counters return to zero, and a counter read whose address is taken at
  an ``axil_clk`` edge from *k* + 1 to *m* returns zero. ENABLE, INTERLEAVE and
  INDIRECT_SELECT are kept.
* An indirect read that is not performed by edge *k* + 2, including every read
  commanded while ``rst_n`` is low, is performed after the sweep and returns
  the cleared entry. STATUS.INDIRECT_BUSY stays high until then.
* A fill that arrives after the reset for a miss made before it is discarded
  unless its page is the one that S waits for.

3.3 AXI4-Lite reset
-------------------

``axil_rst_n`` is active low and synchronous to ``axil_clk``. Let edge *j* be
the first rising edge of ``axil_clk`` at which it is low, and edge *n* the first
at which it is high again. ``axil_awready``, ``axil_wready``, ``axil_arready``,
``axil_bvalid`` and ``axil_rvalid`` are low from edge *j* until at least edge
*n* + 2. The slave's logic is in reset from edge *j* + 2, two ``axil_clk`` edges
later, to edge *n* + 1. No transfer completes at edges *j* + 1 to *n* + 2, and a
transaction in progress is abandoned.

A reset of the AXI4-Lite domain alone returns INDIRECT_SELECT to zero. ENABLE
and INTERLEAVE are kept, so stage S cuts every request at the same INTERLEAVE
before, during and after the reset, and an ingress closed by ENABLE stays
closed. Traffic continues, and the counters and STATUS are not affected.

ENABLE and INTERLEAVE return to their reset values only at an ``axil_clk`` edge
at which the logic of both domains is in reset, which is an edge from *j* + 2 to
*n* + 1 that is also a ``clk`` edge from *k* + 2 to *m* + 1 (section 3.2). The
power-up reset of section 3.1 always holds such an edge. Stage S is in reset at
that edge, so every descriptor after the reset is cut with the reset values
until software writes the registers again. Such a reset of both domains also
clears STATUS.INDIRECT_BUSY and drops an indirect read in progress, so
INDIRECT_LOW and INDIRECT_HIGH keep the entry last read.

4 Registers
===========

The AXI4-Lite registers are listed in the Interface, section 3, with their
fields and reset values. The rules that follow bind their effect on traffic. A
write is performed at the ``axil_clk`` edge at which ``axil_bvalid`` rises.

The counters are 32 bits, wrap, and are cleared by a core reset and by
CLEAR_COUNTERS. Writing ENABLE low holds ``ingress_ready`` low from the
``clk`` edge after the write is performed, so no flit is taken after the write
response. STATUS.IDLE is high when no descriptor is queued or in stages L to T
and every queue is empty.

An indirect read uses INDIRECT_SELECT as it stands when INDIRECT_COMMAND is
written. It takes one cycle of the selected macro's read port between
descriptors, and STATUS.INDIRECT_BUSY is high until INDIRECT_LOW and
INDIRECT_HIGH hold the entry. The entry is read as stored, so it can lack an
update made in the last two cycles.

A write to INTERLEAVE takes effect for every descriptor that enters stage S
after the edge at which the write is performed. Software changes it only while
STATUS.IDLE is high, because requests on either side of the change can reach
their ports in either order.

5 Floorplan
===========

5.1 Outline
-----------

The outline is a rectangle of about 1.6:1, long east to west, with a core
margin of 2.16 um on each side. Its core is sized for a starting utilization of
54% (53.5 to 54.5%), counted as cells and macros over the core area. The core
height is a multiple of 2.16 um, which is both eight rows and 45 M4 tracks, so
that a macro flush with either core edge keeps its pins on track. The width
takes up the steps of the height, within 1.58 to 1.62 times the die height.

At a media queue depth of 8 the design brings 6,986 um2 of cells to the
floorplan, and the macros of Table 7 take 8,989 um2 (floorplan stage of Run 30
at commit a9fa31f), so the core needs 15,974 / 0.54 = 29,582 um2. At 1.6:1 that
is a core height of 135.2 um. The floorplan takes the nearest step, 136.08 um
(63 steps), and the die width on the 0.432 um grid that starts nearest 54%
within the range of ratios, 222.048 um at 1.582:1. The die is 222.048 x
140.400 um, or 31,176 um2, and its core of 217.728 x 136.080 um starts at
53.9%. At 1.6:1 the starts of 54.5% and 53.5% give die areas of 30,851 and
31,413 um2, which bound the die area of this design and are sign-off's
die-area goal.

The floorplan raises the core above the nearest step only where the routing gap
of section 5.2 would fall below 7.5 um, which does not happen at this size.

The macros and their places are given in the following table. Positions in this
section are given as x from the west edge of the core, in um.

.. table:: Table 7. Macros

   ======================  ==============  =====  ============  ==============================
   Macro                   Use             Count  Size (um)     Place
   ======================  ==============  =====  ============  ==============================
   ``fakeram_256x128``     payload banks   4      16.72 x 84.0  band, flush with the south edge
   ``fakeram_256x64``      cache ways      4      16.72 x 42.0  band, flush with the north edge
   ``fakeregfile_128x64``  sequence state  2      8.36 x 33.6   x 56 to 65, north, stacked
   ======================  ==============  =====  ============  ==============================

5.2 Macro band
--------------

The eight large macros form one band across the middle of the core, from x 66
to x 161. Each of its four columns holds a payload macro at the south edge and a
cache macro at the north edge, so a column spans the full height of the core.
The 10.08 um between the two macros of a column carries a placement blockage
and is left to routing. This gap is what remains of the core height of section
5.1 after the payload and cache macros (84 + 42 um), and the floorplan keeps
it at 7.5 um or more. In a trial through global routing, on the netlist of
commit 2f6103c, gaps of 7.92 um were routed without overflow, with M4 in the
gaps at 62% of its derated capacity and 841 of their 1,638 gcells above 80%
(Run 27 at commit 4333723 also read no overflow).

Every pin of an ASAP7 fakeram lies on its west edge in M4. A macro is therefore
mirrored about its vertical axis when its logic lies to the east, and it is
never rotated. The columns are paired. In each pair the west column is mirrored
and the east column is not, so that the pins of both face a shared 12 um
channel, which holds the logic that reads and writes them. The two sequence
macros are not mirrored, so their pins face the parser, whose requester field
addresses them.

Data crosses the band from west to east. Packets arrive at the west edge, their
state and payload are kept in the band, and their pieces leave at the east
edge. Signals between the regions on either side pass through the channels and
the routing gap, or over the macros on M5 to M7.

5.3 Regions
-----------

The logic is placed in the regions given in the following table, in the order
of the data flow.

.. table:: Table 8. Regions

   ==========================  ========================  ===============================================
   Region                      Place                     Reason
   ==========================  ========================  ===============================================
   ingress, aligner, CRC       x 0 to 56, middle         beside the ingress pins, at about 30% density
                                                         because the CRC trees and the aligner are the
                                                         congestion risk
   completion queue            x 0 to 56, south          beside the completion pins
   AXI4-Lite and counters      x 0 to 56, north          below the AXI4-Lite pins
   sequence macros             x 56 to 65, north         beside the parser
   macro band                  x 66 to 161               access logic in the two channels
   miss and fill registers     beside the band, at       within 250 um of both their A0 pins (north edge)
                               mid-height                and their B0 pins (south edge)
   splitter, stage T, drain    x 161 to 190              between the band and the media queues
   media queues                x 190 to 218              beside their pins, port 0 to the north
   ==========================  ========================  ===============================================

5.4 Pins
--------

The pins are placed by edge in the order given in the following table. Every
bus runs from bit 0 in the direction given. On the north edge the miss and fill
pins lie east of the AXI4-Lite pins, partly over the band, and are reached on
M5 and M7 across the macros.

.. table:: Table 9. Pin order

   ==========================  ===========================================================  ====
   Edge                        Pins, in order                                               Pins
   ==========================  ===========================================================  ====
   west, north to south        ``ingress_valid``, ``ingress_ready``, ``ingress_start``,     328
                               ``ingress_flit``, ``completion_valid``,
                               ``completion_ready``, ``completion_data``
   east, north to south        ``media0_valid``, ``media0_ready``, ``media0_data``, then    584
                               media ports 1, 2 and 3 alike
   north, west half,           ``miss_valid``, ``miss_ready``, ``miss_data``,               304
   east to west, from the      ``fill_valid``, ``fill_ready``, ``fill_data``, then the
   middle of the edge          AXI4-Lite pins in the order of the Interface, Table 1
                               (``axil_rst_n`` to ``axil_rresp``)
   south-west corner           ``clk``, ``rst_n``                                           2
   south, west half,           ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``        18
   west to east
   ==========================  ===========================================================  ====

In B0 the miss and fill pins move to the east half of the south edge, in front
of the east region (x 161 to 217) and clear of the band. They keep their A0
order from west to east. No other pin moves.

5.5 Layers and power grid
-------------------------

Signals route on M1 to M7, and M8 and M9 carry only power. The grid has rails
on M1 and M2, straps on M5 and M6 that also cover the macros, with the M5
straps over each macro at half the core's pitch, and a mesh of 2 um strap pairs
on M8 and M9 at a 5 um pitch. A narrow M7 pair every 10 um joins M6 to M8. The
M9 straps are the block's supply pins.

6 Clock Budgets
===============

The clock tree is built to the targets in the following table, at SS. The first
tree is checked against them.

.. table:: Table 10. Clock budgets

   ============  ===============  ======  ===================  ==================
   Clock         Insertion delay  Skew    Uncertainty, setup   Uncertainty, hold
   ============  ===============  ======  ===================  ==================
   ``core_clk``  350 ps           80 ps   28 ps                8 ps
   ``axil_clk``  420 ps           80 ps   28 ps                8 ps
   ============  ===============  ======  ===================  ==================

The insertion delay of ``axil_clk`` includes the divider's clock gate. The port
budgets are counted from the mean clock arrival of all ``core_clk`` registers,
so every register on a port path must see its clock within 5% of the period
(47 ps) of that mean.

The tree is built by OpenROAD's clock tree builder from the ``clk`` pin at the
south-west corner, with clock wires estimated on M5 and SLVT BUFx12 buffers,
without the builder's latency padding of its register tree against the clock
gates' subtrees. Buffers in front of the early branches (ungated registers,
SRAM clock pins and clock gates) then bring them towards the mean arrival of
all ``core_clk`` sinks, since no buffer can make a late branch earlier. The
buffers in front of ungated registers are shared only by registers of one
leaf within a 15 um square, and each SRAM's clock pins, 25 fF each, take a
BUFx12 of their own, so that no clock pin exceeds its 60 ps slew limit. The
east-edge port registers and the payload buffer lie farthest from the root. A
hand-built trunk is kept only as a fallback, because the builder does not
balance gated branches below a trunk that it did not build.

The tree is frozen for B0. No clock buffer, inverter or gate is then added,
removed, resized or moved, and every flip-flop stays on its clock leaf, so the
tree must meet these budgets in A0.

7 Sizes and Margins
===================

7.1 Flit rate
-------------

The ingress port takes one 256-bit flit a cycle, so its peak rate is
256 bits / 943 ps = 271.5 Gb/s. An x8 link at 32 GT/s carries 8 x 32 = 256 Gb/s,
which leaves 6% in hand. The target of 271 Gb/s requires every stream of the
workload run to transfer a flit in at least 99.8% of its measured cycles
(271 / 271.5). A stream must meet it whenever its load on every media port
stays below one beat a cycle (section 2.7). The load counts one beat for a
read piece, 1 + 4 *n* beats for a write piece of *n* lines and two beats for an
atomic, with one flit a cycle at the ingress port.

Each stream is sent with every ``mediaN_ready`` high, a warm cache and packets
back to back, with at most one start a flit as at line rate. All but the first
two repeat a fixed pattern to about 1,000 flits, at INTERLEAVE 0 unless stated,
with random addresses on the stated ports. The port of a request is that of its first line, and at 4 KB and
16 KB every request stays inside one granule. The streams are the following:

* ``spread_64b`` and ``spread_4kb``: 700 reads, writes and atomics of every
  length at INTERLEAVE 0 and 6, each starting on the port after the last port
  of the one before.
* ``atomics``: atomics on ports 0 to 3 in turn.
* ``atomics_writes``: an atomic to port 0, a 1-line write to port 1, an atomic
  to port 1 and a 1-line write to port 0, so that a port carries seven beats in
  eight cycles.
* ``atomics_ports_1_3``: atomics alternating between ports 1 and 3, 0.8 beats a
  cycle on each.
* ``write4_atomic_port0`` to ``write4_atomic_port3``: a 4-line write from
  port 0, then an atomic to port 0, 1, 2 or 3.
* ``write3_atomic_port0`` to ``write3_atomic_port2``: a 3-line write from
  port 0, then an atomic to port 0, 1 or 2.
* ``mix_64b_1`` to ``mix_64b_12``: random patterns of three to eight reads,
  writes and atomics drawn from the run's seed, each holding all three kinds
  and staying under 0.9 beats a cycle on every port.
* ``writes_16kb_ports_0_1`` and the five other pairs of ports: 4-line writes
  alternating between the two ports at INTERLEAVE 8.
* ``writes_atomics_4kb_port0`` and ``writes_atomics_4kb_port1``: at
  INTERLEAVE 6, a 4-line write to port *p*, two atomics to port *p* + 1, a
  4-line write to port *p* + 2 and two atomics to port *p* + 3. With *p* = 2
  or 3 the stream is the same, half a period later.

The first 200 flits of a stream are not measured, because it starts with empty
queues. A pattern stream is measured between the first packets of two of its
periods, a multiple of four periods apart. Its cycles are counted both between
the edges that take those packets' last flits and between the edges that send
their last media beats, and the larger count is used. The count at the media
ports shows a lag that the queues inside the block would otherwise hide by
taking it up, with ``ingress_ready`` high, until the stream ends. The two
spread streams do not repeat, so they are measured at the ingress port alone,
from the 201st flit to the last, where such a lag stays hidden.

Each stream prints ``FIGURE ingress_gbps_NAME``, and a stream below 99.8% is
an error of the run. ``FIGURE ingress_gbps`` is the lowest stream's figure,
which the target judges. ``make bench-depth DEPTH=n`` builds the same run with
``MEDIA_QUEUE_DEPTH`` set to *n* and runs it with seeds 1 to 4. It fails when
a run fails or when its lowest stream is below 271.0 Gb/s.

7.2 Read latency
----------------

In Table 4 an uncontended single-flit read passes six edges (I, L, C, S, T and
M) and raises ``mediaN_valid`` in cycle 6. A read that ends in the same flit as
the packet ahead of it waits one cycle in the descriptor queue and arrives in
cycle 7. The limit of 7 cycles is therefore met with no cycle to spare, and no
stage can be added to the hit path.

7.3 Payload buffer
------------------

The payload buffer holds 256 line slots of 64 bytes, two banks of 256 x 256
bits, or 16 KB. A 4-line write arrives in 9 flits, reaches stage T five edges
after its last flit, and then drains 16 data beats at one beat a cycle when all
its lines go to one port. It holds line slots for at most about
9 + 5 + 16 = 30 cycles, in which line-rate traffic brings 30 flits, or 15 line
slots. The buffer holds this more than sixteen times over. While S waits for
a fill, ingress stops when the five-entry descriptor queue is full, after 32
to 40 flits in the bench's backpressure run, so the buffer is never the limit
there.

7.4 Media queues
----------------

Each media queue takes up to two beats a cycle and sends one. The drain
serves a port a line at a time, four beats in two successive cycles, serves
first the ports whose queues are nearly empty, and counts the queue's room from the free count registered a cycle earlier
without the beat that the port sends in the current cycle, since that beat
depends on the late ``mediaN_ready``. A port that sends a beat every cycle
while the drain serves it every fourth cycle holds two, one, two and three
beats at the starts of the cycles. Its first read needs room for two beats and
the second for four, which a queue of four entries and the head register
(five beats) gives, and the port never runs dry. Peak throughput therefore
does not depend on the depth from 4 to 12.

A port's later commands wait in T while its drain slot holds a piece, so S can
go on deciding for the other ports. With five entries a port, every stream of
the workload run (section 7.1) runs at line rate.

``MEDIA_QUEUE_DEPTH`` is 8, as planned. The four entries beyond the least
that line rate needs take the beats that the drain has read for a port while
``mediaN_ready`` is low, so that short pauses of a media controller do not
hold the drain and the ingress. The bench may not override the parameter, so
the rate at other depths is measured by the same workload run built with the
depth changed.

7.5 Completion queue
--------------------

NACKs come from errors, not from normal traffic. The largest burst follows a
link error that leaves many requesters ahead of their gaps, and each of them is
NACKed once in each replay round, at most one NACK a cycle. The completion port
drains one NACK a cycle while ``completion_ready`` is high, so the 4-entry queue
only has to ride out short pauses. A longer pause fills the queue and stalls S,
which loses nothing, because S never NACKs for want of resources.

7.6 B0 port margin
------------------

B0 raises the ingress and completion budgets from 38% to 50% and the media
budgets from 40% to 52%. Each rise takes 12% of the period, 113 ps, from every
path between such a port and its register, and the frozen tree cannot be
changed to recover it. A0 therefore targets at least 140 ps of setup slack on
every port path, which leaves about 27 ps in B0.

The tightest of these paths is the ready input of a media port, which loads and
pops the head register through one level of logic and a buffer tree. At 52% it
has 943 x 0.48 = 453 ps. Taking off the setup uncertainty (28 ps), the skew
target (80 ps) and the register's setup time leaves an estimated 336 ps,
against an estimated 130 ps for the logic and the buffer tree.

The miss and fill budgets stay at 45%, but their 196 pins move. Because their
registers sit within 250 um of both pin places, the move needs buffers on about
200 nets, well inside the limit of 2% of instances.

The limit of 2% on changed instances is counted against the standard cells of
the A0 final database, without fill and taps. Fill is placed again after the
ECO's routing and carries no logic, and taps and macros never change, so none
of them is counted, in the limit or in its basis. Every instance that the ECO
adds, resizes, moves or removes counts once for each such change, so a cell
that is resized and then moved by legalization counts twice. The B0 sign-off
configuration takes the counts from its frozen check and the basis as B0's
placed cells less those added plus those removed (its goal
``eco_disturbed_pct``). In Run 30 the basis was 56,341 (B0's 56,589
placed cells less the 248 added), and the B0 ECO added 248, resized 54,
moved 189 and removed none: 491 changes, or 0.87%, against a limit of
1,126.

7.7 Static IR drop
------------------

The static drop target is 3% of the supply on each rail at SS, or 19 mV at
0.63 V. The SRAM models are typical-only, so each macro is assumed to draw
4 mW at SS. The ten macros alone then draw 40 mW, about 1.4 W/mm2 over the
0.029 mm2 core.

The drop is judged with the supplies fed at the chip's bump sites over the
block, because a grid fed at every M9 strap shows almost no drop and says
nothing about the block in the chip. The 3% is the block's share of the chip's
drop, and the drop in the chip's own supply path to the sites adds to it.

The block assumes a square array of supply bumps at a 40 um pitch, in which VDD
and VSS alternate along every row and every column. Each bump has a 16 um pad,
joined through V9 to every M9 strap of its own net that lies within the pad's
width: two at the westmost column and three at the others. The westmost column
stands between the first VSS and VDD straps, and the four rows are centred on
the block. Each net therefore has 12 sites, which
are given in the following table in um from the block's south-west corner. The
strap positions are those of the straps' centre lines.

.. table:: Table 11. Supply bump sites

   ============  ======================  ======================  ==============  ==============
   Pad column x  VDD straps x            VSS straps x            VDD pads at y   VSS pads at y
   ============  ======================  ======================  ==============  ==============
   7.76          9.01, 14.01             6.51, 11.51             10.20, 90.20    50.20, 130.20
   47.76         44.01, 49.01, 54.01     41.51, 46.51, 51.51     50.20, 130.20   10.20, 90.20
   87.76         84.01, 89.01, 94.01     81.51, 86.51, 91.51     10.20, 90.20    50.20, 130.20
   127.76        124.01, 129.01, 134.01  121.51, 126.51, 131.51  50.20, 130.20   10.20, 90.20
   167.76        164.01, 169.01, 174.01  161.51, 166.51, 171.51  10.20, 90.20    50.20, 130.20
   207.76        204.01, 209.01, 214.01  201.51, 206.51, 211.51  50.20, 130.20   10.20, 90.20
   ============  ======================  ======================  ==============  ==============

No point inside the array is more than 40 um from a bump of either rail. The
block's corners lie farther out, up to 52 um from the nearest VDD bump at the
south-east corner and from the nearest VSS bump at the north-east corner.

M9 is thin (about 0.4 ohm a square), so the width of a pad matters. The
sign-off configuration feeds each pad at five points on each of its straps,
3.2 um apart over the pad's length and all on the strap, as written by
``scripts/bump_sources.tcl`` from the power grid. Run 30's sign-off ``ir``
check read the drops of both revisions with these sites (Fabric Request
Decoder, Targets and results).

On the routed database of Run 07, with straps of 1.6 um at a 10 um pitch on M8
and M9, one M7 pair every 20 um, M5 straps at a 2.7 um pitch over the macros
and one fed strap a pad, sign-off's drop was 5.3% on VDD and 4.8% on VSS, at a
register file. With the grid above, on a copy of the same database with its
grid built again and the feed points written for it, sign-off's ``ir`` read
1.8% on VDD and 2.3% on VSS. The full flow has since been run with this grid:
on the routed database of Run 19, sign-off's ``ir`` read 1.82% on VDD and
2.30% on VSS. These figures are estimates, since the SRAM power is assumed.

7.8 Threshold voltage mix
-------------------------

Synthesis maps to LVT cells and uses SLVT cells only on critical paths, to
limit leakage. SLVT cells are at most 28% of the standard cells.

7.9 Repair margins
------------------

The flow repairs setup and hold with margins that cover the difference
between its own timing and sign-off's. On the routed database of Run 19 the
route repair's last reading was setup +12.4 ps at SS and hold +15.0 ps at FF,
with a setup margin of 10 ps and a hold margin of 15 ps. Sign-off, on its
own extraction of the same database, read setup +1.0 ps at SS and hold
+7.8 ps at FF. Its extraction therefore reads up to 11.4 ps more setup delay
and 7.2 ps less hold slack than the flow's.

The setup margin of the global-route and route repairs is 20 ps, which is
the measured 11.4 ps and about 8 ps for the spread between paths and runs.
The hold margin stays at 15 ps, about twice the measured 7.2 ps, since each
hold cell also costs setup slack on its path. Both margins are settings of
the flow and are not seen by sign-off.

Run 21 showed that the difference does not come from the extraction. Its
route repair read setup +20.0 ps at SS, and sign-off read -17.2 ps on the
final database. The flow's extraction of that database, timed with the
flow's own constraints, also read -17.2 ps, and its SPEF is the same file
as sign-off's but for the date. The repair times the nets of its new and
resized cells before they have wires, and then routes every net again, so
the routes that sign-off reads are timed by no repair. The route repair
therefore ends with a setup ECO on the rerouted database and its own
extraction: LVT cells on the paths below the 20 ps margin are swapped to
their SLVT twins, which share the layout and pins, so that no wire changes.
A swap that takes a pin of its cell below the 15 ps hold margin is undone.
The B0 ECO ends with the same step against B0's budgets, with a 10 ps
setup margin. On Run 21's final database the step swapped 36 cells and
took setup at SS from -17.2 ps to +3.8 ps; the path left at +3.8 ps is the
``axil_rst_n`` sample, whose cells are already SLVT.

Routing every net again also moves hold and slew. On Run 22's repaired
database sign-off read setup +17.3 ps at SS, but hold -2.3 ps at FF on two
endpoints and 33 pins over the slew limit, on nets that the repair had not
changed. A route ECO therefore follows the route repair: one more round of
slew, setup and hold repair on the extraction of the routed database, with
margins of 5 ps for setup and 8 ps for hold. Nets that stay over the slew
limit get an SLVT driver and a buffer for their loads more than 40 um from
the driver. The margins were chosen for a round that routes only the nets
that it changes and their neighbours' nets, so that its reading would move
little. That routing cannot finish on this block. The router's first pass,
on Run 22's repaired database with no net left without wires, read 1,385
violations in wires that its own detailed route had left clean, then
stopped on DRT-1231 at an untouched scan enable pin. The route ECO
therefore routes every net again on its guides, and so does the B0 ECO.
In Run 23 the route ECO routed clean in 55 minutes. Sign-off then read
setup +13.8 ps at SS, hold +0.7 ps at FF in the shift mode and +9.0 ps in
the functional mode, and no pin over the slew limit. The worst hold path
in the shift mode is an AXI4-Lite input path with less than 1 ps to
spare.

Run 24, from an empty build folder, read hold -1.9 ps at FF in the shift
mode, on 7 AXI4-Lite input endpoints (worst ``axil_araddr[3]`` to
``u_axil_registers.read_address[1]_reg``). In the shift mode those inputs
count from the mean arrival of ``core_clk``, while their registers sit on
the ``axil_clk`` branch behind its clock gate, about 20 ps later at FF; in
the functional mode they count from the mean arrival of ``axil_clk``
itself. The flow's sessions time the functional mode only, so no repair
saw these paths. The route repair, the route ECO and the B0 ECO therefore
repair hold at FF a second time, with the shift mode's constraints and the
same margin (``SHIFT_HOLD`` and ``B0_SHIFT_HOLD`` in the Makefile). On Run
24's A0 final database, with sign-off's FF parasitics, that session read
-5.6 ps on 13 endpoints, 3.7 ps below sign-off's reading, and reached
+8.2 ps with 8 hold buffers. On Run 24's B0 repair database it read
-5.6 ps on 13 endpoints and reached +10.1 ps. Runs 25 and 30 routed both
repairs, and sign-off read no hold miss in either mode of either revision.

In the same run the B0 ECO, which routes every net again, took the net
``_15614_`` from a pass at A0's sign-off to 334.6 ps against the 320 ps
limit. Its driver, an INVx1, was already SLVT, so B0's last step, which
may change no footprint, could not mend it. The route ECO therefore judges
slew against 288 ps, 10% under the limit (``ROUTE_SLEW_TARGET_PS``), and
moves each flagged net's driver to its next drive strength, since it
routes every net again afterwards. With it, sign-off read B0's worst slew
at 317.3 ps in Run 25 and 315.8 ps in Run 30.

Run 25 measured how far routing every net again moves FF hold. The route
repair repaired FF hold to +8.0 ps in both modes; on the extraction of its
rerouted result the route ECO read -2.6 ps on two endpoints in the
functional mode (its shift-mode session, after its functional-mode
repair, read +8.0 ps). A flow with one round of
repair and routing instead of two (``ROUTE_ROUNDS=1`` in the Makefile,
which saves one routing of every net) must therefore repair FF hold with
more than 10.6 ps. On Run 25's detailed route, repaired at FF with the
route repair's other settings:

=====================  ============  =================  =====================
FF hold margin         Hold buffers  Setup after, SS    Worst setup path
=====================  ============  =================  =====================
8 ps (route repair)    66 + 21       +17.8 ps           ``axil_rst_n`` sample
12 ps                  125 + 19      +17.8 ps           ``axil_rst_n`` sample
15 ps                  315 + 11      +1.9 ps            ``axil_rst_n`` sample
=====================  ============  =================  =====================

The buffer counts are the functional mode's, then the shift mode's. The
one-round flow takes 12 ps (``ONE_ROUND_HOLD_MARGIN_PS``), which leaves
about 1.4 ps over the measured drift in the flow's own reading.

Run 26 routed and judged it on Run 25's detailed route. The route ECO
repaired FF hold to +12.0 ps in both modes, and sign-off then read setup
+18.3 ps at SS but hold -4.1 ps at FF on two endpoints, the worse of them
the write-data pin ``wd_in[30]`` of ``u_address_translator.u_way0.u_mem``:
routing every net again moved that endpoint by at least 16.1 ps. A margin
that covers such drift costs setup (+1.9 ps at 15 ps, table above), and a
miss left after the last routing cannot be mended without routing every
net again. The default stays at two rounds, whose second round repairs
the drift of the first.

8 Scan
======

The block has eight scan chains of SDFH flip-flops, which have a QN output
only, so each flip-flop inverts the shifted value. The chains are balanced to
within one flip-flop and are stitched by location after global placement. Each
chain starts at its ``scan_in`` pin and ends next to its ``scan_out`` pin on the
south edge. No chain ends on the first stage of a synchronizer, so that a
metastable value never reaches a ``scan_out`` pin.

In scan mode (``scan_mode`` high) the ``axil_clk`` divider's gate is held open,
and the test enable of every clock gate is driven from ``scan_en``, so every
register shifts on ``clk``. Shift runs at 100 MHz (10 ns), and the port budgets
apply as the same shares of that period.

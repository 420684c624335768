.. ============================================================================
.. design_review.rst : design review findings of the request decoder
.. ============================================================================

==========================================
Fabric Request Decoder Design Review
==========================================

1 Method
========

The architecture plan of the request decoder was reviewed before design work,
by reading and hand calculation against the requirements. Nothing was
simulated or built for the review. Independent reviews each hunted one kind of
failure (ordinary operation, limits, errors and mode changes, and budgets), and
one more read the plan with no set focus. A finding was kept only with a
failing case worked through the plan step by step, and the plan was fixed
before design work went on.

A second review of the fixed plan, again by reading only, found four more
cases. Changes to the architecture made later get rows of their own.

2 Findings
==========

The findings are listed in the following table. Rows 1 to 10 come from the
first review, rows 11 to 14 from the second, and row 15 records the change to
stage T made during RTL design. Row 16 comes from reading the payload buffer
section of the Specification and its RTL after the RTL freeze, with the
failing case worked by hand and then measured by the bench, and records the
change that followed. Row 17 records the drain slots that replaced the port
lock of rows 1 and 15, and rows 18 to 20 come from a review of that change,
which read the Specification and the RTL and ran cycle traces in
simulation. Row 21 records the reset of the configuration and of the
indirect read by both domains together, and rows 22 to 24 come from a
review of that change, which enumerated reset orders in simulation. Sections named in the table are those of the
Specification. The last column gives the outcome of the covering test or run
and the commit it ran on, and planned means that it has not been made yet.

.. list-table:: Table 1. Findings
   :header-rows: 1
   :widths: 4 14 32 8 28 16 8

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - 1
     - Write data and a later command mix in a media queue
     - A 1-line write and a read of the same address end in one flit and go to
       one port. The read's command is queued before the write's last data
       beat, so the port carries the write's command, three data beats, the
       read's command and then the last data beat. Reserving a whole piece's
       beats at the decision instead needs 17 entries for a 4-line write in one
       granule, more than the deepest queue, and the block hangs.
     - critical
     - Credits are counted in beats. A write's command and its data beats enter
       the queue back to back, and no later command enters that queue before
       the write's last beat (section 2.7).
     - bench run ``framing``, at 64 B and 4 KB interleave
     - passes (bench at 883c5bd)
   * - 2
     - A request that crosses a 2 MB page gets one translation
     - A 4-line write to 0x1F_FF80 has its last two lines in the next page. One
       lookup translates all four, so those lines are written to the wrong
       media page without an error.
     - critical
     - Such a request is NACKed as malformed and nothing of it is issued
       (section 2.3). A second lookup was not chosen because it lengthens the
       hit path.
     - bench run ``errors``, at each of the last three line offsets of a page
     - passes (bench at 883c5bd)
   * - 3
     - Sequence state is read early and decided late
     - Requester A expects 10. Its packet 10 misses, and packets of B and C and
       then A's packet 11 wait behind it with their state read on arrival.
       After the fill, packet 11 sees only the updates of B and C, is taken as
       ahead of a gap and NACKed, and the replay executes packet 10 twice. A
       NACK from S for want of credits would also advance the expected value
       and lose the request.
     - critical
     - The state is read as a descriptor enters L. L, C and S stall together,
       so a bypass two updates deep covers the fixed distance. C is the only
       commit point, and S stalls rather than NACKs for resources
       (section 2.5).
     - Murphi model ``pipeline``, bench run ``backpressure`` with one
       requester's packets behind a miss and behind a full media queue
     - passes (models, bench at 883c5bd)
   * - 4
     - Two packets complete in one flit
     - Three 3-slot reads laid across three flits, one start a flit, complete
       two headers in the second flit and two packets in the third. That needs
       two lookups and two sequence reads in one cycle, and a stall taken from
       the registered ``ingress_ready`` comes a cycle too late.
     - critical
     - Complete packets wait in the descriptor queue, which stage L empties
       one a cycle, and ``ingress_ready`` is computed a cycle ahead from its
       space. A flit with two starts is handled at a lower rate (section 2.5).
     - bench runs ``latency`` (reads ending two to a flit, flits with two
       starts) and ``workload``
     - passes (bench at 883c5bd)
   * - 5
     - The payload drain runs at half the ingress rate
     - Spread 4-line writes at 64 B interleave need 13 drain cycles for 8.75
       flits of ingress (182 Gb/s), and 148 Gb/s at 256 B and coarser, because
       a port takes one beat a cycle and the drain serves one piece at a time.
     - major
     - Each queue accepts two beats a cycle and sends one, and the drain
       alternates between the two oldest decided pieces on different ports
       (section 2.8).
     - bench run ``workload`` with spread writes at 64 B and 4 KB interleave,
       at queue depths 4 and 12
     - passes, 271.3 Gb/s or more at depths 4, 8 and 12
   * - 6
     - The macros of the first floorplan do not fit
     - The payload row needed 96.9 um of width but was given 70, and the tag
       block overlapped it by 35 um. Stacked, the two groups are taller than
       the core, so they cannot share one range of x.
     - major
     - One band of four columns, each with a payload macro at the south edge
       and a cache macro at the north edge (section 5.2).
     - floorplan check on the globally placed database, in ``make ci``;
       sign-off ``macros`` and ``placement`` on the routed database
     - passes (``make ci`` at 6baf7b3; sign-off ``macros`` and ``placement``
       on the routed databases of Runs 12, 16 and 19)
   * - 7
     - A registered ready repeats beats or halves the port rate
     - If ``media0_ready`` only enters a flip-flop, the head register changes
       a cycle after the transfer, so a beat is sent twice or valid must drop
       every other cycle.
     - major
     - A sending port's ready loads and pops its head register in the same
       cycle through one level of logic, and A0 keeps a slack margin for B0
       (section 7.6).
     - bench run ``backpressure`` with every ready toggling each cycle,
       port-path slack in ``scripts/check_targets.tcl``
     - bench passes. Media ready slack fell to 7.0 ps at the first tree
       (Run 06), through the head register's clock gate, and rose to
       149.7 ps with the head registers off the gates (Run 07, global
       route). On the routed databases of Runs 07, 08, 10 and 12 with
       sign-off's SS parasitics, every port path of the B0 budgets had at
       least 140 ps; in Run 12 the least was 168.2 ps, on the media inputs.
       On the routed database of Run 16 the media inputs keep 134.5 ps,
       5.5 ps short, because ``media2_ready`` passes two hold cells
       (106.4 ps) before its logic; the other interfaces keep 156.9 ps or
       more. On the routed database of Run 19 they keep 126.1 ps, 13.9 ps
       short, because the hold cell of each media ready input sits ahead of
       its fanout; the other interfaces keep 168.4 ps or more. The same
       check reads the AXI4-Lite inputs over both capturing clocks since
       commit 8983016 (+16.9 ps in Run 19). Open for the media inputs
   * - 8
     - A port accepts a transfer in the first cycle of reset
     - In the cycle in which the reset pipeline asserts, ``ingress_ready``,
       ``fill_ready`` and ``axil_awready`` still hold their old values. A flit,
       a fill or an AXI4-Lite write is taken and lost, and the AXI4-Lite
       master waits for a response that never comes.
     - major
     - The handshake registers of each port enter reset a pipeline stage
       ahead of the logic behind them and leave it after (sections 3.2
       and 3.3).
     - bench runs ``reset_core`` and ``reset_axil``, from the first cycle of
       reset to the first cycle after it
     - passes (bench at 883c5bd)
   * - 9
     - A hand-built clock trunk leaves gated branches unbalanced
     - Below a trunk built by hand, the tree builder does not balance the gated
       branches of about 72 clock gates, so the skew can exceed its target.
       The tree is frozen for B0, so this could not be repaired later.
     - major
     - The builder builds the whole tree from the south-west port, and the
       first tree is checked against the insertion delay and skew targets
       (section 6).
     - ``scripts/check_targets.tcl`` on the tree (Runs 06 and 07), and on
       the routed databases with sign-off's SS parasitics (Runs 07, 08, 10,
       12, 16 and 19); sign-off ``clocks``
     - passes (Run 19). With the builder's padding (up to commit 5fc85c5), core_clk
       insertion was 526.2 ps at most and skew 140.0 ps on the routed
       database of Run 12, and 303 of 1,080 port registers lay more than
       47 ps before the mean arrival. With the tree of commit 858934f,
       built without the padding and with the early branches delayed
       towards the mean, the routed database of Run 16 reads core_clk
       insertion 439.0 ps at most (mean 364.7 ps) and skew 96.6 ps, and
       axil_clk 419.6 ps and 76.3 ps, with sign-off's SS parasitics; every
       port register lies within 35.8 ps of the mean (sign-off ``clocks``
       passes port skew), but 52 clock pins exceed 60 ps of slew at TT,
       behind balance buffers that drive SRAM clock pins among registers.
       Commit 3148ec2 groups those buffers by 15 um squares, gives SRAM
       pins a BUFx12 and builds the tree with SLVT buffers; at the tree
       step on placement parasitics (Run 17) core_clk then reads a mean of
       347.2 ps and a skew of 53.2 ps, with no clock pin over 53 ps of
       slew. Passes on the routed database of Run 19 (commit 8294598) with
       sign-off's SS parasitics: core_clk insertion 348.3 ps at most (mean
       314.6 ps) and skew 54.3 ps, axil_clk 365.3 ps and 68.9 ps, every
       port register within 33.8 ps of the mean, and no clock pin over
       39.2 ps of slew at TT
   * - 10
     - A grid fed along every M9 strap shows no drop
     - The ten SRAMs alone draw 40 mW, yet a grid fed at every M9 supply pin
       shows almost no drop, which says nothing about the block in the chip.
     - minor
     - The drop is judged with the supplies fed at the chip's bump sites over
       the block, and the feed points are handed over (section 7.7).
     - sign-off ``ir`` with the bump sites of Specification, Table 11, as
       power sources
     - passes on the routed databases of Runs 10, 12, 16 and 19, with the grid
       of section 5.5: 1.82% on VDD and 2.30% on VSS in Runs 16 and 19, at the
       register file ``u_sequence_unit.u_state0``. Runs 07 and 08, with the
       older grid, read 5.3% and 4.8%. The figures are estimates, since the SRAM
       power is assumed
   * - 11
     - A late fill after a core reset serves another page
     - A miss is sent and the core is reset before its fill returns. The next
       miss after the reset then takes the late fill as its own and gives its
       request another page's translation.
     - critical
     - The fabric page is carried in the miss and fill words. A fill whose
       page is not the one that S waits for is discarded and counted
       (sections 2.6 and 3.2).
     - bench run ``reset_core``, late-fill case
     - passes (bench at 883c5bd)
   * - 12
     - A packet lost again during replay is never NACKed
     - After a gap NACK the requester replays, and the replayed packet is lost
       again. Every later packet finds the gap already NACKed and is dropped
       silently, so the requester hangs.
     - critical
     - The header carries a round bit that the requester flips at each
       replay, and a gap is NACKed once in each round. A requester timeout
       recovers a loss that no later packet reveals (section 2.4).
     - Murphi model ``replay_messages``, bench run ``errors``
     - passes (models, bench at 883c5bd)
   * - 13
     - The sequence and cache memories have no reset
     - After a core reset the macros keep old or random contents, so expected
       values and cache entries are arbitrary, and valid requests are dropped
       as duplicates or ahead of a gap.
     - critical
     - A 256-cycle sweep clears both memories after every core reset with
       ``ingress_ready`` low, and requesters restart at sequence number 0
       (section 3.2).
     - bench run ``reset_core``, sign-off ``gatesim`` from three random
       starts and from all ones
     - passes (bench; ``gatesim`` 24 of 24 in Run 07 at 69aeb03)
   * - 14
     - Alternating the drain between pieces causes bank conflicts
     - With payload stored a flit at a time in alternate banks, a drain that
       alternates between two pieces often needs the bank being written, so
       it loses cycles and writes miss line rate.
     - major
     - Payload is realigned into half-lines with one word of each line in each
       bank, and the drain switches pieces only between lines, so its reads
       settle on the bank not being written (section 2.8).
     - bench runs ``framing`` (bank-conflict case) and ``workload``
     - passes at depth 12; unit case fails at depth 4
   * - 15
     - Stage T holds commands for each port
     - With the port lock of row 1 in S, a write to a port whose earlier write
       is still draining stalls S, so back-to-back writes that each use
       several ports lose the ingress rate.
     - major
     - Each port has a five-entry command queue beside its media queue. A
       write's command locks its port until its data beats are queued, and the
       drain receives a piece only once its command is queued. This keeps the
       read-after-write order of row 1.
     - bench runs ``framing`` and ``workload``
     - passes (bench at 883c5bd)
   * - 16
     - Atomics alone run below line rate
     - An atomic is 5 slots (1.25 flits) and its payload went to bank 0 only.
       A stream of atomics then writes bank 0 once and reads it once in every
       1.25 flits. Line rate would need 1.6 accesses a cycle of that
       single-port bank, so a long stream is taken at 0.625 flits a cycle
       (169.7 Gb/s). The bench's 400 atomics read 175.1 Gb/s, the buffer
       absorbing the first part of the lag. Atomics alternating with 1-line
       writes load bank 0 fully and still read 271.5 Gb/s.
     - major
     - The parser gives successive atomics the two banks in turn, the bank
       travels with the descriptor and the drain entry, and the drain reads
       each atomic from its own bank (section 2.8).
     - bench run ``workload``, streams of atomics alone and of atomics
       alternating with 1-line writes on two ports
     - passes, 271.5 Gb/s for both streams (sign-off ``bench``, ``coverage``
       and ``mutants`` at 35d079c)
   * - 17
     - Writes and atomics that share a port fall below line rate
     - Stage T locked a port from the queuing of a write's or atomic's command
       to its last data beat, while the drain served the two oldest pieces in
       decision order. A piece held its port while it waited for other ports'
       pieces, so atomics alternating between ports 1 and 3 ran at 0.68 to
       0.71 of line rate, and a 4-line write followed by an atomic to one of
       its ports at 0.77.
     - major
     - Each port has a drain slot. T hands a write or atomic piece to its
       port's slot, and the drain sends the command with the first payload
       read, so a port is held only while the drain serves it. The drain reads
       any slot, by the order of section 2.8 (sections 2.7 and 2.8).
     - bench run ``workload``, streams (a) to (c) of section 7.1
     - passes, every stream at least 271.1 Gb/s at depths 4, 8 and 12
   * - 18
     - Line rate depends on the media queue depth
     - With the slots read oldest first, 4-line writes alternating between two
       ports in 16 KB granules read 256.5 Gb/s at depth 8 and 258.1 at depth
       4, because one port's queue was filled while the other's ran dry.
     - major
     - Slots whose queues hold at most two beats are read first (section 7.4).
     - ``scripts/bench_at_depth.sh`` at depths 4 and 8, unit run
       ``drain_two_ports_d4``
     - passes, at least 271.1 Gb/s; the unit run reads 1.000
   * - 19
     - A slot with nothing behind it in T can wait for hundreds of cycles
     - Ports 1 and 2 take a stream of 4-line writes while a single 1-line
       write goes to port 0. With slots whose ports have waiting commands read
       first, port 0's command appeared 543 cycles after its last flit.
     - major
     - The nearly empty queue of row 18 is served first, so port 0's command
       appears 9 cycles after its last flit. No fixed bound is given, since
       the drain's reads are shared by all ports (Integration Notes, section
       10).
     - directed trace, not kept in the bench
     - passes the case shown; the wait has no fixed bound
   * - 20
     - The Specification promised cycle 6 for every uncontended piece
     - A lone 4-line write at 64 B interleave raised ``mediaN_valid`` on its
       four ports in cycles 6, 8, 10 and 12, since a mid-line read of the
       first piece went ahead of the later pieces' first reads.
     - minor
     - The Specification promises cycle 6 for a read and for the first piece
       of a write or atomic (section 2.7). With row 18's order the same write
       reaches its ports in cycles 6, 7, 10 and 11.
     - bench run ``latency``, directed trace
     - passes
   * - 21
     - A reset of one domain alone changes what live traffic uses
     - An AXI4-Lite reset alone loaded INTERLEAVE with 0 and ENABLE with 1,
       so a write and a later read of one line reached different ports, and a
       closed ingress opened. An indirect read written during a core reset was
       dropped, and INDIRECT_BUSY fell over the entry read before.
     - major
     - ENABLE, INTERLEAVE and the indirect-read state are reset only while
       both domains are in reset (sections 3.3 and 4).
     - bench runs ``reset_axil`` and ``reset_core``, unit bench
       ``axil_registers``
     - passes
   * - 22
     - A short core reset inside an AXI4-Lite reset drops an indirect read
     - The indirect-read registers took the reset of both domains at every
       ``clk`` edge, the configuration only at ``axil_clk`` edges. A
       one-cycle ``rst_n`` pulse inside an AXI4-Lite reset overlaps the two
       between ``axil_clk`` edges alone. A read waiting behind a core reset's
       sweep was dropped, and requester 201's read returned requester 7's
       entry with INDIRECT_BUSY low, in 9 of 9 cases.
     - major
     - The reset of both domains is taken only at ``axil_clk`` edges.
     - bench run ``reset_core``, nine reset lengths and offsets
     - passes
   * - 23
     - A second indirect read can meet the first one's macro access
     - When a second INDIRECT_COMMAND reaches the core in the cycle in which
       the first read takes the macro port, the held selection changes under
       the first read, and INDIRECT_BUSY is low for one ``clk`` cycle before
       the second read's entry is held. Seen at two delays behind an
       INVALIDATE sweep. A STATUS poll and a read of INDIRECT_LOW still
       returned the second read's entry.
     - minor
     - None in this revision. The fault predates row 21, and software that
       writes INDIRECT_COMMAND only while INDIRECT_BUSY is low never meets it
       (Integration Notes, section 10).
     - directed trace, not kept in the bench
     - open
   * - 24
     - Reset paths of ``axil_clk`` run at the core rate during a reset of both
     - While both resets are low, ``axil_phase`` is held high, so ``axil_clk``
       has an edge at every ``clk`` edge, while the constraints time its paths
       at 1,886 ps. The new path from the AXI4-Lite reset to ENABLE and
       INTERLEAVE shares this with the existing reset paths of that domain.
     - minor
     - None in the constraints. The path from ``core_reset_reg`` to
       ``config_interleave[3]_reg`` took 469 ps after Run 28's global route,
       inside one core period of 943 ps. No check holds these paths to one
       core period.
     - Run 28, global route timing report
     - open

.. ============================================================================
.. interface.rst : ports, handshakes and ordering of the request decoder
.. ============================================================================

======================================
Fabric Request Decoder Interface
======================================

1 Ports
=======

Every port is registered inside the block. An output comes straight from a
flip-flop and an input goes straight to one, except the ready input of a sending
port, which loads and pops its head register in the same cycle through one level
of logic. All ports are timed on ``core_clk`` except the AXI4-Lite channels,
which are timed on ``axil_clk``. The ports are listed in the following table.

.. table:: Table 1. Ports

   ==================  =====  =====  ==========  ============================================
   Port                Dir    Bits   Clock       Function
   ==================  =====  =====  ==========  ============================================
   clk                 in     1      \-          core clock, 943 ps
   rst_n               in     1      core_clk    core reset, active low, synchronous
   ingress_valid       in     1      core_clk    a flit is offered
   ingress_ready       out    1      core_clk    the block takes the flit at this edge
   ingress_flit        in     256    core_clk    four 64-bit slots, slot 0 in bits 63:0
   ingress_start       in     4      core_clk    bit i marks slot i as a packet's first slot
   completion_valid    out    1      core_clk    a NACK word is offered
   completion_ready    in     1      core_clk    the link layer takes the NACK word
   completion_data     out    64     core_clk    NACK word (Specification, Table 6)
   mediaN_valid        out    1      core_clk    a beat is offered on media port N (0 to 3)
   mediaN_ready        in     1      core_clk    media controller N takes the beat
   mediaN_data         out    144    core_clk    media beat (Specification, Table 5)
   miss_valid          out    1      core_clk    a miss word is offered
   miss_ready          in     1      core_clk    the table-walk agent takes the miss word
   miss_data           out    96     core_clk    miss word (Table 2)
   fill_valid          in     1      core_clk    a fill word is offered
   fill_ready          out    1      core_clk    the block takes the fill word
   fill_data           in     96     core_clk    fill word (Table 3)
   axil_rst_n          in     1      axil_clk    AXI4-Lite reset, active low, synchronous
   axil_phase          out    1      core_clk    high in each cycle that ends with an axil_clk edge
   axil_awvalid        in     1      axil_clk    write address channel
   axil_awready        out    1      axil_clk
   axil_awaddr         in     12     axil_clk
   axil_wvalid         in     1      axil_clk    write data channel
   axil_wready         out    1      axil_clk
   axil_wdata          in     32     axil_clk
   axil_wstrb          in     4      axil_clk
   axil_bvalid         out    1      axil_clk    write response channel, always OKAY
   axil_bready         in     1      axil_clk
   axil_bresp          out    2      axil_clk
   axil_arvalid        in     1      axil_clk    read address channel
   axil_arready        out    1      axil_clk
   axil_araddr         in     12     axil_clk
   axil_rvalid         out    1      axil_clk    read data channel, always OKAY
   axil_rready         in     1      axil_clk
   axil_rdata          out    32     axil_clk
   axil_rresp          out    2      axil_clk
   scan_en             in     1      clk         scan shift enable, low in function
   scan_mode           in     1      clk         test mode, low in function
   scan_in             in     8      clk         scan chain inputs
   scan_out            out    8      clk         scan chain outputs
   ==================  =====  =====  ==========  ============================================

Every valid/ready pair transfers when both are high at a rising edge of its
clock. A sender that has raised valid holds it and its data until the transfer.
A receiver may hold ready low for any time. Data is undefined while its valid
is low.

The miss word is given in the following table.

.. table:: Table 2. Miss word

   ======  ===========  =====================================
   Bits    Field        Meaning
   ======  ===========  =====================================
   36:0    page         fabric page (line address bits 51:15)
   44:37   requester    requester of the missing request
   45      write        the request is a write or an atomic
   95:46   reserved     zero
   ======  ===========  =====================================

The fill word is given in the following table.

.. table:: Table 3. Fill word

   ======  ===========  ============================================
   Bits    Field        Meaning
   ======  ===========  ============================================
   36:0    page         fabric page that the fill translates
   64:37   media page   media page (media byte address bits 48:21)
   65      fault        the page has no translation
   95:66   reserved     ignored
   ======  ===========  ============================================

2 Ordering and Conflicts
========================

Requests can meet on one address or resource in the cases below. Each has a
fixed outcome unless the order is stated to be free.

.. table:: Table 4. Outcomes where requests meet

   ==============================================  =====================================================
   Case                                            Outcome
   ==============================================  =====================================================
   two requests to one address                     issued in arrival order to the same port; a write's
                                                   data beats all precede a later read's command
   packets of one requester                        decided in arrival order by the sequence rules
   two packets ending in one flit                  the earlier in the flit is decided first
   requests to one page while a miss waits         they wait behind it and hit after the fill
   a fill and a lookup of the same set             the fill is written first, the lookup repeats
   a fill for a page that nobody waits for         discarded and counted in STRAY_FILLS
   INVALIDATE while a miss waits                   the sweep starts at the first edge at which the
                                                   waiting request may leave stage S after its fill.
                                                   A request with a good fill keeps it only if it
                                                   leaves S at that edge, and otherwise misses again
                                                   after the sweep
   indirect read and traffic                       the entry as stored; it can lack the last two updates
   indirect read and a core reset                  performed after the sweep unless performed by edge
                                                   k + 2 (Specification, section 3.2)
   NACKs and media beats                           order between the two ports is free
   beats on different media ports                  order between ports is free
   AXI4-Lite read and write of one register        a read in the same axil_clk cycle returns the old
                                                   value
   INTERLEAVE written during traffic               order of requests across the change is free
   an AXI4-Lite reset during traffic               no effect on requests (ENABLE and INTERLEAVE are kept)
   ==============================================  =====================================================

3 Registers
===========

The registers are 32 bits wide on word addresses, and address bits 1:0 are
ignored. An unmapped address reads zero and ignores writes. Bits outside the
fields read zero and ignore writes. Every response is OKAY. Byte strobes are
honoured, and a write-one bit acts when its byte's strobe is set. The reset
values are those after power-up, and the Specification, sections 3.2 and 3.3,
gives what a reset of one domain alone does to the registers. The registers
are listed in the following table.

.. table:: Table 5. Register map

   =======  ================  ======  =======================================================
   Offset   Name              Access  Fields (reset value)
   =======  ================  ======  =======================================================
   0x000    ID                RO      0x5244_0100
   0x004    CONTROL           RW      0 ENABLE (1), 1 INVALIDATE (write one, reads 0),
                                      2 CLEAR_COUNTERS (write one, reads 0)
   0x008    INTERLEAVE        RW      3:0 granule is 64 B shifted left by the value (0);
                                      a value above 8 is stored as 8
   0x00C    STATUS            RO      0 SWEEP, 1 MISS_WAIT, 2 IDLE, 3 INDIRECT_BUSY
   0x010    ISSUED            RO      requests issued to the media ports
   0x014    CRC_ERRORS        RO      packets dropped for their CRC
   0x018    DUPLICATES        RO      packets dropped as duplicates
   0x01C    GAP_DROPS         RO      packets dropped ahead of a gap
   0x020    GAP_NACKS         RO      NACKs with reason gap
   0x024    MALFORMED         RO      NACKs with reason malformed
   0x028    FAULTS            RO      NACKs with reason fault
   0x02C    MISSES            RO      misses sent
   0x030    STRAY_FILLS       RO      fills discarded
   0x034    FLITS             RO      flits accepted
   0x040    INDIRECT_SELECT   RW      7:0 index (requester or set), 9:8 way, 12 TARGET
                                      (0 sequence state, 1 cache) (0)
   0x044    INDIRECT_COMMAND  WO      any write, whatever its byte strobes, starts a read of
                                      the selected entry
   0x048    INDIRECT_LOW      RO      bits 31:0 of the entry last read
   0x04C    INDIRECT_HIGH     RO      bits 63:32 of the entry last read
   =======  ================  ======  =======================================================

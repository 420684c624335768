// ============================================================================
// address_translator.sv : page table cache, miss and fill
// ============================================================================

module address_translator
  import request_decoder_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 core_reset,
  input  logic                                 core_port_reset,
  input  logic                                 full_reset,

  // lookups of stages L and C
  input  logic                                 pipeline_stall,
  input  logic [7:0]                           lookup_set,
  input  logic [PAGE_BITS-1:0]                 c_page,

  // request held in stage S
  input  logic                                 s_lookup,
  input  logic [PAGE_BITS-1:0]                 s_page,
  input  logic [7:0]                           s_requester,
  input  logic                                 s_write,
  output logic [3:0]                           s_hit,
  output logic [3:0][MEDIA_PAGE_BITS-1:0]      s_way_page,
  output logic                                 s_fault,
  output logic                                 miss_wait,

  // macro port schedule
  output logic                                 port_busy,
  output logic                                 sweep_active,
  output logic                                 state_clear,
  output logic [6:0]                           state_clear_address,
  output logic                                 indirect_state_read,
  output logic [7:0]                           indirect_state_index,
  input  logic [63:0]                          indirect_state_data,

  // configuration and status
  input  logic                                 config_enable,
  input  logic                                 invalidate_request,
  output logic                                 accept_enable,
  output logic                                 status_sweep,
  output logic                                 status_miss_wait,

  // indirect entry access
  input  logic                                 indirect_request,
  input  logic                                 indirect_target,
  input  logic [7:0]                           indirect_index,
  input  logic [1:0]                           indirect_way,
  output logic                                 indirect_done,
  output logic [63:0]                          indirect_data,

  // table walk
  output logic                                 miss_valid,
  input  logic                                 miss_ready,
  output logic [95:0]                          miss_data,
  input  logic                                 fill_valid,
  output logic                                 fill_ready,
  input  logic [95:0]                          fill_data,

  // events
  output logic                                 event_miss,
  output logic                                 event_stray_fill
);

  localparam int WAYS     = 4;
  localparam int TURN_LSB = 0;   // [1:0], share of the set's replacement pointer

  // The replacement pointer of a set is the sum, modulo 4, of the turn fields
  // of its four ways. A fill writes its way with that way's turn plus one, so
  // the pointer advances by one for each fill of the set without a separate
  // array, and a sweep that clears the entries also clears the pointer.

  // ==========================================================================
  // Tag macros
  // ==========================================================================

  logic [7:0]      tag_address;
  logic [WAYS-1:0] tag_write_enable;
  logic [63:0]     tag_write_data;
  logic [63:0]     tag_read_data [WAYS];

  sram_1rw_256x64 u_way0 (
    .clk          (clk),
    .enable       (1'b1),
    .write_enable (tag_write_enable[0]),
    .address      (tag_address),
    .write_data   (tag_write_data),
    .read_data    (tag_read_data[0])
  );

  sram_1rw_256x64 u_way1 (
    .clk          (clk),
    .enable       (1'b1),
    .write_enable (tag_write_enable[1]),
    .address      (tag_address),
    .write_data   (tag_write_data),
    .read_data    (tag_read_data[1])
  );

  sram_1rw_256x64 u_way2 (
    .clk          (clk),
    .enable       (1'b1),
    .write_enable (tag_write_enable[2]),
    .address      (tag_address),
    .write_data   (tag_write_data),
    .read_data    (tag_read_data[2])
  );

  sram_1rw_256x64 u_way3 (
    .clk          (clk),
    .enable       (1'b1),
    .write_enable (tag_write_enable[3]),
    .address      (tag_address),
    .write_data   (tag_write_data),
    .read_data    (tag_read_data[3])
  );

  // ==========================================================================
  // Sweep
  // ==========================================================================

  logic [7:0] sweep_address;
  logic       sweep_state;
  logic       invalidate_pending;
  logic       sweep_start;
  logic       fill_write;
  logic       fill_settle;

  assign sweep_start = invalidate_pending & ~sweep_active & ~miss_wait;

  // A core reset starts a sweep of the tag and sequence macros. An invalidate
  // that arrives during a sweep is covered by it, since nothing is filled
  // while a sweep runs.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      sweep_active       <= 1'b1;
      sweep_state        <= 1'b1;
      sweep_address      <= '0;
      invalidate_pending <= 1'b0;
    end else begin
      if (sweep_start) begin
        sweep_active <= 1'b1;
        sweep_state  <= 1'b0;
      end else if (sweep_active && sweep_address == 8'hFF) begin
        sweep_active <= 1'b0;
      end

      if (sweep_active) begin
        sweep_address <= sweep_address + 8'd1;
      end

      if (sweep_start) begin
        invalidate_pending <= 1'b0;
      end else if (invalidate_request && !sweep_active) begin
        invalidate_pending <= 1'b1;
      end
    end
  end

  // a pending invalidate shows as a sweep, so software never sees it skipped
  assign state_clear         = sweep_active & sweep_state;
  assign state_clear_address = sweep_address[6:0];
  assign accept_enable       = config_enable & ~sweep_active;
  assign status_sweep        = sweep_active | invalidate_pending;
  assign status_miss_wait    = miss_wait;

  // ==========================================================================
  // Indirect read
  // ==========================================================================

  logic       indirect_pending;
  logic       indirect_go;
  logic       indirect_target_held;
  logic [7:0] indirect_index_held;
  logic [1:0] indirect_way_held;

  assign indirect_go = indirect_pending & ~sweep_active & ~fill_write;

  // A core reset alone keeps a waiting read, which the sweep then holds
  // until the macros are cleared. A read that goes in the cycle before the
  // reset takes hold completes with the entry as stored.
  always_ff @(posedge clk) begin
    if (full_reset) begin
      indirect_pending <= 1'b0;
      indirect_done    <= 1'b0;
    end else begin
      if (indirect_request) begin
        indirect_pending <= 1'b1;
      end else if (indirect_go) begin
        indirect_pending <= 1'b0;
      end
      indirect_done <= indirect_go;
    end
  end

  always_ff @(posedge clk) begin
    if (indirect_request) begin
      indirect_target_held <= indirect_target;
      indirect_index_held  <= indirect_index;
      indirect_way_held    <= indirect_way;
    end
  end

  // the turn field is not part of the entry format, so it reads as zero
  assign indirect_state_read  = indirect_go & ~indirect_target_held;
  assign indirect_state_index = indirect_index_held;
  assign indirect_data        = indirect_target_held
                              ? {tag_read_data[indirect_way_held][63:TAG_MEDIA_PAGE_LSB], {TAG_MEDIA_PAGE_LSB{1'b0}}}
                              : indirect_state_data;

  // ==========================================================================
  // Port schedule
  // ==========================================================================

  // A sweep, a fill write or an indirect read takes the macro ports for the
  // cycle, so stage L cannot move and stage C must read again afterwards.
  assign port_busy = sweep_active | fill_write | indirect_go;

  // The macros are read for the descriptor that will be in C next: C's own
  // while the stages stall, so a fill or a sweep reaches it, and L's when
  // they move. The stall therefore drives the last select.
  always_comb begin
    if (sweep_active) begin
      tag_address = sweep_address;
    end else if (fill_write) begin
      tag_address = s_page[7:0];
    end else if (indirect_go && indirect_target_held) begin
      tag_address = indirect_index_held;
    end else if (pipeline_stall) begin
      tag_address = c_page[7:0];
    end else begin
      tag_address = lookup_set;
    end
  end

  // ==========================================================================
  // Stage C, tag compare
  // ==========================================================================

  logic [WAYS-1:0]                      c_way_valid;
  logic [WAYS-1:0]                      c_hit;
  logic [WAYS-1:0][MEDIA_PAGE_BITS-1:0] c_way_page;
  logic [1:0]                           c_turn [WAYS];
  logic [1:0]                           c_pointer;
  logic [1:0]                           c_victim;
  logic [1:0]                           c_turn_next;

  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    assign c_way_valid[way] = tag_read_data[way][TAG_VALID_BIT];
    assign c_hit[way]       = c_way_valid[way]
                            & (tag_read_data[way][TAG_TAG_LSB +: TAG_BITS] == c_page[PAGE_BITS-1:8]);
    assign c_way_page[way]  = tag_read_data[way][TAG_MEDIA_PAGE_LSB +: MEDIA_PAGE_BITS];
    assign c_turn[way]      = tag_read_data[way][TURN_LSB +: 2];
  end

  always_comb begin
    c_pointer = c_turn[0] + c_turn[1] + c_turn[2] + c_turn[3];

    // victim: lowest invalid way, else the set's pointer
    if (!c_way_valid[0]) begin
      c_victim = 2'd0;
    end else if (!c_way_valid[1]) begin
      c_victim = 2'd1;
    end else if (!c_way_valid[2]) begin
      c_victim = 2'd2;
    end else if (!c_way_valid[3]) begin
      c_victim = 2'd3;
    end else begin
      c_victim = c_pointer;
    end

    c_turn_next = c_turn[c_victim] + 2'd1;
  end

  // ==========================================================================
  // Stage S, lookup result
  // ==========================================================================

  logic [1:0]                 s_victim;
  logic [1:0]                 s_turn_next;
  logic                       fill_held_valid;
  logic [PAGE_BITS-1:0]       fill_held_page;
  logic [MEDIA_PAGE_BITS-1:0] fill_held_media_page;
  logic                       fill_held_fault;
  logic                       fill_match;

  // A sweep clears the result held in S as well, so a request that has not
  // issued when the sweep starts is translated again after it.
  always_ff @(posedge clk) begin
    if (sweep_active) begin
      s_hit       <= '0;
      s_victim    <= 2'd0;
      s_turn_next <= 2'd1;
    end else if (!pipeline_stall) begin
      s_hit       <= c_hit;
      s_victim    <= c_victim;
      s_turn_next <= c_turn_next;
    end else if (fill_match && !fill_held_fault) begin
      s_hit       <= 4'b0001;
    end
  end

  always_ff @(posedge clk) begin
    if (!pipeline_stall) begin
      s_way_page <= c_way_page;
    end else if (fill_match && !fill_held_fault) begin
      s_way_page[0] <= fill_held_media_page;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s_fault <= 1'b0;
    end else if (!pipeline_stall) begin
      s_fault <= 1'b0;
    end else if (fill_match && fill_held_fault) begin
      s_fault <= 1'b1;
    end
  end

  // ==========================================================================
  // Miss
  // ==========================================================================

  logic                 miss_send;
  logic [PAGE_BITS-1:0] miss_page;
  logic [7:0]           miss_requester;
  logic                 miss_write;

  // no new miss while an invalidate waits, so the sweep cannot be starved
  assign miss_send = s_lookup & ~|s_hit & ~s_fault & ~miss_wait & ~miss_valid
                   & ~invalidate_pending & ~sweep_active;

  always_ff @(posedge clk) begin
    if (core_port_reset) begin
      miss_valid <= 1'b0;
    end else begin
      miss_valid <= miss_send | (miss_valid & ~miss_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (miss_send) begin
      miss_page      <= s_page;
      miss_requester <= s_requester;
      miss_write     <= s_write;
    end
  end

  always_comb begin
    miss_data                             = '0;
    miss_data[MISS_PAGE_LSB +: PAGE_BITS] = miss_page;
    miss_data[MISS_REQUESTER_LSB +: 8]    = miss_requester;
    miss_data[MISS_WRITE_BIT]             = miss_write;
  end

  // A good fill clears the wait one edge after its write, so S leaves no
  // earlier than the second edge after the write and stages C and L read the
  // filled set before the pipeline moves.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      miss_wait <= 1'b0;
    end else begin
      miss_wait <= miss_send | (miss_wait & ~(fill_match & fill_held_fault) & ~fill_settle);
    end
  end

  // ==========================================================================
  // Fill
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_port_reset) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_held_valid <= 1'b0;
    end else begin
      fill_held_valid <= fill_valid & fill_ready;
    end
  end

  always_ff @(posedge clk) begin
    fill_held_page       <= fill_data[FILL_PAGE_LSB +: PAGE_BITS];
    fill_held_media_page <= fill_data[FILL_MEDIA_PAGE_LSB +: MEDIA_PAGE_BITS];
    fill_held_fault      <= fill_data[FILL_FAULT_BIT];
  end

  assign fill_match = fill_held_valid & miss_wait & ~fill_write & ~fill_settle
                    & (fill_held_page == s_page);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_write  <= 1'b0;
      fill_settle <= 1'b0;
    end else begin
      fill_write  <= fill_match & ~fill_held_fault;
      fill_settle <= fill_write;
    end
  end

  // the media page reaches the write through way 0 of the S result
  always_comb begin
    tag_write_data = '0;
    if (!sweep_active) begin
      tag_write_data[TAG_VALID_BIT]                         = 1'b1;
      tag_write_data[TAG_TAG_LSB +: TAG_BITS]               = s_page[PAGE_BITS-1:8];
      tag_write_data[TAG_MEDIA_PAGE_LSB +: MEDIA_PAGE_BITS] = s_way_page[0];
      tag_write_data[TURN_LSB +: 2]                         = s_turn_next;
    end

  end

  for (genvar way = 0; way < WAYS; way++) begin : g_write
    assign tag_write_enable[way] = sweep_active | (fill_write & (s_victim == 2'(way)));
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_miss       <= 1'b0;
      event_stray_fill <= 1'b0;
    end else begin
      event_miss       <= miss_send;
      event_stray_fill <= fill_held_valid & ~fill_match;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(fill_write && sweep_active));
      assert (!(sweep_start && miss_send));
      assert (!(fill_write && !miss_wait));
      assert (!(fill_settle && !miss_wait));
      assert (sweep_active || sweep_address == 8'd0);
    end
  end

endmodule

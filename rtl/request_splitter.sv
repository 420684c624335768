// ============================================================================
// request_splitter.sv : pipeline control, pieces, decision and stage T
// ============================================================================

module request_splitter
  import request_decoder_pkg::*;
#(
  parameter int FREE_BITS = 4
) (
  input  logic                                 clk,
  input  logic                                 core_reset,

  input  logic [3:0]                           config_interleave,

  // stage L
  input  logic                                 descriptor_valid,
  output logic                                 descriptor_ready,
  input  descriptor_t                          descriptor,

  // pipeline
  input  logic                                 port_busy,
  input  logic                                 sweep_active,
  output logic                                 pipeline_stall,
  output logic                                 c_valid,
  output logic [7:0]                           c_requester,
  output logic [15:0]                          c_sequence,
  output logic                                 c_round,
  output logic                                 c_crc_ok,
  output logic [PAGE_BITS-1:0]                 c_page,
  output logic                                 s_lookup,
  output logic [PAGE_BITS-1:0]                 s_page,
  output logic [7:0]                           s_requester,
  output logic                                 s_write,

  // sequence decision held in stage S
  input  logic                                 s_accept,
  input  logic                                 s_gap_drop,
  input  logic                                 s_gap_nack,
  input  logic                                 s_duplicate,
  input  logic                                 s_crc_error,
  input  logic [15:0]                          s_expected,

  // translation held in stage S
  input  logic [3:0]                           s_hit,
  input  logic [3:0][MEDIA_PAGE_BITS-1:0]      s_way_page,
  input  logic                                 s_fault,
  input  logic                                 miss_wait,

  // completion queue
  output logic                                 nack_push,
  output logic [NACK_ROUND_BIT:0]              nack_word,
  input  logic                                 nack_room,

  // media queues
  output logic [PORTS-1:0]                     command_valid,
  output logic [PORTS-1:0][BEAT_BITS-1:0]      command_beat,
  input  logic [PORTS-1:0][FREE_BITS-1:0]      free_beats,
  input  logic [PORTS-1:0]                     queue_empty,

  // payload buffer
  output logic [PORTS-1:0]                     drain_push,
  output piece_t [PORTS-1:0]                   drain_piece,
  input  logic [PORTS-1:0]                     drain_busy,
  input  logic [PORTS-1:0]                     port_held,
  output logic [PORTS-1:0]                     port_waiting,
  input  logic [PORTS-1:0]                     drain_command_valid,
  input  logic [PORTS-1:0][BEAT_BITS-1:0]      drain_command_beat,
  input  logic                                 drain_idle,
  output logic                                 release_push,
  output logic [7:0]                           release_first_line,
  output logic [2:0]                           release_lines,

  // status and events
  input  logic                                 parser_idle,
  input  logic                                 completion_empty,
  output logic                                 status_idle,
  output logic                                 event_issued,
  output logic                                 event_crc_error,
  output logic                                 event_duplicate,
  output logic                                 event_gap_drop,
  output logic                                 event_gap_nack,
  output logic                                 event_malformed,
  output logic                                 event_fault
);

  localparam int LINE_LOW_BITS = LINE_ADDR_BITS - PAGE_BITS;   // 15

  // port of a line: line address bits I+1:I, with I at most 8
  function automatic logic [1:0] line_port(input logic [9:0] line_low, input logic [3:0] interleave);
    case (interleave)
      4'd0:    line_port = line_low[1:0];
      4'd1:    line_port = line_low[2:1];
      4'd2:    line_port = line_low[3:2];
      4'd3:    line_port = line_low[4:3];
      4'd4:    line_port = line_low[5:4];
      4'd5:    line_port = line_low[6:5];
      4'd6:    line_port = line_low[7:6];
      4'd7:    line_port = line_low[8:7];
      default: line_port = line_low[9:8];
    endcase
  endfunction

  function automatic logic [1:0] first_line_of(input logic [3:0] lines);
    casez (lines)
      4'b???1: first_line_of = 2'd0;
      4'b??10: first_line_of = 2'd1;
      4'b?100: first_line_of = 2'd2;
      default: first_line_of = 2'd3;
    endcase
  endfunction

  // ==========================================================================
  // Stage C
  // ==========================================================================

  descriptor_t c_descriptor;
  logic        c_fresh;

  // c_fresh is low in the cycle after the macro ports were taken for a sweep,
  // a fill write or an indirect read, since the read data of C is then lost
  always_ff @(posedge clk) begin
    if (core_reset) begin
      c_valid <= 1'b0;
      c_fresh <= 1'b0;
    end else begin
      c_fresh <= ~port_busy;
      if (!pipeline_stall) begin
        c_valid <= descriptor_valid & ~port_busy;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!pipeline_stall) begin
      c_descriptor <= descriptor;
    end
  end

  assign c_requester = c_descriptor.requester;
  assign c_sequence  = c_descriptor.seq_num;
  assign c_round     = c_descriptor.round;
  assign c_crc_ok    = c_descriptor.crc_ok;
  assign c_page      = page_of(c_descriptor.line_address);

  // ==========================================================================
  // Stage C, pieces from the fabric address
  // ==========================================================================

  logic [1:0]            c_line_port [4];
  logic [3:0]            c_line_used;
  logic [PORTS-1:0][3:0] c_port_lines;
  logic [PORTS-1:0]      c_need;
  logic [PORTS-1:0][1:0] c_offset;
  logic [PORTS-1:0][1:0] c_piece_lines;
  logic [1:0]            c_first_port;
  logic [1:0]            c_pieces_m1;
  logic [2:0]            c_payload_lines;

  // Ten address bits decide every port of a request. The lines of one port
  // are consecutive, so its piece is its lowest line and its line count.
  for (genvar line = 0; line < 4; line++) begin : g_line
    assign c_line_port[line] = line_port(c_descriptor.line_address[9:0] + 10'(line), config_interleave);
  end

  assign c_line_used = {c_descriptor.lines_m1 == 2'd3, c_descriptor.lines_m1[1], c_descriptor.lines_m1 != 2'd0, 1'b1};

  for (genvar port = 0; port < PORTS; port++) begin : g_piece
    assign c_port_lines[port]  = c_line_used & {c_line_port[3] == 2'(port), c_line_port[2] == 2'(port),
                                                c_line_port[1] == 2'(port), c_line_port[0] == 2'(port)};
    assign c_need[port]        = |c_port_lines[port];
    assign c_offset[port]      = first_line_of(c_port_lines[port]);
    assign c_piece_lines[port] = 2'(c_port_lines[port][0]) + 2'(c_port_lines[port][1])
                               + 2'(c_port_lines[port][2]) + 2'(c_port_lines[port][3]) - 2'd1;
  end

  assign c_first_port    = c_line_port[0];
  assign c_pieces_m1     = c_line_port[c_descriptor.lines_m1] - c_first_port;
  assign c_payload_lines = 3'(payload_lines(c_descriptor.opcode, c_descriptor.lines_m1));

  // ==========================================================================
  // Stage S register
  // ==========================================================================

  logic                     s_valid;
  logic [1:0]               s_opcode;
  logic [2:0]               s_payload_lines;
  logic [3:0]               s_atomic_op;
  logic [15:0]              s_sequence;
  logic [9:0]               s_tag;
  logic                     s_round;
  logic [LINE_LOW_BITS-1:0] s_line_low;
  logic                     s_malformed;
  logic [7:0]               s_payload_line;
  logic                     s_payload_bank;
  logic [PORTS-1:0]         s_need;
  logic [PORTS-1:0][1:0]    s_offset;
  logic [PORTS-1:0][1:0]    s_piece_lines;
  logic [1:0]               s_first_port;
  logic [1:0]               s_pieces_m1;
  logic                     s_nack_kind;
  logic                     s_issue_kind;
  logic                     s_ready;
  logic                     s_depart;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s_valid <= 1'b0;
    end else if (!pipeline_stall) begin
      s_valid <= c_valid;
    end
  end

  // opcodes 1 to 3 carry the media opcode in their low bits
  always_ff @(posedge clk) begin
    if (!pipeline_stall) begin
      s_opcode        <= c_descriptor.opcode[1:0];
      s_payload_lines <= c_payload_lines;
      s_atomic_op     <= c_descriptor.atomic_op;
      s_requester     <= c_descriptor.requester;
      s_sequence      <= c_descriptor.seq_num;
      s_tag           <= c_descriptor.tag;
      s_round         <= c_descriptor.round;
      s_page          <= c_descriptor.line_address[LINE_ADDR_BITS-1:LINE_LOW_BITS];
      s_line_low      <= c_descriptor.line_address[LINE_LOW_BITS-1:0];
      s_malformed     <= c_descriptor.malformed;
      s_payload_line  <= c_descriptor.payload_line;
      s_payload_bank  <= c_descriptor.payload_bank;
      s_need          <= c_need;
      s_offset        <= c_offset;
      s_piece_lines   <= c_piece_lines;
      s_first_port    <= c_first_port;
      s_pieces_m1     <= c_pieces_m1;
    end
  end

  assign s_write = s_opcode[1];

  // ==========================================================================
  // S_out, every piece of the issued request
  // ==========================================================================

  logic [PORTS-1:0]                    s_out_valid;
  logic [1:0]                          s_out_opcode;
  logic [3:0][MEDIA_PAGE_BITS-1:0]     s_way_selected;
  logic [MEDIA_PAGE_BITS-1:0]          s_media_page;
  logic [9:0]                          s_out_tag;
  logic [7:0]                          s_out_requester;
  logic [3:0]                          s_out_atomic_op;
  logic [1:0]                          s_out_pieces_m1;
  logic [1:0]                          s_out_first_port;
  logic [MEDIA_PAGE_BITS-1:0]          s_out_media_page;
  logic [LINE_LOW_BITS-1:0]            s_out_line_low;
  logic [7:0]                          s_out_payload_line;
  logic                                s_out_payload_bank;
  logic [PORTS-1:0][1:0]               s_out_offset;
  logic [PORTS-1:0][1:0]               s_out_piece_lines;

  // way select
  for (genvar way = 0; way < 4; way++) begin : g_way
    assign s_way_selected[way] = {MEDIA_PAGE_BITS{s_hit[way]}} & s_way_page[way];
  end

  assign s_media_page = s_way_selected[0] | s_way_selected[1] | s_way_selected[2] | s_way_selected[3];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s_out_valid <= '0;
    end else begin
      s_out_valid <= {PORTS{s_depart & s_issue_kind}} & s_need;
    end
  end

  always_ff @(posedge clk) begin
    if (s_valid && s_issue_kind) begin
      s_out_opcode       <= s_opcode;
      s_out_tag          <= s_tag;
      s_out_requester    <= s_requester;
      s_out_atomic_op    <= s_atomic_op;
      s_out_pieces_m1    <= s_pieces_m1;
      s_out_first_port   <= s_first_port;
      s_out_media_page   <= s_media_page;
      s_out_line_low     <= s_line_low;
      s_out_payload_line <= s_payload_line;
      s_out_payload_bank <= s_payload_bank;
      s_out_offset       <= s_offset;
      s_out_piece_lines  <= s_piece_lines;
    end
  end

  // ==========================================================================
  // Stage T, a queue of commands a port beside the media queues
  // ==========================================================================

  // Four commands a port let S go on deciding while a write piece holds
  // its port, which keeps the ingress at line rate with the planned traffic.
  localparam int                           HOLD_DEPTH        = 5;
  localparam int                           HOLD_POINTER_BITS = $clog2(HOLD_DEPTH);
  localparam int                           HOLD_COUNT_BITS   = $clog2(HOLD_DEPTH + 1);
  localparam logic [HOLD_POINTER_BITS-1:0] HOLD_LAST         = HOLD_POINTER_BITS'(HOLD_DEPTH - 1);

  function automatic logic [HOLD_POINTER_BITS-1:0] hold_following(input logic [HOLD_POINTER_BITS-1:0] entry);
    if (entry == HOLD_LAST) begin
      hold_following = '0;
    end else begin
      hold_following = entry + 1'b1;
    end
  endfunction

  piece_t                  s_out_entry     [PORTS];
  piece_t                  t_entry         [PORTS][HOLD_DEPTH];
  piece_t                  t_head          [PORTS];
  logic [HOLD_POINTER_BITS-1:0] t_write_pointer [PORTS];
  logic [HOLD_POINTER_BITS-1:0] t_read_pointer  [PORTS];
  logic [HOLD_COUNT_BITS-1:0]   t_count         [PORTS];
  logic [HOLD_COUNT_BITS-1:0]   t_count_next    [PORTS];
  logic [PORTS-1:0]             t_valid;
  logic [PORTS-1:0]             t_full;
  logic [PORTS-1:0]             t_nearly_full;
  logic [PORTS-1:0]             t_write;
  logic [PORTS-1:0]             t_push;
  logic [PORTS-1:0]             t_enter;
  logic [PORTS-1:0]             t_bypass;

  // An entry written at an edge is the head in the next cycle when its queue
  // was empty, so a read still reaches its media queue one cycle after S_out.
  for (genvar port = 0; port < PORTS; port++) begin : g_hold
    always_comb begin
      s_out_entry[port].opcode     = s_out_opcode;
      s_out_entry[port].media_line = {s_out_media_page, s_out_line_low + LINE_LOW_BITS'(s_out_offset[port])};
      s_out_entry[port].lines      = s_out_piece_lines[port];
      s_out_entry[port].tag        = s_out_tag;
      s_out_entry[port].requester  = s_out_requester;
      s_out_entry[port].atomic_op  = s_out_atomic_op;
      s_out_entry[port].piece      = 2'(port) - s_out_first_port;
      s_out_entry[port].pieces_m1  = s_out_pieces_m1;
      s_out_entry[port].first_line = s_out_payload_line + 8'(s_out_offset[port]);
      s_out_entry[port].bank       = s_out_payload_bank;
    end

    // A write or atomic piece that finds its port's queue and drain slot
    // empty goes straight to the slot, so that its command is sent in the
    // cycle in which T would send a read's.
    assign t_bypass[port] = s_out_valid[port] & (s_out_opcode != MEDIA_READ) & ~t_valid[port] & ~drain_busy[port];
    assign t_enter[port]  = s_out_valid[port] & ~t_bypass[port];

    always_ff @(posedge clk) begin
      for (int entry = 0; entry < HOLD_DEPTH; entry++) begin
        if (t_enter[port] && t_write_pointer[port] == HOLD_POINTER_BITS'(entry)) begin
          t_entry[port][entry] <= s_out_entry[port];
        end
      end
    end

    assign t_head[port]       = t_entry[port][t_read_pointer[port]];
    assign t_write[port]      = t_head[port].opcode != MEDIA_READ;
    assign t_count_next[port] = t_count[port] + HOLD_COUNT_BITS'(t_enter[port])
                              - HOLD_COUNT_BITS'(t_push[port]);

    // t_valid and the fullness flags are decoded from the next count, so
    // that the credit check of S starts at flops
    always_ff @(posedge clk) begin
      if (core_reset) begin
        t_write_pointer[port] <= '0;
        t_read_pointer[port]  <= '0;
        t_count[port]         <= '0;
        t_valid[port]         <= 1'b0;
        t_full[port]          <= 1'b0;
        t_nearly_full[port]   <= 1'b0;
      end else begin
        if (t_enter[port]) begin
          t_write_pointer[port] <= hold_following(t_write_pointer[port]);
        end
        if (t_push[port]) begin
          t_read_pointer[port] <= hold_following(t_read_pointer[port]);
        end
        t_count[port]       <= t_count_next[port];
        t_valid[port]       <= t_count_next[port] != '0;
        t_full[port]        <= t_count_next[port] == HOLD_COUNT_BITS'(HOLD_DEPTH);
        t_nearly_full[port] <= t_count_next[port] >= HOLD_COUNT_BITS'(HOLD_DEPTH - 1);
      end
    end
  end

  // ==========================================================================
  // Stage T, push
  // ==========================================================================

  logic [PORTS-1:0] free_some;
  logic [PORTS-1:0] t_read_push;
  logic [PORTS-1:0] t_write_push;

  // A write or atomic piece moves to its port's drain slot, which sends its
  // command with the first half-line read, so a port is held only while the
  // drain serves it. Every port moves in the same cycle. A read waits until
  // the port's slot is empty and its last data beats are queued, so that no
  // beat comes between a write's command and its data and every port keeps
  // the order of T.
  for (genvar port = 0; port < PORTS; port++) begin : g_push
    assign free_some[port]    = |free_beats[port];
    assign t_read_push[port]  = t_valid[port] & ~t_write[port] & ~port_held[port] & free_some[port];
    assign t_write_push[port] = t_valid[port] & t_write[port] & ~drain_busy[port];
  end

  assign t_push       = t_read_push | t_write_push;
  assign port_waiting = t_valid;

  // ==========================================================================
  // Stage T credit, for a request that S issues in this cycle
  // ==========================================================================

  logic [PORTS-1:0] t_room;
  logic             ports_ok;

  // A request issued now is written into T two edges later, after the piece
  // in S_out. Pops in between are not counted, so the check reads only flops.
  for (genvar port = 0; port < PORTS; port++) begin : g_credit
    assign t_room[port] = s_out_valid[port] ? ~t_nearly_full[port] : ~t_full[port];
  end

  assign ports_ok = &(~s_need | t_room);

  // ==========================================================================
  // Stage S decision and stall
  // ==========================================================================

  assign s_lookup     = s_valid & s_accept & ~s_malformed;
  assign s_nack_kind  = s_gap_nack | (s_accept & s_malformed) | (s_accept & s_fault);
  assign s_issue_kind = s_accept & ~s_malformed & ~s_fault;

  // The stall enables every C and S register, drives descriptor_ready and
  // makes the last select of the macro addresses, so every term comes from a
  // register through a few gates.
  assign s_ready = ~miss_wait
                 & (~s_nack_kind | nack_room)
                 & (~s_issue_kind | (|s_hit & ports_ok));

  assign pipeline_stall   = (s_valid & ~s_ready) | (c_valid & ~c_fresh) | sweep_active;
  assign descriptor_ready = ~pipeline_stall & ~port_busy;
  assign s_depart         = s_valid & ~pipeline_stall;

  // ==========================================================================
  // NACK
  // ==========================================================================

  assign nack_push = s_depart & s_nack_kind;

  always_comb begin
    nack_word                            = '0;
    nack_word[NACK_REQUESTER_LSB +: 8]   = s_requester;
    nack_word[NACK_TAG_LSB +: 10]        = s_tag;
    nack_word[NACK_ROUND_BIT]            = s_round;
    if (s_gap_nack) begin
      nack_word[NACK_REASON_LSB +: 4]    = NACK_GAP;
      nack_word[NACK_SEQUENCE_LSB +: 16] = s_expected;
    end else begin
      nack_word[NACK_REASON_LSB +: 4]    = s_malformed ? NACK_MALFORMED : NACK_FAULT;
      nack_word[NACK_SEQUENCE_LSB +: 16] = s_sequence;
    end
  end

  // ==========================================================================
  // Payload release and events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      release_push    <= 1'b0;
      event_issued    <= 1'b0;
      event_crc_error <= 1'b0;
      event_duplicate <= 1'b0;
      event_gap_drop  <= 1'b0;
      event_gap_nack  <= 1'b0;
      event_malformed <= 1'b0;
      event_fault     <= 1'b0;
    end else begin
      release_push    <= s_depart & ~s_issue_kind & (s_payload_lines != 3'd0);
      event_issued    <= s_depart & s_issue_kind;
      event_crc_error <= s_depart & s_crc_error;
      event_duplicate <= s_depart & s_duplicate;
      event_gap_drop  <= s_depart & (s_gap_drop | s_gap_nack);
      event_gap_nack  <= s_depart & s_gap_nack;
      event_malformed <= s_depart & s_accept & s_malformed;
      event_fault     <= s_depart & s_accept & ~s_malformed & s_fault;
    end
  end

  always_ff @(posedge clk) begin
    if (s_valid) begin
      release_first_line <= s_payload_line;
      release_lines      <= s_payload_lines;
    end
  end

  // ==========================================================================
  // Commands and drain entry
  // ==========================================================================

  // while the port's drain slot is full, only the drain sends commands
  for (genvar port = 0; port < PORTS; port++) begin : g_command
    assign command_valid[port] = t_read_push[port] | drain_command_valid[port];
    assign command_beat[port]  = drain_busy[port] ? drain_command_beat[port] : command_beat_of(t_head[port]);
    assign drain_push[port]    = t_write_push[port] | t_bypass[port];
    assign drain_piece[port]   = t_bypass[port] ? s_out_entry[port] : t_head[port];
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      status_idle <= 1'b0;
    end else begin
      status_idle <= parser_idle & ~c_valid & ~s_valid & ~|s_out_valid & ~|t_valid
                   & (&queue_empty) & completion_empty & drain_idle;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_reset) begin
      for (int port = 0; port < PORTS; port++) begin
        assert (!(t_enter[port] && t_count[port] == HOLD_COUNT_BITS'(HOLD_DEPTH) && !t_push[port]));
        assert (!(t_bypass[port] && t_write_push[port]));
        assert (t_count[port] <= HOLD_COUNT_BITS'(HOLD_DEPTH));
        assert (t_valid[port] == (t_count[port] != '0));
        assert (t_full[port] == (t_count[port] == HOLD_COUNT_BITS'(HOLD_DEPTH)));
        assert (t_nearly_full[port] == (t_count[port] >= HOLD_COUNT_BITS'(HOLD_DEPTH - 1)));
        assert (!(t_push[port] && !t_valid[port]));
        assert (!(t_read_push[port] && !free_some[port]));
        assert (!(t_read_push[port] && port_held[port]));
        assert (!(t_read_push[port] && drain_command_valid[port]));
        assert (!(drain_command_valid[port] && !drain_busy[port]));
      end
      assert (!(s_lookup && (s_hit & (s_hit - 4'd1)) != 4'd0));
      assert (!(s_valid && s_accept && s_gap_nack));
    end
  end

endmodule

// ============================================================================
// payload_buffer_tb.sv : payload buffer and media queues unit testbench
// ============================================================================

module payload_buffer_tb;
  import request_decoder_pkg::*;

  parameter int DEPTH = 8;
  parameter int TEST  = 0;
  parameter int SEED  = 1;
  parameter bit WHOLE = 1'b0;

  // tests: 0 alternating 4-line writes to ports 0 and 1 in 16 KB granules,
  // 1 4-line writes in 64 B granules, 2 random mix with drops and stalls,
  // 3 4-line writes to ports 0 to 3 in turn in 4 KB granules, 4 random mix
  // in 64 B and 4 KB granules

  localparam int FREE_BITS   = $clog2(DEPTH + 2);
  localparam int MAX_PACKETS = 6144;
  localparam int MAX_SLOTS   = 64 * MAX_PACKETS;
  localparam int WARM_UP     = (TEST == 2 || TEST == 4) ? 2000 : 20000;

  localparam logic [1:0] KIND_READ   = 2'd1;
  localparam logic [1:0] KIND_WRITE  = 2'd2;
  localparam logic [1:0] KIND_ATOMIC = 2'd3;

  int errors;
  bit shortfall;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                                 clk;
  logic                                 core_reset;
  logic                                 payload_write_valid;
  logic [7:0]                           payload_write_line;
  logic                                 payload_write_bank;
  logic [255:0]                         payload_write_data;
  logic [8:0]                           payload_alloc_pointer;
  logic [8:0]                           payload_free_lines;
  logic [PORTS-1:0]                     drain_push;
  piece_t [PORTS-1:0]                   drain_piece;
  logic [PORTS-1:0]                     drain_busy;
  logic [PORTS-1:0]                     port_held;
  logic [PORTS-1:0]                     port_waiting;
  logic [PORTS-1:0]                     drain_command_valid;
  logic [PORTS-1:0][BEAT_BITS-1:0]      drain_command_beat;
  logic                                 release_push;
  logic [7:0]                           release_first_line;
  logic [2:0]                           release_lines;
  logic [PORTS-1:0][1:0]                data_count;
  logic [PORTS-1:0][2*BEAT_BITS-1:0]    data_beats;
  logic [PORTS-1:0][FREE_BITS-1:0]      queue_free_beats;
  logic                                 drain_idle;
  logic [PORTS-1:0]                     command_valid;
  logic [PORTS-1:0][BEAT_BITS-1:0]      command_beat;
  logic [PORTS-1:0]                     queue_empty;
  logic [PORTS-1:0]                     media_valid;
  logic [PORTS-1:0]                     media_ready;
  logic [PORTS-1:0][BEAT_BITS-1:0]      media_data;

  payload_buffer #(
    .QUEUE_DEPTH     (DEPTH),
    .QUEUE_FREE_BITS (FREE_BITS)
  ) u_buffer (
    .clk                   (clk),
    .core_reset            (core_reset),
    .payload_write_valid   (payload_write_valid),
    .payload_write_line    (payload_write_line),
    .payload_write_bank    (payload_write_bank),
    .payload_write_data    (payload_write_data),
    .payload_alloc_pointer (payload_alloc_pointer),
    .payload_free_lines    (payload_free_lines),
    .drain_push            (drain_push),
    .drain_piece           (drain_piece),
    .drain_busy            (drain_busy),
    .port_held             (port_held),
    .port_waiting          (port_waiting),
    .release_push          (release_push),
    .release_first_line    (release_first_line),
    .release_lines         (release_lines),
    .command_valid         (drain_command_valid),
    .command_beat          (drain_command_beat),
    .data_count            (data_count),
    .data_beats            (data_beats),
    .queue_free_beats      (queue_free_beats),
    .drain_idle            (drain_idle)
  );

  for (genvar port = 0; port < PORTS; port++) begin : g_queue
    media_queue #(
      .DEPTH (DEPTH)
    ) u_queue (
      .clk             (clk),
      .core_reset      (core_reset),
      .core_port_reset (core_reset),
      .command_valid   (command_valid[port]),
      .command_beat    (command_beat[port]),
      .data_count      (data_count[port]),
      .data_beats      (data_beats[port]),
      .free_beats      (queue_free_beats[port]),
      .empty           (queue_empty[port]),
      .media_valid     (media_valid[port]),
      .media_ready     (media_ready[port]),
      .media_data      (media_data[port])
    );
  end

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // ==========================================================================
  // Packets
  // ==========================================================================

  logic [1:0] packet_kind [MAX_PACKETS];
  int         packet_lines [MAX_PACKETS];
  logic       packet_drop [MAX_PACKETS];
  int         packet_pieces [MAX_PACKETS];
  logic [1:0] piece_port [MAX_PACKETS][PORTS];
  int         piece_lines [MAX_PACKETS][PORTS];
  int         piece_offset [MAX_PACKETS][PORTS];
  int         packet_first_line [MAX_PACKETS];
  logic       packet_bank [MAX_PACKETS];
  int         packet_ready_cycle [MAX_PACKETS];
  int         slot_packet [MAX_SLOTS];
  int         slot_offset [MAX_SLOTS];
  int         start_slot [MAX_PACKETS];
  int         packets;
  int         slots;

  function automatic int packet_slots(input int packet);
    if (packet_kind[packet] == KIND_WRITE) begin
      packet_slots = 3 + 8 * packet_lines[packet];
    end else if (packet_kind[packet] == KIND_ATOMIC) begin
      packet_slots = 5;
    end else begin
      packet_slots = 3;
    end
  endfunction

  function automatic int payload_line_count(input int packet);
    if (packet_kind[packet] == KIND_WRITE) begin
      payload_line_count = packet_lines[packet];
    end else if (packet_kind[packet] == KIND_ATOMIC) begin
      payload_line_count = 1;
    end else begin
      payload_line_count = 0;
    end
  endfunction

  function automatic logic [63:0] slot_value(input int packet, input int offset);
    slot_value = {8'hA5, 24'(packet), 16'(offset), 16'(packet * 31 + offset)};
  endfunction

  // pieces at granule boundaries, each to the port of its granule
  task automatic cut_pieces(input int packet, input int line_address, input int interleave);
    int line;
    int count;
    line  = 0;
    count = 0;
    while (line < packet_lines[packet]) begin
      int granule_end;
      int length;
      granule_end = ((line_address + line) / (1 << interleave) + 1) * (1 << interleave) - line_address;
      length      = granule_end - line;
      if (length > packet_lines[packet] - line) begin
        length = packet_lines[packet] - line;
      end
      piece_port[packet][count]   = 2'(((line_address + line) >> interleave) & 3);
      piece_lines[packet][count]  = length;
      piece_offset[packet][count] = line;
      count++;
      line += length;
    end
    packet_pieces[packet] = count;
  endtask

  task automatic make_packets();
    int random_state;
    random_state = SEED;
    random_state = $urandom(random_state);
    for (int packet = 0; packet < MAX_PACKETS; packet++) begin
      int choice;
      packet_drop[packet] = 1'b0;
      case (TEST)
        0: begin
          packet_kind[packet]  = KIND_WRITE;
          packet_lines[packet] = 4;
          cut_pieces(packet, (packet % 2) * 256 + 64 * ((packet / 2) % 4), 8);
        end
        1: begin
          packet_kind[packet]  = KIND_WRITE;
          packet_lines[packet] = 4;
          cut_pieces(packet, 4 * packet + packet % 3, 0);
        end
        3: begin
          packet_kind[packet]  = KIND_WRITE;
          packet_lines[packet] = 4;
          cut_pieces(packet, 64 * (packet % 4) + 4 * ((packet / 4) % 16), 6);
        end
        default: begin
          choice = $urandom_range(0, 9);
          if (choice < 3) begin
            packet_kind[packet]  = KIND_READ;
            packet_lines[packet] = $urandom_range(1, 4);
          end else if (choice < 8) begin
            packet_kind[packet]  = KIND_WRITE;
            packet_lines[packet] = $urandom_range(1, 4);
          end else begin
            packet_kind[packet]  = KIND_ATOMIC;
            packet_lines[packet] = 1;
          end
          packet_drop[packet] = TEST == 2 && $urandom_range(0, 9) == 0;
          cut_pieces(packet, $urandom_range(0, 4095), TEST == 2 ? $urandom_range(0, 3) : 6 * $urandom_range(0, 1));
        end
      endcase
    end

    // slot stream, at most one packet start a flit, random idle slots in test 2
    slots   = 0;
    packets = 0;
    while (packets < MAX_PACKETS && slots + 64 < MAX_SLOTS) begin
      if (TEST == 2 && $urandom_range(0, 7) == 0) begin
        slot_packet[slots] = -1;
        slots++;
      end else if (packets > 0 && slots / 4 == packet_start_flit(packets - 1)) begin
        slot_packet[slots] = -1;
        slots++;
      end else begin
        start_slot[packets] = slots;
        for (int offset = 0; offset < packet_slots(packets); offset++) begin
          slot_packet[slots] = packets;
          slot_offset[slots] = offset;
          slots++;
        end
        packets++;
      end
    end
    while (slots % 4 != 0) begin
      slot_packet[slots] = -1;
      slots++;
    end
  endtask

  function automatic int packet_start_flit(input int packet);
    packet_start_flit = start_slot[packet] / 4;
  endfunction

  // ==========================================================================
  // Ingress and parser model
  // ==========================================================================

  int   cycle;
  int   next_slot;
  int   flits;
  int   measured_flits;
  int   measured_cycles;
  logic ingress_ready;
  logic ingress_done;
  int   allocated;
  logic atomic_bank;
  int   lowest_free;

  logic         write_stage_valid [2];
  logic [7:0]   write_stage_line [2];
  logic         write_stage_bank [2];
  logic [255:0] write_stage_data [2];

  always @(posedge clk) begin
    logic         new_write;
    logic [7:0]   new_line;
    logic         new_bank;
    logic [255:0] new_data;
    logic [8:0]   unreported;
    new_write = 1'b0;
    new_line  = '0;
    new_bank  = 1'b0;
    new_data  = '0;

    if (!core_reset && ingress_ready && !ingress_done) begin
      for (int lane = 0; lane < SLOTS; lane++) begin
        int packet;
        int offset;
        packet = slot_packet[next_slot + lane];
        offset = slot_offset[next_slot + lane];
        if (packet >= 0) begin
          // atomics alternate between the banks, as the parser stores them
          if (offset == 0) begin
            packet_first_line[packet] = allocated % PAYLOAD_LINES;
            allocated                 = allocated + payload_line_count(packet);
            packet_bank[packet]       = packet_kind[packet] == KIND_ATOMIC && atomic_bank;
            if (packet_kind[packet] == KIND_ATOMIC) begin
              atomic_bank = !atomic_bank;
            end
          end
          if (offset >= 2 && offset < packet_slots(packet) - 1 && packet_kind[packet] != KIND_READ) begin
            int payload;
            payload = offset - 2;
            if (payload % 4 == 3 || (packet_kind[packet] == KIND_ATOMIC && payload == 1)) begin
              if (new_write) begin
                $display("ERROR: two half-lines complete in one flit");
                errors++;
              end
              new_write = 1'b1;
              new_line  = 8'(packet_first_line[packet] + payload / 8);
              new_bank  = packet_kind[packet] == KIND_ATOMIC ? packet_bank[packet] : 1'((payload / 4) % 2);
              for (int slot = 0; slot < 4; slot++) begin
                if (payload / 4 * 4 + slot <= payload) begin
                  new_data[64*slot +: 64] = slot_value(packet, payload / 4 * 4 + slot);
                end
              end
            end
          end
          if (offset == packet_slots(packet) - 1) begin
            packet_ready_cycle[packet] = cycle + 5;
          end
        end
      end
      next_slot = next_slot + SLOTS;
      flits++;
      if (cycle >= WARM_UP) begin
        measured_flits++;
      end
      if (next_slot >= slots) begin
        ingress_done = 1'b1;
      end
    end
    if (!ingress_done && cycle >= WARM_UP) begin
      measured_cycles++;
      if (int'(payload_free_lines) < lowest_free) begin
        lowest_free = int'(payload_free_lines);
      end
    end

    // the parser writes a half-line two edges after its last slot
    write_stage_valid[0] <= new_write;
    write_stage_line[0]  <= new_line;
    write_stage_bank[0]  <= new_bank;
    write_stage_data[0]  <= new_data;
    write_stage_valid[1] <= write_stage_valid[0];
    write_stage_line[1]  <= write_stage_line[0];
    write_stage_bank[1]  <= write_stage_bank[0];
    write_stage_data[1]  <= write_stage_data[0];
    payload_alloc_pointer <= 9'(allocated);

    // ready a cycle ahead, with room for the flits in flight
    unreported    = 9'(allocated) - payload_alloc_pointer;
    ingress_ready <= !core_reset && int'(payload_free_lines) - int'(unreported) >= 12;
  end

  assign payload_write_valid = write_stage_valid[1];
  assign payload_write_line  = write_stage_line[1];
  assign payload_write_bank  = write_stage_bank[1];
  assign payload_write_data  = write_stage_data[1];

  // ==========================================================================
  // Stage S and T model
  // ==========================================================================

  // WHOLE = 0 follows the splitter: S puts each piece into a hold queue of
  // its port. A read at the head moves to the media queue when the port is
  // not held by the drain and the queue has a free beat, and a write or
  // atomic at the head moves to the port's drain slot when the slot is
  // empty, every port in the same cycle. WHOLE = 1 issues every piece of a
  // request in one cycle, reads to their queues and writes to their slots,
  // when all its ports are free.

  localparam int EXPECT_DEPTH = 1024;
  localparam int HOLD_DEPTH   = 4;

  logic [BEAT_BITS-1:0] expected_beat [PORTS][EXPECT_DEPTH];
  int                   expected_head [PORTS];
  int                   expected_tail [PORTS];
  int                   next_decision;
  int                   stall_cycles;
  int                   lock_stalls;
  int                   credit_stalls;

  // the packet and piece numbers travel in the media line field
  function automatic piece_t piece_of(input int packet, input int piece);
    piece_of            = '0;
    piece_of.opcode     = packet_kind[packet] == KIND_READ ? MEDIA_READ
                          : packet_kind[packet] == KIND_WRITE ? MEDIA_WRITE : MEDIA_ATOMIC;
    piece_of.media_line = MEDIA_LINE_BITS'({16'(packet), 16'(piece)});
    piece_of.lines      = 2'(piece_lines[packet][piece] - 1);
    piece_of.first_line = 8'(packet_first_line[packet] + piece_offset[packet][piece]);
    piece_of.bank       = packet_bank[packet];
  endfunction

  // beats that a port must carry for one piece, in order
  task automatic expect_piece(input int port, input int packet, input int piece);
    expected_beat[port][expected_tail[port]%EXPECT_DEPTH] = command_beat_of(piece_of(packet, piece));
    expected_tail[port]++;
    if (packet_kind[packet] == KIND_WRITE) begin
      for (int beat = 0; beat < 4 * piece_lines[packet][piece]; beat++) begin
        int slot;
        slot = 8 * piece_offset[packet][piece] + 2 * beat;
        expected_beat[port][expected_tail[port]%EXPECT_DEPTH] = {BEAT_DATA, beat == 4 * piece_lines[packet][piece] - 1,
                                                                 MEDIA_WRITE, 11'd0,
                                                                 slot_value(packet, slot + 1), slot_value(packet, slot)};
        expected_tail[port]++;
      end
    end else if (packet_kind[packet] == KIND_ATOMIC) begin
      expected_beat[port][expected_tail[port]%EXPECT_DEPTH] = {BEAT_DATA, 1'b1, MEDIA_ATOMIC, 11'd0,
                                                               slot_value(packet, 1), slot_value(packet, 0)};
      expected_tail[port]++;
    end
  endtask

  // hold queues and stage T, combinational on registered state like the splitter
  int                              hold_packet [PORTS][HOLD_DEPTH];
  int                              hold_piece [PORTS][HOLD_DEPTH];
  int                              hold_count [PORTS];
  int                              hold_read [PORTS];
  logic [PORTS-1:0]                hold_command_valid;
  logic [PORTS-1:0][BEAT_BITS-1:0] hold_command_beat;
  logic [PORTS-1:0]                hold_drain_push;
  piece_t [PORTS-1:0]              hold_drain_piece;
  logic [PORTS-1:0]                whole_command_valid;
  logic [PORTS-1:0][BEAT_BITS-1:0] whole_command_beat;
  logic [PORTS-1:0]                whole_drain_push;
  piece_t [PORTS-1:0]              whole_drain_piece;

  always @* begin
    hold_command_valid = '0;
    hold_command_beat  = '0;
    hold_drain_push    = '0;
    hold_drain_piece   = '0;
    for (int port = 0; port < PORTS; port++) begin
      int packet;
      packet = hold_packet[port][hold_read[port]];
      if (!core_reset && hold_count[port] > 0) begin
        if (packet_kind[packet] == KIND_READ) begin
          if (!port_held[port] && queue_free_beats[port] != '0) begin
            hold_command_valid[port] = 1'b1;
            hold_command_beat[port]  = command_beat_of(piece_of(packet, hold_piece[port][hold_read[port]]));
          end
        end else if (!drain_busy[port]) begin
          hold_drain_push[port]  = 1'b1;
          hold_drain_piece[port] = piece_of(packet, hold_piece[port][hold_read[port]]);
        end
      end
      port_waiting[port] = !WHOLE && hold_count[port] > 0;
    end
  end

  assign command_valid = (WHOLE ? whole_command_valid : hold_command_valid) | drain_command_valid;
  assign drain_push    = WHOLE ? whole_drain_push : hold_drain_push;
  assign drain_piece   = WHOLE ? whole_drain_piece : hold_drain_piece;

  for (genvar port = 0; port < PORTS; port++) begin : g_command
    assign command_beat[port] = drain_busy[port] ? drain_command_beat[port]
                              : WHOLE ? whole_command_beat[port] : hold_command_beat[port];
  end

  always @(posedge clk) begin
    logic                              can_issue;
    logic [PORTS-1:0]                  new_command;
    logic [PORTS-1:0][BEAT_BITS-1:0]   new_beat;
    logic [PORTS-1:0]                  new_drain;
    piece_t [PORTS-1:0]                new_piece;
    logic                              new_release;
    int                                packet;

    new_command = '0;
    new_beat    = '0;
    new_drain   = '0;
    new_piece   = '0;
    new_release = 1'b0;
    packet      = next_decision;

    // moves out of the hold queues in this cycle
    if (!WHOLE) begin
      for (int port = 0; port < PORTS; port++) begin
        if (hold_command_valid[port] || hold_drain_push[port]) begin
          expect_piece(port, hold_packet[port][hold_read[port]], hold_piece[port][hold_read[port]]);
          hold_read[port]  = (hold_read[port] + 1) % HOLD_DEPTH;
          hold_count[port] = hold_count[port] - 1;
        end
      end
    end

    if (!core_reset && packet < packets && packet_ready_cycle[packet] <= cycle && packet_ready_cycle[packet] > 0) begin
      can_issue = 1'b1;
      if (!packet_drop[packet]) begin
        for (int piece = 0; piece < packet_pieces[packet]; piece++) begin
          int port;
          port = int'(piece_port[packet][piece]);
          if (!WHOLE) begin
            if (hold_count[port] >= HOLD_DEPTH) begin
              can_issue = 1'b0;
              credit_stalls++;
            end
          end else if (port_held[port] || whole_drain_push[port] || whole_command_valid[port]) begin
            can_issue = 1'b0;
            lock_stalls++;
          end else if (int'(queue_free_beats[port]) < 1) begin
            can_issue = 1'b0;
            credit_stalls++;
          end
        end
      end
      if (can_issue) begin
        if (packet_drop[packet]) begin
          new_release = payload_line_count(packet) != 0;
        end else if (!WHOLE) begin
          for (int piece = 0; piece < packet_pieces[packet]; piece++) begin
            int port;
            int tail;
            port                    = int'(piece_port[packet][piece]);
            tail                    = (hold_read[port] + hold_count[port]) % HOLD_DEPTH;
            hold_packet[port][tail] = packet;
            hold_piece[port][tail]  = piece;
            hold_count[port]        = hold_count[port] + 1;
          end
        end else begin
          for (int piece = 0; piece < packet_pieces[packet]; piece++) begin
            int port;
            port = int'(piece_port[packet][piece]);
            expect_piece(port, packet, piece);
            if (packet_kind[packet] == KIND_READ) begin
              new_command[port] = 1'b1;
              new_beat[port]    = command_beat_of(piece_of(packet, piece));
            end else begin
              new_drain[port] = 1'b1;
              new_piece[port] = piece_of(packet, piece);
            end
          end
        end
        next_decision <= next_decision + 1;
      end else begin
        stall_cycles++;
      end
    end

    whole_command_valid <= new_command;
    whole_command_beat  <= new_beat;
    whole_drain_push    <= new_drain;
    whole_drain_piece   <= new_piece;
    release_push        <= new_release;
    release_first_line  <= 8'(packet_first_line[packet]);
    release_lines       <= 3'(payload_line_count(packet));
  end

  // ==========================================================================
  // Media controllers and scoreboard
  // ==========================================================================

  int received;
  int reads_issued;
  int conflicts;

  // A fault planted by +plant=data (one received beat with a bit flipped)
  // or +plant=assertion (a failed assertion), so that the unit runner's
  // judgment of a listed miss is seen to reject a run with another failure.
  string                plant;
  logic [BEAT_BITS-1:0] planted_flip;

  initial begin
    if (!$value$plusargs("plant=%s", plant)) begin
      plant = "";
    end
  end

  always @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (TEST == 2) begin
        media_ready[port] <= $urandom_range(0, 4) != 0;
      end else begin
        media_ready[port] <= 1'b1;
      end
      if (!core_reset && media_valid[port] && media_ready[port]) begin
        if (expected_head[port] == expected_tail[port]) begin
          $display("ERROR cycle %0d: port %0d beat %h not expected", cycle, port, media_data[port]);
          errors++;
        end else begin
          planted_flip = (plant == "data" && received == 1000) ? BEAT_BITS'(1) : '0;
          if ((media_data[port] ^ planted_flip) !== expected_beat[port][expected_head[port]%EXPECT_DEPTH]) begin
            $display("ERROR cycle %0d: port %0d beat %h, expected %h", cycle, port, media_data[port] ^ planted_flip,
                     expected_beat[port][expected_head[port]%EXPECT_DEPTH]);
            errors++;
          end
          expected_head[port]++;
        end
        received++;
      end
    end
    if (cycle == WARM_UP) begin
      assert (plant != "assertion");
    end
    if (!core_reset && $isunknown({data_count, drain_busy, port_held, drain_command_valid, payload_free_lines,
                                   drain_idle, media_valid, queue_free_beats, queue_empty})) begin
      $display("ERROR cycle %0d: unknown control output", cycle);
      errors++;
    end
    if (u_buffer.read_issue && cycle >= WARM_UP && !ingress_done) begin
      reads_issued++;
    end
    if ((u_buffer.slot_valid & u_buffer.credit_ok & ~u_buffer.bank_free) != '0 && !u_buffer.read_issue
        && cycle >= WARM_UP && !ingress_done) begin
      conflicts++;
    end
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    errors          = 0;
    cycle           = 0;
    next_slot       = 0;
    flits           = 0;
    measured_flits  = 0;
    measured_cycles = 0;
    allocated       = 0;
    atomic_bank     = 1'b0;
    lowest_free     = PAYLOAD_LINES;
    next_decision   = 0;
    stall_cycles    = 0;
    lock_stalls     = 0;
    credit_stalls   = 0;
    received        = 0;
    reads_issued    = 0;
    conflicts       = 0;
    ingress_done    = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      expected_head[port] = 0;
      expected_tail[port] = 0;
      hold_count[port]    = 0;
      hold_read[port]     = 0;
    end
    for (int packet = 0; packet < MAX_PACKETS; packet++) begin
      packet_ready_cycle[packet] = 0;
    end
    make_packets();

    core_reset = 1'b1;
    repeat (4) @(negedge clk);
    core_reset = 1'b0;

    while (!(ingress_done && next_decision == packets) && cycle < 40 * MAX_PACKETS) begin
      @(negedge clk);
    end
    if (cycle >= 40 * MAX_PACKETS) begin
      $display("ERROR: stopped at packet %0d of %0d (slot %0d of %0d, ready %0b, allocated %0d, free %0d)", next_decision, packets,
               next_slot, slots, ingress_ready, allocated, payload_free_lines);
      errors++;
    end
    repeat (2000) @(negedge clk);

    for (int port = 0; port < PORTS; port++) begin
      if (expected_head[port] != expected_tail[port]) begin
        $display("ERROR: port %0d still expects %0d beats", port, expected_tail[port] - expected_head[port]);
        errors++;
      end
    end
    if (!drain_idle || payload_free_lines != 9'd256) begin
      $display("ERROR: drain not idle or lines not released (free %0d)", payload_free_lines);
      errors++;
    end

    $display("payload_buffer_tb TEST=%0d DEPTH=%0d WHOLE=%0d packets=%0d beats=%0d", TEST, DEPTH, WHOLE, packets, received);
    $display("FIGURE flit_rate %0.3f (%0d flits in %0d cycles)", real'(measured_flits) / real'(measured_cycles),
             measured_flits, measured_cycles);
    $display("FIGURE drain_reads_per_cycle %0.3f, bank conflict stalls %0d, lowest free lines %0d",
             real'(reads_issued) / real'(measured_cycles), conflicts, lowest_free);
    $display("FIGURE stage S stall cycles %0d (port held %0d, queue or hold full %0d)", stall_cycles, lock_stalls, credit_stalls);
    // In the write streams the drain must keep up with ingress, so the
    // buffer never fills. A shortfall is printed on its own line with its
    // figure and is not counted as an error, so that the unit runner can
    // hold a listed miss to its figure and to no other failure.
    shortfall = 1'b0;
    if (TEST == 0 || TEST == 1 || TEST == 3) begin
      if (lowest_free < PAYLOAD_LINES / 2 || measured_flits < measured_cycles) begin
        $display("SHORTFALL flit_rate %0.3f (drain behind ingress, lowest free lines %0d)",
                 real'(measured_flits) / real'(measured_cycles), lowest_free);
        shortfall = 1'b1;
      end
    end

    if (errors != 0) begin
      $display("FAIL errors=%0d", errors);
    end else if (shortfall) begin
      $display("FAIL shortfall");
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule

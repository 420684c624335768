// ============================================================================
// payload_buffer.sv : payload banks, release and drain into data beats
// ============================================================================

module payload_buffer
  import request_decoder_pkg::*;
#(
  parameter int QUEUE_DEPTH     = 8,
  parameter int QUEUE_FREE_BITS = $clog2(QUEUE_DEPTH + 2)
) (
  input  logic                            clk,
  input  logic                            core_reset,

  // half-line writes from the parser
  input  logic                            payload_write_valid,
  input  logic [7:0]                      payload_write_line,
  input  logic                            payload_write_bank,
  input  logic [255:0]                    payload_write_data,
  input  logic [8:0]                      payload_alloc_pointer,
  output logic [8:0]                      payload_free_lines,

  // decided writes and atomics from stage T, one slot a port
  input  logic [PORTS-1:0]                drain_push,
  input  piece_t [PORTS-1:0]              drain_piece,
  output logic [PORTS-1:0]                drain_busy,
  output logic [PORTS-1:0]                port_held,
  input  logic [PORTS-1:0]                port_waiting,

  // payload of dropped or NACKed packets
  input  logic                            release_push,
  input  logic [7:0]                      release_first_line,
  input  logic [2:0]                      release_lines,

  // commands and data beats to the media queues
  output logic [PORTS-1:0]                command_valid,
  output logic [PORTS-1:0][BEAT_BITS-1:0] command_beat,
  output logic [PORTS-1:0][1:0]           data_count,
  output logic [PORTS-1:0][2*BEAT_BITS-1:0] data_beats,
  input  logic [PORTS-1:0][QUEUE_FREE_BITS-1:0] queue_free_beats,

  output logic                            drain_idle
);

  localparam int GROUPS = PAYLOAD_LINES / 4;

  // ==========================================================================
  // Piece slots
  // ==========================================================================

  // Each port has one slot. A piece's command goes to its queue with the
  // piece's first read, and its data beats follow from the next cycle, so
  // the port carries nothing else from the command to the last data beat.
  // slot_older orders the slots by arrival (bit PORTS * i + j set when slot
  // i is older than slot j), and pieces that arrive together count as older
  // on the lower port.

  logic [PORTS-1:0]            slot_valid;
  logic [PORTS-1:0]            slot_started;
  logic [PORTS-1:0]            slot_half;
  logic [PORTS-1:0]            slot_atomic;
  logic [PORTS-1:0]            slot_bank;
  logic [PORTS-1:0][7:0]       slot_line;
  logic [PORTS-1:0][1:0]       slot_lines_left;
  piece_t [PORTS-1:0]          slot_piece;
  logic [PORTS*PORTS-1:0]      slot_older;

  // ==========================================================================
  // Read decision
  // ==========================================================================

  // Every cycle one slot is read whose port has room for its beats and whose
  // bank is not written in this cycle. Slots whose queues hold at most two
  // beats go first, so that no port runs dry while another fills its queue.
  // Next come slots with commands waiting behind them in stage T, because
  // their ports carry nothing else until the slot is empty, then a slot that
  // has read the first half of a line, whose second half is then read in
  // the next cycle, which the parser's alternating writes leave free.
  // Within a class the oldest slot is read. A slot reads its line's
  // halves from bank 0 and then bank 1, and an atomic reads the bank that
  // the parser chose for it. Room counts the beats that enter the queue in
  // this cycle and the next, from the registered free count.

  logic [PORTS-1:0]       credit_ok;
  logic [PORTS-1:0]       slot_read_bank;
  logic [PORTS-1:0]       bank_free;
  logic [PORTS-1:0]       eligible;
  logic [PORTS-1:0]       hungry;
  logic [PORTS-1:0][2:0]  rank;
  logic [PORTS-1:0]       choice;
  logic                   read_issue;
  logic                   read_atomic;
  logic                   read_bank;
  logic [7:0]             read_line;
  logic                   read_last_line;
  logic                   read_line_end;
  logic                   read_piece_end;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      logic [QUEUE_FREE_BITS:0] needed;
      needed          = (QUEUE_FREE_BITS+1)'(slot_atomic[port] ? 1 : 2) + (QUEUE_FREE_BITS+1)'(data_count[port])
                      + (QUEUE_FREE_BITS+1)'(!slot_started[port]);
      credit_ok[port] = {1'b0, queue_free_beats[port]} >= needed;
      hungry[port]    = {1'b0, queue_free_beats[port]}
                      >= (QUEUE_FREE_BITS+1)'(QUEUE_DEPTH - 1) + (QUEUE_FREE_BITS+1)'(data_count[port]);
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_bank_free
    assign slot_read_bank[port] = slot_atomic[port] ? slot_bank[port] : slot_half[port];
    assign bank_free[port]      = !payload_write_valid || payload_write_bank != slot_read_bank[port];
  end

  assign eligible = slot_valid & credit_ok & bank_free;

  // The classes form a rank, and each slot is compared with every other at
  // once, so that the choice is a few gates deep behind the bank check.
  for (genvar port = 0; port < PORTS; port++) begin : g_rank
    assign rank[port] = {hungry[port], port_waiting[port], slot_half[port]};
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      logic beaten;
      beaten = 1'b0;
      for (int other = 0; other < PORTS; other++) begin
        if (other != port && eligible[other]
            && (rank[other] > rank[port] || (rank[other] == rank[port] && slot_older[other*PORTS+port]))) begin
          beaten = 1'b1;
        end
      end
      choice[port] = eligible[port] && !beaten;
    end
  end

  assign read_issue = choice != '0;

  always_comb begin
    read_atomic    = 1'b0;
    read_bank      = 1'b0;
    read_line      = '0;
    read_last_line = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      if (choice[port]) begin
        read_atomic    = slot_atomic[port];
        read_bank      = slot_read_bank[port];
        read_line      = slot_line[port];
        read_last_line = slot_lines_left[port] == 2'd0;
      end
    end
  end

  assign read_line_end  = read_issue && (read_bank || read_atomic);
  assign read_piece_end = read_line_end && read_last_line;

  // the first read of a piece sends its command
  for (genvar port = 0; port < PORTS; port++) begin : g_command
    assign command_valid[port] = choice[port] && !slot_started[port];
    assign command_beat[port]  = command_beat_of(slot_piece[port]);
  end

  // ==========================================================================
  // Drain state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid | drain_push) & ~({PORTS{read_piece_end}} & choice);
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (drain_push[port]) begin
        slot_piece[port]      <= drain_piece[port];
        slot_started[port]    <= 1'b0;
        slot_half[port]       <= 1'b0;
        slot_atomic[port]     <= drain_piece[port].opcode == MEDIA_ATOMIC;
        slot_bank[port]       <= drain_piece[port].bank;
        slot_line[port]       <= drain_piece[port].first_line;
        slot_lines_left[port] <= drain_piece[port].lines;
      end else if (choice[port]) begin
        slot_started[port] <= 1'b1;
        slot_half[port]    <= !slot_half[port] && !slot_atomic[port];
        if (slot_half[port] || slot_atomic[port]) begin
          slot_line[port]       <= slot_line[port] + 8'd1;
          slot_lines_left[port] <= slot_lines_left[port] - 2'd1;
        end
      end
    end
  end

  // age order: earlier slots before a new piece, pieces that arrive together
  // in port order
  always_ff @(posedge clk) begin
    for (int row = 0; row < PORTS; row++) begin
      for (int column = 0; column < PORTS; column++) begin
        if (drain_push[row] && drain_push[column]) begin
          slot_older[row*PORTS+column] <= row < column;
        end else if (drain_push[row]) begin
          slot_older[row*PORTS+column] <= 1'b0;
        end else if (drain_push[column]) begin
          slot_older[row*PORTS+column] <= 1'b1;
        end
      end
    end
  end

  assign drain_busy = slot_valid;

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [1:0]            bank_write;
  logic [1:0]            bank_read;
  logic [1:0][7:0]       bank_address;
  logic [1:0][255:0]     bank_read_data;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_write[bank]   = payload_write_valid && payload_write_bank == 1'(bank);
      bank_read[bank]    = read_issue && read_bank == 1'(bank);
      bank_address[bank] = bank_write[bank] ? payload_write_line : read_line;
    end
  end

  sram_1rw_256x128 u_bank0_low (
    .clk          (clk),
    .enable       (bank_write[0] || bank_read[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (payload_write_data[127:0]),
    .read_data    (bank_read_data[0][127:0])
  );

  // an atomic needs only the low half of its bank
  sram_1rw_256x128 u_bank0_high (
    .clk          (clk),
    .enable       (bank_write[0] || (bank_read[0] && !read_atomic)),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (payload_write_data[255:128]),
    .read_data    (bank_read_data[0][255:128])
  );

  sram_1rw_256x128 u_bank1_low (
    .clk          (clk),
    .enable       (bank_write[1] || bank_read[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (payload_write_data[127:0]),
    .read_data    (bank_read_data[1][127:0])
  );

  sram_1rw_256x128 u_bank1_high (
    .clk          (clk),
    .enable       (bank_write[1] || (bank_read[1] && !read_atomic)),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (payload_write_data[255:128]),
    .read_data    (bank_read_data[1][255:128])
  );

  // ==========================================================================
  // Data beats
  // ==========================================================================

  logic         beats_bank;
  logic         beats_atomic;
  logic         beats_last;
  logic [255:0] beats_half;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      data_count <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (read_issue && choice[port]) begin
          data_count[port] <= read_atomic ? 2'd1 : 2'd2;
        end else begin
          data_count[port] <= 2'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      beats_bank   <= read_bank;
      beats_atomic <= read_atomic;
      beats_last   <= read_piece_end;
    end
  end

  assign beats_half = beats_bank ? bank_read_data[1] : bank_read_data[0];

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      data_beats[port] = {BEAT_DATA, beats_last, MEDIA_WRITE, 11'd0, beats_half[255:128],
                          BEAT_DATA, beats_atomic, beats_atomic ? MEDIA_ATOMIC : MEDIA_WRITE, 11'd0, beats_half[127:0]};
    end
  end

  assign drain_idle = slot_valid == '0 && data_count == '0;

  for (genvar port = 0; port < PORTS; port++) begin : g_held
    assign port_held[port] = slot_valid[port] || data_count[port] != 2'd0;
  end

  // ==========================================================================
  // Line release
  // ==========================================================================

  // Each line slot has a bit that toggles once in each allocation round, when
  // the drain has read the line or the packet is released. A line is done
  // when its bit differs from the round bit of the release pointer, so no bit
  // is ever cleared. The pointer steps over done lines up to the end of its
  // aligned group of four.

  logic [PAYLOAD_LINES-1:0] line_toggle;
  logic [PAYLOAD_LINES-1:0] drain_toggle;
  logic [PAYLOAD_LINES-1:0] release_toggle;
  logic                     done_valid;
  logic [7:0]               done_line;
  logic [GROUPS-1:0]        release_group;
  logic [7:0]               release_mask;
  logic [8:0]               release_pointer;
  logic [3:0]               group_done;
  logic [3:0]               ahead_done;
  logic [2:0]               release_step;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= read_line_end;
    end
  end

  always_ff @(posedge clk) begin
    if (read_line_end) begin
      done_line <= read_line;
    end
  end

  assign release_mask = ((8'd1 << release_lines) - 8'd1) << release_first_line[1:0];

  // line decoders split in two halves, shared by all 256 lines
  logic [7:0]  release_high;
  logic [7:0]  release_low;
  logic [15:0] done_high;
  logic [15:0] done_low;

  always_comb begin
    for (int value = 0; value < 8; value++) begin
      release_high[value] = release_push && release_first_line[7:5] == 3'(value);
      release_low[value]  = release_first_line[4:2] == 3'(value);
    end
    for (int value = 0; value < 16; value++) begin
      done_high[value] = done_valid && done_line[7:4] == 4'(value);
      done_low[value]  = done_line[3:0] == 4'(value);
    end
    for (int group = 0; group < GROUPS; group++) begin
      release_group[group] = release_high[group/8] && release_low[group%8];
    end
    for (int group = 0; group < GROUPS; group++) begin
      for (int line = 0; line < 4; line++) begin
        release_toggle[4*group+line] = (release_group[group] && release_mask[line])
                                       || (release_group[(group+GROUPS-1)%GROUPS] && release_mask[4+line]);
        drain_toggle[4*group+line]   = done_high[(4*group+line)/16] && done_low[(4*group+line)%16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      line_toggle <= '0;
    end else begin
      line_toggle <= line_toggle ^ drain_toggle ^ release_toggle;
    end
  end

  assign group_done = line_toggle[4*release_pointer[7:2] +: 4] ^ {4{release_pointer[8]}};
  assign ahead_done = group_done >> release_pointer[1:0];

  always_comb begin
    if (!ahead_done[0]) begin
      release_step = 3'd0;
    end else if (!ahead_done[1]) begin
      release_step = 3'd1;
    end else if (!ahead_done[2]) begin
      release_step = 3'd2;
    end else if (!ahead_done[3]) begin
      release_step = 3'd3;
    end else begin
      release_step = 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      release_pointer    <= '0;
      payload_free_lines <= 9'(PAYLOAD_LINES);
    end else begin
      release_pointer    <= release_pointer + 9'(release_step);
      payload_free_lines <= 9'(PAYLOAD_LINES) - (payload_alloc_pointer - release_pointer);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  function automatic logic line_open(input logic [7:0] line);
    logic [7:0] position;
    logic [8:0] window;
    logic       round;
    position  = line - release_pointer[7:0];
    window    = payload_alloc_pointer - release_pointer;
    round     = release_pointer[8] ^ (line < release_pointer[7:0]);
    line_open = {1'b0, position} < window && line_toggle[line] == round;
  endfunction

  always @(posedge clk) begin
    if (!core_reset) begin
      assert (!(bank_write[0] && bank_read[0]));
      assert (!(bank_write[1] && bank_read[1]));
      assert ((drain_push & slot_valid) == '0);
      assert ((drain_toggle & release_toggle) == '0);
      assert (9'(payload_alloc_pointer - release_pointer) <= 9'(PAYLOAD_LINES));
      for (int port = 0; port < PORTS; port++) begin
        if (drain_push[port]) begin
          assert (drain_piece[port].opcode != MEDIA_READ);
          assert (drain_piece[port].opcode != MEDIA_ATOMIC || drain_piece[port].lines == 2'd0);
        end
        assert (!(command_valid[port] && data_count[port] != 2'd0));
      end
      if (read_issue) begin
        assert (line_open(read_line));
      end
      if (release_push) begin
        assert (release_lines >= 3'd1 && release_lines <= 3'd4);
        for (int line = 0; line < 4; line++) begin
          if (3'(line) < release_lines) begin
            assert (line_open(release_first_line + 8'(line)));
          end
        end
      end
    end
  end

endmodule

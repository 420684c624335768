// ============================================================================
// media_queue.sv : media port output queue
// ============================================================================

module media_queue
  import request_decoder_pkg::*;
#(
  parameter int DEPTH     = 8,
  parameter int FREE_BITS = $clog2(DEPTH + 2)
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   core_port_reset,

  // command beat from stage T
  input  logic                   command_valid,
  input  logic [BEAT_BITS-1:0]   command_beat,

  // data beats from the payload drain, beat 0 first
  input  logic [1:0]             data_count,
  input  logic [2*BEAT_BITS-1:0] data_beats,

  output logic [FREE_BITS-1:0]   free_beats,
  output logic                   empty,

  // media port
  output logic                   media_valid,
  input  logic                   media_ready,
  output logic [BEAT_BITS-1:0]   media_data
);

  localparam int                      POINTER_BITS = $clog2(DEPTH);
  localparam int                      COUNT_BITS   = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY   = POINTER_BITS'(DEPTH - 1);
  localparam logic [FREE_BITS-1:0]    CAPACITY     = FREE_BITS'(DEPTH + 1);
  localparam logic [FREE_BITS-1:0]    HEAD_ONLY    = FREE_BITS'(DEPTH);

  function automatic logic [POINTER_BITS-1:0] following(input logic [POINTER_BITS-1:0] entry);
    if (entry == LAST_ENTRY) begin
      following = '0;
    end else begin
      following = entry + 1'b1;
    end
  endfunction

  // ==========================================================================
  // Incoming beats
  // ==========================================================================

  logic [1:0]           push_count;
  logic                 push_any;
  logic [BEAT_BITS-1:0] first_beat;
  logic [BEAT_BITS-1:0] second_beat;

  assign push_count  = command_valid ? 2'd1 : data_count;
  assign push_any    = command_valid || data_count != 2'd0;
  // a command and data beats never arrive together, and data_count comes from
  // a register, so it makes the select instead of the later command_valid
  assign first_beat  = (data_count != 2'd0) ? data_beats[BEAT_BITS-1:0] : command_beat;
  assign second_beat = data_beats[2*BEAT_BITS-1:BEAT_BITS];

  // ==========================================================================
  // Storage
  // ==========================================================================

  // Every beat is written at the write pointer, including one that goes on
  // into an empty head register, so the storage write never depends on
  // media_ready. Consecutive entries alternate parity, so even entries share
  // one data select and odd entries the other. With an odd depth the wrap
  // from the last entry to entry 0 breaks that, and entry 0 gets its own.

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_second;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [BEAT_BITS-1:0]    even_data;
  logic [BEAT_BITS-1:0]    odd_data;
  logic [BEAT_BITS-1:0]    wrap_data;
  logic [BEAT_BITS-1:0]    entries [DEPTH];
  logic [BEAT_BITS-1:0]    stored_beat;

  assign write_second = following(write_pointer);
  assign even_data    = write_pointer[0] ? second_beat : first_beat;
  assign odd_data     = write_pointer[0] ? first_beat : second_beat;
  assign wrap_data    = (write_pointer == LAST_ENTRY) ? second_beat : first_beat;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if ((push_count != 2'd0 && write_pointer == POINTER_BITS'(entry))
          || (push_count == 2'd2 && write_second == POINTER_BITS'(entry))) begin
        if (entry == 0 && DEPTH % 2 == 1) begin
          entries[entry] <= wrap_data;
        end else if (entry % 2 == 0) begin
          entries[entry] <= even_data;
        end else begin
          entries[entry] <= odd_data;
        end
      end
    end
  end

  // The read is an AND-OR of decoded entries, not an indexed read, so that
  // synthesis does not copy the read pointer into an address register of
  // its own outside the head register's clock gate.
  always_comb begin
    stored_beat = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      stored_beat = stored_beat | (entries[entry] & {BEAT_BITS{read_pointer == POINTER_BITS'(entry)}});
    end
  end

  // write pointer
  always_comb begin
    case (push_count)
      2'd1:    write_pointer_next = write_second;
      2'd2:    write_pointer_next = following(write_second);
      default: write_pointer_next = write_pointer;
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer_next;
    end
  end

  // ==========================================================================
  // Next state for either value of media_ready
  // ==========================================================================

  // media_ready arrives late from the port. Every register that it changes
  // gets two next values, one for ready high (_ready) and one for ready low
  // (_held), computed from registers and the incoming beats alone, resets
  // included, and media_ready selects between them at the register. While
  // media_valid is low the two values are equal. Storage emptiness keeps
  // both values in registers instead, as described below.

  logic                 storage_empty;
  logic                 head_next_valid;
  logic [BEAT_BITS-1:0] head_next_beat;
  logic                 load_ready;
  logic                 load_held;
  logic                 valid_ready;
  logic                 valid_held;
  logic [FREE_BITS-1:0] free_plus_one;
  logic [FREE_BITS-1:0] free_less_one;
  logic [FREE_BITS-1:0] free_less_two;
  logic [FREE_BITS-1:0] free_ready;
  logic [FREE_BITS-1:0] free_held;
  logic                 storage_empty_ready;
  logic                 storage_empty_held;

  // head register and read pointer
  assign head_next_valid = !storage_empty || push_any;
  assign head_next_beat  = storage_empty ? first_beat : stored_beat;
  assign load_ready      = core_reset || head_next_valid;
  assign load_held       = core_reset || (!media_valid && head_next_valid);

  // port valid
  assign valid_ready = !core_port_reset && head_next_valid;
  assign valid_held  = !core_port_reset && (media_valid || head_next_valid);

  // free beats, less the incoming beats, plus the beat sent
  assign free_plus_one = free_beats + 1'b1;
  assign free_less_one = free_beats - 1'b1;
  assign free_less_two = free_beats - FREE_BITS'(2);

  always_comb begin
    case (push_count)
      2'd1: begin
        free_ready = media_valid ? free_beats : free_less_one;
        free_held  = free_less_one;
      end
      2'd2: begin
        free_ready = media_valid ? free_less_one : free_less_two;
        free_held  = free_less_two;
      end
      default: begin
        free_ready = media_valid ? free_plus_one : free_beats;
        free_held  = free_beats;
      end
    endcase
    if (core_reset) begin
      free_ready = CAPACITY;
      free_held  = CAPACITY;
    end
  end

  // storage is empty when the free beats leave room for all but the head
  assign storage_empty_ready = core_reset || free_ready == (head_next_valid ? HEAD_ONLY : CAPACITY);
  assign storage_empty_held  = core_reset || free_held == (media_valid || head_next_valid ? HEAD_ONLY : CAPACITY);

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic head_load;
  logic storage_empty_after_ready;
  logic storage_empty_after_held;
  logic ready_last;

  assign head_load = media_ready ? load_ready : load_held;

  // The read pointer moves with the head register, and both load on
  // head_load. A core reset loads them too, and the reset is a mask rather
  // than a branch so that both share one enable. The head holds no valid
  // beat then, so what it loads is unused. Synthesis keeps these registers
  // off the clock gates, since a gate would time media_ready against its own
  // early clock pin.
  always_ff @(posedge clk) begin
    if (head_load) begin
      media_data   <= head_next_beat;
      read_pointer <= following(read_pointer) & {POINTER_BITS{!core_reset}};
    end
  end

  always_ff @(posedge clk) begin
    media_valid <= media_ready ? valid_ready : valid_held;
    free_beats  <= media_ready ? free_ready : free_held;
  end

  // Storage emptiness is registered for both values of media_ready, and the
  // registered ready picks one in the next cycle. media_ready then reaches
  // this state with no logic, and the select lies on the early side of the
  // head load and the head input select that use it.
  always_ff @(posedge clk) begin
    storage_empty_after_ready <= storage_empty_ready;
    storage_empty_after_held  <= storage_empty_held;
    ready_last                <= media_ready;
  end

  assign storage_empty = ready_last ? storage_empty_after_ready : storage_empty_after_held;

  assign empty = !media_valid;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // beats in storage, from the pointers
  function automatic logic [COUNT_BITS-1:0] stored_beats();
    logic [COUNT_BITS-1:0] distance;
    distance = COUNT_BITS'(write_pointer) - COUNT_BITS'(read_pointer);
    if (write_pointer < read_pointer) begin
      distance = distance + COUNT_BITS'(DEPTH);
    end
    if (storage_empty) begin
      stored_beats = '0;
    end else if (distance == '0) begin
      stored_beats = COUNT_BITS'(DEPTH);
    end else begin
      stored_beats = distance;
    end
  endfunction

  logic beat_sent;

  assign beat_sent = media_valid && media_ready;

  always @(posedge clk) begin
    if (!core_reset && !core_port_reset) begin
      assert (!(command_valid && data_count != 2'd0));
      assert (data_count != 2'd3);
      assert (FREE_BITS'(push_count) <= free_beats);
      assert (media_valid || storage_empty);
      assert (storage_empty == (free_beats == CAPACITY - FREE_BITS'(media_valid)));
      assert (!storage_empty || write_pointer == read_pointer);
      assert (free_beats == CAPACITY - FREE_BITS'(stored_beats()) - FREE_BITS'(media_valid));
      assert (head_load == (head_next_valid && (!media_valid || media_ready)));
      assert ((media_ready ? free_ready : free_held) == free_beats + FREE_BITS'(beat_sent) - FREE_BITS'(push_count));
    end
  end

endmodule

// ============================================================================
// request_decoder_pkg.sv : formats and sizes shared by the units
// ============================================================================

package request_decoder_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int FLIT_BITS        = 256;
  localparam int SLOT_BITS        = 64;
  localparam int SLOTS            = 4;
  localparam int BEAT_BITS        = 144;
  localparam int PORTS            = 4;
  localparam int REQUESTERS       = 256;
  localparam int PAYLOAD_LINES    = 256;
  localparam int LINE_ADDR_BITS   = 52;
  localparam int PAGE_BITS        = 37;
  localparam int MEDIA_PAGE_BITS  = 28;
  localparam int MEDIA_LINE_BITS  = 43;
  localparam int TAG_BITS         = 29;
  localparam int MAX_INTERLEAVE   = 8;

  // ==========================================================================
  // Header slot 0
  // ==========================================================================

  localparam logic [3:0] OP_READ   = 4'h1;
  localparam logic [3:0] OP_WRITE  = 4'h2;
  localparam logic [3:0] OP_ATOMIC = 4'h3;

  localparam int H0_OPCODE_LSB    = 0;   // [3:0]
  localparam int H0_ATOMIC_OP_LSB = 4;   // [7:4]
  localparam int H0_REQUESTER_LSB = 8;   // [15:8]
  localparam int H0_SEQUENCE_LSB  = 16;  // [31:16]
  localparam int H0_TAG_LSB       = 32;  // [41:32]
  localparam int H0_LINES_LSB     = 42;  // [43:42], lines minus one
  localparam int H0_ROUND_BIT     = 44;

  // Header slot 1 holds the line address in [51:0]

  // ==========================================================================
  // Media beats
  // ==========================================================================

  localparam logic [1:0] BEAT_COMMAND = 2'b01;
  localparam logic [1:0] BEAT_DATA    = 2'b10;

  localparam logic [1:0] MEDIA_READ   = 2'b01;
  localparam logic [1:0] MEDIA_WRITE  = 2'b10;
  localparam logic [1:0] MEDIA_ATOMIC = 2'b11;

  // control field [143:128]
  localparam int BEAT_KIND_LSB   = 142;  // [143:142]
  localparam int BEAT_LAST_BIT   = 141;
  localparam int BEAT_OPCODE_LSB = 139;  // [140:139]

  // command data [127:0]
  localparam int CMD_MEDIA_LINE_LSB  = 0;   // [42:0]
  localparam int CMD_LINES_LSB       = 43;  // [44:43], lines minus one
  localparam int CMD_TAG_LSB         = 45;  // [54:45]
  localparam int CMD_REQUESTER_LSB   = 55;  // [62:55]
  localparam int CMD_ATOMIC_OP_LSB   = 63;  // [66:63]
  localparam int CMD_PIECE_LSB       = 67;  // [68:67]
  localparam int CMD_PIECES_LSB      = 69;  // [70:69], pieces minus one

  // ==========================================================================
  // Completion (NACK) word
  // ==========================================================================

  localparam logic [3:0] NACK_GAP       = 4'h1;
  localparam logic [3:0] NACK_MALFORMED = 4'h2;
  localparam logic [3:0] NACK_FAULT     = 4'h3;

  localparam int NACK_REASON_LSB    = 0;   // [3:0]
  localparam int NACK_REQUESTER_LSB = 4;   // [11:4]
  localparam int NACK_SEQUENCE_LSB  = 12;  // [27:12]
  localparam int NACK_TAG_LSB       = 28;  // [37:28]
  localparam int NACK_ROUND_BIT     = 38;

  // ==========================================================================
  // Miss and fill words
  // ==========================================================================

  localparam int MISS_PAGE_LSB      = 0;   // [36:0]
  localparam int MISS_REQUESTER_LSB = 37;  // [44:37]
  localparam int MISS_WRITE_BIT     = 45;

  localparam int FILL_PAGE_LSB       = 0;  // [36:0]
  localparam int FILL_MEDIA_PAGE_LSB = 37; // [64:37]
  localparam int FILL_FAULT_BIT      = 65;

  // ==========================================================================
  // Sequence state entry (one 64-bit word a requester)
  // ==========================================================================

  localparam int SEQ_EXPECTED_LSB = 0;   // [15:0]
  localparam int SEQ_NACKED_BIT   = 16;
  localparam int SEQ_ROUND_BIT    = 17;

  // ==========================================================================
  // Cache entry (one 64-bit word a way)
  // ==========================================================================

  localparam int TAG_VALID_BIT       = 63;
  localparam int TAG_TAG_LSB         = 34;  // [62:34]
  localparam int TAG_MEDIA_PAGE_LSB  = 6;   // [33:6]

  // ==========================================================================
  // Descriptor, parser to stage L
  // ==========================================================================

  typedef struct packed {
    logic [3:0]                opcode;
    logic [3:0]                atomic_op;
    logic [7:0]                requester;
    logic [15:0]               seq_num;
    logic [9:0]                tag;
    logic [1:0]                lines_m1;
    logic                      round;
    logic [LINE_ADDR_BITS-1:0] line_address;
    logic                      crc_ok;
    logic                      malformed;
    logic [7:0]                payload_line;
    logic                      payload_bank;
  } descriptor_t;

  // ==========================================================================
  // Piece of a request, stage T and the payload drain
  // ==========================================================================

  // first_line and bank locate a write's or atomic's payload; bank is the
  // bank that holds an atomic's payload
  typedef struct packed {
    logic [1:0]                 opcode;
    logic [MEDIA_LINE_BITS-1:0] media_line;
    logic [1:0]                 lines;
    logic [9:0]                 tag;
    logic [7:0]                 requester;
    logic [3:0]                 atomic_op;
    logic [1:0]                 piece;
    logic [1:0]                 pieces_m1;
    logic [7:0]                 first_line;
    logic                       bank;
  } piece_t;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [PAGE_BITS-1:0] page_of(input logic [LINE_ADDR_BITS-1:0] line_address);
    page_of = line_address[LINE_ADDR_BITS-1:15];
  endfunction

  function automatic logic [7:0] set_of(input logic [LINE_ADDR_BITS-1:0] line_address);
    set_of = line_address[22:15];
  endfunction

  function automatic logic [TAG_BITS-1:0] tag_of(input logic [LINE_ADDR_BITS-1:0] line_address);
    tag_of = line_address[LINE_ADDR_BITS-1:23];
  endfunction

  function automatic logic [3:0] payload_lines(input logic [3:0] opcode, input logic [1:0] lines_m1);
    case (opcode)
      OP_WRITE:  payload_lines = {2'b00, lines_m1} + 4'd1;
      OP_ATOMIC: payload_lines = 4'd1;
      default:   payload_lines = 4'd0;
    endcase
  endfunction

  // a read's command is its piece's last beat
  function automatic logic [BEAT_BITS-1:0] command_beat_of(input piece_t piece);
    command_beat_of                                        = '0;
    command_beat_of[BEAT_KIND_LSB +: 2]                    = BEAT_COMMAND;
    command_beat_of[BEAT_LAST_BIT]                         = piece.opcode == MEDIA_READ;
    command_beat_of[BEAT_OPCODE_LSB +: 2]                  = piece.opcode;
    command_beat_of[CMD_MEDIA_LINE_LSB +: MEDIA_LINE_BITS] = piece.media_line;
    command_beat_of[CMD_LINES_LSB +: 2]                    = piece.lines;
    command_beat_of[CMD_TAG_LSB +: 10]                     = piece.tag;
    command_beat_of[CMD_REQUESTER_LSB +: 8]                = piece.requester;
    command_beat_of[CMD_ATOMIC_OP_LSB +: 4]                = piece.atomic_op;
    command_beat_of[CMD_PIECE_LSB +: 2]                    = piece.piece;
    command_beat_of[CMD_PIECES_LSB +: 2]                   = piece.pieces_m1;
  endfunction

endpackage

// ============================================================================
// request_decoder.sv : fabric request decoder, one switch port
// ============================================================================

// scan_in and scan_en are connected by the flow, which stitches the chains
// and ties the test enables of the clock gates that synthesis inserts
/* verilator lint_off UNUSEDSIGNAL */
module request_decoder
  import request_decoder_pkg::*;
#(
  parameter int MEDIA_QUEUE_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // ingress
  input  logic         ingress_valid,
  output logic         ingress_ready,
  input  logic [255:0] ingress_flit,
  input  logic [3:0]   ingress_start,

  // completion
  output logic         completion_valid,
  input  logic         completion_ready,
  output logic [63:0]  completion_data,

  // media ports
  output logic         media0_valid,
  input  logic         media0_ready,
  output logic [143:0] media0_data,
  output logic         media1_valid,
  input  logic         media1_ready,
  output logic [143:0] media1_data,
  output logic         media2_valid,
  input  logic         media2_ready,
  output logic [143:0] media2_data,
  output logic         media3_valid,
  input  logic         media3_ready,
  output logic [143:0] media3_data,

  // table walk
  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [95:0]  miss_data,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [95:0]  fill_data,

  // AXI4-Lite
  input  logic         axil_rst_n,
  output logic         axil_phase,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);
/* verilator lint_on UNUSEDSIGNAL */

  localparam int QUEUE_FREE_BITS = $clog2(MEDIA_QUEUE_DEPTH + 2);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic axil_clk;
  logic core_reset;
  logic core_port_reset;
  logic axil_reset;
  logic axil_port_reset;
  logic full_reset;

  clock_reset u_clock_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .axil_rst_n      (axil_rst_n),
    .scan_mode       (scan_mode),
    .axil_clk        (axil_clk),
    .axil_phase      (axil_phase),
    .core_reset      (core_reset),
    .core_port_reset (core_port_reset),
    .axil_reset      (axil_reset),
    .axil_port_reset (axil_port_reset)
  );

  // scan chains
  assign scan_out = '0;

  // ==========================================================================
  // Nets
  // ==========================================================================

  // configuration, status and events
  logic                                    config_enable;
  logic [3:0]                              config_interleave;
  logic                                    invalidate_request;
  // the counters and their clear both sit in axil_registers
  /* verilator lint_off UNUSEDSIGNAL */
  logic                                    clear_counters;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                                    accept_enable;
  logic                                    status_sweep;
  logic                                    status_miss_wait;
  logic                                    status_idle;
  logic                                    event_issued;
  logic                                    event_crc_error;
  logic                                    event_duplicate;
  logic                                    event_gap_drop;
  logic                                    event_gap_nack;
  logic                                    event_malformed;
  logic                                    event_fault;
  logic                                    event_miss;
  logic                                    event_stray_fill;
  logic                                    event_flit;

  // indirect entry access
  logic                                    indirect_request;
  logic                                    indirect_target;
  logic [7:0]                              indirect_index;
  logic [1:0]                              indirect_way;
  logic                                    indirect_done;
  logic [63:0]                             indirect_data;
  logic                                    indirect_state_read;
  logic [7:0]                              indirect_state_index;
  logic [63:0]                             indirect_state_data;

  // stage L
  logic                                    descriptor_valid;
  logic                                    descriptor_ready;
  descriptor_t                             descriptor;
  logic                                    parser_idle;

  // pipeline
  logic                                    pipeline_stall;
  logic                                    port_busy;
  logic                                    sweep_active;
  logic                                    state_clear;
  logic [6:0]                              state_clear_address;
  logic                                    c_valid;
  logic [7:0]                              c_requester;
  logic [15:0]                             c_sequence;
  logic                                    c_round;
  logic                                    c_crc_ok;
  logic [PAGE_BITS-1:0]                    c_page;
  logic                                    s_lookup;
  logic [PAGE_BITS-1:0]                    s_page;
  logic [7:0]                              s_requester;
  logic                                    s_write;
  logic                                    s_accept;
  logic                                    s_gap_drop;
  logic                                    s_gap_nack;
  logic                                    s_duplicate;
  logic                                    s_crc_error;
  logic [15:0]                             s_expected;
  logic [3:0]                              s_hit;
  logic [3:0][MEDIA_PAGE_BITS-1:0]         s_way_page;
  logic                                    s_fault;
  logic                                    miss_wait;

  // completion queue
  logic                                    nack_push;
  logic [NACK_ROUND_BIT:0]                 nack_word;
  logic                                    nack_room;
  logic                                    completion_empty;

  // payload buffer
  logic                                    payload_write_valid;
  logic [7:0]                              payload_write_line;
  logic                                    payload_write_bank;
  logic [255:0]                            payload_write_data;
  logic [8:0]                              payload_alloc_pointer;
  logic [8:0]                              payload_free_lines;
  logic [PORTS-1:0]                        drain_push;
  piece_t [PORTS-1:0]                      drain_piece;
  logic [PORTS-1:0]                        drain_busy;
  logic [PORTS-1:0]                        port_held;
  logic [PORTS-1:0]                        port_waiting;
  logic [PORTS-1:0]                        drain_command_valid;
  logic [PORTS-1:0][BEAT_BITS-1:0]         drain_command_beat;
  logic                                    release_push;
  logic [7:0]                              release_first_line;
  logic [2:0]                              release_lines;
  logic                                    drain_idle;

  // media queues
  logic [PORTS-1:0]                        command_valid;
  logic [PORTS-1:0][BEAT_BITS-1:0]         command_beat;
  logic [PORTS-1:0][1:0]                   data_count;
  logic [PORTS-1:0][2*BEAT_BITS-1:0]       data_beats;
  logic [PORTS-1:0][QUEUE_FREE_BITS-1:0]   free_beats;
  logic [PORTS-1:0]                        queue_empty;

  // ==========================================================================
  // Parser
  // ==========================================================================

  packet_parser u_packet_parser (
    .clk                   (clk),
    .core_reset            (core_reset),
    .core_port_reset       (core_port_reset),
    .ingress_valid         (ingress_valid),
    .ingress_ready         (ingress_ready),
    .ingress_flit          (ingress_flit),
    .ingress_start         (ingress_start),
    .accept_enable         (accept_enable),
    .descriptor_valid      (descriptor_valid),
    .descriptor_ready      (descriptor_ready),
    .descriptor            (descriptor),
    .payload_write_valid   (payload_write_valid),
    .payload_write_line    (payload_write_line),
    .payload_write_bank    (payload_write_bank),
    .payload_write_data    (payload_write_data),
    .payload_alloc_pointer (payload_alloc_pointer),
    .payload_free_lines    (payload_free_lines),
    .parser_idle           (parser_idle),
    .event_flit            (event_flit)
  );

  // ==========================================================================
  // Sequence unit
  // ==========================================================================

  sequence_unit u_sequence_unit (
    .clk                  (clk),
    .core_reset           (core_reset),
    .pipeline_stall       (pipeline_stall),
    .lookup_requester     (descriptor.requester),
    .c_valid              (c_valid),
    .c_requester          (c_requester),
    .c_sequence           (c_sequence),
    .c_round              (c_round),
    .c_crc_ok             (c_crc_ok),
    .s_requester          (s_requester),
    .s_accept             (s_accept),
    .s_gap_drop           (s_gap_drop),
    .s_gap_nack           (s_gap_nack),
    .s_duplicate          (s_duplicate),
    .s_crc_error          (s_crc_error),
    .s_expected           (s_expected),
    .state_clear          (state_clear),
    .state_clear_address  (state_clear_address),
    .indirect_state_read  (indirect_state_read),
    .indirect_state_index (indirect_state_index),
    .indirect_state_data  (indirect_state_data)
  );

  // ==========================================================================
  // Address translator
  // ==========================================================================

  address_translator u_address_translator (
    .clk                  (clk),
    .core_reset           (core_reset),
    .core_port_reset      (core_port_reset),
    .full_reset           (full_reset),
    .pipeline_stall       (pipeline_stall),
    .lookup_set           (set_of(descriptor.line_address)),
    .c_page               (c_page),
    .s_lookup             (s_lookup),
    .s_page               (s_page),
    .s_requester          (s_requester),
    .s_write              (s_write),
    .s_hit                (s_hit),
    .s_way_page           (s_way_page),
    .s_fault              (s_fault),
    .miss_wait            (miss_wait),
    .port_busy            (port_busy),
    .sweep_active         (sweep_active),
    .state_clear          (state_clear),
    .state_clear_address  (state_clear_address),
    .indirect_state_read  (indirect_state_read),
    .indirect_state_index (indirect_state_index),
    .indirect_state_data  (indirect_state_data),
    .config_enable        (config_enable),
    .invalidate_request   (invalidate_request),
    .accept_enable        (accept_enable),
    .status_sweep         (status_sweep),
    .status_miss_wait     (status_miss_wait),
    .indirect_request     (indirect_request),
    .indirect_target      (indirect_target),
    .indirect_index       (indirect_index),
    .indirect_way         (indirect_way),
    .indirect_done        (indirect_done),
    .indirect_data        (indirect_data),
    .miss_valid           (miss_valid),
    .miss_ready           (miss_ready),
    .miss_data            (miss_data),
    .fill_valid           (fill_valid),
    .fill_ready           (fill_ready),
    .fill_data            (fill_data),
    .event_miss           (event_miss),
    .event_stray_fill     (event_stray_fill)
  );

  // ==========================================================================
  // Request splitter
  // ==========================================================================

  request_splitter #(
    .FREE_BITS (QUEUE_FREE_BITS)
  ) u_request_splitter (
    .clk                (clk),
    .core_reset         (core_reset),
    .config_interleave  (config_interleave),
    .descriptor_valid   (descriptor_valid),
    .descriptor_ready   (descriptor_ready),
    .descriptor         (descriptor),
    .port_busy          (port_busy),
    .sweep_active       (sweep_active),
    .pipeline_stall     (pipeline_stall),
    .c_valid            (c_valid),
    .c_requester        (c_requester),
    .c_sequence         (c_sequence),
    .c_round            (c_round),
    .c_crc_ok           (c_crc_ok),
    .c_page             (c_page),
    .s_lookup           (s_lookup),
    .s_page             (s_page),
    .s_requester        (s_requester),
    .s_write            (s_write),
    .s_accept           (s_accept),
    .s_gap_drop         (s_gap_drop),
    .s_gap_nack         (s_gap_nack),
    .s_duplicate        (s_duplicate),
    .s_crc_error        (s_crc_error),
    .s_expected         (s_expected),
    .s_hit              (s_hit),
    .s_way_page         (s_way_page),
    .s_fault            (s_fault),
    .miss_wait          (miss_wait),
    .nack_push          (nack_push),
    .nack_word          (nack_word),
    .nack_room          (nack_room),
    .command_valid      (command_valid),
    .command_beat       (command_beat),
    .free_beats         (free_beats),
    .queue_empty        (queue_empty),
    .drain_push          (drain_push),
    .drain_piece         (drain_piece),
    .drain_busy          (drain_busy),
    .port_held           (port_held),
    .port_waiting        (port_waiting),
    .drain_command_valid (drain_command_valid),
    .drain_command_beat  (drain_command_beat),
    .drain_idle          (drain_idle),
    .release_push       (release_push),
    .release_first_line (release_first_line),
    .release_lines      (release_lines),
    .parser_idle        (parser_idle),
    .completion_empty   (completion_empty),
    .status_idle        (status_idle),
    .event_issued       (event_issued),
    .event_crc_error    (event_crc_error),
    .event_duplicate    (event_duplicate),
    .event_gap_drop     (event_gap_drop),
    .event_gap_nack     (event_gap_nack),
    .event_malformed    (event_malformed),
    .event_fault        (event_fault)
  );

  // ==========================================================================
  // Payload buffer
  // ==========================================================================

  payload_buffer #(
    .QUEUE_DEPTH     (MEDIA_QUEUE_DEPTH),
    .QUEUE_FREE_BITS (QUEUE_FREE_BITS)
  ) u_payload_buffer (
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
    .queue_free_beats      (free_beats),
    .drain_idle            (drain_idle)
  );

  // ==========================================================================
  // Media queues
  // ==========================================================================

  media_queue #(
    .DEPTH     (MEDIA_QUEUE_DEPTH),
    .FREE_BITS (QUEUE_FREE_BITS)
  ) u_media_queue0 (
    .clk             (clk),
    .core_reset      (core_reset),
    .core_port_reset (core_port_reset),
    .command_valid   (command_valid[0]),
    .command_beat    (command_beat[0]),
    .data_count      (data_count[0]),
    .data_beats      (data_beats[0]),
    .free_beats      (free_beats[0]),
    .empty           (queue_empty[0]),
    .media_valid     (media0_valid),
    .media_ready     (media0_ready),
    .media_data      (media0_data)
  );

  media_queue #(
    .DEPTH     (MEDIA_QUEUE_DEPTH),
    .FREE_BITS (QUEUE_FREE_BITS)
  ) u_media_queue1 (
    .clk             (clk),
    .core_reset      (core_reset),
    .core_port_reset (core_port_reset),
    .command_valid   (command_valid[1]),
    .command_beat    (command_beat[1]),
    .data_count      (data_count[1]),
    .data_beats      (data_beats[1]),
    .free_beats      (free_beats[1]),
    .empty           (queue_empty[1]),
    .media_valid     (media1_valid),
    .media_ready     (media1_ready),
    .media_data      (media1_data)
  );

  media_queue #(
    .DEPTH     (MEDIA_QUEUE_DEPTH),
    .FREE_BITS (QUEUE_FREE_BITS)
  ) u_media_queue2 (
    .clk             (clk),
    .core_reset      (core_reset),
    .core_port_reset (core_port_reset),
    .command_valid   (command_valid[2]),
    .command_beat    (command_beat[2]),
    .data_count      (data_count[2]),
    .data_beats      (data_beats[2]),
    .free_beats      (free_beats[2]),
    .empty           (queue_empty[2]),
    .media_valid     (media2_valid),
    .media_ready     (media2_ready),
    .media_data      (media2_data)
  );

  media_queue #(
    .DEPTH     (MEDIA_QUEUE_DEPTH),
    .FREE_BITS (QUEUE_FREE_BITS)
  ) u_media_queue3 (
    .clk             (clk),
    .core_reset      (core_reset),
    .core_port_reset (core_port_reset),
    .command_valid   (command_valid[3]),
    .command_beat    (command_beat[3]),
    .data_count      (data_count[3]),
    .data_beats      (data_beats[3]),
    .free_beats      (free_beats[3]),
    .empty           (queue_empty[3]),
    .media_valid     (media3_valid),
    .media_ready     (media3_ready),
    .media_data      (media3_data)
  );

  // ==========================================================================
  // Completion queue
  // ==========================================================================

  completion_queue u_completion_queue (
    .clk              (clk),
    .core_reset       (core_reset),
    .core_port_reset  (core_port_reset),
    .nack_push        (nack_push),
    .nack_word        (nack_word),
    .nack_room        (nack_room),
    .completion_empty (completion_empty),
    .completion_valid (completion_valid),
    .completion_ready (completion_ready),
    .completion_data  (completion_data)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  axil_registers u_axil_registers (
    .clk                (clk),
    .axil_clk           (axil_clk),
    .axil_phase         (axil_phase),
    .core_reset         (core_reset),
    .axil_reset         (axil_reset),
    .axil_port_reset    (axil_port_reset),
    .full_reset         (full_reset),
    .axil_awvalid       (axil_awvalid),
    .axil_awready       (axil_awready),
    .axil_awaddr        (axil_awaddr),
    .axil_wvalid        (axil_wvalid),
    .axil_wready        (axil_wready),
    .axil_wdata         (axil_wdata),
    .axil_wstrb         (axil_wstrb),
    .axil_bvalid        (axil_bvalid),
    .axil_bready        (axil_bready),
    .axil_bresp         (axil_bresp),
    .axil_arvalid       (axil_arvalid),
    .axil_arready       (axil_arready),
    .axil_araddr        (axil_araddr),
    .axil_rvalid        (axil_rvalid),
    .axil_rready        (axil_rready),
    .axil_rdata         (axil_rdata),
    .axil_rresp         (axil_rresp),
    .config_enable      (config_enable),
    .config_interleave  (config_interleave),
    .invalidate_request (invalidate_request),
    .clear_counters     (clear_counters),
    .status_sweep       (status_sweep),
    .status_miss_wait   (status_miss_wait),
    .status_idle        (status_idle),
    .event_issued       (event_issued),
    .event_crc_error    (event_crc_error),
    .event_duplicate    (event_duplicate),
    .event_gap_drop     (event_gap_drop),
    .event_gap_nack     (event_gap_nack),
    .event_malformed    (event_malformed),
    .event_fault        (event_fault),
    .event_miss         (event_miss),
    .event_stray_fill   (event_stray_fill),
    .event_flit         (event_flit),
    .indirect_request   (indirect_request),
    .indirect_target    (indirect_target),
    .indirect_index     (indirect_index),
    .indirect_way       (indirect_way),
    .indirect_done      (indirect_done),
    .indirect_data      (indirect_data)
  );

endmodule

// ============================================================================
// request_decoder_tb.sv : self-checking testbench of the request decoder
// ============================================================================

module request_decoder_tb;

  import request_decoder_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Run options
  // ==========================================================================

  string test_name;
  int    seed      = 0;
  real   period_ns;
  int    period_ps = 0;
  bit    verbose   = 0;

  function automatic void read_options();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    verbose   = $test$plusargs("verbose");
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
  endfunction

  // ==========================================================================
  // Clock
  // ==========================================================================

  // starts high, so that the first event is a falling edge
  logic clk = 1'b1;

  task automatic run_clock();
    int high_ps = period_ps / 2;
    forever begin
      #(high_ps / 1000.0);
      clk = 1'b0;
      #((period_ps - high_ps) / 1000.0);
      clk = 1'b1;
    end
  endtask

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic rst_n         = 1'b0;
  logic ingress_valid = 1'b0;
  logic ingress_ready;
  logic [255:0] ingress_flit       = '0;
  logic [3:0]   ingress_start      = '0;
  logic completion_valid;
  logic completion_ready = 1'b0;
  logic [63:0]  completion_data;
  logic         media0_valid;
  logic         media0_ready       = 1'b0;
  logic [143:0] media0_data;
  logic         media1_valid;
  logic         media1_ready       = 1'b0;
  logic [143:0] media1_data;
  logic         media2_valid;
  logic         media2_ready       = 1'b0;
  logic [143:0] media2_data;
  logic         media3_valid;
  logic         media3_ready       = 1'b0;
  logic [143:0] media3_data;
  logic miss_valid;
  logic miss_ready = 1'b0;
  logic [95:0]  miss_data;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [95:0]  fill_data          = '0;
  logic axil_rst_n   = 1'b0;
  logic axil_phase;
  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [11:0]  axil_awaddr        = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [31:0]  axil_wdata         = '0;
  logic [3:0]   axil_wstrb         = '0;
  logic axil_bvalid;
  logic axil_bready = 1'b0;
  logic [1:0]   axil_bresp;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [11:0]  axil_araddr        = '0;
  logic axil_rvalid;
  logic axil_rready = 1'b0;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic scan_en   = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0]   scan_in            = '0;
  logic [7:0]   scan_out;

  request_decoder dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ingress_valid    (ingress_valid),
    .ingress_ready    (ingress_ready),
    .ingress_flit     (ingress_flit),
    .ingress_start    (ingress_start),
    .completion_valid (completion_valid),
    .completion_ready (completion_ready),
    .completion_data  (completion_data),
    .media0_valid     (media0_valid),
    .media0_ready     (media0_ready),
    .media0_data      (media0_data),
    .media1_valid     (media1_valid),
    .media1_ready     (media1_ready),
    .media1_data      (media1_data),
    .media2_valid     (media2_valid),
    .media2_ready     (media2_ready),
    .media2_data      (media2_data),
    .media3_valid     (media3_valid),
    .media3_ready     (media3_ready),
    .media3_data      (media3_data),
    .miss_valid       (miss_valid),
    .miss_ready       (miss_ready),
    .miss_data        (miss_data),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_data        (fill_data),
    .axil_rst_n       (axil_rst_n),
    .axil_phase       (axil_phase),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_awaddr      (axil_awaddr),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_bresp       (axil_bresp),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_araddr      (axil_araddr),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID               = 12'h000;
  localparam logic [11:0] REG_CONTROL          = 12'h004;
  localparam logic [11:0] REG_INTERLEAVE       = 12'h008;
  localparam logic [11:0] REG_STATUS           = 12'h00C;
  localparam logic [11:0] REG_ISSUED           = 12'h010;
  localparam logic [11:0] REG_CRC_ERRORS       = 12'h014;
  localparam logic [11:0] REG_DUPLICATES       = 12'h018;
  localparam logic [11:0] REG_GAP_DROPS        = 12'h01C;
  localparam logic [11:0] REG_GAP_NACKS        = 12'h020;
  localparam logic [11:0] REG_MALFORMED        = 12'h024;
  localparam logic [11:0] REG_FAULTS           = 12'h028;
  localparam logic [11:0] REG_MISSES           = 12'h02C;
  localparam logic [11:0] REG_STRAY_FILLS      = 12'h030;
  localparam logic [11:0] REG_FLITS            = 12'h034;
  localparam logic [11:0] REG_INDIRECT_SELECT  = 12'h040;
  localparam logic [11:0] REG_INDIRECT_COMMAND = 12'h044;
  localparam logic [11:0] REG_INDIRECT_LOW     = 12'h048;
  localparam logic [11:0] REG_INDIRECT_HIGH    = 12'h04C;

  localparam logic [31:0] ID_VALUE       = 32'h5244_0100;
  localparam int          STATUS_SWEEP   = 0;
  localparam int          STATUS_MISS    = 1;
  localparam int          STATUS_IDLE    = 2;
  localparam int          STATUS_BUSY    = 3;
  localparam logic [31:0] CONTROL_ENABLE = 32'h1;
  localparam logic [31:0] CONTROL_INVAL  = 32'h2;
  localparam logic [31:0] CONTROL_CLEAR  = 32'h4;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  longint cycle         = 0;  // number of the next rising edge of clk
  int     errors        = 0;
  string  first_error;
  bit     traffic_done  = 0;
  longint max_cycles    = 400000;
  longint last_progress = 0;

  function automatic void error(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 30)
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE  cycle %0d: %s", cycle, message);
  endfunction

  // ==========================================================================
  // Random numbers (own generator, so a seed repeats on any simulator)
  // ==========================================================================

  logic [63:0] random_state = 0;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // A second generator drives the cycle engine (ready patterns, idle data,
  // agent delays), so that the packets of a seed do not depend on the
  // timing of the design.
  logic [63:0] noise_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [31:0] noise32();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 7;
    noise_state ^= noise_state << 17;
    return noise_state[47:16];
  endfunction

  function automatic logic [63:0] noise64();
    return {noise32(), noise32()};
  endfunction

  function automatic int noise_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(noise32() % 32'(high - low + 1));
  endfunction

  function automatic bit noise_percent(int percent);
    return int'(noise32() % 100) < percent;
  endfunction

  // ==========================================================================
  // Packets
  // ==========================================================================

  class packet_record;
    int       id;
    header_t  header;
    slot_t    slots [$];
    bit       probe;
    longint   ingress_edge;
    outcome_t outcome;
    bit       latency_done;
  endclass

  packet_record packets [int];
  int           next_packet_id = 1;

  logic [15:0] next_sequence   [256] = '{default: 0};
  bit          requester_round [256] = '{default: 0};
  logic [9:0]  next_tag        [256] = '{default: 0};

  function automatic void requesters_restart();
    for (int r = 0; r < 256; r++) begin
      next_sequence[r]   = '0;
      requester_round[r] = 0;
      next_tag[r]        = 10'(r * 7);
    end
  endfunction

  // ==========================================================================
  // Pages and addresses
  // ==========================================================================

  page_t warm_pages [$];
  page_t fault_list [$];
  int    cold_next      = 0;
  int    spread_port    = 0;

  // ==========================================================================
  // Ingress stream
  // ==========================================================================

  localparam int PLACE_LINE  = 0;   // at most one start a flit, as at line rate
  localparam int PLACE_DENSE = 1;   // right behind the previous packet
  localparam int PLACE_FLIT  = 2;   // at slot 0 of a new flit
  localparam int PLACE_SLOT  = 10;  // PLACE_SLOT + n: at slot n

  slot_t stream_data [$];
  bit    stream_start [$];
  int    stream_end [$];

  bit     ingress_loaded      = 0;
  int     ingress_ends [$];
  int     ingress_gap_percent = 0;
  longint flits_accepted      = 0;
  longint flits_since_clear   = 0;

  bit     measuring         = 0;
  longint measure_flits     = 0;
  longint measure_first     = 0;
  longint measure_last      = 0;
  bit     measure_valid_gap = 0;

  function automatic void stream_idle_slot();
    stream_data.push_back('0);
    stream_start.push_back(0);
    stream_end.push_back(-1);
  endfunction

  function automatic void stream_flush();
    stream_data.delete();
    stream_start.delete();
    stream_end.delete();
    ingress_loaded = 0;
    ingress_ends.delete();
  endfunction

  function automatic bit ingress_busy();
    return ingress_loaded || stream_data.size() != 0;
  endfunction

  // ==========================================================================
  // Ready patterns of the receiving ports
  // ==========================================================================

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_BURSTY = 3;

  localparam int SINK_COMPLETION = 4;
  localparam int SINK_MISS       = 5;

  int ready_mode [6]      = '{default: 0};
  int ready_percent [6]   = '{default: 0};
  int ready_stretch [6]   = '{default: 0};
  bit ready_state [6]     = '{default: 0};
  bit ready_force_low [6] = '{default: 0};

  function automatic bit next_ready(int sink);
    if (ready_force_low[sink])
      return 0;
    case (ready_mode[sink])
      READY_ALWAYS: return 1;
      READY_RANDOM: return noise_percent(ready_percent[sink]);
      READY_TOGGLE: begin
        ready_state[sink] = !ready_state[sink];
        return ready_state[sink];
      end
      default: begin
        if (ready_stretch[sink] == 0) begin
          ready_state[sink]   = !ready_state[sink];
          ready_stretch[sink] = ready_state[sink] ? noise_range(2, 60) : noise_range(10, 250);
        end
        ready_stretch[sink]--;
        return ready_state[sink];
      end
    endcase
  endfunction

  // ==========================================================================
  // Media ports: scoreboard, framing and latency
  // ==========================================================================

  int data_left [4]   = '{default: 0};
  bit head_fresh [4]  = '{default: 0};
  bit sender_held [8] = '{default: 0};
  logic [143:0] sender_data [8] = '{default: 0};
  longint beats_seen [4] = '{default: 0};
  longint latency_max    = 0;
  longint latency_count  = 0;

  function automatic string beat_text(beat_t beat);
    if (beat[143:142] == KIND_COMMAND)
      return $sformatf("command last=%0d op=%0d line=%h lines=%0d tag=%0d requester=%0d atomic_op=%0d piece=%0d/%0d",
                       beat[141], beat[140:139], beat[42:0], beat[44:43] + 1, beat[54:45], beat[62:55],
                       beat[66:63], beat[68:67], beat[70:69] + 1);
    return $sformatf("kind=%b last=%0d op=%0d data=%h", beat[143:142], beat[141], beat[140:139], beat[127:0]);
  endfunction

  function automatic void check_framing(int port, beat_t beat);
    if (beat[143:142] == KIND_COMMAND) begin
      if (data_left[port] != 0)
        error($sformatf("media%0d: command while %0d data beats of a piece are missing", port, data_left[port]));
      case (beat[140:139])
        MEDIA_WRITE:  data_left[port] = 4 * (int'(beat[44:43]) + 1);
        MEDIA_ATOMIC: data_left[port] = 1;
        default:      data_left[port] = 0;
      endcase
      if (beat[141] != (data_left[port] == 0))
        error($sformatf("media%0d: command last bit %0d", port, beat[141]));
    end else if (beat[143:142] == KIND_DATA) begin
      if (data_left[port] == 0)
        error($sformatf("media%0d: data beat outside a piece", port));
      else begin
        data_left[port]--;
        if (beat[141] != (data_left[port] == 0))
          error($sformatf("media%0d: data beat last bit %0d with %0d beats left", port, beat[141], data_left[port]));
      end
    end else
      error($sformatf("media%0d: beat kind %b", port, beat[143:142]));
  endfunction

  function automatic void check_beat(int port, beat_t beat);
    beats_seen[port]++;
    check_framing(port, beat);
    if (media_expected[port].size() == 0) begin
      error($sformatf("media%0d: unexpected beat %s", port, beat_text(beat)));
      return;
    end
    if (beat !== media_expected[port][0])
      error($sformatf("media%0d: beat of packet %0d\n      expected %s\n      observed %s", port,
                      media_expected_packet[port][0], beat_text(media_expected[port][0]), beat_text(beat)));
    if (media_expected_packet[port][0] == reset_after_packet && beat[143:142] == KIND_COMMAND) begin
      core_reset_request = 1;
      core_reset_length  = 3;
      reset_after_packet = 0;
    end
    void'(media_expected[port].pop_front());
    void'(media_expected_packet[port].pop_front());
  endfunction

  // Latency of a probe packet: from the edge that transfers its last flit to
  // the first edge at which its command is offered on a media port.
  function automatic void watch_head(int port, beat_t beat);
    int           packet_id;
    longint       latency;
    packet_record packet;
    if (!head_fresh[port])
      return;
    head_fresh[port] = 0;
    if (media_expected[port].size() == 0 || beat !== media_expected[port][0])
      return;
    packet_id = media_expected_packet[port][0];
    if (beat[143:142] != KIND_COMMAND || !packets.exists(packet_id))
      return;
    packet = packets[packet_id];
    if (!packet.probe || packet.latency_done)
      return;
    packet.latency_done = 1;
    latency = cycle - packet.ingress_edge;
    latency_count++;
    if (latency > latency_max)
      latency_max = latency;
    if (verbose)
      note($sformatf("latency of packet %0d on media%0d: %0d", packet_id, port, latency));
  endfunction

  // ==========================================================================
  // Completion port
  // ==========================================================================

  function automatic string nack_text(nack_t word);
    return $sformatf("reason=%0d requester=%0d sequence=%0d tag=%0d round=%0d reserved=%h",
                     word[3:0], word[11:4], word[27:12], word[37:28], word[38], word[63:39]);
  endfunction

  longint nacks_seen = 0;

  function automatic void check_nack(nack_t word);
    nacks_seen++;
    if (completion_expected.size() == 0) begin
      error($sformatf("completion: unexpected NACK %s", nack_text(word)));
      return;
    end
    if (word !== completion_expected[0])
      error($sformatf("completion: NACK of packet %0d\n      expected %s\n      observed %s",
                      completion_expected_packet[0], nack_text(completion_expected[0]), nack_text(word)));
    void'(completion_expected.pop_front());
    void'(completion_expected_packet.pop_front());
  endfunction

  // ==========================================================================
  // Table-walk agent
  // ==========================================================================

  class fill_record;
    page_t       page;
    media_page_t media_page;
    bit          fault;
    longint      due;
    bit          hold;
    bit          unsolicited;
  endclass

  fill_record fill_queue [$];
  fill_record fill_current;
  int         agent_delay_min       = 3;
  int         agent_delay_max       = 25;
  bit         agent_hold_new        = 0;
  bit         miss_waiting          = 0;
  page_t      miss_page             = 0;
  longint     misses_seen           = 0;
  longint     stray_fills           = 0;
  bit         invalidate_after_fill = 0;
  bit         agent_drop_at_reset   = 0;

  function automatic void agent_miss(logic [95:0] word);
    fill_record fill = new;
    page_t      page      = word[36:0];
    logic [7:0] requester = word[44:37];
    bit         write     = word[45];
    misses_seen++;
    if (word[95:46] != 0)
      error($sformatf("miss word reserved bits %h", word[95:46]));
    if (!translation_keys.exists(translation_key(page, requester, write)))
      error($sformatf("miss for page %h requester %0d write %0d, which no accepted request needs", page, requester,
                      write));
    if (miss_waiting)
      error($sformatf("miss for page %h while the miss for page %h is outstanding", page, miss_page));
    if (cache_holds(page) && cache_known[int'(page[7:0])])
      error($sformatf("miss for page %h, which the cache holds since its fill", page));
    miss_waiting     = 1;
    miss_page        = page;
    fill.page        = page;
    fill.fault       = page_faults(page);
    fill.media_page  = fill.fault ? media_page_t'(noise32()) : media_page_of(page);
    fill.due         = cycle + noise_range(agent_delay_min, agent_delay_max);
    fill.hold        = agent_hold_new;
    fill.unsolicited = 0;
    fill_queue.push_back(fill);
    if (verbose)
      note($sformatf("miss page %h requester %0d write %0d", page, requester, write));
  endfunction

  function automatic void agent_fill_taken(fill_record fill);
    if (miss_waiting && fill.page == miss_page) begin
      miss_waiting = 0;
      if (!fill.fault)
        cache_fill(fill.page, fill.media_page);
      if (invalidate_after_fill)
        cache_clear();
      invalidate_after_fill = 0;
    end else
      stray_fills++;
  endfunction

  function automatic bit agent_busy();
    return fill_queue.size() != 0 || fill_current != null;
  endfunction

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  localparam int AXIL_WRITE = 0;
  localparam int AXIL_READ  = 1;
  localparam int AXIL_BOTH  = 2;

  class axil_op;
    int          kind;
    logic [11:0] write_address;
    logic [31:0] write_data;
    logic [3:0]  strobe;
    logic [11:0] read_address;
    logic [31:0] read_data;
    int          data_delay;
    bit          done;
    bit          aborted;
    longint      aw_edge;
    longint      w_edge;
    longint      ar_edge;
    longint      done_cycle;
  endclass

  axil_op axil_queue [$];
  axil_op axil_current;
  bit     axil_aw_done          = 0;
  bit     axil_w_done           = 0;
  bit     axil_ar_done          = 0;
  bit     axil_b_done           = 0;
  bit     axil_r_done           = 0;
  int     axil_ticks            = 0;
  int     axil_response_percent = 100;
  longint axil_edge             = 0;  // number of the next axil_clk edge, counted at ticks
  bit     axil_phase_last       = 0;
  int     axil_running_cycles   = 0;
  bit     axil_running          = 0;

  function automatic void axil_abort();
    if (axil_current != null) begin
      axil_current.aborted    = 1;
      axil_current.done       = 1;
      axil_current.done_cycle = cycle;
      axil_current            = null;
    end
  endfunction

  // one axil_clk cycle: called in the first clk cycle after each axil_clk edge
  function automatic void axil_tick();
    logic aw_ready = axil_awready;
    logic w_ready  = axil_wready;
    logic ar_ready = axil_arready;
    logic b_valid  = axil_bvalid;
    logic r_valid  = axil_rvalid;
    bit   b_expected;
    bit   r_expected;
    int   aw_start;
    int   w_start;
    bit   active;
    int   delay;
    axil_op op;

    if (axil_current == null && axil_queue.size() != 0) begin
      axil_current = axil_queue.pop_front();
      axil_ticks   = 0;
      axil_aw_done = (axil_current.kind == AXIL_READ);
      axil_w_done  = axil_aw_done;
      axil_b_done  = axil_aw_done;
      axil_ar_done = (axil_current.kind == AXIL_WRITE);
      axil_r_done  = axil_ar_done;
    end

    // class handles are tested before use, since the simulator may evaluate
    // both sides of a logical operator
    op     = axil_current;
    active = op != null;
    delay  = 0;
    if (active)
      delay = op.data_delay;
    b_expected = active && axil_aw_done && axil_w_done && !axil_b_done;
    r_expected = active && axil_ar_done && !axil_r_done;

    // drive for the next axil_clk edge
    aw_start     = (delay < 0) ? -delay : 0;
    w_start      = (delay > 0) ? delay : 0;
    axil_awvalid = active && !axil_aw_done && axil_ticks >= aw_start;
    axil_wvalid  = active && !axil_w_done && axil_ticks >= w_start;
    axil_arvalid = active && !axil_ar_done;
    axil_awaddr  = 12'(noise32());
    axil_wdata   = noise32();
    axil_wstrb   = 4'(noise32());
    axil_araddr  = 12'(noise32());
    if (active) begin
      if (axil_awvalid)
        axil_awaddr = op.write_address;
      if (axil_wvalid) begin
        axil_wdata = op.write_data;
        axil_wstrb = op.strobe;
      end
      if (axil_arvalid)
        axil_araddr = op.read_address;
    end
    axil_bready  = noise_percent(axil_response_percent);
    axil_rready  = noise_percent(axil_response_percent);

    // transfers at that edge
    if (axil_awvalid && aw_ready) begin
      axil_aw_done         = 1;
      axil_current.aw_edge = axil_edge;
    end
    if (axil_wvalid && w_ready) begin
      axil_w_done         = 1;
      axil_current.w_edge = axil_edge;
    end
    if (axil_arvalid && ar_ready) begin
      axil_ar_done         = 1;
      axil_current.ar_edge = axil_edge;
    end
    if (b_valid && axil_bready) begin
      if (!b_expected)
        error("axil: write response without a write");
      else begin
        axil_b_done = 1;
        if (axil_bresp != 2'b00)
          error($sformatf("axil: write response %b", axil_bresp));
      end
    end
    if (r_valid && axil_rready) begin
      if (!r_expected)
        error("axil: read data without a read");
      else begin
        axil_r_done            = 1;
        axil_current.read_data = axil_rdata;
        if (axil_rresp != 2'b00)
          error($sformatf("axil: read response %b", axil_rresp));
      end
    end
    axil_ticks++;

    if (active && axil_aw_done && axil_w_done && axil_b_done && axil_ar_done && axil_r_done) begin
      axil_current.done       = 1;
      axil_current.done_cycle = cycle;
      axil_current            = null;
    end
  endfunction

  function automatic axil_op axil_post_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    axil_op op = new;
    op.kind          = AXIL_WRITE;
    op.write_address = address;
    op.write_data    = data;
    op.strobe        = strobe;
    op.data_delay    = noise_range(-2, 2);
    axil_queue.push_back(op);
    return op;
  endfunction

  function automatic axil_op axil_post_read(logic [11:0] address);
    axil_op op = new;
    op.kind         = AXIL_READ;
    op.read_address = address;
    axil_queue.push_back(op);
    return op;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  bit     core_reset_request  = 0;
  int     reset_after_packet  = 0;
  int     core_reset_length   = 0;
  int     core_reset_left     = 0;
  longint core_reset_k        = 0;
  longint core_reset_m        = 0;
  bit     core_reset_released = 1;
  int     core_resets         = 0;

  bit     axil_reset_request  = 0;
  int     axil_reset_length   = 0;
  int     axil_reset_left     = 0;
  longint axil_reset_k        = 0;
  longint axil_reset_m        = 0;
  longint axil_reset_m_cycle  = 0;
  bit     axil_reset_released = 1;

  function automatic bit in_core_reset_window();
    return core_reset_k != 0 && cycle >= core_reset_k + 1 && (!core_reset_released || cycle <= core_reset_m + 2);
  endfunction

  function automatic bit in_axil_reset_window();
    return axil_reset_k != 0 && axil_edge >= axil_reset_k + 1
           && (!axil_reset_released || axil_edge <= axil_reset_m + 2);
  endfunction

  // everything in flight is lost and the requesters restart at sequence 0
  function automatic void on_core_reset();
    int cut = 0;
    for (int p = 0; p < 4; p++)
      cut += media_expected[p].size();
    note($sformatf("core reset at edge %0d: %0d expected beats and %0d NACKs cut", cycle, cut,
                   completion_expected.size()));
    request_decoder_model::core_reset();
    cache_clear();
    stream_flush();
    requesters_restart();
    for (int p = 0; p < 4; p++) begin
      data_left[p]  = 0;
      head_fresh[p] = 1;
    end
    for (int i = 0; i < 6; i++)
      sender_held[i] = 0;
    flits_since_clear = 0;
    misses_seen       = 0;
    stray_fills       = 0;
    miss_waiting      = 0;
    if (agent_drop_at_reset)
      fill_queue.delete();
    core_resets++;
  endfunction

  // ==========================================================================
  // Cycle engine: every input is driven in the middle of the cycle, and the
  // transfers at the next rising edge follow from the outputs seen there
  // ==========================================================================

  bit enable_low_check    = 0;
  bit ingress_ready_fell  = 0;
  int ingress_low_run     = 0;
  int ingress_low_run_max = 0;

  function automatic void check_sender(int index, bit valid, logic [143:0] data, bit ready, string name);
    if (sender_held[index] && (!valid || data !== sender_data[index]))
      error($sformatf("%s dropped or changed an offered word before its transfer", name));
    sender_held[index] = valid && !ready;
    sender_data[index] = data;
  endfunction

  function automatic void engine_ingress();
    bit ready = ingress_ready;

    if (!ingress_loaded && stream_data.size() != 0 && !noise_percent(ingress_gap_percent)) begin
      while (stream_data.size() < 4)
        stream_idle_slot();
      ingress_ends.delete();
      for (int i = 0; i < 4; i++) begin
        ingress_flit[64*i +: 64] = stream_data.pop_front();
        ingress_start[i]         = stream_start.pop_front();
        if (stream_end[0] >= 0)
          ingress_ends.push_back(stream_end[0]);
        void'(stream_end.pop_front());
      end
      ingress_loaded = 1;
    end
    ingress_valid = ingress_loaded;
    if (!ingress_loaded) begin
      ingress_flit  = {noise64(), noise64(), noise64(), noise64()};
      ingress_start = 4'(noise32());
      if (measuring && measure_first != 0)
        measure_valid_gap = 1;
    end

    if (ready)
      ingress_low_run = 0;
    else begin
      ingress_low_run++;
      if (ingress_low_run > ingress_low_run_max)
        ingress_low_run_max = ingress_low_run;
    end
    if (!ready && ingress_loaded && !in_core_reset_window())
      ingress_ready_fell = 1;
    if (enable_low_check && ready)
      error("ingress_ready high while CONTROL.ENABLE is low");

    if (ingress_valid && ready) begin
      flits_accepted++;
      flits_since_clear++;
      last_progress = cycle;
      if (measuring) begin
        if (measure_first == 0)
          measure_first = cycle;
        measure_last = cycle;
        measure_flits++;
      end
      foreach (ingress_ends[i]) begin
        packet_record packet = packets[ingress_ends[i]];
        packet.ingress_edge = cycle;
        packet.outcome      = decide(packet.slots, packet.id);
        if (verbose)
          note($sformatf("packet %0d requester %0d sequence %0d opcode %0d: %s", packet.id, packet.header.requester,
                         packet.header.sequence_number, packet.header.opcode, packet.outcome.name()));
        packet.slots.delete();
      end
      ingress_loaded = 0;
    end
  endfunction

  function automatic void engine_media();
    logic         valid [4];
    logic [143:0] data  [4];
    logic         ready [4];
    valid = '{media0_valid, media1_valid, media2_valid, media3_valid};
    data  = '{media0_data, media1_data, media2_data, media3_data};
    for (int p = 0; p < 4; p++)
      ready[p] = next_ready(p);
    media0_ready = ready[0];
    media1_ready = ready[1];
    media2_ready = ready[2];
    media3_ready = ready[3];
    for (int p = 0; p < 4; p++) begin
      check_sender(p, valid[p], data[p], ready[p], $sformatf("media%0d", p));
      if (valid[p])
        watch_head(p, data[p]);
      if (valid[p] && ready[p]) begin
        check_beat(p, data[p]);
        head_fresh[p] = 1;
        last_progress = cycle;
      end
    end
  endfunction

  function automatic void engine_completion();
    logic valid = completion_valid;
    completion_ready = next_ready(SINK_COMPLETION);
    check_sender(4, valid, {80'b0, completion_data}, completion_ready, "completion");
    if (valid && completion_ready) begin
      check_nack(completion_data);
      last_progress = cycle;
    end
  endfunction

  function automatic void engine_table_walk();
    logic valid = miss_valid;
    logic ready = fill_ready;

    miss_ready = next_ready(SINK_MISS);
    check_sender(5, valid, {48'b0, miss_data}, miss_ready, "miss");
    if (valid && miss_ready)
      agent_miss(miss_data);

    if (fill_current == null) begin
      int index = -1;
      foreach (fill_queue[i])
        if (index < 0 && !fill_queue[i].hold && cycle >= fill_queue[i].due)
          index = i;
      if (index >= 0) begin
        fill_current = fill_queue[index];
        fill_queue.delete(index);
      end
    end
    if (core_reset_released && cycle > core_reset_m + 2 && !ready)
      error("fill_ready low outside a core reset");
    fill_valid = fill_current != null;
    fill_data  = {noise32(), noise64()};
    if (fill_valid) begin
      fill_record fill = fill_current;
      fill_data[65:0] = {fill.fault, fill.media_page, fill.page};
    end
    if (fill_valid && ready) begin
      agent_fill_taken(fill_current);
      fill_current = null;
    end
  endfunction

  function automatic void engine_reset_window();
    if (core_reset_released && core_reset_k != 0 && cycle > core_reset_m + 2 && cycle <= core_reset_m + 256
        && ingress_ready)
      error($sformatf("ingress_ready high at edge %0d, inside the sweep after the reset that ended at edge %0d", cycle,
                      core_reset_m));
    if (!in_core_reset_window())
      return;
    if (ingress_ready || fill_ready || completion_valid || miss_valid
        || media0_valid || media1_valid || media2_valid || media3_valid)
      error($sformatf("core port active at edge %0d of a reset from edge %0d: ingress_ready %0d fill_ready %0d completion_valid %0d miss_valid %0d media_valid %0d%0d%0d%0d",
                      cycle, core_reset_k, ingress_ready, fill_ready, completion_valid, miss_valid,
                      media0_valid, media1_valid, media2_valid, media3_valid));
  endfunction

  function automatic void engine_axil();
    bit tick = axil_running && !axil_phase && axil_phase_last;
    if (axil_running) begin
      if (axil_running_cycles > 4 && axil_phase == axil_phase_last)
        error($sformatf("axil_phase held at %0d for two cycles; only both resets together stop the divider",
                        axil_phase));
      axil_running_cycles++;
    end
    axil_phase_last = axil_phase;
    if (!tick)
      return;
    axil_edge++;

    if (axil_reset_request && axil_reset_released) begin
      axil_rst_n          = 1'b0;
      axil_reset_k        = axil_edge;
      axil_reset_left     = axil_reset_length;
      axil_reset_released = 0;
      axil_reset_request  = 0;
    end else if (!axil_reset_released) begin
      axil_reset_left--;
      if (axil_reset_left <= 0) begin
        axil_rst_n          = 1'b1;
        axil_reset_m        = axil_edge;
        axil_reset_m_cycle  = cycle + 1;
        axil_reset_released = 1;
      end
    end

    if (in_axil_reset_window() && (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid))
      error($sformatf("axil port active at axil edge %0d of a reset from axil edge %0d: awready %0d wready %0d arready %0d bvalid %0d rvalid %0d",
                      axil_edge, axil_reset_k, axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid));
    axil_tick();
    check_sender(6, axil_bvalid, {142'b0, axil_bresp}, axil_bready, "axil write response");
    check_sender(7, axil_rvalid, {110'b0, axil_rresp, axil_rdata}, axil_rready, "axil read data");

    if (axil_reset_k == axil_edge) begin
      axil_abort();
      sender_held[6] = 0;
      sender_held[7] = 0;
    end
  endfunction

  always @(negedge clk) begin
    cycle++;

    // core reset
    if (core_reset_request && core_reset_released) begin
      rst_n               = 1'b0;
      core_reset_k        = cycle;
      core_reset_left     = core_reset_length;
      core_reset_released = 0;
      core_reset_request  = 0;
    end else if (!core_reset_released && core_reset_k != 0 && cycle > core_reset_k) begin
      core_reset_left--;
      if (core_reset_left <= 0) begin
        rst_n               = 1'b1;
        core_reset_m        = cycle;
        core_reset_released = 1;
      end
    end

    // outputs are judged from the edge after the first reset edge on, since
    // nothing holds them before the reset has acted
    if (cycle < 2) begin
      ingress_valid    = 1'b0;
      media0_ready     = 1'b0;
      media1_ready     = 1'b0;
      media2_ready     = 1'b0;
      media3_ready     = 1'b0;
      completion_ready = 1'b0;
      miss_ready       = 1'b0;
      fill_valid       = 1'b0;
    end else begin
      engine_reset_window();
      engine_ingress();
      engine_media();
      engine_completion();
      engine_table_walk();
      engine_axil();
    end

    if (!core_reset_released && core_reset_k == cycle)
      on_core_reset();

    if (cycle > max_cycles) begin
      error($sformatf("watchdog: %0d cycles", cycle));
      finish_run();
    end
    if (outputs_pending() && cycle - last_progress > 10000) begin
      error("watchdog: expected outputs pending and nothing moved for 10000 cycles");
      dump_pending();
      finish_run();
    end
    if (errors > 30)
      finish_run();
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void dump_pending();
    for (int p = 0; p < 4; p++)
      if (media_expected[p].size() != 0)
        $display("  media%0d: %0d beats pending, next of packet %0d: %s", p, media_expected[p].size(),
                 media_expected_packet[p][0], beat_text(media_expected[p][0]));
    if (completion_expected.size() != 0)
      $display("  completion: %0d NACKs pending, next %s", completion_expected.size(),
               nack_text(completion_expected[0]));
    $display("  ingress: %0d slots queued, flit loaded %0d, fills queued %0d", stream_data.size(), ingress_loaded,
             fill_queue.size());
  endfunction

  function automatic void finish_run();
    if (errors == 0 && traffic_done) begin
      $display("test %s seed %0d: %0d cycles, %0d flits, %0d beats, %0d NACKs, %0d misses", test_name, seed, cycle,
               flits_accepted, beats_seen[0] + beats_seen[1] + beats_seen[2] + beats_seen[3], nacks_seen,
               misses_seen);
      $display("BENCH PASS");
    end else if (errors == 0)
      $display("BENCH FAIL test %s did not finish its traffic", test_name);
    else
      $display("BENCH FAIL test %s: %0d errors, first: %s", test_name, errors, first_error);
    $finish;
  endfunction

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  // Scenario tasks live in a class so that the simulator keeps them as
  // separate routines instead of inlining every call into one process.
  class scenario;

    // ------------------------------------------------------------------------
    // Pages and packets
    // ------------------------------------------------------------------------

    function page_t page_number(int set, int tag);
      return {29'(tag), 8'(set)};
    endfunction

    function line_address_t line_at(page_t page, int offset);
      return {page, 15'(offset)};
    endfunction

    // a page that no request has used yet
    function page_t cold_page();
      cold_next++;
      return page_number(64 + (cold_next * 37) % 128, 29'h0A000 + cold_next);
    endfunction

    function void pages_setup();
      warm_pages.delete();
      for (int i = 0; i < 12; i++)
        warm_pages.push_back(page_number(i * 3 + 1, 29'h01234 + i));
      for (int t = 0; t < 4; t++)
        warm_pages.push_back(page_number(200, 29'h05000 + t));
      fault_list.delete();
      fault_list.push_back(page_number(40, 29'h00777));
      fault_list.push_back(page_number(41, 29'h00778));
      foreach (fault_list[i])
        fault_pages[fault_list[i]] = 1;
    endfunction

    function packet_record make_packet(header_t header);
      packet_record packet = new;
      slot_t        payload [$];
      int           payload_slots;
      payload_slots = packet_slots(header.opcode, header.lines_m1) - 3;
      for (int i = 0; i < payload_slots; i++)
        payload.push_back(random64());
      packet.id     = next_packet_id++;
      packet.header = header;
      packet.slots  = build_packet(header, payload);
      packets[packet.id] = packet;
      return packet;
    endfunction

    function header_t request_header(logic [3:0] opcode, int requester, int lines, line_address_t address);
      header_t header  = '0;
      header.opcode          = opcode;
      header.requester       = 8'(requester);
      header.sequence_number = next_sequence[requester];
      header.round           = requester_round[requester];
      header.tag             = next_tag[requester];
      header.lines_m1        = 2'(lines - 1);
      header.address         = address;
      header.atomic_op       = (opcode == OPCODE_ATOMIC) ? 4'(random32()) : 4'h0;
      next_tag[requester]      = next_tag[requester] + 10'd1;
      next_sequence[requester] = next_sequence[requester] + 16'd1;
      return header;
    endfunction

    function packet_record request(logic [3:0] opcode, int requester, int lines, line_address_t address);
      return make_packet(request_header(opcode, requester, lines, address));
    endfunction

    // a packet with a given sequence number and round, for replay and gap cases
    function packet_record request_at(logic [3:0] opcode, int requester, int lines, line_address_t address,
                                      int sequence_number, bit round);
      logic [15:0] saved = next_sequence[requester];
      header_t     header = request_header(opcode, requester, lines, address);
      next_sequence[requester] = saved;
      header.sequence_number   = 16'(sequence_number);
      header.round             = round;
      return make_packet(header);
    endfunction

    // flip one bit that leaves the packet's length alone
    function void corrupt(packet_record packet, int where);
      int last = packet.slots.size() - 1;
      int slot;
      int bit_index;
      case (where)
        0:       begin slot = last; bit_index = random_range(0, 31);  end
        1:       begin slot = last; bit_index = random_range(32, 63); end
        2:       begin slot = 0;    bit_index = random_range(8, 41);  end
        3:       begin slot = 1;    bit_index = random_range(0, 51);  end
        4:       begin slot = 0;    bit_index = random_range(45, 63); end
        default: begin
          slot      = (last > 2) ? random_range(2, last - 1) : last;
          bit_index = random_range(0, 63);
        end
      endcase
      packet.slots[slot][bit_index] = !packet.slots[slot][bit_index];
    endfunction

    // ------------------------------------------------------------------------
    // Ingress
    // ------------------------------------------------------------------------

    function void send(packet_record packet, int place = PLACE_LINE);
      case (place)
        PLACE_LINE:  if (tail_flit_has_start())
                       while (stream_data.size() % 4 != 0)
                         stream_idle_slot();
        PLACE_DENSE: ;
        PLACE_FLIT:  while (stream_data.size() % 4 != 0)
                       stream_idle_slot();
        default:     while (stream_data.size() % 4 != place - PLACE_SLOT)
                       stream_idle_slot();
      endcase
      foreach (packet.slots[i]) begin
        stream_data.push_back(packet.slots[i]);
        stream_start.push_back(i == 0);
        stream_end.push_back((i == packet.slots.size() - 1) ? packet.id : -1);
      end
    endfunction

    function void send_idle_flits(int count);
      while (stream_data.size() % 4 != 0)
        stream_idle_slot();
      repeat (4 * count)
        stream_idle_slot();
    endfunction

    // reserved header bits set, with the CRC over them
    function void set_reserved_bits(packet_record packet);
      int last = packet.slots.size() - 1;
      packet.slots[0][63:45] = 19'(random32());
      packet.slots[1][63:52] = 12'(random32());
      packet.slots[last]     = {32'b0, crc32_slots(packet.slots, last)};
    endfunction

    // the same packet again, as a link replays it
    function packet_record copy_of(packet_record packet);
      return make_packet(packet.header);
    endfunction

    function bit tail_flit_has_start();
      int size = stream_data.size();
      for (int i = size - size % 4; i < size; i++)
        if (stream_start[i])
          return 1;
      return 0;
    endfunction

    task wait_ingress_drained(int limit = 100000);
      longint start = cycle;
      while (ingress_busy()) begin
        @(posedge clk);
        if (cycle - start > limit) begin
          error("ingress stream not accepted in time");
          return;
        end
      end
    endtask

    function void measure_start();
      measuring         = 1;
      measure_flits     = 0;
      measure_first     = 0;
      measure_last      = 0;
      measure_valid_gap = 0;
    endfunction

    function void measure_stop(string where);
      measuring = 0;
      if (measure_valid_gap)
        error($sformatf("%s: ingress_valid fell inside the measured window", where));
      note($sformatf("%s: %0d flits in %0d cycles (%.1f Gb/s)", where, measure_flits,
                     measure_last - measure_first + 1,
                     256.0 * measure_flits / ((measure_last - measure_first + 1) * period_ns)));
    endfunction

    // ------------------------------------------------------------------------
    // Traffic
    // ------------------------------------------------------------------------

    function int offset_for_port(int port, int lines);
      int granule = 1 << interleave;
      int offset;
      do begin
        int granules = 32768 / granule;
        int index    = (random_range(0, granules - 1) & ~3) | port;
        offset = index * granule + random_range(0, granule - 1);
      end while (offset + lines - 1 > 32'h7FFF);
      return offset;
    endfunction

    function int last_port(line_address_t address, int lines);
      line_address_t last = address + 52'(lines - 1);
      return int'((last >> interleave) & 52'd3);
    endfunction

    function void spread_traffic(int count, page_t pages [$], int first_requester, int requesters,
                                 int place = PLACE_LINE, int write_percent = 40, int atomic_percent = 15);
      for (int i = 0; i < count; i++) begin
        int            kind      = random_range(0, 99);
        logic [3:0]    opcode    = (kind < write_percent) ? OPCODE_WRITE
                                   : (kind < write_percent + atomic_percent) ? OPCODE_ATOMIC : OPCODE_READ;
        int            lines     = (opcode == OPCODE_ATOMIC) ? 1 : random_range(1, 4);
        int            requester = first_requester + i % requesters;
        page_t         page      = pages[random_range(0, pages.size() - 1)];
        line_address_t address   = line_at(page, offset_for_port(spread_port, lines));
        send(request(opcode, requester, lines, address), place);
        spread_port = (last_port(address, lines) + 1) % 4;
      end
    endfunction

    function void interleave_blind_traffic(int count, int first_requester);
      for (int i = 0; i < count; i++) begin
        int            kind    = random_range(0, 2);
        logic [3:0]    opcode  = (kind == 0) ? OPCODE_READ : (kind == 1) ? OPCODE_WRITE : OPCODE_ATOMIC;
        int            port    = i % 4;
        int            offset  = (random_range(0, 1023) << 5) | (port << 3) | (random_range(0, 1) << 2) | port;
        send(request(opcode, first_requester + i % 8, 1, line_at(warm_pages[i % 12], offset)));
      end
    endfunction

    task warm(page_t pages [$], int requester);
      foreach (pages[i])
        send(request(OPCODE_READ, requester, 1, line_at(pages[i], random_range(0, 32767))));
      wait_quiet("warm-up");
    endtask

    // ------------------------------------------------------------------------
    // Repeating patterns of the workload run
    // ------------------------------------------------------------------------

    typedef struct {
      logic [3:0] opcode;
      int         lines;
      int         port;
    } pattern_packet_t;

    // The port is that of the request's first line. A request stays inside
    // one granule where the granule holds it, so at INTERLEAVE 0 its lines go
    // to successive ports and at 4 KB or more all go to the one port.
    function line_address_t line_for_port(page_t page, int port, int lines);
      int granule  = 1 << interleave;
      int granules = 32768 / granule;
      int index    = (random_range(0, granules / 4 - 2) << 2) | port;
      int room     = (granule > lines) ? granule - lines : 0;
      return line_at(page, index * granule + random_range(0, room));
    endfunction

    // beats of one packet on each port, for requests placed as above
    function void add_pattern_beats(ref int beats [4], input pattern_packet_t packet);
      bit one_piece = (1 << interleave) >= packet.lines;
      for (int i = 0; i < (one_piece ? 1 : packet.lines); i++) begin
        int port  = (packet.port + i) % 4;
        int lines = one_piece ? packet.lines : 1;
        case (packet.opcode)
          OPCODE_READ:  beats[port] += 1;
          OPCODE_WRITE: beats[port] += 1 + 4 * lines;
          default:      beats[port] += 2;
        endcase
      end
    endfunction

    // flits that send() takes for the pattern repeated, at most one start a flit
    function int pattern_flits(pattern_packet_t pattern [$], int repeats);
      int position   = 0;
      int start_flit = -1;
      repeat (repeats)
        foreach (pattern[i]) begin
          if (position % 4 != 0 && start_flit == position / 4)
            position += 4 - position % 4;
          start_flit = position / 4;
          position  += packet_slots(pattern[i].opcode, 2'(pattern[i].lines - 1));
        end
      return (position + 3) / 4;
    endfunction

    // repeats that give the stream at least the given number of flits
    function int pattern_repeats(pattern_packet_t pattern [$], int flits);
      return (flits + pattern_flits(pattern, 1) - 1) / pattern_flits(pattern, 1);
    endfunction

    // largest beats a cycle on any port, with a flit a cycle
    function real pattern_load(pattern_packet_t pattern [$], int repeats);
      int beats [4] = '{default: 0};
      int most      = 0;
      foreach (pattern[i])
        add_pattern_beats(beats, pattern[i]);
      foreach (beats[p])
        if (beats[p] > most)
          most = beats[p];
      return real'(most * repeats) / real'(pattern_flits(pattern, repeats));
    endfunction

    function void pattern_add(ref pattern_packet_t pattern [$], input logic [3:0] opcode, int lines, int port);
      pattern_packet_t packet;
      packet.opcode = opcode;
      packet.lines  = lines;
      packet.port   = port % 4;
      pattern.push_back(packet);
    endfunction

    // A random mix of three to eight reads, writes and atomics, drawn again
    // until it holds all three kinds and its load stays under the limit on
    // every port when repeated to the given length.
    function void random_mix(ref pattern_packet_t pattern [$], input int flits, real load_limit);
      bit kinds [3];
      do begin
        pattern.delete();
        kinds = '{default: 0};
        repeat (random_range(3, 8)) begin
          int kind = random_range(0, 2);
          kinds[kind] = 1;
          case (kind)
            0: pattern_add(pattern, OPCODE_READ, random_range(1, 4), random_range(0, 3));
            1: pattern_add(pattern, OPCODE_WRITE, random_range(1, 4), random_range(0, 3));
            default: pattern_add(pattern, OPCODE_ATOMIC, 1, random_range(0, 3));
          endcase
        end
      end while (!(kinds[0] && kinds[1] && kinds[2])
                 || pattern_load(pattern, pattern_repeats(pattern, flits)) >= load_limit);
    endfunction

    function void pattern_traffic(pattern_packet_t pattern [$], int repeats, page_t pages [$], int first_requester,
                                  int requesters);
      int count = 0;
      repeat (repeats)
        foreach (pattern[i]) begin
          int            requester = first_requester + count % requesters;
          page_t         page      = pages[random_range(0, pages.size() - 1)];
          line_address_t address   = line_for_port(page, pattern[i].port, pattern[i].lines);
          packet_record  packet    = request(pattern[i].opcode, requester, pattern[i].lines, address);
          if (i == 0)
            markers.push_back(packet.id);
          send(packet);
          count++;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Sinks and table walk
    // ------------------------------------------------------------------------

    function void set_ready(int sink, int mode, int percent = 50);
      ready_mode[sink]    = mode;
      ready_percent[sink] = percent;
      ready_stretch[sink] = 0;
    endfunction

    function void set_all_ready(int mode, int percent = 50);
      for (int i = 0; i < 6; i++)
        set_ready(i, mode, percent);
    endfunction

    // a fill that nobody asked for
    function void agent_unsolicited(page_t page, media_page_t media_page, bit fault);
      fill_record fill = new;
      fill.page        = page;
      fill.media_page  = media_page;
      fill.fault       = fault;
      fill.due         = cycle;
      fill.hold        = 0;
      fill.unsolicited = 1;
      fill_queue.push_back(fill);
    endfunction

    function void agent_release();
      foreach (fill_queue[i])
        if (fill_queue[i].hold) begin
          fill_queue[i].hold = 0;
          fill_queue[i].due  = cycle;
          return;
        end
    endfunction

    // ------------------------------------------------------------------------
    // AXI4-Lite access
    // ------------------------------------------------------------------------

    task axil_wait(axil_op op);
      longint start = cycle;
      while (!op.done) begin
        @(posedge clk);
        if (cycle - start > 4000) begin
          error($sformatf("axil: access to %h took more than 4000 cycles", op.kind == AXIL_READ ? op.read_address
                                                                                                 : op.write_address));
          return;
        end
      end
    endtask

    task axil_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      axil_op op = axil_post_write(address, data, strobe);
      axil_wait(op);
    endtask

    task axil_read(logic [11:0] address, output logic [31:0] data);
      axil_op op = axil_post_read(address);
      axil_wait(op);
      data = op.read_data;
    endtask

    task axil_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] value;
      axil_read(address, value);
      if ((value & mask) !== (expected & mask))
        error($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
    endtask

    // ------------------------------------------------------------------------
    // Waiting
    // ------------------------------------------------------------------------

    task wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task wait_edge(longint edge_number);
      while (cycle < edge_number)
        @(posedge clk);
    endtask

    task wait_quiet(string where, int limit = 40000);
      longint      start = cycle;
      logic [31:0] status;
      while (ingress_busy() || outputs_pending() || agent_busy()) begin
        @(posedge clk);
        if (cycle - start > limit) begin
          error($sformatf("%s: not drained after %0d cycles", where, limit));
          dump_pending();
          return;
        end
      end
      for (int i = 0; i < 200; i++) begin
        axil_read(REG_STATUS, status);
        if (status[STATUS_IDLE])
          return;
      end
      error($sformatf("%s: STATUS.IDLE stays low (STATUS %h)", where, status));
    endtask

    task core_reset_pulse(int length);
      core_reset_request = 1;
      core_reset_length  = length;
      while (core_reset_request)
        @(posedge clk);
    endtask

    task wait_core_reset_done();
      while (!core_reset_released)
        @(posedge clk);
    endtask

    task axil_reset_pulse(int length);
      axil_reset_request = 1;
      axil_reset_length  = length;
      while (axil_reset_request)
        @(posedge clk);
    endtask

    task wait_axil_reset_done();
      while (!axil_reset_released)
        @(posedge clk);
    endtask

    // ------------------------------------------------------------------------
    // Checks at quiet points
    // ------------------------------------------------------------------------

    task check_counters(string where);
      logic [31:0] value;
      axil_expect(REG_ISSUED,     32'(counters.issued));
      axil_expect(REG_CRC_ERRORS, 32'(counters.crc_errors));
      axil_expect(REG_DUPLICATES, 32'(counters.duplicates));
      axil_expect(REG_GAP_DROPS,  32'(counters.gap_drops));
      axil_expect(REG_GAP_NACKS,  32'(counters.gap_nacks));
      axil_expect(REG_MALFORMED,  32'(counters.malformed));
      axil_expect(REG_FAULTS,     32'(counters.faults));
      axil_expect(REG_FLITS,      32'(flits_since_clear));
      axil_read(REG_MISSES, value);
      if (value != 32'(misses_seen) || longint'(value) > longint'(counters.issued + counters.faults))
        error($sformatf("%s: MISSES %0d, misses seen %0d, translated requests %0d", where, value, misses_seen,
                        counters.issued + counters.faults));
      axil_read(REG_STRAY_FILLS, value);
      if (value != 32'(stray_fills))
        error($sformatf("%s: STRAY_FILLS %0d, expected %0d", where, value, stray_fills));
      note($sformatf("%s: counters checked (issued %0d, crc %0d, duplicates %0d, gap drops %0d, gap NACKs %0d, malformed %0d, faults %0d, misses %0d, stray fills %0d, flits %0d)",
                     where, counters.issued, counters.crc_errors, counters.duplicates, counters.gap_drops,
                     counters.gap_nacks, counters.malformed, counters.faults, misses_seen, stray_fills,
                     flits_since_clear));
    endtask

    task clear_counters_quiet();
      axil_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_CLEAR);
      wait_cycles(8);
      clear_counters();
      flits_since_clear = 0;
      misses_seen       = 0;
      stray_fills       = 0;
    endtask

    task set_interleave_quiet(int value);
      wait_quiet("interleave change");
      axil_write(REG_INTERLEAVE, 32'(value));
      wait_cycles(8);
      request_decoder_model::set_interleave(value);
      axil_expect(REG_INTERLEAVE, 32'(interleave), 32'hF);
    endtask

    task indirect_read(logic [31:0] select, output logic [63:0] entry);
      logic [31:0] status;
      logic [31:0] low;
      logic [31:0] high;
      axil_write(REG_INDIRECT_SELECT, select);
      axil_write(REG_INDIRECT_COMMAND, 32'h1);
      for (int i = 0; i < 50; i++) begin
        axil_read(REG_STATUS, status);
        if (!status[STATUS_BUSY])
          break;
        if (i == 49)
          error("STATUS.INDIRECT_BUSY stays high");
      end
      axil_read(REG_INDIRECT_LOW, low);
      axil_read(REG_INDIRECT_HIGH, high);
      entry = {high, low};
    endtask

    task check_sequence_entry(int requester);
      logic [63:0] entry;
      logic [63:0] expected;
      indirect_read(32'(requester), entry);
      expected        = '0;
      expected[15:0]  = expected_sequence[requester];
      expected[16]    = nacked[requester];
      expected[17]    = nacked_round[requester];
      if (entry !== expected)
        error($sformatf("sequence entry of requester %0d reads %h, expected %h", requester, entry, expected));
    endtask

    // after a set's first replacement, find the way that took the page
    task learn_cache_set(int set);
      logic [63:0] entry;
      int          found = -1;
      if (!cache_learning[set])
        return;
      for (int way = 0; way < 4; way++) begin
        indirect_read(32'h1000 | (way << 8) | set, entry);
        if (entry[63] && entry[62:34] == cache_learning_page[set][36:8])
          found = way;
      end
      if (found < 0)
        error($sformatf("cache set %0d: the page %h of the last fill is in no way", set, cache_learning_page[set]));
      else
        cache_learn(set, found);
      check_cache_set(set);
    endtask

    task check_cache_set(int set, bit required = 1);
      logic [63:0] entry;
      if (!cache_known[set]) begin
        if (required)
          error($sformatf("cache set %0d: its contents are not known to the bench here", set));
        return;
      end
      for (int way = 0; way < 4; way++) begin
        indirect_read(32'h1000 | (way << 8) | set, entry);
        if (cache_valid[set][way]) begin
          if (entry !== cache_entry(set, way))
            error($sformatf("cache set %0d way %0d reads %h, expected %h", set, way, entry, cache_entry(set, way)));
        end else if (entry[63])
          error($sformatf("cache set %0d way %0d reads valid %h, expected invalid", set, way, entry));
      end
    endtask

    task check_reset_values();
      axil_expect(REG_ID,              ID_VALUE);
      axil_expect(REG_CONTROL,         32'h1, 32'h7);
      axil_expect(REG_INTERLEAVE,      32'h0, 32'hF);
      axil_expect(REG_INDIRECT_SELECT, 32'h0, 32'h13FF);
      axil_expect(REG_STATUS,          32'h4, 32'hF);
      for (logic [11:0] address = REG_ISSUED; address <= REG_FLITS; address += 4)
        axil_expect(address, 32'h0);
    endtask

    // ------------------------------------------------------------------------
    // Start of a run
    // ------------------------------------------------------------------------

    task start_run();
      int model_errors;
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD6E8_FEB8_6659_FD93);
      noise_state  = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'hA076_1D64_78BD_642F);
      if (random_state == 0)
        random_state = 1;
      if (noise_state == 0)
        noise_state = 1;
      crc_init();
      model_errors = request_decoder_model::self_test();
      if (model_errors != 0)
        error($sformatf("model self-test: %0d failures", model_errors));
      request_decoder_model::core_reset();
      request_decoder_model::set_interleave(0);
      cache_clear();
      requesters_restart();
      pages_setup();
      set_all_ready(READY_ALWAYS);
      for (int p = 0; p < 4; p++)
        head_fresh[p] = 1;

      // both resets low together for 20 cycles; the engine releases rst_n
      rst_n               = 1'b0;
      axil_rst_n          = 1'b0;
      core_reset_k        = 1;
      core_reset_left     = 20;
      core_reset_released = 0;
      wait_core_reset_done();
      @(negedge clk);
      axil_rst_n   = 1'b1;
      axil_running = 1;

      // tag sweep after the reset
      wait_cycles(8);
      axil_expect(REG_ID, ID_VALUE);
      for (int i = 0; i < 400 && !ingress_ready; i++)
        @(posedge clk);
      if (!ingress_ready)
        error("ingress_ready low 400 cycles after reset");
      last_progress = cycle;
    endtask

    // ------------------------------------------------------------------------
    // Test: workload
    // ------------------------------------------------------------------------

    real lowest_rate;
    int  markers [$];
    // flits of a stream, and flits at its start that are not measured
    localparam int STREAM_FLITS = 1000;
    localparam int LEAD_IN      = 200;

    task stream_begin(int setting);
      set_interleave_quiet(setting);
      clear_counters_quiet();
    endtask

    // every beat of the packet has left the media ports
    function bit packet_sent(int packet_id);
      for (int p = 0; p < 4; p++)
        if (media_expected_packet[p].size() != 0 && media_expected_packet[p][0] <= packet_id)
          return 0;
      return 1;
    endfunction

    // The first flits of a stream are not measured, because the stream
    // starts with empty queues. A pattern stream is measured between the
    // first packets of two periods, four periods apart or a multiple of
    // that, both at the ingress port and at the media ports, and the larger
    // count of cycles is taken. The count at the media ports shows a lag
    // that the queues inside the block take up without lowering
    // ingress_ready before the stream ends.
    task stream_measure(string name);
      string  where   = $sformatf("workload %s", name);
      longint start   = flits_accepted;
      bit     stopped = 0;
      longint marker_flits [$];
      longint marker_in [$];
      longint marker_out [$];
      int     first = -1;
      int     last;
      longint flits;
      longint cycles;
      real    rate;

      while (ingress_busy() || marker_out.size() < markers.size()) begin
        if (!measuring && !stopped && flits_accepted - start >= LEAD_IN)
          measure_start();
        @(posedge clk);
        if (measuring && !ingress_busy()) begin
          measure_stop(where);
          stopped = 1;
        end
        while (marker_in.size() < markers.size() && packets[markers[marker_in.size()]].ingress_edge != 0) begin
          marker_in.push_back(packets[markers[marker_in.size()]].ingress_edge);
          marker_flits.push_back(flits_accepted);
        end
        while (marker_out.size() < marker_in.size() && packet_sent(markers[marker_out.size()]))
          marker_out.push_back(cycle);
        if (cycle - last_progress > 5000) begin
          error($sformatf("%s: stream not sent after 5000 cycles", where));
          break;
        end
      end
      if (measuring)
        measure_stop(where);

      flits  = measure_flits;
      cycles = measure_last - measure_first + 1;
      if (markers.size() != 0) begin
        last = marker_out.size() - 1;
        for (int i = last - 4; i >= 0 && marker_flits[i] - start > LEAD_IN; i -= 4)
          first = i;
        if (first < 0) begin
          error($sformatf("%s: too short to measure", where));
          flits  = 0;
          cycles = 1;
        end else begin
          flits  = marker_flits[last] - marker_flits[first];
          cycles = marker_in[last] - marker_in[first];
          note($sformatf("%s: periods %0d to %0d, %0d flits in %0d cycles at ingress and %0d at the media ports",
                         where, first, last, flits, cycles, marker_out[last] - marker_out[first]));
          if (marker_out[last] - marker_out[first] > cycles)
            cycles = marker_out[last] - marker_out[first];
        end
      end
      markers.delete();

      wait_quiet(where);
      check_counters(where);
      if (misses_seen != 0)
        error($sformatf("%s: %0d misses with a warm cache", where, misses_seen));
      rate = real'(flits) / real'(cycles);
      $display("FIGURE ingress_gbps_%s %.1f", name, 256.0 * rate / period_ns);
      if (flits * 1000 < cycles * 998)
        error($sformatf("%s: a flit in %.4f of the cycles, below 0.998", where, rate));
      if (rate < lowest_rate)
        lowest_rate = rate;
    endtask

    function string pattern_text(pattern_packet_t pattern [$]);
      string text = "";
      foreach (pattern[i])
        case (pattern[i].opcode)
          OPCODE_READ:  text = {text, $sformatf(" R%0d@%0d", pattern[i].lines, pattern[i].port)};
          OPCODE_WRITE: text = {text, $sformatf(" W%0d@%0d", pattern[i].lines, pattern[i].port)};
          default:      text = {text, $sformatf(" A@%0d", pattern[i].port)};
        endcase
      return text;
    endfunction

    task pattern_stream(string name, int setting, pattern_packet_t pattern [$]);
      int repeats;
      stream_begin(setting);
      repeats = pattern_repeats(pattern, STREAM_FLITS);
      note($sformatf("workload %s: INTERLEAVE %0d,%s repeated %0d times, %0d flits, largest port load %.3f",
                     name, setting, pattern_text(pattern), repeats, pattern_flits(pattern, repeats),
                     pattern_load(pattern, repeats)));
      pattern_traffic(pattern, repeats, warm_pages, 16, 32);
      stream_measure(name);
    endtask

    task test_workload();
      pattern_packet_t pattern [$];
      lowest_rate = 1.0e9;
      check_reset_values();
      warm(warm_pages, 0);
      check_counters("workload warm-up");

      // reads, writes and atomics of every length, spread over the ports
      stream_begin(0);
      spread_traffic(700, warm_pages, 16, 32);
      stream_measure("spread_64b");
      stream_begin(6);
      spread_traffic(700, warm_pages, 16, 32);
      stream_measure("spread_4kb");

      // atomics alone over the four ports
      pattern.delete();
      for (int port = 0; port < 4; port++)
        pattern_add(pattern, OPCODE_ATOMIC, 1, port);
      pattern_stream("atomics", 0, pattern);

      // atomics alternating with 1-line writes on two ports, each pair
      // swapping the ports, so that a port carries seven beats in eight cycles
      pattern.delete();
      pattern_add(pattern, OPCODE_ATOMIC, 1, 0);
      pattern_add(pattern, OPCODE_WRITE, 1, 1);
      pattern_add(pattern, OPCODE_ATOMIC, 1, 1);
      pattern_add(pattern, OPCODE_WRITE, 1, 0);
      pattern_stream("atomics_writes", 0, pattern);

      // atomics alternating between ports 1 and 3
      pattern.delete();
      pattern_add(pattern, OPCODE_ATOMIC, 1, 1);
      pattern_add(pattern, OPCODE_ATOMIC, 1, 3);
      pattern_stream("atomics_ports_1_3", 0, pattern);

      // a write over four or three ports from port 0, then an atomic on one of them
      for (int port = 0; port < 4; port++) begin
        pattern.delete();
        pattern_add(pattern, OPCODE_WRITE, 4, 0);
        pattern_add(pattern, OPCODE_ATOMIC, 1, port);
        pattern_stream($sformatf("write4_atomic_port%0d", port), 0, pattern);
      end
      for (int port = 0; port < 3; port++) begin
        pattern.delete();
        pattern_add(pattern, OPCODE_WRITE, 3, 0);
        pattern_add(pattern, OPCODE_ATOMIC, 1, port);
        pattern_stream($sformatf("write3_atomic_port%0d", port), 0, pattern);
      end

      // random repeating mixes at 64 B, every port under 0.9 beats a cycle
      for (int i = 1; i <= 12; i++) begin
        random_mix(pattern, STREAM_FLITS, 0.9);
        pattern_stream($sformatf("mix_64b_%0d", i), 0, pattern);
      end

      // 4-line writes alternating between two ports in 16 KB granules
      for (int first = 0; first < 3; first++)
        for (int second = first + 1; second < 4; second++) begin
          pattern.delete();
          pattern_add(pattern, OPCODE_WRITE, 4, first);
          pattern_add(pattern, OPCODE_WRITE, 4, second);
          pattern_stream($sformatf("writes_16kb_ports_%0d_%0d", first, second), 8, pattern);
        end

      // In 4 KB granules, a 4-line write to port p, two atomics to p + 1, a
      // 4-line write to p + 2 and two atomics to p + 3. Starting at p + 2
      // gives the same stream half a period later.
      for (int port = 0; port < 2; port++) begin
        pattern.delete();
        pattern_add(pattern, OPCODE_WRITE, 4, port);
        pattern_add(pattern, OPCODE_ATOMIC, 1, port + 1);
        pattern_add(pattern, OPCODE_ATOMIC, 1, port + 1);
        pattern_add(pattern, OPCODE_WRITE, 4, port + 2);
        pattern_add(pattern, OPCODE_ATOMIC, 1, port + 3);
        pattern_add(pattern, OPCODE_ATOMIC, 1, port + 3);
        pattern_stream($sformatf("writes_atomics_4kb_port%0d", port), 6, pattern);
      end

      // the lowest stream, so that the target judges every stream
      $display("FIGURE ingress_gbps %.1f", 256.0 * lowest_rate / period_ns);
    endtask

    // ------------------------------------------------------------------------
    // Test: latency
    // ------------------------------------------------------------------------

    task test_latency();
      longint figure;
      warm(warm_pages, 0);
      for (int i = 0; i < 160; i++) begin
        int            port    = random_range(0, 3);
        int            lines   = random_range(1, 4);
        page_t         page    = warm_pages[random_range(0, warm_pages.size() - 1)];
        line_address_t address = line_at(page, offset_for_port(port, lines));
        packet_record  packet  = request(OPCODE_READ, 1 + i % 8, lines, address);
        packet.probe = 1;
        send(packet, PLACE_SLOT + random_range(0, 1));
        wait_cycles(random_range(12, 16));
        if (i == 79)
          set_interleave_quiet(4);
      end
      wait_quiet("latency");
      check_counters("latency");
      if (latency_count != 160)
        error($sformatf("latency: %0d of 160 probes measured", latency_count));
      if (latency_max > 7)
        error($sformatf("latency: %0d cycles, over the limit of 7", latency_max));
      figure = latency_max;

      // Reads that end two to a flit (the last waits a cycle in the
      // descriptor queue) and flits with two starts: held to the limit, but
      // they are not uncontended, so they stay out of the figure.
      for (int i = 0; i < 20; i++) begin
        latency_max = 0;
        for (int j = 0; j < 3; j++) begin
          packet_record packet = request(OPCODE_READ, 9, 1, line_at(warm_pages[j], 4 * i + j));
          packet.probe = 1;
          send(packet, (j != 0) ? PLACE_DENSE : (i % 2) ? PLACE_FLIT : PLACE_SLOT + 3);
        end
        wait_quiet("reads ending two to a flit");
        if (latency_max > 7)
          error($sformatf("reads ending two to a flit: latency %0d, over the limit of 7", latency_max));
      end

      latency_of_writes();
      latency_beside_held_ports();
      latency_beside_indirect_reads();
      check_counters("latency");
      $display("FIGURE read_latency_cycles %0d", figure);
    endtask

    // One probe alone in the pipeline, whose command must be offered in
    // exactly the cycle of the hit path.
    task probe_alone(packet_record packet, int expected, string where);
      longint count_before = latency_count;
      packet.probe = 1;
      latency_max  = 0;
      send(packet, PLACE_FLIT);
      wait_ingress_drained();
      wait_cycles(expected + 30);
      if (latency_count != count_before + 1)
        error($sformatf("%s: the command of packet %0d was not offered within %0d cycles", where, packet.id,
                        expected + 30));
      else if (latency_max != expected)
        error($sformatf("%s: command of packet %0d offered in cycle %0d, expected cycle %0d", where, packet.id,
                        latency_max, expected));
    endtask

    // A write's or an atomic's command takes the stages of a read, and stage
    // T moves it as soon as its port has a free beat and is not locked. The
    // write ahead of each probe goes to each port in turn. Each probe is one
    // piece, because the later pieces of a write leave T one a cycle.
    task latency_of_writes();
      string kind_name [2] = '{"write", "atomic"};
      set_interleave_quiet(2);
      for (int previous = 0; previous < 4; previous++)
        for (int port = 0; port < 4; port++)
          for (int kind = 0; kind < 2; kind++) begin
            logic [3:0] opcode = kind ? OPCODE_ATOMIC : OPCODE_WRITE;
            int         lines  = kind ? 1 : random_range(1, 4);
            send(request(OPCODE_WRITE, 17, random_range(1, 4),
                         line_at(warm_pages[previous], offset_for_port(previous, 4) & ~3)));
            wait_quiet("write ahead of a probe");
            probe_alone(request(opcode, 18, lines, line_at(warm_pages[port + 4], offset_for_port(port, 4) & ~3)), 6,
                        $sformatf("%s to port %0d after a write to port %0d", kind_name[kind], port, previous));
            wait_quiet("write probe");
          end
    endtask

    // Three ports each hold a 4-line write piece that cannot finish behind
    // a low ready, so those ports stay locked. The fourth port is free, and
    // its write's command still takes the stages of a read.
    task latency_beside_held_ports();
      set_interleave_quiet(2);
      for (int port = 0; port < 4; port++) begin
        for (int other = 0; other < 4; other++)
          if (other != port) begin
            ready_force_low[other] = 1;
            send(request(OPCODE_WRITE, 19, 4, line_at(warm_pages[other], offset_for_port(other, 4) & ~3)));
          end
        wait_ingress_drained();
        wait_cycles(30);
        probe_alone(request(OPCODE_WRITE, 20, random_range(1, 4),
                            line_at(warm_pages[port + 4], offset_for_port(port, 4) & ~3)), 6,
                    $sformatf("write to port %0d while the other ports hold theirs", port));
        for (int other = 0; other < 4; other++)
          ready_force_low[other] = 0;
        wait_quiet("held ports");
      end
    endtask

    // Reads at one a flit, in groups of three with an idle flit after each,
    // while indirect reads run. Each indirect read takes one cycle between
    // descriptors and the idle flit wins it back, so no read waits more
    // than one cycle beyond the hit path.
    task latency_beside_indirect_reads();
      int accesses       = 0;
      int indirect_reads = 0;
      latency_max = 0;
      for (int i = 0; i < 360; i++) begin
        line_address_t address = line_at(warm_pages[i % 12], offset_for_port(i % 4, 1));
        packet_record  packet  = request(OPCODE_READ, 1 + i % 8, 1, address);
        packet.probe = 1;
        send(packet, PLACE_FLIT);
        if (i % 3 == 2)
          send_idle_flits(1);
      end
      while (ingress_busy()) begin
        if (accesses % 2) begin
          check_cache_set(200);
          indirect_reads += 4;
        end else begin
          check_sequence_entry(100 + accesses);
          indirect_reads++;
        end
        accesses++;
      end
      wait_quiet("reads beside indirect reads");
      note($sformatf("reads beside indirect reads: %0d indirect reads, latency up to %0d", indirect_reads,
                     latency_max));
      if (indirect_reads < 8)
        error($sformatf("reads beside indirect reads: only %0d indirect reads ran during the reads", indirect_reads));
      if (latency_max > 7)
        error($sformatf("reads beside indirect reads: latency %0d, but an indirect read takes one cycle",
                        latency_max));
    endtask

    // ------------------------------------------------------------------------
    // Test: errors
    // ------------------------------------------------------------------------

    task test_errors();
      page_t         page = warm_pages[0];
      page_t         other;
      page_t         unused;
      line_address_t address;
      packet_record  packet;
      int            requester;
      logic [3:0]    kinds [4] = '{OPCODE_READ, OPCODE_WRITE, OPCODE_ATOMIC, 4'h5};

      warm(warm_pages, 0);
      set_all_ready(READY_RANDOM, 80);

      // CRC failure of every kind, at every place, then the gap and its replay
      for (int k = 0; k < 4; k++)
        for (int where = 0; where < 6; where++) begin
          int base;
          requester = 20 + k;
          base      = next_sequence[requester];
          address = line_at(warm_pages[random_range(0, 11)], random_range(0, 32000));
          send(request(OPCODE_READ, requester, 1, address));
          packet = request(kinds[k], requester, (kinds[k] == OPCODE_WRITE) ? random_range(1, 4) : 1, address);
          corrupt(packet, where);
          send(packet);
          send(request(OPCODE_READ, requester, 2, address));
          send(request(OPCODE_WRITE, requester, 1, address));
          requester_round[requester] = !requester_round[requester];
          next_sequence[requester]   = 16'(base + 1);
          send(request(kinds[k], requester, 1, address));
          send(request(OPCODE_READ, requester, 2, address));
          send(request(OPCODE_WRITE, requester, 1, address));
        end
      wait_quiet("CRC failures");
      forged_trailers();
      check_counters("CRC failures");
      for (int r = 20; r < 24; r++)
        check_sequence_entry(r);

      // reserved header bits are ignored
      for (int i = 0; i < 24; i++) begin
        logic [3:0] opcode = kinds[i % 3];
        packet = request(opcode, 25, (opcode == OPCODE_ATOMIC) ? 1 : random_range(1, 4),
                         line_at(warm_pages[i % 12], offset_for_port(i % 4, 4)));
        set_reserved_bits(packet);
        send(packet, (i % 2) ? PLACE_DENSE : PLACE_LINE);
      end
      wait_quiet("reserved bits");

      // a gap, NACKed once a round; the replay is lost again, then succeeds
      requester = 30;
      address   = line_at(page, 100);
      for (int s = 0; s < 3; s++)
        send(request(OPCODE_READ, requester, 1, address));
      send(request_at(OPCODE_READ, requester, 1, address, 4, 0));
      send(request_at(OPCODE_WRITE, requester, 2, address, 5, 0));
      send(request_at(OPCODE_READ, requester, 1, address, 6, 0));
      send(request_at(OPCODE_READ, requester, 1, address, 4, 1));
      send(request_at(OPCODE_READ, requester, 1, address, 5, 1));
      packet = request_at(OPCODE_READ, requester, 1, address, 3, 0);
      corrupt(packet, 0);
      send(packet);
      send(request_at(OPCODE_ATOMIC, requester, 1, address, 4, 0));
      send(request_at(OPCODE_READ, requester, 1, address, 5, 0));
      send(request_at(OPCODE_READ, requester, 1, address, 3, 1));
      send(request_at(OPCODE_READ, requester, 1, address, 4, 1));
      send(request_at(OPCODE_WRITE, requester, 3, address, 5, 1));
      send(request_at(OPCODE_READ, requester, 1, address, 6, 1));
      next_sequence[requester] = 7;
      requester_round[requester] = 1;
      wait_quiet("gap and replay");
      check_sequence_entry(requester);

      // the NACK flag stays set until the expected packet arrives
      requester = 31;
      send(request_at(OPCODE_READ, requester, 1, address, 2, 0));
      wait_quiet("gap left open");
      check_sequence_entry(requester);
      send(request_at(OPCODE_READ, requester, 1, address, 3, 0));
      send(request_at(OPCODE_READ, requester, 1, address, 0, 1));
      send(request_at(OPCODE_READ, requester, 1, address, 1, 1));
      next_sequence[requester] = 2;
      requester_round[requester] = 1;

      // duplicates and the edges of the window
      requester = 32;
      for (int s = 0; s < 5; s++)
        send(request(OPCODE_READ, requester, 1, address));
      send(request_at(OPCODE_READ, requester, 1, address, 4, 1));
      send(request_at(OPCODE_WRITE, requester, 1, address, 0, 0));
      send(request_at(OPCODE_READ, requester, 1, address, 16'hFFFF, 0));
      send(request_at(OPCODE_READ, requester, 1, address, 5 + 16'h8000, 0));
      send(request_at(OPCODE_READ, requester, 1, address, 5 + 16'h7FFF, 0));
      send(request_at(OPCODE_READ, requester, 1, address, 5 + 16'h7FFE, 0));
      send(request_at(OPCODE_READ, requester, 1, address, 5, 1));
      next_sequence[requester] = 6;
      requester_round[requester] = 1;
      wait_quiet("duplicates");
      check_sequence_entry(31);
      check_sequence_entry(32);
      check_counters("sequence rules");

      // malformed packets: opcodes, atomic lines, and the end of a 2 MB page
      requester = 40;
      foreach (kinds[i]) begin
        header_t header = request_header(4'h0, requester, 1, line_at(page, 5));
        header.opcode = (i == 0) ? 4'h0 : (i == 1) ? 4'h4 : (i == 2) ? 4'h8 : 4'hF;
        send(make_packet(header));
      end
      for (int lines = 2; lines <= 4; lines++) begin
        header_t header = request_header(OPCODE_ATOMIC, requester, lines, line_at(page, 6));
        send(make_packet(header));
      end
      for (int offset = 32'h7FFD; offset <= 32'h7FFF; offset++)
        for (int lines = 1; lines <= 4; lines++) begin
          send(request(OPCODE_READ, requester, lines, line_at(page, offset)));
          send(request(OPCODE_WRITE, requester, lines, line_at(page, offset)));
        end
      send(request(OPCODE_READ, requester, 4, line_at(page, 32'h7FFC)));
      send(request(OPCODE_WRITE, requester, 4, line_at(page, 32'h7FFC)));
      send(request(OPCODE_ATOMIC, requester, 1, line_at(page, 32'h7FFF)));
      send(request_at(4'h9, requester, 1, line_at(page, 5), int'(next_sequence[requester]) + 2, 0));
      send(request_at(4'h9, requester, 1, line_at(page, 5), int'(next_sequence[requester]) - 1, 0));
      wait_quiet("malformed");
      check_sequence_entry(requester);
      check_counters("malformed");

      // translation faults: NACKed, the expected value advanced, nothing cached
      requester = 50;
      foreach (fault_list[i]) begin
        send(request(OPCODE_READ, requester, 2, line_at(fault_list[i], 40)));
        send(request(OPCODE_WRITE, requester, 1, line_at(fault_list[i], 41)));
        send(request(OPCODE_READ, requester, 1, line_at(warm_pages[2], 7)));
        send(request(OPCODE_ATOMIC, requester + 1, 1, line_at(fault_list[i], 42)));
        send(request(OPCODE_READ, requester + 1, 1, line_at(fault_list[i], 43)));
      end
      // a copy of a fault-NACKed packet is a duplicate and draws no NACK
      packet = request(OPCODE_READ, requester, 1, line_at(fault_list[0], 44));
      send(packet);
      send(copy_of(packet));
      send(request(OPCODE_READ, requester, 1, line_at(warm_pages[2], 45)));
      send(copy_of(packet));
      wait_quiet("faults");
      check_sequence_entry(requester);
      check_sequence_entry(requester + 1);
      check_counters("faults");
      check_cache_set(40);

      // fills that nobody asked for: a wrong translation, a fault, and a page in use
      unused = cold_page();
      other  = cold_page();
      agent_unsolicited(unused, media_page_t'(random32()), 0);
      agent_unsolicited(other, media_page_t'(random32()), 1);
      agent_unsolicited(warm_pages[3], media_page_t'(random32()), 0);
      wait_cycles(30);
      send(request(OPCODE_WRITE, 60, 2, line_at(unused, 300)));
      send(request(OPCODE_READ, 60, 1, line_at(other, 301)));
      send(request(OPCODE_READ, 60, 1, line_at(warm_pages[3], 302)));
      wait_quiet("unsolicited fills");
      check_counters("unsolicited fills");
      check_cache_set(int'(unused[7:0]));

      // a CRC failure, a gap drop and a duplicate to a new page never miss
      unused = cold_page();
      packet = request(OPCODE_READ, 61, 1, line_at(unused, 1));
      corrupt(packet, 0);
      send(packet);
      send(request_at(OPCODE_READ, 62, 1, line_at(unused, 2), 9, 0));
      send(request_at(OPCODE_READ, 62, 1, line_at(unused, 3), 12, 0));
      send(request_at(OPCODE_WRITE, 32, 1, line_at(unused, 4), 0, 0));
      wait_quiet("dropped packets");
      check_counters("dropped packets");

      pipeline_bypass_cases();
      pipeline_stall_cases();

      // sequence wrap-around of one requester, with the window edges
      // E + 0x7FFF, E + 0x8000 and E - 1 just before the wrap and after it
      requester = 70;
      for (int s = 0; s < 65536 + 4; s++) begin
        int port = s % 4;
        if (s == 16'hFFFE || s == 65536 + 2) begin
          send(request_at(OPCODE_READ, requester, 1, address, s + 16'h7FFF, 0));
          send(request_at(OPCODE_WRITE, requester, 1, address, s + 16'h8000, 0));
          send(request_at(OPCODE_READ, requester, 1, address, s - 1, 0));
        end
        send(request(OPCODE_READ, requester, 1, line_at(warm_pages[s % 12], 4 * (s % 4096) + port)));
      end
      send(request_at(OPCODE_READ, requester, 1, address, 16'hFFFF, 0));
      send(request_at(OPCODE_READ, requester, 1, address, 16'h8004, 0));
      send(request_at(OPCODE_READ, requester, 1, address, 16'h8003, 0));
      wait_quiet("wrap-around", 200000);
      check_sequence_entry(requester);
      check_counters("errors");
    endtask

    // Each packet's trailer is wrong, but the packet would pass if its trailer
    // were taken one to three slots later in the same flit, with the slots
    // between forced to zero. The real packet with the same sequence number
    // follows, placed densely or in the next flit.
    task forged_trailers();
      int            requester = 24;
      logic [3:0]    kinds [3] = '{OPCODE_READ, OPCODE_WRITE, OPCODE_ATOMIC};
      line_address_t address   = line_at(warm_pages[7], 300);
      for (int k = 0; k < 3; k++)
        for (int start = 0; start < 4; start++)
          for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
            int           lines = (kinds[k] == OPCODE_WRITE) ? random_range(1, 4) : 1;
            packet_record packet;
            int           last_slot;
            packet    = make_packet(request_header(kinds[k], requester, lines, address));
            last_slot = (start + packet.slots.size() - 1) % 4;
            next_sequence[requester] = next_sequence[requester] - 16'd1;
            if (last_slot == 3) begin
              corrupt(packet, 1);
            end else begin
              packet.slots[packet.slots.size() - 1] = forged_trailer(packet.slots, packet.slots.size() - 1,
                                                                     random_range(1, 3 - last_slot), random32() | 32'h1);
            end
            send(packet, PLACE_SLOT + start);
            send(request(kinds[k], requester, lines, address), repeat_count ? PLACE_DENSE : PLACE_FLIT);
          end
      wait_quiet("forged trailers");
      check_sequence_entry(requester);
    endtask

    // Packets of one requester back to back, with one idle flit and with two
    // between them, and a copy of the second after each pair: the bypass
    // must cover the write of the S register and the one before it.
    task pipeline_bypass_cases();
      int           requester = 80;
      packet_record packet;
      for (int gap = 0; gap < 3; gap++)
        for (int kind = 0; kind < 2; kind++) begin
          logic [3:0] opcode = kind ? OPCODE_WRITE : OPCODE_READ;
          send(request(opcode, requester, 1, line_at(warm_pages[gap], 8 * gap + kind)), PLACE_FLIT);
          if (gap != 0)
            send_idle_flits(gap);
          packet = request(OPCODE_READ, requester, 2, line_at(warm_pages[gap + 3], 8 * gap + kind));
          send(packet, PLACE_FLIT);
          send(copy_of(packet), PLACE_FLIT);
        end
      for (int gap = 0; gap < 3; gap++) begin
        send(request(OPCODE_READ, requester, 1, line_at(warm_pages[4], gap)), PLACE_DENSE);
        packet = request(OPCODE_READ, requester, 1, line_at(warm_pages[5], gap));
        send(packet, PLACE_DENSE);
        send(copy_of(packet), PLACE_DENSE);
      end
      wait_quiet("bypass");
      check_sequence_entry(requester);
    endtask

    // Requester A's gap NACK waits in S for completion space while B's packet
    // is in C and A's next packet is in L. B's packet is one ahead in a new
    // round (its own gap NACK) or at its expected value (accepted once), and
    // A's next packet must see A's updated entry (dropped without a NACK).
    // The queue depth and the edge at which S stalls are not visible, so the
    // number of NACKs ahead and the release of completion_ready are swept.
    task pipeline_stall_cases();
      int          a = 81;
      int          b = 82;
      int          filler = 83;
      int          a_expected;
      int          b_expected;
      bit          b_round = 0;
      line_address_t address = line_at(warm_pages[6], 77);
      for (int variant = 0; variant < 2; variant++)
        for (int fillers = 2; fillers <= 6; fillers++)
          for (int delay = 0; delay <= 8; delay++) begin
            // A expects a_expected with no NACK pending; B was NACKed in b_round
            send(request(OPCODE_READ, a, 1, address));
            send(request(OPCODE_READ, b, 1, address));
            a_expected = next_sequence[a];
            b_expected = next_sequence[b];
            b_round    = !b_round;
            send(request_at(OPCODE_READ, b, 1, address, b_expected + 2, b_round));
            wait_quiet("stall case set-up");

            ready_force_low[SINK_COMPLETION] = 1;
            for (int i = 0; i < fillers; i++)
              send(make_packet(request_header(4'hB, filler, 1, address)), PLACE_DENSE);
            send(request_at(OPCODE_READ, a, 1, address, a_expected + 1, 0), PLACE_DENSE);
            if (variant == 0)
              send(request_at(OPCODE_READ, b, 1, address, b_expected + 1, !b_round), PLACE_DENSE);
            else
              send(request_at(OPCODE_WRITE, b, 1, address, b_expected, b_round), PLACE_DENSE);
            send(request_at(OPCODE_READ, a, 1, address, a_expected + 2, 0), PLACE_DENSE);
            wait_ingress_drained();
            wait_cycles(delay);
            ready_force_low[SINK_COMPLETION] = 0;
            wait_quiet("stall case");
            if (variant == 0)
              b_round = !b_round;
            else
              next_sequence[b] = next_sequence[b] + 16'd1;

            // A replays from its expected value in the next round
            send(request_at(OPCODE_READ, a, 1, address, a_expected, 1));
            next_sequence[a] = 16'(a_expected + 1);
          end
      wait_quiet("stall cases");
      check_sequence_entry(a);
      check_sequence_entry(b);
      check_counters("stall cases");
    endtask

    // ------------------------------------------------------------------------
    // Test: backpressure
    // ------------------------------------------------------------------------

    task test_backpressure();
      page_t  pages [$];
      longint misses_before;
      longint flits_before;
      warm(warm_pages, 0);
      pages = warm_pages;
      for (int i = 0; i < 6; i++)
        pages.push_back(cold_page());
      pages.push_back(fault_list[0]);

      // every ready toggling each cycle, ingress with gaps
      set_all_ready(READY_TOGGLE);
      ingress_gap_percent = 20;
      spread_traffic(300, pages, 0, 12);
      for (int i = 0; i < 20; i++)
        send(make_packet(request_header(4'hE, 90, 1, line_at(pages[0], i))));
      wait_quiet("toggling readies");
      check_counters("toggling readies");

      // long stretches low on every port
      set_interleave_quiet(2);
      set_all_ready(READY_BURSTY);
      ingress_gap_percent = 0;
      spread_traffic(400, pages, 0, 12);
      wait_quiet("bursty readies", 100000);
      check_counters("bursty readies");

      // writes and atomics piling up on one port behind its own ready
      for (int setting = 0; setting < 3; setting++) begin
        set_interleave_quiet((setting == 0) ? 0 : (setting == 1) ? 3 : 8);
        set_all_ready(READY_RANDOM, 70);
        set_ready(2, (setting == 1) ? READY_TOGGLE : READY_BURSTY);
        for (int i = 0; i < 150; i++) begin
          int         kind   = random_range(0, 9);
          logic [3:0] opcode = (kind < 6) ? OPCODE_WRITE : (kind < 8) ? OPCODE_ATOMIC : OPCODE_READ;
          int         lines  = (opcode == OPCODE_ATOMIC) ? 1 : random_range(1, 4);
          int         port   = (random_range(0, 9) < 8) ? 2 : random_range(0, 3);
          send(request(opcode, 100 + i % 6, lines, line_at(pages[i % 12], offset_for_port(port, lines))),
               (random_range(0, 3) == 0) ? PLACE_DENSE : PLACE_LINE);
        end
        wait_quiet("one port", 100000);
      end
      check_counters("one port");

      // media ports held low while writes stream in: the queues fill, and
      // ingress_ready must fall
      set_all_ready(READY_ALWAYS);
      set_interleave_quiet(0);
      for (int p = 0; p < 4; p++)
        ready_force_low[p] = 1;
      ingress_ready_fell = 0;
      for (int i = 0; i < 120; i++)
        send(request(OPCODE_WRITE, 91 + i % 3, 4, line_at(warm_pages[i % 12], 4 * random_range(0, 8000))));
      wait_cycles(1500);
      if (!ingress_ready_fell)
        error("media ports held low: ingress_ready never fell");
      note($sformatf("media ports held low: %0d flits accepted, %0d slots waiting", flits_since_clear,
                     stream_data.size()));
      for (int p = 0; p < 4; p++)
        ready_force_low[p] = 0;
      set_all_ready(READY_RANDOM, 60);
      wait_quiet("full queues", 100000);

      // a miss held while 4-line writes stream in: the descriptor queue fills
      // behind it, and ingress_ready must fall
      set_all_ready(READY_ALWAYS);
      agent_hold_new = 1;
      misses_before  = misses_seen;
      send(request(OPCODE_READ, 96, 1, line_at(cold_page(), 5)));
      for (int i = 0; i < 200; i++)
        send(request(OPCODE_WRITE, 88 + i % 4, 4, line_at(warm_pages[i % 12], offset_for_port(i % 4, 4))));
      while (misses_seen == misses_before)
        @(posedge clk);
      flits_before       = flits_accepted;
      ingress_ready_fell = 0;
      wait_cycles(1500);
      agent_hold_new = 0;
      if (!ingress_ready_fell)
        error("miss held: ingress_ready never fell");
      note($sformatf("miss held for 1500 cycles: %0d flits taken behind it", flits_accepted - flits_before));
      agent_release();
      wait_quiet("miss held", 100000);

      payload_buffer_full();

      // completion port held low behind many NACKs
      ready_force_low[SINK_COMPLETION] = 1;
      ingress_ready_fell = 0;
      for (int i = 0; i < 40; i++)
        send(make_packet(request_header(4'hC, 95, 1, line_at(pages[0], i))));
      for (int i = 0; i < 20; i++)
        send(request(OPCODE_READ, 96, 1, line_at(pages[1], i)));
      wait_cycles(600);
      if (!ingress_ready_fell)
        error("completion port held low: ingress_ready never fell");
      ready_force_low[SINK_COMPLETION] = 0;
      wait_quiet("full completion queue");

      // a request accepted while every credit of its port is held: it executes
      // once when the port drains, and the requester's next one after it
      set_all_ready(READY_ALWAYS);
      for (int trial = 0; trial < 3; trial++) begin
        ready_force_low[1] = 1;
        for (int i = 0; i < 10 + 2 * trial; i++)
          send(request(OPCODE_READ, 98, 1, line_at(pages[i % 12], 4 * i + 1)), PLACE_DENSE);
        send(request(OPCODE_WRITE, 99, 1, line_at(pages[3], 4 * trial + 1)), PLACE_DENSE);
        send(request(OPCODE_READ, 99, 1, line_at(pages[4], 4 * trial + 2)), PLACE_DENSE);
        send(request(OPCODE_READ, 99, 1, line_at(pages[5], 4 * trial + 1)), PLACE_DENSE);
        wait_cycles(40);
        ready_force_low[1] = 0;
        wait_quiet("port without credit");
      end
      check_sequence_entry(99);

      // miss port held low
      ready_force_low[SINK_MISS] = 1;
      send(request(OPCODE_READ, 97, 1, line_at(cold_page(), 1)));
      send(request(OPCODE_READ, 97, 1, line_at(pages[1], 2)));
      wait_cycles(300);
      ready_force_low[SINK_MISS] = 0;
      wait_quiet("miss port held low");
      set_all_ready(READY_ALWAYS);
      check_counters("backpressure");
    endtask

    // One port held low under its write while writes to the other ports go
    // on: line slots are released in allocation order, so the slots behind
    // the held write fill the whole payload buffer before ingress_ready falls.
    // Writes of one line between the rounds move the held write through the
    // buffer's slots. At 1 KB granules a 4-line write on a 4-line boundary is
    // one piece, and its 17 beats do not fit in the held port's queue.
    task payload_buffer_full();
      longint flits_before;
      longint most = 0;
      set_interleave_quiet(4);
      for (int round = 0; round < 16; round++) begin
        for (int i = 0; i < 17; i++)
          send(request(OPCODE_WRITE, 94, 1, line_at(warm_pages[i % 12], offset_for_port(1 + i % 3, 1))));
        wait_quiet("payload buffer shift");
        ready_force_low[0] = 1;
        send(request(OPCODE_WRITE, 92, 4, line_at(warm_pages[round % 12], offset_for_port(0, 4) & ~3)));
        for (int i = 0; i < 90; i++)
          send(request((i % 9 == 8) ? OPCODE_ATOMIC : OPCODE_WRITE, 93 + i % 3, (i % 9 == 8) ? 1 : 4,
                       line_at(warm_pages[i % 12], offset_for_port(1 + i % 3, 4) & ~3)));
        wait_cycles(20);
        flits_before       = flits_accepted;
        ingress_ready_fell = 0;
        for (int i = 0; i < 1500 && !ingress_ready_fell; i++)
          @(posedge clk);
        wait_cycles(30);
        if (!ingress_ready_fell)
          error("one port held low: ingress_ready never fell");
        if (flits_accepted - flits_before > most)
          most = flits_accepted - flits_before;
        ready_force_low[0] = 0;
        wait_quiet("payload buffer full", 100000);
      end
      note($sformatf("one port held low under a write: up to %0d flits taken behind it", most));
      check_counters("payload buffer full");
    endtask

    // ------------------------------------------------------------------------
    // Test: framing
    // ------------------------------------------------------------------------

    task test_framing();
      page_t         page;
      line_address_t address;
      packet_record  packet;
      longint        start;
      longint        flits;
      warm(warm_pages, 0);

      // dense 3-slot reads, ending two to a flit
      spread_traffic(200, warm_pages, 0, 8, PLACE_LINE, 0, 0);
      wait_quiet("dense reads");

      // the three-read case at slot 3: its last read waits one cycle
      for (int i = 0; i < 20; i++) begin
        latency_max = 0;
        for (int j = 0; j < 3; j++) begin
          packet = request(OPCODE_READ, 5, random_range(1, 4), line_at(warm_pages[j], random_range(0, 32000) & ~3));
          packet.probe = 1;
          send(packet, (j == 0) ? PLACE_SLOT + 3 : PLACE_LINE);
        end
        wait_quiet("three reads");
        if (latency_max > 7)
          error($sformatf("three reads ending two to a flit: latency %0d", latency_max));
      end

      // flits with two starts (slots 0 and 3)
      for (int i = 0; i < 100; i++) begin
        send(request(OPCODE_READ, 6, 1, line_at(warm_pages[i % 12], i)), PLACE_FLIT);
        send(request((i % 3 == 0) ? OPCODE_WRITE : (i % 3 == 1) ? OPCODE_ATOMIC : OPCODE_READ, 7,
                     (i % 3 == 1) ? 1 : random_range(1, 4), line_at(warm_pages[(i + 5) % 12], 2 * i)),
             PLACE_SLOT + 3);
      end
      wait_quiet("two starts");

      // back-to-back packets of one requester behind a miss
      agent_delay_min = 40;
      agent_delay_max = 60;
      for (int round = 0; round < 4; round++) begin
        page = cold_page();
        send(request(OPCODE_WRITE, 8, 2, line_at(page, 10)), PLACE_DENSE);
        send(request(OPCODE_READ, 9, 1, line_at(warm_pages[1], 11)), PLACE_DENSE);
        send(request(OPCODE_READ, 10, 1, line_at(page, 12)), PLACE_DENSE);
        for (int j = 0; j < 6; j++)
          send(request((j % 2) ? OPCODE_READ : OPCODE_ATOMIC, 8, 1, line_at((j < 3) ? page : warm_pages[j], 13 + j)),
               PLACE_DENSE);
      end
      wait_quiet("behind a miss");
      agent_delay_min = 3;
      agent_delay_max = 25;

      // two reads of one uncached page back to back, in one flit, and with an
      // idle flit between: one miss, the second read hits after the fill,
      // and the page sits in one way
      for (int i = 0; i < 6; i++) begin
        page = cold_page();
        agent_delay_min = (i < 3) ? 0 : 30;
        agent_delay_max = (i < 3) ? 2 : 40;
        send(request(OPCODE_READ, 15, 1, line_at(page, 20)), PLACE_FLIT);
        if (i % 3 == 2)
          send_idle_flits(1);
        send(request(OPCODE_READ, (i % 3 == 1) ? 15 : 16, 2, line_at(page, 21)),
             (i % 3 == 1) ? PLACE_DENSE : PLACE_FLIT);
        wait_quiet("two reads of one page");
        check_cache_set(int'(page[7:0]));
      end
      agent_delay_min = 3;
      agent_delay_max = 25;
      check_counters("two reads of one page");

      // back-to-back packets of one requester behind a full media queue
      ready_force_low[2] = 1;
      for (int j = 0; j < 24; j++)
        send(request((j % 3 == 0) ? OPCODE_WRITE : OPCODE_READ, 11, 1,
                     line_at(warm_pages[j % 12], 4 * j + ((j < 12) ? 2 : j % 4))), PLACE_DENSE);
      wait_cycles(200);
      ready_force_low[2] = 0;
      wait_quiet("behind a full queue");

      // a write followed at once by a read of the same address
      for (int setting = 0; setting < 2; setting++) begin
        set_interleave_quiet(setting ? 6 : 0);
        for (int i = 0; i < 40; i++) begin
          int lines = random_range(1, 4);
          address = line_at(warm_pages[i % 12], offset_for_port(i % 4, lines));
          send(request(OPCODE_WRITE, 12, lines, address), PLACE_SLOT + random_range(0, 3));
          send(request(OPCODE_READ, 13, lines, address), PLACE_DENSE);
          if (i % 5 == 0)
            send(request(OPCODE_ATOMIC, 12, 1, address), PLACE_DENSE);
        end
        wait_quiet("read after write");
      end
      check_counters("framing");

      // 4-line writes alternating ports 0 and 1 at 16 KB granules; 12 is stored as 8
      set_interleave_quiet(12);
      ingress_low_run_max = 0;
      for (int i = 0; i < 60; i++)
        send(request(OPCODE_WRITE, 14 + i % 4, 4,
                     line_at(warm_pages[i % 12], 256 * (i % 2) + 1024 * random_range(0, 31) + 4 * random_range(0, 63))));
      measure_start();
      wait_ingress_drained();
      measuring = 0;
      start = measure_first;
      flits = measure_flits;
      note($sformatf("bank conflict: 4-line writes alternating two ports: %0d flits in %0d cycles, %.1f Gb/s, longest ingress_ready low run %0d cycles",
                     flits, measure_last - start + 1, 256.0 * flits / ((measure_last - start + 1) * period_ns),
                     ingress_low_run_max));
      if (ingress_low_run_max > 32)
        error($sformatf("bank conflict: ingress_ready low for %0d cycles in a row", ingress_low_run_max));
      wait_quiet("bank conflict");
      check_counters("framing");
    endtask

    // ------------------------------------------------------------------------
    // Test: AXI4-Lite
    // ------------------------------------------------------------------------

    task test_axil();
      logic [31:0] value;
      longint      misses_before;
      page_t       page;
      bit          sweep_seen;

      // reset values, unmapped addresses, strobes, clamping
      check_reset_values();
      begin
        logic [11:0] unmapped [7] = '{12'h038, 12'h03C, 12'h050, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
        foreach (unmapped[i]) begin
          axil_write(unmapped[i], 32'hFFFF_FFFF);
          axil_expect(unmapped[i], 32'h0);
        end
      end
      axil_expect(REG_CONTROL, 32'h1, 32'h7);
      axil_expect(REG_INTERLEAVE, 32'h0, 32'hF);
      axil_write(REG_ID, 32'h0);
      axil_expect(REG_ID, ID_VALUE);
      axil_write(REG_STATUS, 32'hF);
      axil_write(REG_FLITS, 32'h1234);
      axil_expect(REG_FLITS, 32'h0);

      axil_write(REG_INDIRECT_SELECT, 32'h0000_1155, 4'b0001);
      axil_expect(REG_INDIRECT_SELECT, 32'h0000_0055, 32'h13FF);
      axil_write(REG_INDIRECT_SELECT, 32'h0000_12AA, 4'b0010);
      axil_expect(REG_INDIRECT_SELECT, 32'h0000_1255, 32'h13FF);
      axil_write(REG_INDIRECT_SELECT, 32'hFFFF_FFFF, 4'b1100);
      axil_expect(REG_INDIRECT_SELECT, 32'h0000_1255, 32'h13FF);
      axil_write(REG_INDIRECT_SELECT, 32'h0000_0000, 4'b0000);
      axil_expect(REG_INDIRECT_SELECT, 32'h0000_1255, 32'h13FF);
      axil_write(REG_INTERLEAVE, 32'h5, 4'b1110);
      axil_expect(REG_INTERLEAVE, 32'h0, 32'hF);
      for (int v = 0; v < 16; v++) begin
        axil_write(REG_INTERLEAVE, 32'hFFFF_FFF0 | v);
        axil_expect(REG_INTERLEAVE, (v > 8) ? 32'h8 : 32'(v), 32'hF);
      end
      axil_write(REG_INTERLEAVE, 32'h0);
      axil_write(REG_CONTROL, CONTROL_INVAL | CONTROL_CLEAR, 4'b0000);
      axil_expect(REG_CONTROL, 32'h1, 32'h7);
      axil_expect(REG_STATUS, 32'h4, 32'hF);

      // a read in the same axil_clk cycle as a write returns the old value
      for (int i = 0; i < 4; i++) begin
        axil_op both = new;
        both.kind          = AXIL_BOTH;
        both.write_address = REG_INTERLEAVE;
        both.read_address  = REG_INTERLEAVE;
        both.write_data    = 32'(i + 1);
        both.strobe        = 4'hF;
        both.data_delay    = 0;
        axil_queue.push_back(both);
        axil_wait(both);
        if (both.aw_edge == both.ar_edge && both.w_edge == both.ar_edge && both.read_data[3:0] != 4'(i))
          error($sformatf("read in the cycle of a write returned %h, the old value is %0d", both.read_data, i));
      end
      axil_write(REG_INTERLEAVE, 32'h0);

      // counters read and cleared while traffic flows
      warm(warm_pages, 0);
      check_counters("axil warm-up");
      axil_response_percent = 70;
      for (int r = 200; r < 204; r++)
        for (int s = 0; s < r - 198; s++)
          send(request(OPCODE_READ, r, 1, line_at(warm_pages[r - 200], s)));
      send(request_at(OPCODE_READ, 203, 1, line_at(warm_pages[3], 9), 9, 1));
      wait_quiet("indirect set-up");
      set_all_ready(READY_RANDOM, 85);
      spread_traffic(500, warm_pages, 0, 16, PLACE_DENSE);
      for (int i = 0; i < 6; i++) begin
        axil_read(REG_FLITS, value);
        if (longint'(value) > flits_since_clear)
          error($sformatf("FLITS %0d during traffic, %0d accepted", value, flits_since_clear));
        axil_read(REG_ISSUED, value);
        if (longint'(value) > longint'(counters.issued))
          error($sformatf("ISSUED %0d during traffic, at most %0d", value, counters.issued));
      end

      // indirect reads, between descriptors, of entries that the traffic
      // does not change are exact
      for (int i = 0; i < 4; i++) begin
        for (int r = 200; r < 204; r++)
          check_sequence_entry(r);
        check_cache_set(200);
        check_cache_set(40);
      end

      // ENABLE low holds ingress_ready low
      axil_write(REG_CONTROL, 32'h0);
      wait_cycles(8);
      enable_low_check = 1;
      wait_cycles(150);
      axil_expect(REG_CONTROL, 32'h0, 32'h7);
      enable_low_check = 0;
      axil_write(REG_CONTROL, 32'h1);

      // INVALIDATE while traffic flows
      axil_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_INVAL);
      sweep_seen = 0;
      for (int i = 0; i < 20 && !sweep_seen; i++) begin
        axil_read(REG_STATUS, value);
        sweep_seen = value[STATUS_SWEEP];
      end
      if (!sweep_seen)
        error("STATUS.SWEEP not seen after CONTROL.INVALIDATE");
      axil_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_CLEAR);
      cache_known = '{default: 0};
      wait_quiet("traffic under configuration changes", 60000);

      // counters were cleared during traffic: each is at most the model's count
      for (logic [11:0] address = REG_ISSUED; address <= REG_FLITS; address += 4) begin
        axil_read(address, value);
        if (address == REG_ISSUED && longint'(value) > longint'(counters.issued))
          error($sformatf("ISSUED %0d after a clear in traffic, model %0d", value, counters.issued));
        if (address == REG_FLITS && longint'(value) > flits_since_clear)
          error($sformatf("FLITS %0d after a clear in traffic, %0d accepted", value, flits_since_clear));
      end

      // INVALIDATE while quiet, then exact cache contents
      axil_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_INVAL);
      for (int i = 0; i < 400; i++) begin
        axil_read(REG_STATUS, value);
        if (!value[STATUS_SWEEP])
          break;
      end
      cache_clear();
      clear_counters_quiet();
      warm(warm_pages, 1);
      spread_traffic(200, warm_pages, 0, 16);
      for (int r = 0; r < 16; r++)
        check_sequence_entry(32 + r);
      wait_quiet("after invalidate");
      check_counters("after invalidate");
      check_cache_set(1);
      check_cache_set(200);
      check_cache_set(40);
      for (int r = 0; r < 17; r++)
        check_sequence_entry(r);

      replacement_order();

      // a miss waits while STATUS is read; INVALIDATE written then stays
      // pending, with STATUS.SWEEP high, until the miss completes, and its
      // sweep then clears the filled page
      agent_hold_new = 1;
      misses_before  = misses_seen;
      page           = cold_page();
      send(request(OPCODE_READ, 2, 1, line_at(page, 9)));
      send(request(OPCODE_WRITE, 3, 1, line_at(warm_pages[0], 10)));
      while (misses_seen == misses_before)
        @(posedge clk);
      agent_hold_new = 0;
      wait_cycles(10);
      axil_expect(REG_STATUS, 32'(1 << STATUS_MISS), 32'((1 << STATUS_MISS) | (1 << STATUS_IDLE)));
      invalidate_after_fill = 1;
      axil_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_INVAL);
      wait_cycles(400);
      axil_expect(REG_STATUS, 32'((1 << STATUS_SWEEP) | (1 << STATUS_MISS)),
                  32'((1 << STATUS_SWEEP) | (1 << STATUS_MISS) | (1 << STATUS_IDLE)));
      agent_release();
      sweep_seen = 0;
      for (int i = 0; i < 20 && !sweep_seen; i++) begin
        axil_read(REG_STATUS, value);
        sweep_seen = value[STATUS_SWEEP];
      end
      if (!sweep_seen)
        error("STATUS.SWEEP not seen after a miss that waited with INVALIDATE pending");
      wait_quiet("invalidate behind a miss");
      check_cache_set(int'(page[7:0]));
      check_cache_set(int'(warm_pages[0][7:0]));
      check_counters("axil");
    endtask

    // Fills into one set past its four ways: the first replacement shows the
    // pointer, and each later fill must take the way after the one before.
    // Hits and fault fills leave the pointer alone.
    task replacement_order();
      int    set = 230;
      page_t fault_page = page_number(set, 29'h00999);
      fault_pages[fault_page] = 1;
      for (int i = 0; i < 11; i++) begin
        send(request(OPCODE_READ, 100, 1, line_at(page_number(set, 29'h06000 + i), i)));
        if (i >= 5) begin
          send(request(OPCODE_WRITE, 101, 1, line_at(page_number(set, 29'h06000 + i), 2 * i)));
          send(request(OPCODE_READ, 101, 1, line_at(fault_page, i)));
        end
        wait_quiet("replacement order");
        if (cache_learning[set])
          learn_cache_set(set);
        else
          check_cache_set(set);
      end
      if (!cache_known[set])
        error("replacement order: the cache set was not followed");
    endtask

    // ------------------------------------------------------------------------
    // Test: core reset alone
    // ------------------------------------------------------------------------

    task test_reset_core();
      page_t       late_page;
      page_t       next_page;
      page_t       stray_page;
      longint      misses_before;

      // reset in mid-traffic; the first packet after it is offered through the reset
      warm(warm_pages, 0);
      set_interleave_quiet(2);
      set_all_ready(READY_RANDOM, 70);
      spread_traffic(300, warm_pages, 0, 16);
      wait_cycles(random_range(150, 300));
      core_reset_pulse(random_range(3, 12));
      send(request(OPCODE_WRITE, 3, 4, line_at(warm_pages[0], 64)), PLACE_FLIT);
      wait_core_reset_done();
      wait_edge(core_reset_m + 1);
      axil_expect(REG_FLITS, 32'h0);
      spread_traffic(100, warm_pages, 0, 16);
      wait_quiet("after the first core reset", 60000);
      check_counters("after the first core reset");
      for (int r = 0; r < 17; r++)
        check_sequence_entry(r);

      // late fill: a miss to page P waits at the agent when the reset comes
      set_all_ready(READY_ALWAYS);
      late_page  = cold_page();
      next_page  = cold_page();
      stray_page = cold_page();
      agent_hold_new = 1;
      misses_before  = misses_seen;
      send(request(OPCODE_WRITE, 4, 1, line_at(late_page, 5)));
      spread_traffic(40, warm_pages, 0, 8);
      while (misses_seen == misses_before)
        @(posedge clk);
      wait_cycles(random_range(0, 20));
      core_reset_pulse(random_range(1, 4));
      agent_unsolicited(stray_page, media_page_t'(random32()), 0);
      wait_core_reset_done();
      wait_edge(core_reset_m);
      send(request(OPCODE_WRITE, 4, 2, line_at(next_page, 5)));
      while (misses_seen == 0)
        @(posedge clk);
      if (miss_page != next_page)
        error($sformatf("late fill: miss for page %h, expected page %h", miss_page, next_page));
      agent_release();
      while (fill_queue.size() != 1 || fill_current != null)
        @(posedge clk);
      wait_cycles(20);
      agent_hold_new = 0;
      agent_release();
      wait_quiet("late fill");
      check_counters("late fill");
      if (stray_fills != 2)
        error($sformatf("late fill: %0d fills discarded, expected 2", stray_fills));
      check_cache_set(int'(next_page[7:0]));
      check_cache_set(int'(late_page[7:0]));

      // reset with AXI4-Lite reads running in the core's reset
      spread_traffic(200, warm_pages, 0, 16);
      wait_cycles(100);
      for (int i = 0; i < 6; i++)
        void'(axil_post_read(REG_ID));
      core_reset_pulse(20);
      wait_core_reset_done();
      wait_edge(core_reset_m + 3);
      axil_expect(REG_ID, ID_VALUE);
      axil_expect(REG_INTERLEAVE, 32'h2, 32'hF);

      // the sweep leaves every entry cleared
      while (!ingress_ready)
        @(posedge clk);
      check_cache_set(int'(warm_pages[0][7:0]));
      check_cache_set(200);
      for (int r = 0; r < 4; r++)
        check_sequence_entry(r);
      send(request(OPCODE_READ, 0, 1, line_at(warm_pages[1], 0)));
      spread_traffic(60, warm_pages, 1, 16);
      wait_quiet("after the third core reset", 60000);
      check_counters("after the third core reset");

      reset_link_kept();
      reset_after_command();
      reset_sweep_last();
      check_counters("reset_core");
      reset_indirect_read();
      check_counters("indirect read across a core reset");
      reset_both_domains();
      check_counters("reset of both domains");
      for (int axil_cycles = 1; axil_cycles <= 3; axil_cycles++)
        for (int offset = 1; offset <= 3; offset++)
          core_pulse_inside_axil_reset(axil_cycles, offset);
      check_counters("core reset pulses inside AXI4-Lite resets");
    endtask

    // The link holds a copy of an executed packet with sequence number 0
    // through a reset and discards it during the sweep: the copy is never
    // taken, and the requester's restarted packets execute once.
    task reset_link_kept();
      int           requester = 6;
      packet_record first;
      wait_quiet("link kept");
      first = request(OPCODE_READ, requester, 1, line_at(warm_pages[2], 600));
      send(first);
      send(request(OPCODE_WRITE, requester, 1, line_at(warm_pages[3], 601)));
      wait_quiet("link kept");
      core_reset_pulse(4);
      send(copy_of(first), PLACE_FLIT);
      wait_core_reset_done();
      wait_edge(core_reset_m + 100);
      stream_flush();
      while (!ingress_ready)
        @(posedge clk);
      send(request(OPCODE_READ, requester, 1, line_at(warm_pages[2], 600)));
      send(request(OPCODE_WRITE, requester, 1, line_at(warm_pages[3], 601)));
      wait_quiet("link kept");
      check_sequence_entry(requester);
      check_counters("link kept");
    endtask

    // A gap NACK leaves before a reset and is held in the fabric, and the
    // reset comes one cycle after a read's command beat is transferred. The
    // requester restarts without reissuing the read, and when the stale NACK
    // arrives it replays from the NACK's value: the copy is a duplicate.
    task reset_after_command();
      int            requester = 5;
      int            resets    = core_resets;
      packet_record  read;
      line_address_t address   = line_at(warm_pages[4], 700);
      logic [15:0]   held;
      send(request(OPCODE_WRITE, requester, 1, address));
      send(request(OPCODE_READ, requester, 1, address));
      held = next_sequence[requester];
      send(request_at(OPCODE_READ, requester, 1, address, held + 1, 0));
      wait_quiet("stale NACK");
      read = request(OPCODE_READ, requester, 1, address);
      reset_after_packet = read.id;
      send(read);
      while (core_resets == resets || !core_reset_released)
        @(posedge clk);
      while (!ingress_ready)
        @(posedge clk);
      for (int s = 0; s < 4; s++)
        send(request(OPCODE_READ, requester, 1, line_at(warm_pages[5], 700 + s)));
      requester_round[requester] = 1;
      for (int s = held; s < 4; s++)
        send(request_at(OPCODE_READ, requester, 1, line_at(warm_pages[5], 700 + s), s, 1));
      wait_quiet("stale NACK");
      check_sequence_entry(requester);
      check_counters("stale NACK");
    endtask

    // The sweep order is not visible, so each requester whose entry may be
    // cleared last gets a non-zero expected value, then a reset, and its
    // packet with sequence number 0 is offered through the reset and taken
    // in the first cycle in which ingress_ready rises again.
    task reset_sweep_last();
      int candidates [4] = '{0, 127, 128, 255};
      foreach (candidates[i]) begin
        for (int s = 0; s < 3; s++)
          send(request(OPCODE_READ, candidates[i], 1, line_at(warm_pages[i], 800 + s)));
        wait_quiet("sweep order");
        core_reset_pulse(2);
        send(request(OPCODE_WRITE, candidates[i], 1, line_at(warm_pages[i], 810)), PLACE_FLIT);
        send(request(OPCODE_READ, candidates[i], 1, line_at(warm_pages[i], 811)), PLACE_DENSE);
        wait_quiet("sweep order");
        check_sequence_entry(candidates[i]);
      end
    endtask

    // Requester 7 sends two packets to a page of set 90, so that its entry
    // and a way of set 90 are not zero, and software reads one of them.
    // It selects requester 201 or set 200 way 2, which hold zero, and
    // writes INDIRECT_COMMAND from 16 clk cycles before to 8 after the edge
    // at which rst_n is first low, so that the command reaches the core
    // before, as and after the reset takes hold. rst_n rises four cycles
    // after the write response. INDIRECT_LOW and INDIRECT_HIGH must hold
    // zero once STATUS.INDIRECT_BUSY is low, never the entry read before.
    task reset_indirect_read();
      page_t page = page_number(90, 29'h06000);
      for (int target = 0; target < 2; target++)
        for (int offset = -16; offset <= 8; offset++) begin
          logic [63:0] entry;
          logic [31:0] select = target ? 32'h0000_12C8 : 32'd201;

          // a non-zero entry read first
          while (!ingress_ready)
            @(posedge clk);
          send(request(OPCODE_READ, 7, 1, line_at(page, 16)));
          send(request(OPCODE_READ, 7, 1, line_at(page, 17)));
          wait_quiet("indirect read across a core reset");
          if (target) begin
            indirect_read(32'h0000_1000 | 32'(page[7:0]), entry);
            if (!entry[63] || entry !== cache_entry(90, 0))
              error($sformatf("cache set 90 way 0 reads %h, expected %h", entry, cache_entry(90, 0)));
          end else
            check_sequence_entry(7);

          // then an entry that holds zero, read across the reset
          axil_write(REG_INDIRECT_SELECT, select);
          indirect_command_across_reset(offset, entry);
          if (entry !== 64'd0)
            error($sformatf("indirect read of %s written at offset %0d of a core reset returned %h, expected 0",
                            target ? "set 200 way 2" : "requester 201", offset, entry));
        end
    endtask

    task indirect_command_across_reset(int offset, output logic [63:0] entry);
      axil_op      command;
      logic [31:0] status;
      logic [31:0] low;
      logic [31:0] high;
      if (offset < 0) begin
        command = axil_post_write(REG_INDIRECT_COMMAND, 32'h1);
        wait_cycles(-offset - 1);
        core_reset_pulse(40);
      end else begin
        core_reset_pulse(40);
        wait_cycles(offset);
        command = axil_post_write(REG_INDIRECT_COMMAND, 32'h1);
      end
      axil_wait(command);
      if (!core_reset_released)
        core_reset_left = 4;
      wait_core_reset_done();

      // poll BUSY, then read the entry
      for (int i = 0; i < 200; i++) begin
        axil_read(REG_STATUS, status);
        if (!status[STATUS_BUSY])
          break;
        if (i == 199)
          error("STATUS.INDIRECT_BUSY stays high after a core reset");
      end
      axil_read(REG_INDIRECT_LOW, low);
      axil_read(REG_INDIRECT_HIGH, high);
      entry = {high, low};
    endtask

    // An indirect read waits behind a core reset's sweep, and a one-cycle
    // rst_n pulse falls inside an AXI4-Lite reset, so that the two resets
    // overlap only between axil_clk edges. That is no reset of both domains:
    // the read is served after the sweep and returns requester 201's entry,
    // zero, and INTERLEAVE keeps its value.
    task core_pulse_inside_axil_reset(int axil_cycles, int offset);
      page_t       page = page_number(90, 29'h06000);
      logic [31:0] status;
      logic [31:0] low;
      logic [31:0] high;
      int          polls;
      while (!ingress_ready)
        @(posedge clk);
      send(request(OPCODE_READ, 7, 1, line_at(page, 16)));
      send(request(OPCODE_READ, 7, 1, line_at(page, 17)));
      wait_quiet("core reset inside an AXI4-Lite reset");
      check_sequence_entry(7);
      set_interleave_quiet(5);
      axil_write(REG_INDIRECT_SELECT, 32'd201);
      core_reset_pulse(60);
      wait_cycles(4);
      axil_write(REG_INDIRECT_COMMAND, 32'h1);
      axil_expect(REG_STATUS, 32'h8, 32'h8);
      wait_core_reset_done();
      wait_cycles(20);

      // axil_rst_n low from the first clk cycle after an axil_clk edge
      do
        @(negedge clk);
      while (axil_phase);
      axil_running = 0;
      axil_rst_n   = 1'b0;
      repeat (offset) @(negedge clk);
      core_reset_pulse(1);
      wait_core_reset_done();
      repeat (2 * axil_cycles) @(negedge clk);
      while (!axil_phase)
        @(negedge clk);
      @(negedge clk);
      axil_rst_n          = 1'b1;
      axil_running_cycles = 0;
      axil_running        = 1;

      polls = 0;
      do begin
        axil_read(REG_STATUS, status);
        polls++;
      end while (status[3] && polls < 400);
      if (status[3])
        error($sformatf("core pulse inside AXI4-Lite reset (%0d, %0d): INDIRECT_BUSY high after %0d polls",
                        axil_cycles, offset, polls));
      axil_read(REG_INDIRECT_LOW, low);
      axil_read(REG_INDIRECT_HIGH, high);
      if ({high, low} !== 64'd0)
        error($sformatf("core pulse inside AXI4-Lite reset (%0d, %0d): requester 201 read %h, expected 0",
                        axil_cycles, offset, {high, low}));
      axil_expect(REG_INTERLEAVE, 32'd5, 32'hF);
      while (!ingress_ready)
        @(posedge clk);
      set_interleave_quiet(0);
    endtask

    // axil_rst_n joins a core reset while a read waits behind its sweep. The
    // reset of both domains drops the read and clears BUSY, INDIRECT_LOW and
    // INDIRECT_HIGH keep the entry last read, and ENABLE and INTERLEAVE
    // return to their reset values. The divider stops while both are low, so
    // the AXI4-Lite master pauses as it does at power-up.
    task reset_both_domains();
      page_t       page = page_number(90, 29'h06000);
      logic [31:0] status;
      logic [31:0] low;
      logic [31:0] high;

      // requester 7's entry read last, then a configuration other than the reset one
      while (!ingress_ready)
        @(posedge clk);
      send(request(OPCODE_READ, 7, 1, line_at(page, 16)));
      send(request(OPCODE_READ, 7, 1, line_at(page, 17)));
      wait_quiet("reset of both domains");
      check_sequence_entry(7);
      set_interleave_quiet(5);
      axil_write(REG_CONTROL, 32'h0);
      axil_write(REG_INDIRECT_SELECT, 32'd201);

      // a command that waits behind the core reset's sweep
      core_reset_pulse(60);
      wait_cycles(4);
      axil_write(REG_INDIRECT_COMMAND, 32'h1);
      axil_expect(REG_STATUS, 32'h8, 32'h8);

      // axil_rst_n low from the first clk cycle after an axil_clk edge
      do
        @(negedge clk);
      while (axil_phase);
      axil_running = 0;
      axil_rst_n   = 1'b0;
      wait_core_reset_done();
      @(negedge clk);
      axil_rst_n          = 1'b1;
      axil_running_cycles = 0;
      axil_running        = 1;
      request_decoder_model::set_interleave(0);

      // after the sweep
      while (!ingress_ready)
        @(posedge clk);
      axil_read(REG_STATUS, status);
      if (status[STATUS_BUSY])
        error("STATUS.INDIRECT_BUSY high after a reset of both domains");
      axil_read(REG_INDIRECT_LOW, low);
      axil_read(REG_INDIRECT_HIGH, high);
      if ({high, low} !== 64'd2)
        error($sformatf("INDIRECT_LOW/HIGH read %h after a reset of both domains, expected requester 7's entry 2",
                        {high, low}));
      axil_expect(REG_CONTROL, 32'h1, 32'h7);
      axil_expect(REG_INTERLEAVE, 32'h0, 32'hF);
      axil_expect(REG_INDIRECT_SELECT, 32'h0, 32'h13FF);
      spread_traffic(60, warm_pages, 0, 8);
      wait_quiet("reset of both domains", 60000);
    endtask

    // ------------------------------------------------------------------------
    // Test: AXI4-Lite reset alone
    // ------------------------------------------------------------------------

    task test_reset_axil();
      axil_op      read;
      axil_op      write;

      warm(warm_pages, 0);
      set_interleave_quiet(3);
      set_all_ready(READY_RANDOM, 80);

      // reset with a write in progress; a read is offered through the reset
      interleave_blind_traffic(300, 0);
      wait_cycles(100);
      write = axil_post_write(REG_INDIRECT_SELECT, 32'h0000_1177);
      wait_cycles(random_range(0, 3));
      axil_reset_pulse(random_range(2, 6));
      read = axil_post_read(REG_ID);
      axil_wait(read);
      if (read.read_data != ID_VALUE)
        error($sformatf("read offered through the AXI4-Lite reset returned %h", read.read_data));
      if (read.ar_edge <= axil_reset_m + 2)
        error($sformatf("read taken at axil edge %0d, reset ended at %0d", read.ar_edge, axil_reset_m));
      axil_expect(REG_INTERLEAVE, 32'h3, 32'hF);
      axil_expect(REG_INDIRECT_SELECT, 32'h0, 32'h13FF);
      axil_expect(REG_CONTROL, 32'h1, 32'h7);
      wait_quiet("first AXI4-Lite reset", 60000);
      check_counters("first AXI4-Lite reset");

      // ENABLE low holds the traffic through the reset until software sets it
      set_interleave_quiet(3);
      axil_write(REG_CONTROL, 32'h0);
      wait_cycles(8);
      interleave_blind_traffic(100, 8);
      enable_low_check = 1;
      wait_cycles(100);
      for (int i = 0; i < 3; i++)
        void'(axil_post_read(REG_FLITS));
      axil_reset_pulse(random_range(1, 6));
      wait_axil_reset_done();
      wait_edge(axil_reset_m_cycle);
      write = axil_post_write(REG_INTERLEAVE, 32'h0000_0003);
      axil_wait(write);
      if (write.aw_edge <= axil_reset_m + 2)
        error($sformatf("write taken at axil edge %0d, reset ended at %0d", write.aw_edge, axil_reset_m));
      axil_expect(REG_CONTROL, 32'h0, 32'h7);
      axil_expect(REG_INTERLEAVE, 32'h3, 32'hF);
      wait_cycles(100);
      enable_low_check = 0;
      axil_write(REG_CONTROL, CONTROL_ENABLE);
      wait_quiet("second AXI4-Lite reset", 60000);
      check_counters("second AXI4-Lite reset");

      reset_axil_line_order();
      check_counters("line order");

      // multi-line traffic at INTERLEAVE 0
      set_interleave_quiet(0);
      spread_traffic(200, warm_pages, 16, 16);
      wait_quiet("reset_axil");
      check_counters("reset_axil");
    endtask

    // A write and a read of each line of 0x300 to 0x3FF (bits 1:0 not 3) at
    // line rate and INTERLEAVE 8, all to port 3, with a reset of 1, 2 or 3
    // axil_clk cycles in mid-stream. In the first axil_clk cycle after it,
    // software writes INTERLEAVE 8 and then ENABLE 1. Every request to a
    // line must reach one port, in arrival order.
    bit         line_watch;
    logic [1:0] line_ops [int][$];
    int         line_port [int];

    task watch_lines(media_page_t media_page);
      logic         valid [4];
      logic         ready [4];
      logic [143:0] data  [4];
      while (line_watch) begin
        @(negedge clk);
        #(period_ns / 4);
        valid = '{media0_valid, media1_valid, media2_valid, media3_valid};
        ready = '{media0_ready, media1_ready, media2_ready, media3_ready};
        data  = '{media0_data, media1_data, media2_data, media3_data};
        for (int p = 0; p < 4; p++) begin
          int    offset = int'(data[p][14:0]);
          string kind   = (data[p][140:139] == MEDIA_WRITE) ? "write" : "read";
          if (!valid[p] || !ready[p] || data[p][143:142] != KIND_COMMAND || data[p][42:15] != media_page)
            continue;
          if (!line_ops.exists(offset) || line_ops[offset].size() == 0) begin
            error($sformatf("line %h: command on media%0d beyond the requests sent", 15'(offset), p));
            continue;
          end
          if (line_port.exists(offset) && line_port[offset] != p)
            error($sformatf("line %h: %s on media%0d, earlier requests to the line on media%0d", 15'(offset), kind, p,
                            line_port[offset]));
          if (data[p][140:139] != line_ops[offset][0])
            error($sformatf("line %h: %s on media%0d out of arrival order", 15'(offset), kind, p));
          line_port[offset] = p;
          void'(line_ops[offset].pop_front());
        end
      end
    endtask

    task reset_axil_line_order();
      page_t  page = warm_pages[0];
      axil_op interleave_write;
      axil_op control_write;
      set_interleave_quiet(8);
      set_all_ready(READY_ALWAYS);
      for (int length = 1; length <= 3; length++) begin

        // two rounds over the lines, each line written then read
        line_ops.delete();
        line_port.delete();
        for (int round = 0; round < 2; round++)
          for (int offset = 'h300; offset <= 'h3FF; offset++)
            if (offset % 4 != 3) begin
              send(request(OPCODE_WRITE, 24 + offset % 4, 1, line_at(page, offset)));
              send(request(OPCODE_READ, 24 + offset % 4, 1, line_at(page, offset)));
              line_ops[offset].push_back(MEDIA_WRITE);
              line_ops[offset].push_back(MEDIA_READ);
            end
        line_watch = 1;
        fork
          watch_lines(media_page_of(page));
        join_none

        // reset in mid-stream, then INTERLEAVE and ENABLE written again at once
        wait_cycles(random_range(300, 600));
        axil_reset_pulse(length);
        wait_axil_reset_done();
        wait_edge(axil_reset_m_cycle);
        interleave_write = axil_post_write(REG_INTERLEAVE, 32'h8);
        control_write    = axil_post_write(REG_CONTROL, CONTROL_ENABLE);
        axil_wait(control_write);
        if (interleave_write.aw_edge <= axil_reset_m + 2)
          error($sformatf("write taken at axil edge %0d, reset ended at %0d", interleave_write.aw_edge,
                          axil_reset_m));
        if (!ingress_busy())
          error("line order: the stream ended before software wrote the configuration again");

        // every request reached its line's port
        wait_quiet("line order", 60000);
        line_watch = 0;
        wait_cycles(2);
        foreach (line_ops[offset])
          if (line_ops[offset].size() != 0)
            error($sformatf("line %h: %0d requests never reached a port", 15'(offset), line_ops[offset].size()));
        axil_expect(REG_INTERLEAVE, 32'h8, 32'hF);
      end
    endtask

    // ------------------------------------------------------------------------
    // Test: soak
    // ------------------------------------------------------------------------

    // Requests with errors mixed in that leave each requester's stream
    // valid: a corrupted copy ahead of the real packet, a copy of the
    // previous packet, a packet ahead of a gap, and malformed packets.
    function void soak_traffic(int count, page_t pages [$], int focus_port);
      packet_record previous [int];
      for (int i = 0; i < count; i++) begin
        int            requester = random_range(0, 23);
        int            kind      = random_range(0, 99);
        logic [3:0]    opcode    = (kind < 40) ? OPCODE_WRITE : (kind < 55) ? OPCODE_ATOMIC : OPCODE_READ;
        int            lines     = (opcode == OPCODE_ATOMIC) ? 1 : random_range(1, 4);
        page_t         page      = pages[random_range(0, pages.size() - 1)];
        int            port      = (focus_port >= 0 && random_percent(70)) ? focus_port : random_range(0, 3);
        line_address_t address   = line_at(page, offset_for_port(port, lines));
        int            error     = random_range(0, 99);
        int            place     = (random_range(0, 9) == 0) ? PLACE_DENSE : PLACE_LINE;
        packet_record  packet;
        header_t       header;
        if (error < 3) begin
          packet = make_packet(request_header(opcode, requester, lines, address));
          next_sequence[requester] = next_sequence[requester] - 16'd1;
          corrupt(packet, random_range(0, 5));
          send(packet, place);
        end else if (error < 6 && previous.exists(requester)) begin
          send(copy_of(previous[requester]), place);
        end else if (error < 9) begin
          send(request_at(OPCODE_READ, requester, 1, address, int'(next_sequence[requester]) + random_range(1, 3),
                          random32() % 2), place);
        end else if (error < 11) begin
          header = request_header(OPCODE_READ, requester, 1, address);
          case (random_range(0, 2))
            0:       header.opcode = 4'(random_range(4, 15));
            1:       begin
              header.opcode   = OPCODE_ATOMIC;
              header.lines_m1 = 2'(random_range(1, 3));
            end
            default: begin
              header.lines_m1 = 2'(random_range(1, 3));
              header.address  = line_at(page, 32'h7FFF);
            end
          endcase
          send(make_packet(header), place);
        end
        packet = request(opcode, requester, lines, address);
        if (random_percent(5))
          set_reserved_bits(packet);
        send(packet, place);
        previous[requester] = packet;
      end
    endfunction

    task soak_event(page_t pages [$]);
      logic [31:0] value;
      case (random_range(0, 5))
        0: begin
          core_reset_pulse(random_range(1, 10));
          soak_traffic(random_range(50, 150), pages, -1);
          wait_core_reset_done();
        end
        1: begin
          axil_reset_pulse(random_range(1, 5));
          wait_axil_reset_done();
        end
        2: begin
          axil_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_INVAL);
          cache_known = '{default: 0};
        end
        3: begin
          axil_write(REG_CONTROL, 32'h0);
          wait_cycles(random_range(5, 80));
          axil_write(REG_CONTROL, CONTROL_ENABLE);
        end
        4: begin
          axil_read(REG_FLITS, value);
          if (longint'(value) > flits_since_clear)
            error($sformatf("FLITS %0d during traffic, %0d accepted", value, flits_since_clear));
        end
        default: begin
          if (core_resets == soak_resets)
            check_sequence_entry(250);
          check_cache_set(40, 0);
        end
      endcase
    endtask

    int soak_resets;

    task test_soak();
      page_t pages [$];
      int    modes [4] = '{READY_ALWAYS, READY_RANDOM, READY_TOGGLE, READY_BURSTY};
      int    events;
      for (int s = 0; s < 5; s++)
        send(request(OPCODE_READ, 250, 1, line_at(warm_pages[s], s)));
      warm(warm_pages, 0);
      soak_resets         = core_resets;
      agent_drop_at_reset = 1;
      pages = warm_pages;
      for (int phase = 0; phase < 12; phase++) begin
        for (int i = 0; i < 2; i++)
          pages.push_back(cold_page());
        pages.push_back(fault_list[phase % 2]);
        set_interleave_quiet(random_range(0, 10));
        for (int sink = 0; sink < 6; sink++)
          set_ready(sink, modes[random_range(0, 3)], random_range(30, 95));
        ingress_gap_percent = random_range(0, 25);
        agent_delay_min     = random_range(0, 10);
        agent_delay_max     = agent_delay_min + random_range(0, 40);
        soak_traffic(random_range(100, 300), pages, random_percent(40) ? random_range(0, 3) : -1);
        events = random_range(0, 3);
        for (int e = 0; e < events; e++) begin
          wait_cycles(random_range(20, 300));
          soak_event(pages);
        end
        wait_quiet($sformatf("soak phase %0d", phase), 100000);
        check_counters($sformatf("soak phase %0d", phase));
        for (int r = 0; r < 24; r += 5)
          check_sequence_entry(r);
        if (random_range(0, 2) == 0) begin
          set_all_ready(READY_ALWAYS);
          axil_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_INVAL);
          wait_cycles(300);
          cache_clear();
        end
      end
    endtask

  endclass

  // ==========================================================================
  // Main
  // ==========================================================================

  scenario run;

  initial begin
    read_options();
    fork
      run_clock();
    join_none
    run = new;
    run.start_run();
    case (test_name)
      "workload":     run.test_workload();
      "latency":      run.test_latency();
      "errors":       run.test_errors();
      "backpressure": run.test_backpressure();
      "framing":      run.test_framing();
      "axil":         run.test_axil();
      "reset_core":   run.test_reset_core();
      "reset_axil":   run.test_reset_axil();
      "soak":         run.test_soak();
      default:        error($sformatf("unknown test %s", test_name));
    endcase
    run.wait_quiet("end of test");
    run.wait_cycles(300);
    if (outputs_pending())
      error("outputs still pending at the end");
    traffic_done = 1;
    finish_run();
  end

endmodule

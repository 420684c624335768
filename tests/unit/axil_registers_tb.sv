// ============================================================================
// axil_registers_tb.sv : unit bench of the register slave and resets
// ============================================================================

module axil_registers_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int NEVER = 1 << 30;

  localparam logic [11:0] ID_OFFSET               = 12'h000;
  localparam logic [11:0] CONTROL_OFFSET          = 12'h004;
  localparam logic [11:0] INTERLEAVE_OFFSET       = 12'h008;
  localparam logic [11:0] STATUS_OFFSET           = 12'h00C;
  localparam logic [11:0] ISSUED_OFFSET           = 12'h010;
  localparam logic [11:0] FLITS_OFFSET            = 12'h034;
  localparam logic [11:0] INDIRECT_SELECT_OFFSET  = 12'h040;
  localparam logic [11:0] INDIRECT_COMMAND_OFFSET = 12'h044;
  localparam logic [11:0] INDIRECT_LOW_OFFSET     = 12'h048;
  localparam logic [11:0] INDIRECT_HIGH_OFFSET    = 12'h04C;

  localparam logic [31:0] ID_VALUE = 32'h5244_0100;

  // write orders
  localparam int TOGETHER      = 0;
  localparam int ADDRESS_FIRST = 1;
  localparam int DATA_FIRST    = 2;

  // ==========================================================================
  // Signals
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        axil_rst_n;
  logic        scan_mode;
  logic        axil_clk;
  logic        axil_phase;
  logic        core_reset;
  logic        core_port_reset;
  logic        axil_reset;
  logic        axil_port_reset;
  logic        full_reset;

  logic        axil_awvalid;
  logic        axil_awready;
  logic [11:0] axil_awaddr;
  logic        axil_wvalid;
  logic        axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0]  axil_wstrb;
  logic        axil_bvalid;
  logic        axil_bready;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid;
  logic        axil_arready;
  logic [11:0] axil_araddr;
  logic        axil_rvalid;
  logic        axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;

  logic        config_enable;
  logic [3:0]  config_interleave;
  logic        invalidate_request;
  logic        clear_counters;
  logic        status_sweep;
  logic        status_miss_wait;
  logic        status_idle;
  logic        event_issued;
  logic        event_crc_error;
  logic        event_duplicate;
  logic        event_gap_drop;
  logic        event_gap_nack;
  logic        event_malformed;
  logic        event_fault;
  logic        event_miss;
  logic        event_stray_fill;
  logic        event_flit;
  logic [9:0]  events;
  logic        indirect_request;
  logic        indirect_target;
  logic [7:0]  indirect_index;
  logic [1:0]  indirect_way;
  logic        indirect_done;
  logic [63:0] indirect_data;

  // counter order of the register map
  assign {event_flit, event_stray_fill, event_miss, event_fault, event_malformed,
          event_gap_nack, event_gap_drop, event_duplicate, event_crc_error, event_issued} = events;

  // ==========================================================================
  // Units
  // ==========================================================================

  clock_reset u_clock_reset (.*);

  axil_registers u_registers (.*);

  // ==========================================================================
  // Clock and bookkeeping
  // ==========================================================================

  int errors;
  int clk_edges;
  int axil_edges;
  int core_low_edge;
  int core_high_edge;
  int axil_low_edge;
  int axil_high_edge;
  int invalidate_pulses;
  int clear_pulses;
  int command_pulses;

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end
  end

  initial begin
    #10_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t %s", $time, message);
  endtask

  // Inputs change 2 ns after an edge and are sampled 1 ns before the next.
  task automatic before_edge();
    @(negedge clk);
    #4;
  endtask

  task automatic after_edge();
    @(posedge clk);
    #2;
  endtask

  task automatic cycles(input int count);
    repeat (count) after_edge();
  endtask

  // ==========================================================================
  // Monitor: reset edges, divider phase, pulses
  // ==========================================================================

  // Edge e of clk samples the values held in the cycle before it. The port
  // reset covers edges k to m+1 and the logic reset edges k+2 to m+1, with
  // k and m counted in the clock of each domain.
  initial begin
    logic phase_before;
    logic phase_expected;
    logic phase_free;
    logic axil_rst_n_before;
    logic invalidate_before;
    logic clear_before;
    logic command_before;
    int   edge_next;
    int   axil_next;
    invalidate_before = 1'b0;
    clear_before      = 1'b0;
    command_before    = 1'b0;
    axil_rst_n_before = 1'b0;
    forever begin
      before_edge();
      edge_next      = clk_edges + 1;
      axil_next      = axil_edges + 1;
      phase_before   = axil_phase;
      phase_expected = (!rst_n && !axil_rst_n) ? 1'b1 : !axil_phase;

      // a change of axil_rst_n while rst_n is low may move the joint reset by a cycle
      phase_free        = !rst_n && axil_rst_n !== axil_rst_n_before;
      axil_rst_n_before = axil_rst_n;

      if (edge_next > 6) begin
        if (core_port_reset !== (edge_next >= core_low_edge && edge_next <= core_high_edge + 1)) begin
          fail($sformatf("core_port_reset %b at edge %0d (k %0d, m %0d)", core_port_reset, edge_next, core_low_edge, core_high_edge));
        end
        if (core_reset !== (edge_next >= core_low_edge + 2 && edge_next <= core_high_edge + 1)) begin
          fail($sformatf("core_reset %b at edge %0d (k %0d, m %0d)", core_reset, edge_next, core_low_edge, core_high_edge));
        end
        if (axil_phase) begin
          if (axil_port_reset !== (axil_next >= axil_low_edge && axil_next <= axil_high_edge + 1)) begin
            fail($sformatf("axil_port_reset %b at axil edge %0d (j %0d, n %0d)", axil_port_reset, axil_next, axil_low_edge, axil_high_edge));
          end
          if (axil_reset !== (axil_next >= axil_low_edge + 2 && axil_next <= axil_high_edge + 1)) begin
            fail($sformatf("axil_reset %b at axil edge %0d (j %0d, n %0d)", axil_reset, axil_next, axil_low_edge, axil_high_edge));
          end
          if (axil_next >= axil_low_edge + 1 && axil_next <= axil_high_edge + 2) begin
            if (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid) begin
              fail($sformatf("handshake open at axil edge %0d in reset", axil_next));
            end
          end
        end
      end

      // one-cycle pulses
      if (invalidate_request) begin
        invalidate_pulses++;
      end
      if (clear_counters) begin
        clear_pulses++;
      end
      if (indirect_request) begin
        command_pulses++;
      end
      if ((invalidate_request && invalidate_before) || (clear_counters && clear_before) || (indirect_request && command_before)) begin
        fail("core pulse longer than one cycle");
      end
      invalidate_before = invalidate_request;
      clear_before      = clear_counters;
      command_before    = indirect_request;

      @(posedge clk);
      #1;
      clk_edges++;
      if (axil_clk) begin
        axil_edges++;
      end
      if (edge_next > 2) begin
        if (axil_clk !== phase_before) begin
          fail($sformatf("axil_clk edge %b at clk edge %0d after phase %b", axil_clk, edge_next, phase_before));
        end
        if (axil_phase !== phase_expected && !phase_free) begin
          fail($sformatf("axil_phase %b after clk edge %0d, expected %b", axil_phase, edge_next, phase_expected));
        end
      end
    end
  end

  // ==========================================================================
  // Indirect responder
  // ==========================================================================

  logic responder_enabled;
  int   responder_delay;

  initial begin
    indirect_done = 1'b0;
    indirect_data = 64'd0;
    forever begin
      before_edge();
      if (indirect_request && responder_enabled) begin
        after_edge();
        cycles(responder_delay);
        indirect_done = 1'b1;
        indirect_data = {24'hA5A5A5, 3'd0, indirect_target, 2'd0, indirect_way, indirect_index, 24'h5A5A5A};
        after_edge();
        indirect_done = 1'b0;
      end else begin
        after_edge();
      end
    end
  end

  // ==========================================================================
  // Reset drivers
  // ==========================================================================

  task automatic core_reset_low();
    rst_n          = 1'b0;
    core_low_edge  = clk_edges + 1;
    core_high_edge = NEVER;
  endtask

  task automatic core_reset_high();
    rst_n          = 1'b1;
    core_high_edge = clk_edges + 1;
  endtask

  // from 2 ns after an axil_clk edge
  task automatic axil_reset_low();
    axil_rst_n     = 1'b0;
    axil_low_edge  = axil_edges + 1;
    axil_high_edge = NEVER;
  endtask

  task automatic axil_reset_high();
    axil_rst_n     = 1'b1;
    axil_high_edge = axil_edges + 1;
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  task automatic axil_before_edge();
    do begin
      before_edge();
    end while (!axil_phase);
  endtask

  // to 2 ns after an axil_clk edge
  task automatic axil_align();
    axil_before_edge();
    after_edge();
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int order, input int response_delay);
    logic address_done;
    logic data_done;
    logic response_done;
    int   waited;
    address_done  = 1'b0;
    data_done     = 1'b0;
    response_done = 1'b0;
    waited        = 0;
    axil_align();
    axil_awaddr  = address;
    axil_wdata   = data;
    axil_wstrb   = strobe;
    axil_awvalid = (order != DATA_FIRST);
    axil_wvalid  = (order != ADDRESS_FIRST);
    while (!response_done && waited < 40) begin
      axil_before_edge();
      if (axil_awvalid && axil_awready) begin
        address_done = 1'b1;
      end
      if (axil_wvalid && axil_wready) begin
        data_done = 1'b1;
      end
      if (axil_bvalid && axil_bready) begin
        response_done = 1'b1;
        if (axil_bresp !== 2'b00) begin
          fail("write response not OKAY");
        end
      end
      after_edge();
      axil_awvalid = !address_done && (order != DATA_FIRST || data_done);
      axil_wvalid  = !data_done && (order != ADDRESS_FIRST || address_done);
      axil_bready  = axil_bvalid && !response_done && waited >= response_delay;
      waited++;
    end
    axil_bready = 1'b0;
    if (!response_done) begin
      fail($sformatf("write to 0x%03h got no response", address));
    end
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    logic address_done;
    logic data_done;
    int   waited;
    address_done = 1'b0;
    data_done    = 1'b0;
    waited       = 0;
    data         = 'x;
    axil_align();
    axil_araddr  = address;
    axil_arvalid = 1'b1;
    while (!data_done && waited < 40) begin
      axil_before_edge();
      if (axil_arvalid && axil_arready) begin
        address_done = 1'b1;
      end
      if (axil_rvalid && axil_rready) begin
        data_done = 1'b1;
        data      = axil_rdata;
        if (axil_rresp !== 2'b00) begin
          fail("read response not OKAY");
        end
      end
      after_edge();
      axil_arvalid = !address_done;
      axil_rready  = !data_done && (waited % 3 != 1);
      waited++;
    end
    axil_rready = 1'b0;
    if (!data_done) begin
      fail($sformatf("read of 0x%03h got no data", address));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    axil_read(address, data);
    if (data !== expected) begin
      fail($sformatf("read 0x%03h gave 0x%08h, expected 0x%08h", address, data, expected));
    end
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data);
    axil_write(address, data, 4'hF, TOGETHER, 0);
  endtask

  // ==========================================================================
  // Core event driver
  // ==========================================================================

  // Event i fires on (i + 1) * 3 + 1 edges, so every counter differs.
  task automatic fire_events();
    for (int step = 0; step < 34; step++) begin
      for (int index = 0; index < 10; index++) begin
        events[index] = step < (index + 1) * 3 + 1;
      end
      after_edge();
    end
    events = '0;
  endtask

  task automatic expect_counters(input int scale);
    for (int index = 0; index < 10; index++) begin
      expect_read(ISSUED_OFFSET + 12'(4 * index), 32'(scale * ((index + 1) * 3 + 1)));
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_map();
    expect_read(ID_OFFSET, ID_VALUE);
    expect_read(CONTROL_OFFSET, 32'd1);
    expect_read(INTERLEAVE_OFFSET, 32'd0);
    expect_read(INDIRECT_SELECT_OFFSET, 32'd0);

    // unmapped and write-only words
    expect_read(12'h038, 32'd0);
    expect_read(12'h03C, 32'd0);
    expect_read(INDIRECT_COMMAND_OFFSET, 32'd0);
    expect_read(12'h050, 32'd0);
    expect_read(12'h0FC, 32'd0);
    expect_read(12'h400, 32'd0);
    expect_read(12'hFFC, 32'd0);
    write_word(12'h038, 32'hFFFF_FFFF);
    write_word(12'hFFC, 32'hFFFF_FFFF);
    write_word(ID_OFFSET, 32'hFFFF_FFFF);
    write_word(STATUS_OFFSET, 32'hFFFF_FFFF);
    expect_read(12'h038, 32'd0);
    expect_read(12'hFFC, 32'd0);
    expect_read(ID_OFFSET, ID_VALUE);
    expect_read(CONTROL_OFFSET, 32'd1);
    expect_read(INTERLEAVE_OFFSET, 32'd0);

    // byte address bits 1:0 are ignored
    expect_read(ID_OFFSET + 12'd3, ID_VALUE);
  endtask

  task automatic test_strobes();
    axil_write(INDIRECT_SELECT_OFFSET, 32'hFFFF_12A5, 4'b0001, TOGETHER, 0);
    expect_read(INDIRECT_SELECT_OFFSET, 32'h0000_00A5);
    axil_write(INDIRECT_SELECT_OFFSET, 32'hFFFF_1E00, 4'b0010, ADDRESS_FIRST, 2);
    expect_read(INDIRECT_SELECT_OFFSET, 32'h0000_12A5);
    if (indirect_index !== 8'hA5 || indirect_way !== 2'd2 || indirect_target !== 1'b1) begin
      fail("indirect select outputs");
    end
    axil_write(INDIRECT_SELECT_OFFSET, 32'h0000_003C, 4'b1100, DATA_FIRST, 0);
    expect_read(INDIRECT_SELECT_OFFSET, 32'h0000_12A5);

    axil_write(INTERLEAVE_OFFSET, 32'h0000_0006, 4'b1110, TOGETHER, 0);
    expect_read(INTERLEAVE_OFFSET, 32'd0);
    axil_write(INTERLEAVE_OFFSET, 32'h0000_0006, 4'b0001, DATA_FIRST, 1);
    expect_read(INTERLEAVE_OFFSET, 32'd6);
    if (config_interleave !== 4'd6) begin
      fail("config_interleave");
    end
    write_word(INTERLEAVE_OFFSET, 32'h0000_000F);
    expect_read(INTERLEAVE_OFFSET, 32'd8);
    write_word(INTERLEAVE_OFFSET, 32'h0000_0009);
    expect_read(INTERLEAVE_OFFSET, 32'd8);
    write_word(INTERLEAVE_OFFSET, 32'hFFFF_FFF3);
    expect_read(INTERLEAVE_OFFSET, 32'd3);

    axil_write(CONTROL_OFFSET, 32'h0000_0000, 4'b1110, ADDRESS_FIRST, 0);
    expect_read(CONTROL_OFFSET, 32'd1);
    axil_write(CONTROL_OFFSET, 32'h0000_0000, 4'b0001, TOGETHER, 0);
    expect_read(CONTROL_OFFSET, 32'd0);
    if (config_enable !== 1'b0) begin
      fail("config_enable");
    end
    write_word(CONTROL_OFFSET, 32'd1);
  endtask

  task automatic test_pulses();
    int invalidates;
    int clears;
    int commands;
    invalidates = invalidate_pulses;
    clears      = clear_pulses;
    commands    = command_pulses;

    // strobe 0 clear, then one pulse per write in every order
    axil_write(CONTROL_OFFSET, 32'h0000_0007, 4'b1110, TOGETHER, 0);
    axil_write(CONTROL_OFFSET, 32'h0000_0003, 4'b0001, TOGETHER, 0);
    axil_write(CONTROL_OFFSET, 32'h0000_0003, 4'b0001, ADDRESS_FIRST, 0);
    axil_write(CONTROL_OFFSET, 32'h0000_0007, 4'b0001, DATA_FIRST, 3);
    axil_write(CONTROL_OFFSET, 32'h0000_0005, 4'b0001, TOGETHER, 0);
    axil_write(INDIRECT_COMMAND_OFFSET, 32'h0000_0000, 4'b0000, TOGETHER, 0);
    axil_write(INDIRECT_COMMAND_OFFSET, 32'h0000_0001, 4'b1111, ADDRESS_FIRST, 0);
    cycles(6);
    if (invalidate_pulses - invalidates != 3) begin
      fail($sformatf("%0d invalidate pulses for 3 writes", invalidate_pulses - invalidates));
    end
    if (clear_pulses - clears != 2) begin
      fail($sformatf("%0d clear pulses for 2 writes", clear_pulses - clears));
    end
    if (command_pulses - commands != 2) begin
      fail($sformatf("%0d indirect pulses for 2 writes", command_pulses - commands));
    end
    expect_read(CONTROL_OFFSET, 32'd1);
  endtask

  task automatic test_counters();
    logic [31:0] status;
    write_word(CONTROL_OFFSET, 32'd5);
    fire_events();
    expect_counters(1);
    fire_events();
    expect_counters(2);
    write_word(CONTROL_OFFSET, 32'd5);
    expect_counters(0);

    status_sweep     = 1'b1;
    status_miss_wait = 1'b0;
    status_idle      = 1'b1;
    axil_read(STATUS_OFFSET, status);
    if (status[2:0] !== 3'b101) begin
      fail("STATUS bits");
    end
    status_sweep     = 1'b0;
    status_miss_wait = 1'b1;
    status_idle      = 1'b0;
    axil_read(STATUS_OFFSET, status);
    if (status !== 32'h0000_0002) begin
      fail("STATUS bits");
    end
  endtask

  task automatic test_indirect();
    logic [31:0] status;
    responder_enabled = 1'b1;
    responder_delay   = 30;
    write_word(INDIRECT_SELECT_OFFSET, 32'h0000_115C);
    write_word(INDIRECT_COMMAND_OFFSET, 32'd0);
    axil_read(STATUS_OFFSET, status);
    if (status[3] !== 1'b1) begin
      fail("INDIRECT_BUSY not set by a command");
    end
    cycles(40);
    axil_read(STATUS_OFFSET, status);
    if (status[3] !== 1'b0) begin
      fail("INDIRECT_BUSY not cleared by indirect_done");
    end
    expect_read(INDIRECT_LOW_OFFSET, 32'h5C5A_5A5A);
    expect_read(INDIRECT_HIGH_OFFSET, 32'hA5A5_A511);
  endtask

  // two writes and two reads offered back to back while responses wait, with
  // the first write's address or data late
  task automatic test_overlap(input logic data_late);
    int aw_count;
    int w_count;
    int b_count;
    int ar_count;
    int r_count;
    aw_count = 0;
    w_count  = 0;
    b_count  = 0;
    ar_count = 0;
    r_count  = 0;
    axil_align();
    for (int step = 0; step < 40 && (b_count < 2 || r_count < 2); step++) begin
      axil_awvalid = aw_count < 2 && (data_late || step >= 3);
      axil_awaddr  = aw_count == 0 ? INDIRECT_SELECT_OFFSET : INTERLEAVE_OFFSET;
      axil_wvalid  = w_count < 2 && (!data_late || step >= 3);
      axil_wdata   = w_count == 0 ? 32'h0000_0133 : 32'd2;
      axil_wstrb   = 4'hF;
      axil_bready  = step >= 8;
      axil_arvalid = ar_count < 2;
      axil_araddr  = ar_count == 0 ? ID_OFFSET : CONTROL_OFFSET;
      axil_rready  = step >= 8;
      axil_before_edge();
      if (axil_rvalid && axil_rready) begin
        if (axil_rdata !== (r_count == 0 ? ID_VALUE : 32'd1)) begin
          fail($sformatf("overlapped read %0d gave 0x%08h", r_count, axil_rdata));
        end
      end
      aw_count += int'(axil_awvalid && axil_awready);
      w_count  += int'(axil_wvalid && axil_wready);
      b_count  += int'(axil_bvalid && axil_bready);
      ar_count += int'(axil_arvalid && axil_arready);
      r_count  += int'(axil_rvalid && axil_rready);
      after_edge();
    end
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    axil_bready  = 1'b0;
    axil_arvalid = 1'b0;
    axil_rready  = 1'b0;
    if (b_count != 2 || r_count != 2) begin
      fail($sformatf("%0d write and %0d read responses for two of each", b_count, r_count));
    end
    expect_read(INDIRECT_SELECT_OFFSET, 32'h0000_0133);
    expect_read(INTERLEAVE_OFFSET, 32'd2);
    write_word(INDIRECT_SELECT_OFFSET, 32'd0);
    write_word(INTERLEAVE_OFFSET, 32'd0);
  endtask

  // rst_n low for the given cycles, with events and an indirect read in
  // flight; the event seen at edge m+2 is the first one counted, and BUSY
  // stays high until the read is answered
  task automatic test_core_reset(input int low_cycles);
    logic [31:0] status;
    int          flits;
    responder_enabled = 1'b0;
    write_word(INTERLEAVE_OFFSET, 32'd7);
    write_word(INDIRECT_COMMAND_OFFSET, 32'd0);
    axil_read(STATUS_OFFSET, status);
    if (status[3] !== 1'b1) begin
      fail("INDIRECT_BUSY not set by a command");
    end
    fire_events();

    events[9] = 1'b1;
    fork
      begin
        cycles(3);
        core_reset_low();
        cycles(low_cycles);
        core_reset_high();
        flits = 0;
        for (int step = 0; step < 12; step++) begin
          after_edge();
          if (clk_edges >= core_high_edge + 2) begin
            flits++;
          end
        end
        events[9] = 1'b0;
      end
      begin
        repeat (3) begin
          expect_read(INTERLEAVE_OFFSET, 32'd7);
        end
      end
    join

    expect_read(FLITS_OFFSET, 32'(flits));
    expect_read(ISSUED_OFFSET, 32'd0);
    expect_read(INTERLEAVE_OFFSET, 32'd7);
    axil_read(STATUS_OFFSET, status);
    if (status[3] !== 1'b1) begin
      fail("INDIRECT_BUSY cleared by a core reset alone");
    end
    responder_enabled = 1'b1;
    responder_delay   = 2;
    write_word(INDIRECT_SELECT_OFFSET, 32'h0000_0107);
    write_word(INDIRECT_COMMAND_OFFSET, 32'd0);
    cycles(8);
    axil_read(STATUS_OFFSET, status);
    if (status[3] !== 1'b0) begin
      fail("INDIRECT_BUSY not cleared by indirect_done");
    end
    expect_read(INDIRECT_LOW_OFFSET, 32'h075A_5A5A);
    expect_read(INDIRECT_HIGH_OFFSET, 32'hA5A5_A501);
    write_word(INDIRECT_SELECT_OFFSET, 32'd0);
    write_word(CONTROL_OFFSET, 32'd5);
  endtask

  // counter reads whose address is taken from edge k+1 to m return zero
  task automatic test_counters_in_reset();
    write_word(CONTROL_OFFSET, 32'd5);
    fire_events();
    core_reset_low();
    cycles(1);
    expect_read(FLITS_OFFSET, 32'd0);
    expect_read(ISSUED_OFFSET, 32'd0);
    cycles(2);
    core_reset_high();
    cycles(4);
  endtask

  // axil_rst_n low for the given axil_clk cycles, with a write abandoned in
  // it and another held valid across it; ENABLE and INTERLEAVE are kept
  task automatic test_axil_reset(input int low_cycles);
    int before_invalidates;
    int accept_edge;
    write_word(CONTROL_OFFSET, 32'd5);
    write_word(INTERLEAVE_OFFSET, 32'd4);
    write_word(CONTROL_OFFSET, 32'd0);
    write_word(INDIRECT_SELECT_OFFSET, 32'h0000_1201);
    before_invalidates = invalidate_pulses;
    fork
      fire_events();
    join_none

    // address and data accepted at edge j-1, reset sampled at edge j
    axil_align();
    axil_awaddr  = CONTROL_OFFSET;
    axil_wdata   = 32'd2;
    axil_wstrb   = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid  = 1'b1;
    axil_bready  = 1'b1;
    axil_before_edge();
    if (!axil_awready || !axil_wready) begin
      fail("write not accepted before the reset");
    end
    after_edge();
    axil_reset_low();
    axil_awaddr = INTERLEAVE_OFFSET;
    axil_wdata  = 32'd2;
    repeat (low_cycles - 1) begin
      axil_align();
    end
    axil_align();
    axil_reset_high();

    // the write held valid is taken at the first open edge, n+3
    accept_edge = 0;
    for (int step = 0; step < 6 && accept_edge == 0; step++) begin
      axil_before_edge();
      if (axil_awready && axil_wready) begin
        accept_edge = axil_edges + 1;
      end
      after_edge();
    end
    if (accept_edge != axil_high_edge + 3) begin
      fail($sformatf("write accepted at axil edge %0d, n %0d", accept_edge, axil_high_edge));
    end
    if (config_enable !== 1'b0 || config_interleave !== 4'd4) begin
      fail("configuration changed by the AXI4-Lite reset alone");
    end
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    axil_before_edge();
    after_edge();
    axil_before_edge();
    if (!axil_bvalid) begin
      fail("no response to the write after the reset");
    end
    after_edge();
    axil_bready = 1'b0;

    cycles(40);
    if (invalidate_pulses != before_invalidates) begin
      fail("abandoned write made an invalidate pulse");
    end
    if (config_enable !== 1'b0 || indirect_index !== 8'd0 || indirect_target !== 1'b0) begin
      fail("ENABLE changed, or INDIRECT_SELECT not reset, by the AXI4-Lite reset");
    end
    expect_read(INTERLEAVE_OFFSET, 32'd2);
    expect_read(CONTROL_OFFSET, 32'd0);
    expect_read(INDIRECT_SELECT_OFFSET, 32'd0);
    expect_counters(1);
    write_word(CONTROL_OFFSET, 32'd5);
  endtask

  task automatic test_joint_reset(input int low_cycles);
    logic [31:0] status;
    responder_enabled = 1'b0;
    write_word(INTERLEAVE_OFFSET, 32'd5);
    write_word(CONTROL_OFFSET, 32'd0);
    write_word(INDIRECT_COMMAND_OFFSET, 32'd0);
    fire_events();
    axil_align();
    core_reset_low();
    axil_reset_low();
    cycles(low_cycles);
    core_reset_high();
    axil_reset_high();
    cycles(4);
    expect_read(INTERLEAVE_OFFSET, 32'd0);
    expect_read(CONTROL_OFFSET, 32'd1);
    expect_counters(0);
    axil_read(STATUS_OFFSET, status);
    if (status[3] !== 1'b0) begin
      fail("INDIRECT_BUSY kept over a reset of both domains");
    end
    responder_enabled = 1'b1;
  endtask

  // An AXI4-Lite reset inside a core reset returns ENABLE and INTERLEAVE to
  // their reset values. One that ends before the core reset begins does not.
  task automatic test_overlapping_resets();
    write_word(INTERLEAVE_OFFSET, 32'd6);
    write_word(CONTROL_OFFSET, 32'd0);
    axil_align();
    core_reset_low();
    cycles(6);
    axil_align();
    axil_reset_low();
    axil_align();
    axil_reset_high();
    cycles(8);
    core_reset_high();
    cycles(4);
    expect_read(INTERLEAVE_OFFSET, 32'd0);
    expect_read(CONTROL_OFFSET, 32'd1);

    write_word(INTERLEAVE_OFFSET, 32'd6);
    write_word(CONTROL_OFFSET, 32'd0);
    axil_align();
    axil_reset_low();
    axil_align();
    axil_reset_high();
    cycles(8);
    core_reset_low();
    cycles(6);
    core_reset_high();
    cycles(4);
    expect_read(INTERLEAVE_OFFSET, 32'd6);
    expect_read(CONTROL_OFFSET, 32'd0);
    write_word(INTERLEAVE_OFFSET, 32'd0);
    write_word(CONTROL_OFFSET, 32'd1);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    errors            = 0;
    clk_edges         = 0;
    axil_edges        = 0;
    invalidate_pulses = 0;
    clear_pulses      = 0;
    command_pulses    = 0;
    responder_enabled = 1'b1;
    responder_delay   = 2;
    scan_mode         = 1'b0;
    axil_awvalid      = 1'b0;
    axil_awaddr       = '0;
    axil_wvalid       = 1'b0;
    axil_wdata        = '0;
    axil_wstrb        = '0;
    axil_bready       = 1'b0;
    axil_arvalid      = 1'b0;
    axil_araddr       = '0;
    axil_rready       = 1'b0;
    status_sweep      = 1'b0;
    status_miss_wait  = 1'b0;
    status_idle       = 1'b0;
    events            = '0;

    // power-up: both resets low for 10 cycles
    rst_n          = 1'b0;
    axil_rst_n     = 1'b0;
    core_low_edge  = 1;
    core_high_edge = NEVER;
    axil_low_edge  = 1;
    axil_high_edge = NEVER;
    cycles(10);
    core_reset_high();
    axil_reset_high();
    cycles(6);

    test_map();
    test_strobes();
    test_pulses();
    test_overlap(1'b1);
    test_overlap(1'b0);
    test_counters();
    test_indirect();
    test_core_reset(1);
    test_core_reset(2);
    test_core_reset(6);
    test_axil_reset(1);
    test_axil_reset(3);
    test_core_reset(3);
    test_counters_in_reset();
    test_overlapping_resets();
    test_joint_reset(8);
    test_joint_reset(9);
    test_map();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule

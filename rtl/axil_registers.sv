// ============================================================================
// axil_registers.sv : AXI4-Lite slave, configuration and counters
// ============================================================================

// Address bits 1:0 and write data bits 31:13 select nothing.
/* verilator lint_off UNUSEDSIGNAL */
module axil_registers (
  input  logic         clk,
  input  logic         axil_clk,
  input  logic         axil_phase,
  input  logic         core_reset,
  input  logic         axil_reset,
  input  logic         axil_port_reset,
  output logic         full_reset,

  // AXI4-Lite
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

  // configuration
  output logic         config_enable,
  output logic [3:0]   config_interleave,
  output logic         invalidate_request,
  output logic         clear_counters,

  // status
  input  logic         status_sweep,
  input  logic         status_miss_wait,
  input  logic         status_idle,

  // events, one a cycle at most each
  input  logic         event_issued,
  input  logic         event_crc_error,
  input  logic         event_duplicate,
  input  logic         event_gap_drop,
  input  logic         event_gap_nack,
  input  logic         event_malformed,
  input  logic         event_fault,
  input  logic         event_miss,
  input  logic         event_stray_fill,
  input  logic         event_flit,

  // indirect entry access
  output logic         indirect_request,
  output logic         indirect_target,
  output logic [7:0]   indirect_index,
  output logic [1:0]   indirect_way,
  input  logic         indirect_done,
  input  logic [63:0]  indirect_data
);
/* verilator lint_on UNUSEDSIGNAL */

  import request_decoder_pkg::MAX_INTERLEAVE;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ID_OFFSET               = 12'h000;
  localparam logic [11:0] CONTROL_OFFSET          = 12'h004;
  localparam logic [11:0] INTERLEAVE_OFFSET       = 12'h008;
  localparam logic [11:0] STATUS_OFFSET           = 12'h00C;
  localparam logic [11:0] ISSUED_OFFSET           = 12'h010;
  localparam logic [11:0] CRC_ERRORS_OFFSET       = 12'h014;
  localparam logic [11:0] DUPLICATES_OFFSET       = 12'h018;
  localparam logic [11:0] GAP_DROPS_OFFSET        = 12'h01C;
  localparam logic [11:0] GAP_NACKS_OFFSET        = 12'h020;
  localparam logic [11:0] MALFORMED_OFFSET        = 12'h024;
  localparam logic [11:0] FAULTS_OFFSET           = 12'h028;
  localparam logic [11:0] MISSES_OFFSET           = 12'h02C;
  localparam logic [11:0] STRAY_FILLS_OFFSET      = 12'h030;
  localparam logic [11:0] FLITS_OFFSET            = 12'h034;
  localparam logic [11:0] INDIRECT_SELECT_OFFSET  = 12'h040;
  localparam logic [11:0] INDIRECT_COMMAND_OFFSET = 12'h044;
  localparam logic [11:0] INDIRECT_LOW_OFFSET     = 12'h048;
  localparam logic [11:0] INDIRECT_HIGH_OFFSET    = 12'h04C;

  localparam logic [31:0] ID_VALUE = 32'h5244_0100;

  localparam int COUNTERS = 10;

  localparam logic [3:0] INTERLEAVE_LIMIT = 4'(MAX_INTERLEAVE);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // write channels
  logic        write_address_held;
  logic        write_data_held;
  logic [9:0]  write_address;
  logic [9:0]  write_data;
  logic        write_target;
  logic [1:0]  write_strobe;
  logic        write_commit;
  logic        control_write;
  logic        interleave_write;
  logic        select_write;
  logic        command_write;

  // read channels
  logic        read_address_held;
  logic [9:0]  read_address;
  logic [31:0] read_word;

  // one AXI4-Lite cycle each, from a committed write
  logic        invalidate_flag;
  logic        clear_flag;
  logic        command_flag;

  // core domain
  logic [COUNTERS-1:0] counter_event;
  logic [31:0]         counter [COUNTERS];
  logic                indirect_busy;
  logic [63:0]         indirect_entry;

  // ==========================================================================
  // Write channels
  // ==========================================================================

  // A write is performed once both its address and data are held, and not
  // while the port is held in reset, so an abandoned write has no effect.
  // The next address waits for the response, so the next data word may be
  // held early but is never performed before it.
  assign write_commit = write_address_held && write_data_held && !axil_port_reset;

  always_ff @(posedge axil_clk) begin
    if (axil_port_reset) begin
      axil_awready       <= 1'b0;
      axil_wready        <= 1'b0;
      axil_bvalid        <= 1'b0;
      write_address_held <= 1'b0;
      write_data_held    <= 1'b0;
    end else begin
      axil_awready       <= axil_awready ? !axil_awvalid : !write_address_held && !axil_bvalid;
      axil_wready        <= axil_wready ? !axil_wvalid : !write_data_held;
      axil_bvalid        <= axil_bvalid ? !axil_bready : write_commit;
      write_address_held <= write_address_held ? !write_commit : axil_awready && axil_awvalid;
      write_data_held    <= write_data_held ? !write_commit : axil_wready && axil_wvalid;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (axil_awready && axil_awvalid) begin
      write_address <= axil_awaddr[11:2];
    end
    if (axil_wready && axil_wvalid) begin
      write_data   <= axil_wdata[9:0];
      write_target <= axil_wdata[12];
      write_strobe <= axil_wstrb[1:0];
    end
  end

  assign axil_bresp = 2'b00;

  // ==========================================================================
  // Write decode
  // ==========================================================================

  assign control_write    = write_commit && write_address == CONTROL_OFFSET[11:2];
  assign interleave_write = write_commit && write_address == INTERLEAVE_OFFSET[11:2];
  assign select_write     = write_commit && write_address == INDIRECT_SELECT_OFFSET[11:2];
  assign command_write    = write_commit && write_address == INDIRECT_COMMAND_OFFSET[11:2];

  // ==========================================================================
  // Configuration
  // ==========================================================================

  // ENABLE, INTERLEAVE and the indirect read in progress are reset only while
  // the logic of both domains is in reset, as at power-up. A reset of one
  // domain alone keeps them, so requests inside the core are never cut at two
  // interleaves, a closed ingress stays closed, and a command written during
  // a core reset is served after the sweep. The clk registers of the
  // indirect read take it only at axil_clk edges, as the configuration does,
  // because a short rst_n pulse inside an AXI4-Lite reset can overlap it
  // between two axil_clk edges alone.
  assign full_reset = axil_reset && core_reset && axil_phase;

  always_ff @(posedge axil_clk) begin
    if (full_reset) begin
      config_enable     <= 1'b1;
      config_interleave <= 4'd0;
    end else begin
      if (control_write && write_strobe[0]) begin
        config_enable <= write_data[0];
      end
      if (interleave_write && write_strobe[0]) begin
        config_interleave <= write_data[3:0] > INTERLEAVE_LIMIT ? INTERLEAVE_LIMIT : write_data[3:0];
      end
    end
  end

  // The AXI4-Lite reset alone clears the selection. The core copies it two clk
  // edges after a command is performed, and a reset that begins after the
  // command clears it no earlier than six.
  always_ff @(posedge axil_clk) begin
    if (axil_reset) begin
      indirect_index  <= 8'd0;
      indirect_way    <= 2'd0;
      indirect_target <= 1'b0;
    end else begin
      if (select_write && write_strobe[0]) begin
        indirect_index <= write_data[7:0];
      end
      if (select_write && write_strobe[1]) begin
        indirect_way    <= write_data[9:8];
        indirect_target <= write_target;
      end
    end
  end

  // ==========================================================================
  // Core pulses
  // ==========================================================================

  // The flags need no reset of their own, because write_commit is low
  // throughout an AXI4-Lite reset.
  always_ff @(posedge axil_clk) begin
    invalidate_flag <= control_write && write_strobe[0] && write_data[1];
    clear_flag      <= control_write && write_strobe[0] && write_data[2];
    command_flag    <= command_write;
  end

  // A flag spans two core cycles, and only the first has axil_phase low.
  always_ff @(posedge clk) begin
    invalidate_request <= invalidate_flag && !axil_phase;
    clear_counters     <= clear_flag && !axil_phase;
    indirect_request   <= command_flag && !axil_phase;
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  assign counter_event = {
    event_flit,
    event_stray_fill,
    event_miss,
    event_fault,
    event_malformed,
    event_gap_nack,
    event_gap_drop,
    event_duplicate,
    event_crc_error,
    event_issued
  };

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (core_reset || clear_counters) begin
        counter[index] <= 32'd0;
      end else if (counter_event[index]) begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Indirect access
  // ==========================================================================

  // A command sets BUSY even when one is already busy.
  always_ff @(posedge clk) begin
    if (full_reset) begin
      indirect_busy <= 1'b0;
    end else if (indirect_request) begin
      indirect_busy <= 1'b1;
    end else if (indirect_done) begin
      indirect_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (indirect_done) begin
      indirect_entry <= indirect_data;
    end
  end

  // ==========================================================================
  // Read channels
  // ==========================================================================

  always_ff @(posedge axil_clk) begin
    if (axil_port_reset) begin
      axil_arready      <= 1'b0;
      axil_rvalid       <= 1'b0;
      read_address_held <= 1'b0;
    end else begin
      axil_arready      <= axil_arready ? !axil_arvalid : !read_address_held && !axil_rvalid;
      axil_rvalid       <= axil_rvalid ? !axil_rready : read_address_held;
      read_address_held <= axil_arready && axil_arvalid;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (axil_arready && axil_arvalid) begin
      read_address <= axil_araddr[11:2];
    end
    if (read_address_held) begin
      axil_rdata <= read_word;
    end
  end

  assign axil_rresp = 2'b00;

  // Counters, status and the indirect entry are core registers, read over a
  // one-cycle core-to-AXI4-Lite path.
  always_comb begin
    case (read_address)
      ID_OFFSET[11:2]:              read_word = ID_VALUE;
      CONTROL_OFFSET[11:2]:         read_word = {31'd0, config_enable};
      INTERLEAVE_OFFSET[11:2]:      read_word = {28'd0, config_interleave};
      STATUS_OFFSET[11:2]:          read_word = {28'd0, indirect_busy, status_idle, status_miss_wait, status_sweep};
      ISSUED_OFFSET[11:2]:          read_word = counter[0];
      CRC_ERRORS_OFFSET[11:2]:      read_word = counter[1];
      DUPLICATES_OFFSET[11:2]:      read_word = counter[2];
      GAP_DROPS_OFFSET[11:2]:       read_word = counter[3];
      GAP_NACKS_OFFSET[11:2]:       read_word = counter[4];
      MALFORMED_OFFSET[11:2]:       read_word = counter[5];
      FAULTS_OFFSET[11:2]:          read_word = counter[6];
      MISSES_OFFSET[11:2]:          read_word = counter[7];
      STRAY_FILLS_OFFSET[11:2]:     read_word = counter[8];
      FLITS_OFFSET[11:2]:           read_word = counter[9];
      INDIRECT_SELECT_OFFSET[11:2]: read_word = {19'd0, indirect_target, 2'd0, indirect_way, indirect_index};
      INDIRECT_LOW_OFFSET[11:2]:    read_word = indirect_entry[31:0];
      INDIRECT_HIGH_OFFSET[11:2]:   read_word = indirect_entry[63:32];
      default:                      read_word = 32'd0;
    endcase
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  assert property (@(posedge axil_clk) disable iff (axil_port_reset) !(axil_awready && write_address_held));
  assert property (@(posedge axil_clk) disable iff (axil_port_reset) !(axil_wready && write_data_held));
  assert property (@(posedge axil_clk) disable iff (axil_port_reset) !(axil_bvalid && write_address_held));
  assert property (@(posedge axil_clk) disable iff (axil_port_reset) !(axil_rvalid && read_address_held));
  assert property (@(posedge clk) !(invalidate_request && $past(invalidate_request)));
  assert property (@(posedge clk) !(clear_counters && $past(clear_counters)));
  assert property (@(posedge clk) !(indirect_request && $past(indirect_request)));

endmodule

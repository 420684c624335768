// ============================================================================
// clock_reset.sv : AXI4-Lite clock divider and reset pipelines
// ============================================================================

module clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic axil_rst_n,
  input  logic scan_mode,

  output logic axil_clk,
  output logic axil_phase,

  output logic core_reset,
  output logic core_port_reset,
  output logic axil_reset,
  output logic axil_port_reset
);

  logic joint_reset;
  logic axil_reset_sampled;
  logic core_reset_stage;
  logic axil_reset_stage;

  // ==========================================================================
  // Divide-by-2 gate
  // ==========================================================================

  // A joint reset holds the gate open rather than shut, so that the AXI4-Lite
  // reset pipeline still sees edges while both domains are reset.
  // axil_rst_n is sampled on clk, so that the divider's reset needs no
  // axil_clk edge and is known at power-up. The input is timed to axil_clk
  // and changes after an axil_clk edge, so the sample is taken only at the
  // clk edges between axil_clk edges: axil_phase is high in a cycle that ends
  // with an axil_clk edge. While rst_n is low it is taken at every edge, since
  // axil_phase may then be unknown. A sample at every edge has no timing
  // window (Run 08 sign-off at SS: setup +16.6 ps and hold -80.4 ps on this
  // register). The SDC's multicycle hold on this path rests on the assertion
  // below.
  always_ff @(posedge clk) begin
    if (!axil_phase || !rst_n) begin
      axil_reset_sampled <= !axil_rst_n;
    end
  end

  assign joint_reset = !rst_n && axil_reset_sampled;

  // axil_phase is the gate's enable
  always_ff @(posedge clk) begin
    if (joint_reset) begin
      axil_phase <= 1'b1;
    end else begin
      axil_phase <= !axil_phase;
    end
  end

  clock_gate u_axil_gate (
    .clk         (clk),
    .enable      (axil_phase),
    .test_enable (scan_mode),
    .gated_clk   (axil_clk)
  );

  // ==========================================================================
  // Core reset pipeline
  // ==========================================================================

  always_ff @(posedge clk) begin
    core_reset_stage <= !rst_n;
    core_reset       <= core_reset_stage;
  end

  // Port handshake registers clear at the first edge that samples rst_n low.
  assign core_port_reset = !rst_n || core_reset_stage || core_reset;

  // ==========================================================================
  // AXI4-Lite reset pipeline
  // ==========================================================================

  always_ff @(posedge axil_clk) begin
    axil_reset_stage <= !axil_rst_n;
    axil_reset       <= axil_reset_stage;
  end

  assign axil_port_reset = !axil_rst_n || axil_reset_stage || axil_reset;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  assert property (@(posedge clk) disable iff (joint_reset || (!rst_n && !axil_rst_n)) axil_phase || $past(axil_phase));

  // Outside a core reset, the sample of axil_rst_n holds at each clk edge
  // that is also an axil_clk edge (the SDC's multicycle hold).
  assert property (@(posedge clk) (rst_n && axil_phase) |=> $stable(axil_reset_sampled));

endmodule

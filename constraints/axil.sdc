# ============================================================================
# axil.sdc : AXI4-Lite slave and its reset
# ============================================================================

set axil_budget  [expr {0.45 * $axil_period}]
set axil_inputs  [get_ports {axil_rst_n axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
                             axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready
                             axil_rvalid axil_rdata[*] axil_rresp[*]}]

set_input_delay  {*}$axil_reference -max $axil_budget $axil_inputs
set_input_delay  {*}$axil_reference -min 0            $axil_inputs
set_output_delay {*}$axil_reference -max $axil_budget $axil_outputs
set_output_delay {*}$axil_reference -min 0            $axil_outputs

# axil_rst_n also reaches one clk register, the divider's reset sample in
# clock_reset.sv. Outside a core reset it loads only at the clk edges between
# axil_clk edges (the assertion in clock_reset.sv checks it on every bench
# run), so the value launched at an axil_clk edge is never held against that
# same edge: the hold check moves one clk cycle back, and setup stays at the
# next clk edge. While rst_n is low the register also loads at the shared
# edges, where a change of axil_rst_n can give either value for one cycle:
# the joint reset then starts or ends one clk cycle later while the core is in
# reset, as the specification's section on clocks allows.
set_multicycle_path -hold 1 -end -from [get_ports axil_rst_n] \
  -to [get_pins u_clock_reset.axil_reset_sampled_reg/D]

# Phase output on the core clock
set phase_budget [expr {0.45 * $core_period}]

set_output_delay {*}$core_reference -max $phase_budget [get_ports axil_phase]
set_output_delay {*}$core_reference -min 0             [get_ports axil_phase]

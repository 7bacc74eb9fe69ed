# AXI4-Lite ports of upwind_fec on core_clk, for the Liberty models (read by scripts/check_views.tcl)

# The models time the s_axi_* ports against core_clk, because axi_clk is made inside the block. axi_clk
# rises on every other rising edge of core_clk, and the AXI master changes the inputs and samples the
# outputs only at core edges that end a cycle in which axi_phase is 1 (specification, section Clocks,
# resets, modes and scan; interface document, section Clocks and resets). The testbench's AXI4-Lite
# master drives and samples only at those edges. Data on these ports therefore has two core cycles, and
# hold is checked at the edge that launched it.
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set_multicycle_path 2 -setup -from $axi_inputs
set_multicycle_path 1 -hold -from $axi_inputs

set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
  s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_multicycle_path 2 -setup -to $axi_outputs
set_multicycle_path 1 -hold -to $axi_outputs

// Clocks and resets of the block.
// Both reset pins are synchronized on core_clk, which always runs. axi_clk is
// core_clk through a clock gate whose enable toggles every cycle. The toggle is
// held only while both resets are asserted, and the gate then stays open so that
// the AXI domain sees its reset. The AXI reset is stretched until axi_clk has
// risen twice more. The decoder branch clock runs in the cycle after the
// decoder requests it or a core reset is asserted: the request is registered
// here, so that neither the request nor the reset crosses the die to the
// branch's clock gates in the cycle in which it changes.
module fec_clkrst (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic axi_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic dec_clk_enable,
  output logic axi_clk,
  output logic dec_clk,
  output logic dec_clk_running,
  output logic core_reset,
  output logic axi_reset,
  output logic link_reset,
  output logic axi_phase
);

  // Reset synchronizers
  logic core_rst_n_sync;
  logic axi_rst_n_sync;

  fec_sync u_core_reset_sync (
    .clk      (core_clk),
    .async_in (core_rst_n),
    .sync_out (core_rst_n_sync)
  );

  fec_sync u_axi_reset_sync (
    .clk      (core_clk),
    .async_in (axi_rst_n),
    .sync_out (axi_rst_n_sync)
  );

  // Scan capture takes the resets straight from the pins
  logic axi_pin_reset;

  assign core_reset = test_mode ? ~core_rst_n : ~core_rst_n_sync;
  assign axi_pin_reset = test_mode ? ~axi_rst_n : ~axi_rst_n_sync;
  assign link_reset = core_reset & axi_pin_reset;

  // Divide by two
  logic divider_enable;

  always_ff @(posedge core_clk) begin
    if (link_reset) begin
      divider_enable <= 1'b0;
    end else begin
      divider_enable <= ~divider_enable;
    end
  end

  assign axi_phase = divider_enable;

  // The gate stays open while both resets are asserted, because the divider
  // is stopped then and the AXI flops would otherwise never see their reset.
  logic axi_gate_enable;

  assign axi_gate_enable = divider_enable | link_reset;

  fec_clock_gate u_axi_clock_gate (
    .clk         (core_clk),
    .enable      (axi_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  // AXI reset stretch over two axi_clk edges
  logic axi_reset_stretch;
  logic axi_reset_edge_seen;

  always_ff @(posedge core_clk) begin
    if (axi_pin_reset) begin
      axi_reset_stretch <= 1'b1;
      axi_reset_edge_seen <= 1'b0;
    end else if (divider_enable) begin
      axi_reset_edge_seen <= 1'b1;
      if (axi_reset_edge_seen) begin
        axi_reset_stretch <= 1'b0;
      end
    end
  end

  assign axi_reset = test_mode ? ~axi_rst_n : axi_reset_stretch;

  // Decoder branch clock. The gate's enable is a register on core_clk: the
  // branch runs in cycle t+1 when the decoder requested its clock in cycle t
  // or the core reset was asserted then. A request rises from idle only with
  // a job offer, which waits a cycle for the gate to open (the decoder's
  // job_ready carries dec_clk_running for that); when the request falls, the
  // branch takes one more edge with every request term low, which leaves the
  // decoder idle.
  logic decoder_gate_enable;

  always_ff @(posedge core_clk) begin
    decoder_gate_enable <= dec_clk_enable | core_reset;
  end

  assign dec_clk_running = decoder_gate_enable;

  fec_clock_gate u_decoder_clock_gate (
    .clk         (core_clk),
    .enable      (decoder_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (dec_clk)
  );

endmodule

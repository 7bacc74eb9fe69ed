// Unit testbench of fec_clkrst with the kit clock-gate model
`timescale 1ns/1ps

module tb_fec_clkrst;

  localparam real HALF_PERIOD = 0.5555;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic dec_clk_enable = 1'b0;
  logic axi_clk;
  logic dec_clk;
  logic dec_clk_running;
  logic core_reset;
  logic axi_reset;
  logic link_reset;
  logic axi_phase;

  fec_clkrst dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .dec_clk_enable (dec_clk_enable),
    .axi_clk        (axi_clk),
    .dec_clk        (dec_clk),
    .dec_clk_running(dec_clk_running),
    .core_reset     (core_reset),
    .axi_reset      (axi_reset),
    .link_reset     (link_reset),
    .axi_phase      (axi_phase)
  );

  always #(HALF_PERIOD) core_clk = ~core_clk;

  int errors = 0;
  int cycle = 0;
  bit checking = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  // Values of the cycle that ends on the next core_clk edge
  logic cycle_phase;
  logic cycle_link_reset;
  logic cycle_core_reset;
  logic cycle_axi_reset;
  logic cycle_axi_pin_reset;
  logic cycle_dec_enable;
  logic cycle_scan_en;
  logic [2:0] core_pin_history;
  logic [2:0] axi_pin_history;

  always @(negedge core_clk) begin
    cycle_phase = axi_phase;
    cycle_link_reset = link_reset;
    cycle_core_reset = core_reset;
    cycle_axi_reset = axi_reset;
    cycle_axi_pin_reset = dut.axi_pin_reset;
    cycle_dec_enable = dec_clk_enable;
    cycle_scan_en = scan_en;
  end

  // Edge and reset checks, just after each core_clk edge
  int axi_edges = 0;
  int dec_edges = 0;
  int reset_edges = 0;
  int min_reset_edges = 1000;

  // The branch gate's enable is registered: the cycle after a request or a
  // core reset ends on a branch edge. The logs are indexed by the cycle whose
  // end is the edge.
  logic gate_enable_model;
  logic dec_edge_log [1024];
  logic core_reset_log [1024];

  always @(posedge core_clk) begin
    core_pin_history = {core_pin_history[1:0], core_rst_n};
    axi_pin_history = {axi_pin_history[1:0], axi_rst_n};
    cycle++;
    #0.1;
    if (axi_clk === 1'b1) begin
      axi_edges++;
    end
    if (dec_clk === 1'b1) begin
      dec_edges++;
    end
    if (checking) begin
      if ((^{axi_clk, dec_clk, core_reset, axi_reset, link_reset, axi_phase}) === 1'bx) begin
        fail($sformatf("unknown output %b", {axi_clk, dec_clk, core_reset, axi_reset, link_reset, axi_phase}));
      end
      if (axi_clk !== (cycle_phase | cycle_link_reset | cycle_scan_en)) begin
        fail($sformatf("axi_clk edge %b, expected %b", axi_clk, cycle_phase | cycle_link_reset | cycle_scan_en));
      end
      if (!cycle_link_reset && !cycle_scan_en && axi_phase === cycle_phase) begin
        fail("axi_phase does not toggle");
      end
      if (cycle_link_reset && axi_phase !== 1'b0) begin
        fail("axi_phase runs while both resets are asserted");
      end
      if (dec_clk !== (gate_enable_model | cycle_scan_en)) begin
        fail($sformatf("dec_clk edge %b, expected %b (request or core reset %b in the cycle before)", dec_clk,
                       gate_enable_model | cycle_scan_en, gate_enable_model));
      end
      if (dec_clk_running !== (cycle_dec_enable | cycle_core_reset)) begin
        fail($sformatf("dec_clk_running %b, expected %b", dec_clk_running, cycle_dec_enable | cycle_core_reset));
      end
      if (!test_mode && core_reset !== ~core_pin_history[1]) begin
        fail("core_reset is not the pin delayed by two cycles");
      end
      if (!test_mode && dut.axi_pin_reset !== ~axi_pin_history[1]) begin
        fail("AXI pin reset is not the pin delayed by two cycles");
      end
      if (link_reset !== (core_reset & dut.axi_pin_reset)) begin
        fail("link_reset is not both resets");
      end
      if (cycle_axi_pin_reset && !axi_reset && !test_mode) begin
        fail("axi_reset low while the AXI pin reset is asserted");
      end

      // AXI reset stretch, counted on divider edges after the pin reset
      if (cycle_axi_pin_reset) begin
        reset_edges = 0;
      end else if (axi_clk && cycle_axi_reset && !cycle_link_reset) begin
        reset_edges++;
      end
      if (cycle_axi_reset && !axi_reset && !test_mode) begin
        if (!axi_clk) begin
          fail("axi_reset falls between axi_clk edges");
        end
        if (reset_edges < 2) begin
          fail($sformatf("axi_reset held for %0d axi_clk edges", reset_edges));
        end
        if (reset_edges < min_reset_edges) begin
          min_reset_edges = reset_edges;
        end
      end
    end
    dec_edge_log[cycle] = dec_clk;
    core_reset_log[cycle] = cycle_core_reset;
    gate_enable_model = cycle_dec_enable | cycle_core_reset;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #0.3;
  endtask

  task automatic expect_level(input logic actual, input logic expected, input string name);
    if (actual !== expected) begin
      fail($sformatf("%s is %b, expected %b", name, actual, expected));
    end
  endtask

  // Branch edges expected at the end of cycles first to last
  task automatic expect_dec_edges(input int first, input int last, input logic expected, input string what);
    for (int c = first; c <= last; c++) begin
      if (dec_edge_log[c] !== expected) begin
        fail($sformatf("%s: dec_clk edge at the end of cycle %0d is %b, expected %b", what, c, dec_edge_log[c],
                       expected));
      end
    end
  endtask

  int edges_before;
  int request_cycle;
  int reset_first;
  int reset_last;
  int reset_edge_count;

  initial begin
    // Power-on with both resets
    wait_cycles(4);
    checking = 1;
    edges_before = axi_edges;
    wait_cycles(10);
    expect_level(core_reset, 1'b1, "core_reset");
    expect_level(axi_reset, 1'b1, "axi_reset");
    expect_level(link_reset, 1'b1, "link_reset");
    if (axi_edges - edges_before != 10) begin
      fail("AXI domain not clocked during the power-on reset");
    end

    // Both released together
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_cycles(12);
    expect_level(core_reset, 1'b0, "core_reset");
    expect_level(axi_reset, 1'b0, "axi_reset");

    // Core reset alone leaves axi_clk running
    edges_before = axi_edges;
    request_cycle = cycle + 1;
    core_rst_n = 1'b0;
    wait_cycles(8);
    expect_level(core_reset, 1'b1, "core_reset");
    expect_level(axi_reset, 1'b0, "axi_reset");
    expect_level(link_reset, 1'b0, "link_reset");
    if (axi_edges - edges_before != 4) begin
      fail("axi_clk stops during a core reset alone");
    end
    core_rst_n = 1'b1;
    wait_cycles(6);

    // The branch runs from the cycle after the core reset rises, and once more after it falls
    reset_first = 0;
    reset_last = 0;
    reset_edge_count = 0;
    for (int c = request_cycle; c <= cycle; c++) begin
      if (core_reset_log[c] === 1'b1 && reset_first == 0) begin
        reset_first = c;
      end
      if (core_reset_log[c] === 1'b1) begin
        reset_last = c;
      end
      if (core_reset_log[c] === 1'b1 && dec_edge_log[c] === 1'b1) begin
        reset_edge_count++;
      end
    end
    if (reset_first != request_cycle + 2 || reset_last != request_cycle + 9) begin
      fail($sformatf("core reset in cycles %0d to %0d, expected %0d to %0d", reset_first, reset_last,
                     request_cycle + 2, request_cycle + 9));
    end
    expect_dec_edges(request_cycle, reset_first, 1'b0, "core reset, up to its first cycle");
    expect_dec_edges(reset_first + 1, reset_last + 1, 1'b1, "core reset, from the next cycle to one after it");
    expect_dec_edges(reset_last + 2, cycle, 1'b0, "core reset, after the extra edge");
    if (reset_edge_count < 6) begin
      fail($sformatf("decoder takes the core reset on %0d edges, at least 6 expected", reset_edge_count));
    end

    // AXI reset alone, one cycle at the pin
    edges_before = axi_edges;
    axi_rst_n = 1'b0;
    wait_cycles(1);
    axi_rst_n = 1'b1;
    wait_cycles(3);
    expect_level(axi_reset, 1'b1, "axi_reset");
    expect_level(core_reset, 1'b0, "core_reset");
    wait_cycles(8);
    expect_level(axi_reset, 1'b0, "axi_reset");
    if (axi_edges - edges_before != 6) begin
      fail("axi_clk stops during an AXI reset alone");
    end

    // Both asserted, core released first
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(6);
    core_rst_n = 1'b1;
    wait_cycles(7);
    expect_level(axi_reset, 1'b1, "axi_reset");
    axi_rst_n = 1'b1;
    wait_cycles(10);

    // Both asserted, AXI released first
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(5);
    axi_rst_n = 1'b1;
    wait_cycles(9);
    expect_level(axi_reset, 1'b0, "axi_reset");
    expect_level(core_reset, 1'b1, "core_reset");
    core_rst_n = 1'b1;
    wait_cycles(6);

    // Both released together, once more on the other core phase
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(5);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_cycles(12);

    // Decoder branch clock follows its enable one cycle later
    edges_before = dec_edges;
    wait_cycles(6);
    if (dec_edges != edges_before) begin
      fail("dec_clk runs while disabled");
    end
    request_cycle = cycle + 1;
    dec_clk_enable = 1'b1;
    wait_cycles(6);
    dec_clk_enable = 1'b0;
    wait_cycles(4);
    expect_dec_edges(request_cycle, request_cycle, 1'b0, "request from idle, its first cycle");
    expect_dec_edges(request_cycle + 1, request_cycle + 5, 1'b1, "request held");
    expect_dec_edges(request_cycle + 6, request_cycle + 6, 1'b1, "extra edge after the request falls");
    expect_dec_edges(request_cycle + 7, request_cycle + 9, 1'b0, "after the extra edge");

    // One-cycle request
    request_cycle = cycle + 1;
    dec_clk_enable = 1'b1;
    wait_cycles(1);
    dec_clk_enable = 1'b0;
    wait_cycles(4);
    expect_dec_edges(request_cycle, request_cycle, 1'b0, "one-cycle request, its own cycle");
    expect_dec_edges(request_cycle + 1, request_cycle + 1, 1'b1, "one-cycle request, the next cycle");
    expect_dec_edges(request_cycle + 2, request_cycle + 4, 1'b0, "one-cycle request, later cycles");

    // Request held across a core reset: no cycle is skipped and one edge follows the end of both
    request_cycle = cycle + 1;
    dec_clk_enable = 1'b1;
    wait_cycles(2);
    core_rst_n = 1'b0;
    wait_cycles(4);
    dec_clk_enable = 1'b0;
    wait_cycles(4);
    core_rst_n = 1'b1;
    wait_cycles(6);
    reset_last = 0;
    for (int c = request_cycle; c <= cycle; c++) begin
      if (core_reset_log[c] === 1'b1) begin
        reset_last = c;
      end
    end
    if (reset_last != request_cycle + 11) begin
      fail($sformatf("core reset ends in cycle %0d, expected %0d", reset_last, request_cycle + 11));
    end
    expect_dec_edges(request_cycle, request_cycle, 1'b0, "request before a core reset, its first cycle");
    expect_dec_edges(request_cycle + 1, reset_last + 1, 1'b1, "request, then a core reset");
    expect_dec_edges(reset_last + 2, cycle, 1'b0, "after a core reset that outlasts the request");

    // Scan shift passes both clocks
    scan_en = 1'b1;
    wait_cycles(6);
    scan_en = 1'b0;
    wait_cycles(4);

    // Scan capture takes the resets from the pins
    test_mode = 1'b1;
    #0.1;
    expect_level(core_reset, 1'b0, "core_reset in test mode");
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    #0.1;
    expect_level(core_reset, 1'b1, "core_reset in test mode");
    expect_level(axi_reset, 1'b1, "axi_reset in test mode");
    expect_level(link_reset, 1'b1, "link_reset in test mode");
    core_rst_n = 1'b1;
    #0.1;
    expect_level(core_reset, 1'b0, "core_reset in test mode");
    expect_level(axi_reset, 1'b1, "axi_reset in test mode");
    axi_rst_n = 1'b1;
    wait_cycles(4);
    test_mode = 1'b0;
    checking = 0;

    if (min_reset_edges != 2) begin
      fail($sformatf("shortest AXI reset covered %0d axi_clk edges, expected exactly 2", min_reset_edges));
    end
    if (errors == 0) begin
      $display("PASS tb_fec_clkrst: %0d cycles, %0d axi_clk edges, shortest AXI reset %0d edges", cycle, axi_edges, min_reset_edges);
    end else begin
      $display("FAIL tb_fec_clkrst: %0d errors", errors);
    end
    $finish;
  end

endmodule

// Unit testbench of fec_regs driven through fec_clkrst and the kit clock-gate model
`timescale 1ns/1ps

module tb_fec_regs;

  localparam real HALF_PERIOD = 0.5555;
  localparam int COUNTERS = 12;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic axi_clk;
  logic dec_clk;
  logic dec_clk_running;
  logic core_reset;
  logic axi_reset;
  logic link_reset;
  logic axi_phase;

  always #(HALF_PERIOD) core_clk = ~core_clk;

  fec_clkrst u_clkrst (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .dec_clk_enable (1'b0),
    .axi_clk        (axi_clk),
    .dec_clk        (dec_clk),
    .dec_clk_running(dec_clk_running),
    .core_reset     (core_reset),
    .axi_reset      (axi_reset),
    .link_reset     (link_reset),
    .axi_phase      (axi_phase)
  );

  // AXI master signals
  logic        awvalid = 1'b0;
  logic        awready;
  logic [11:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bvalid;
  logic        bready = 1'b1;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [11:0] araddr = '0;
  logic        rvalid;
  logic        rready = 1'b1;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  // Core-side stimulus
  logic [2:0]  cfg_iter_limit;
  logic [15:0] cfg_nak_period;
  logic [14:0] next_seq = '0;
  logic [31:0] slot_full = '0;
  logic        dec_busy = 1'b0;
  logic        held_valid = 1'b0;
  logic        peer_ack_valid = 1'b0;
  logic [14:0] peer_ack_seq = '0;
  logic [COUNTERS-1:0] events = '0;

  fec_regs dut (
    .core_clk       (core_clk),
    .axi_clk        (axi_clk),
    .core_reset     (core_reset),
    .axi_reset      (axi_reset),
    .s_axi_awvalid  (awvalid),
    .s_axi_awready  (awready),
    .s_axi_awaddr   (awaddr),
    .s_axi_wvalid   (wvalid),
    .s_axi_wready   (wready),
    .s_axi_wdata    (wdata),
    .s_axi_wstrb    (wstrb),
    .s_axi_bvalid   (bvalid),
    .s_axi_bready   (bready),
    .s_axi_bresp    (bresp),
    .s_axi_arvalid  (arvalid),
    .s_axi_arready  (arready),
    .s_axi_araddr   (araddr),
    .s_axi_rvalid   (rvalid),
    .s_axi_rready   (rready),
    .s_axi_rdata    (rdata),
    .s_axi_rresp    (rresp),
    .cfg_iter_limit (cfg_iter_limit),
    .cfg_nak_period (cfg_nak_period),
    .next_seq       (next_seq),
    .slot_full      (slot_full),
    .dec_busy       (dec_busy),
    .held_valid     (held_valid),
    .peer_ack_valid (peer_ack_valid),
    .peer_ack_seq   (peer_ack_seq),
    .ev_group       (events[0]),
    .ev_clean       (events[1]),
    .ev_decoded     (events[2]),
    .ev_decode_fail (events[3]),
    .ev_dropped     (events[4]),
    .ev_duplicate   (events[5]),
    .ev_nak         (events[6]),
    .ev_ack         (events[7]),
    .ev_flit        (events[8]),
    .ev_combined    (events[9]),
    .ev_iteration   (events[10]),
    .ev_truncated   (events[11])
  );

  int errors = 0;
  int cycle = 0;
  bit checking = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // Events and status change every core cycle
  int event_mode = 0;

  always @(posedge core_clk) begin
    #0.2;
    case (event_mode)
      0: events = '0;
      1: events = COUNTERS'($urandom);
      default: events = '1;
    endcase
    next_seq = 15'($urandom);
    slot_full = $urandom;
    dec_busy = 1'($urandom);
    held_valid = 1'($urandom);
    peer_ack_valid = 1'($urandom);
    peer_ack_seq = 15'($urandom);
  end

  // Values of the cycle that ends on the next core_clk edge
  logic [COUNTERS-1:0] cycle_events;
  logic [31:0] cycle_status;
  logic [31:0] cycle_slot_full;
  logic [31:0] cycle_peer_ack;
  logic cycle_core_reset;
  logic cycle_axi_reset;
  logic cycle_axi_edge;
  logic cycle_write;
  logic cycle_read;
  logic cycle_response;
  logic cycle_read_data;
  logic [11:0] cycle_awaddr;
  logic [31:0] cycle_wdata;
  logic [3:0] cycle_wstrb;
  logic [11:0] cycle_araddr;
  logic [31:0] cycle_rdata;

  always @(negedge core_clk) begin
    cycle_events = events;
    cycle_status = {13'b0, peer_ack_valid, held_valid, dec_busy, 1'b0, next_seq};
    cycle_slot_full = slot_full;
    cycle_peer_ack = {17'b0, peer_ack_seq};
    cycle_core_reset = core_reset;
    cycle_axi_reset = axi_reset;
    cycle_axi_edge = u_clkrst.axi_gate_enable;
    cycle_write = awvalid & awready & wvalid & wready;
    cycle_read = arvalid & arready;
    cycle_response = bvalid & bready;
    cycle_read_data = rvalid & rready;
    cycle_awaddr = awaddr;
    cycle_wdata = wdata;
    cycle_wstrb = wstrb;
    cycle_araddr = araddr;
    cycle_rdata = rdata;
  end

  // Reference model
  logic [31:0] model_counts [COUNTERS];
  logic [2:0]  model_iter_limit;
  logic [15:0] model_nak_period;
  bit          clear_cycle = 0;
  logic [31:0] expected_reads [$];
  int          writes_pending = 0;
  bit          core_reset_at_last_edge = 1;
  int          clears = 0;
  int          reads_checked = 0;
  int          held_off_cycles = 0;

  function automatic logic [31:0] model_read(input logic [11:0] address);
    logic [9:0] word;
    word = address[11:2];
    case (word)
      10'h000: return 32'h5546_0001;
      10'h001: return {29'b0, model_iter_limit};
      10'h002: return {16'b0, model_nak_period};
      10'h040: return cycle_status;
      10'h041: return cycle_slot_full;
      10'h042: return cycle_peer_ack;
      default: begin
        if (word >= 10'h050 && word < 10'h050 + COUNTERS) begin
          return model_counts[word - 10'h050];
        end
        return 32'h0;
      end
    endcase
  endfunction

  always @(posedge core_clk) begin
    cycle++;

    // AXI side at an axi_clk edge; reads see the counters before this core edge
    if (cycle_axi_edge) begin
      if (cycle_axi_reset) begin
        model_iter_limit = 3'd7;
        model_nak_period = 16'd2048;
        expected_reads.delete();
        writes_pending = 0;
      end else begin
        if (cycle_read) begin
          if (cycle_araddr[11:8] == 4'h1 && core_reset_at_last_edge && checking) begin
            fail($sformatf("read of 0x%03x accepted during core reset", cycle_araddr));
          end
          expected_reads.push_back(model_read(cycle_araddr));
        end
        if (cycle_read_data) begin
          if (expected_reads.size() == 0) begin
            fail("read data without a request");
          end else begin
            if (cycle_rdata !== expected_reads[0]) begin
              fail($sformatf("read data 0x%08x, expected 0x%08x", cycle_rdata, expected_reads[0]));
            end
            void'(expected_reads.pop_front());
            reads_checked++;
          end
        end
        if (cycle_write) begin
          if (cycle_awaddr[11:8] == 4'h1 && core_reset_at_last_edge && checking) begin
            fail($sformatf("write of 0x%03x accepted during core reset", cycle_awaddr));
          end
          writes_pending++;
          if (cycle_awaddr[11:2] == 10'h001 && cycle_wstrb[0]) begin
            model_iter_limit = cycle_wdata[2:0];
          end
          if (cycle_awaddr[11:2] == 10'h002 && cycle_wstrb[0]) begin
            model_nak_period[7:0] = cycle_wdata[7:0];
          end
          if (cycle_awaddr[11:2] == 10'h002 && cycle_wstrb[1]) begin
            model_nak_period[15:8] = cycle_wdata[15:8];
          end
        end
        if (cycle_response) begin
          writes_pending--;
          if (writes_pending < 0) begin
            fail("write response without a request");
          end
        end
      end
      core_reset_at_last_edge = cycle_core_reset;
    end

    // Core side
    for (int k = 0; k < COUNTERS; k++) begin
      if (cycle_core_reset) begin
        model_counts[k] = 32'h0;
      end else if (clear_cycle) begin
        model_counts[k] = {31'b0, cycle_events[k]};
      end else begin
        model_counts[k] = model_counts[k] + cycle_events[k];
      end
    end
    if (clear_cycle) begin
      clears++;
    end
    clear_cycle = 0;

    // A clear written at this axi_clk edge acts in the core cycle that starts now
    if (cycle_axi_edge && !cycle_axi_reset && cycle_write && cycle_awaddr[11:2] == 10'h003 && cycle_wstrb[0] && cycle_wdata[0]) begin
      clear_cycle = 1;
    end
    if (cycle_axi_edge && !cycle_axi_reset && arvalid && !arready && araddr[11:8] == 4'h1 && core_reset) begin
      held_off_cycles++;
    end
  end

  // Outputs against the model in the middle of each cycle
  always @(negedge core_clk) begin
    if (checking) begin
      if ((^{awready, wready, bvalid, bresp, arready, rvalid, rresp, cfg_iter_limit, cfg_nak_period}) === 1'bx) begin
        fail("unknown AXI output or configuration");
      end
      if (rvalid === 1'b1 && (^rdata) === 1'bx) begin
        fail("unknown read data");
      end
      if (bresp !== 2'b00 || rresp !== 2'b00) begin
        fail("response not OKAY");
      end
      if (cfg_iter_limit !== model_iter_limit || cfg_nak_period !== model_nak_period) begin
        fail($sformatf("configuration %0d %0d, expected %0d %0d", cfg_iter_limit, cfg_nak_period, model_iter_limit, model_nak_period));
      end
      for (int k = 0; k < COUNTERS; k++) begin
        if (dut.counts[k] !== model_counts[k]) begin
          fail($sformatf("counter %0d is %0d, expected %0d", k, dut.counts[k], model_counts[k]));
        end
      end
    end
  end

  // Master transactions, started just after an axi_clk edge
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    do @(posedge axi_clk); while (awready !== 1'b1);
    #0.2;
    awvalid = 1'b0;
    wvalid = 1'b0;
    awaddr = $urandom;
    wdata = $urandom;
    do @(posedge axi_clk); while (!(bvalid === 1'b1 && bready === 1'b1));
    #0.2;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    arvalid = 1'b1;
    araddr = address;
    do @(posedge axi_clk); while (arready !== 1'b1);
    #0.2;
    arvalid = 1'b0;
    araddr = $urandom;
    do @(posedge axi_clk); while (!(rvalid === 1'b1 && rready === 1'b1));
    data = rdata;
    #0.2;
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) begin
      fail($sformatf("read 0x%03x gave 0x%08x, expected 0x%08x", address, data, expected));
    end
  endtask

  task automatic wait_axi(input int count);
    repeat (count) @(posedge axi_clk);
    #0.2;
  endtask

  task automatic wait_core(input int count);
    repeat (count) @(posedge core_clk);
    #0.2;
  endtask

  task automatic wait_axi_reset_end();
    while (axi_reset !== 1'b0) @(posedge core_clk);
    @(posedge axi_clk);
    #0.2;
  endtask

  logic [31:0] data;
  logic [11:0] unmapped [9] = '{12'h010, 12'h0FC, 12'h10C, 12'h13C, 12'h170, 12'h1FC, 12'h200, 12'h800, 12'hFFC};
  int accept_edge;
  int reset_end_edge;
  int axi_edge_count = 0;

  always @(posedge axi_clk) begin
    axi_edge_count++;
  end

  initial begin
    // Power-on, both resets released together
    wait_core(6);
    checking = 1;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    event_mode = 1;

    // Access in the first axi cycle after the AXI reset ends
    wait_axi_reset_end();
    read_expect(12'h000, 32'h5546_0001);
    read_expect(12'h004, 32'd7);
    read_expect(12'h008, 32'd2048);
    read_expect(12'h00C, 32'd0);

    // Register writes with strobes
    axi_write(12'h004, 32'hFFFF_FFF2, 4'b0001);
    read_expect(12'h004, 32'd2);
    axi_write(12'h004, 32'h0000_0005, 4'b1110);
    read_expect(12'h004, 32'd2);
    axi_write(12'h008, 32'hABCD_1234, 4'b0001);
    read_expect(12'h008, 32'h0000_0834);
    axi_write(12'h008, 32'hABCD_5678, 4'b0010);
    read_expect(12'h008, 32'h0000_5634);
    axi_write(12'h008, 32'hFFFF_FFFF, 4'b1100);
    read_expect(12'h008, 32'h0000_5634);
    axi_write(12'h000, 32'h1234_5678, 4'b1111);
    read_expect(12'h000, 32'h5546_0001);
    axi_write(12'h100, 32'hFFFF_FFFF, 4'b1111);
    axi_write(12'h00C, 32'h0000_0000, 4'b1111);
    axi_write(12'h00C, 32'h0000_0001, 4'b0000);

    // Unmapped addresses read zero
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 32'h0);
    end

    // Core registers, checked against the model at the acceptance edge
    for (int i = 0; i < 3; i++) begin
      axi_read(12'h100 + 12'(4 * i), data);
    end
    for (int k = 0; k < COUNTERS; k++) begin
      axi_read(12'h140 + 12'(4 * k), data);
    end

    // A write and a read of one register in one axi cycle
    fork
      axi_write(12'h004, 32'h3, 4'b0001);
      read_expect(12'h004, 32'd2);
    join
    read_expect(12'h004, 32'd3);
    fork
      axi_write(12'h008, 32'h77, 4'b0011);
      read_expect(12'h008, 32'h5634);
    join

    // Counter clear while events arrive, on every event and at random
    event_mode = 2;
    wait_core(5);
    axi_write(12'h00C, 32'h1, 4'b0001);
    wait_core(3);
    axi_write(12'h00C, 32'h1, 4'b0001);
    event_mode = 1;
    for (int i = 0; i < 20; i++) begin
      wait_core($urandom_range(0, 5));
      axi_write(12'h00C, 32'h1, 4'b0001);
    end
    for (int k = 0; k < COUNTERS; k++) begin
      axi_read(12'h140 + 12'(4 * k), data);
    end

    // Back-pressure on both responses
    bready = 1'b0;
    rready = 1'b0;
    fork
      axi_write(12'h00C, 32'h1, 4'b0001);
      axi_read(12'h148, data);
      begin
        wait_axi(5);
        bready = 1'b1;
        wait_axi(3);
        rready = 1'b1;
      end
    join

    // A second read waits while the first response is held
    rready = 1'b0;
    arvalid = 1'b1;
    araddr = 12'h000;
    do @(posedge axi_clk); while (arready !== 1'b1);
    #0.2;
    araddr = 12'h140;
    wait_axi(4);
    if (arready !== 1'b0) begin
      fail("read accepted while a response is held");
    end
    rready = 1'b1;
    do @(posedge axi_clk); while (arready !== 1'b1);
    #0.2;
    arvalid = 1'b0;
    wait_axi(3);

    // Core reset alone: AXI registers stay, core accesses wait
    core_rst_n = 1'b0;
    wait_core(4);
    read_expect(12'h004, 32'd3);
    fork
      axi_read(12'h140, data);
      axi_write(12'h104, 32'h0, 4'b1111);
      begin
        wait_axi(6);
        if (arready !== 1'b0 || awready !== 1'b0) begin
          fail("core register access not held off");
        end
        core_rst_n = 1'b1;
      end
    join
    if (held_off_cycles == 0) begin
      fail("no access was held off");
    end

    // Access in the first axi cycle after the core reset ends
    core_rst_n = 1'b0;
    wait_core(6);
    core_rst_n = 1'b1;
    while (core_reset !== 1'b0) @(posedge core_clk);
    @(posedge axi_clk);
    #0.2;
    reset_end_edge = axi_edge_count;
    fork
      axi_read(12'h144, data);
      begin
        while (!(arvalid && arready)) @(negedge core_clk);
        accept_edge = axi_edge_count + 1;
      end
    join
    if (accept_edge - reset_end_edge != 2) begin
      fail($sformatf("read accepted %0d axi_clk edges after the core reset", accept_edge - reset_end_edge));
    end

    // Core reset in mid-traffic, with clears around it
    fork
      begin
        for (int i = 0; i < 12; i++) begin
          axi_read(12'h140 + 12'(4 * $urandom_range(0, 11)), data);
          axi_write(12'h00C, 32'h1, 4'b0001);
        end
      end
      begin
        wait_core(7);
        core_rst_n = 1'b0;
        wait_core(5);
        core_rst_n = 1'b1;
      end
    join

    // AXI reset alone with a read response pending
    rready = 1'b0;
    arvalid = 1'b1;
    araddr = 12'h004;
    do @(posedge axi_clk); while (arready !== 1'b1);
    #0.2;
    arvalid = 1'b0;
    wait_axi(2);
    if (rvalid !== 1'b1) begin
      fail("read response missing before the AXI reset");
    end
    axi_rst_n = 1'b0;
    wait_core(1);
    axi_rst_n = 1'b1;
    wait_core(4);
    if (rvalid !== 1'b0) begin
      fail("read response survives the AXI reset");
    end
    if (cfg_iter_limit !== 3'd7) begin
      fail("configuration not back to reset values");
    end
    rready = 1'b1;

    // Access in the first axi cycle after the AXI reset ends
    wait_axi_reset_end();
    read_expect(12'h004, 32'd7);
    axi_read(12'h150, data);

    // AXI reset with both pins, released together, in mid-traffic
    fork
      begin
        axi_write(12'h004, 32'h1, 4'b0001);
        axi_read(12'h140, data);
      end
      begin
        wait_core(1);
        core_rst_n = 1'b0;
        axi_rst_n = 1'b0;
      end
    join_any
    wait_core(10);
    disable fork;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b1;
    rready = 1'b1;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_axi_reset_end();
    read_expect(12'h004, 32'd7);
    read_expect(12'h008, 32'd2048);
    axi_read(12'h16C, data);
    wait_axi(4);

    if (expected_reads.size() != 0) begin
      fail("read requests left without data");
    end
    if (clears < 20) begin
      fail($sformatf("only %0d clears acted", clears));
    end
    checking = 0;
    if (errors == 0) begin
      $display("PASS tb_fec_regs: %0d cycles, %0d reads checked, %0d clears, %0d held-off axi cycles", cycle, reads_checked, clears, held_off_cycles);
    end else begin
      $display("FAIL tb_fec_regs: %0d errors", errors);
    end
    $finish;
  end

endmodule

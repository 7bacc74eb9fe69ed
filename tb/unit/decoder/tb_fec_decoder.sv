// Unit testbench for fec_decoder: jobs from the reference model through a behavioural channel store
`timescale 1ns / 1ps

module tb_fec_decoder;

  localparam int MAX_JOBS = 256;

  // Clock, gated as by the branch clock gate. Its enable is the request or the
  // reset registered on core_clk, as in the clock and reset unit, so a cycle
  // ends on a branch edge when the cycle before it requested one.
  logic core_clk = 1'b0;
  logic reset;
  logic clock_enable;
  logic clock_running;
  logic enable_latch;
  logic dec_clk;

  always #0.5 core_clk = ~core_clk;

  always_ff @(posedge core_clk) begin
    clock_running <= clock_enable | reset;
  end

  always_latch begin
    if (!core_clk) begin
      enable_latch = clock_running;
    end
  end

  assign dec_clk = core_clk & enable_latch;

  // Decoder
  logic [2:0]   cfg_iter_limit;
  logic         job_valid;
  logic         job_ready;
  logic [1:0]   job_slot;
  logic         job_combine;
  logic [1:0]   job_held_slot;
  logic         cs_read_enable;
  logic [6:0]   cs_read_address;
  logic [255:0] cs_read_data;
  logic         first_layer_done;
  logic         result_valid;
  logic         converged;
  logic         drain_valid;
  logic [5:0]   drain_column;
  logic [63:0]  drain_data;
  logic         drain_ok;
  logic         busy;
  logic         ev_iteration;

  fec_decoder dut (
    .clk              (dec_clk),
    .reset            (reset),
    .cfg_iter_limit   (cfg_iter_limit),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_slot         (job_slot),
    .job_combine      (job_combine),
    .job_held_slot    (job_held_slot),
    .cs_read_enable   (cs_read_enable),
    .cs_read_address  (cs_read_address),
    .cs_read_data     (cs_read_data),
    .first_layer_done (first_layer_done),
    .result_valid     (result_valid),
    .converged        (converged),
    .drain_valid      (drain_valid),
    .drain_column     (drain_column),
    .drain_data       (drain_data),
    .drain_ok         (drain_ok),
    .busy             (busy),
    .clock_enable     (clock_enable),
    .clock_running    (clock_running),
    .ev_iteration     (ev_iteration)
  );

  // Channel store, two-cycle read on the core clock
  logic [255:0] channel [108];
  logic [255:0] channel_stage;
  logic         channel_pending;

  always @(posedge dec_clk) begin
    if (cs_read_enable) begin
      channel_stage <= channel[cs_read_address];
    end
    channel_pending <= cs_read_enable;
    if (channel_pending) begin
      cs_read_data <= channel_stage;
    end
  end

  // Jobs
  int           job_count;
  int           job_combine_of [MAX_JOBS];
  int           job_slot_of [MAX_JOBS];
  int           job_held_of [MAX_JOBS];
  int           job_limit_of [MAX_JOBS];
  int           job_mode_of [MAX_JOBS];
  int           job_gap_of [MAX_JOBS];
  int           expect_converged [MAX_JOBS];
  int           expect_iterations [MAX_JOBS];
  int           expect_layers [MAX_JOBS];
  logic [255:0] llr [2*36*MAX_JOBS];
  logic [63:0]  expect_hard [33*MAX_JOBS];
  string        vector_dir;

  initial begin
    int file;
    int fields;
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "vectors";
    end
    file = $fopen({vector_dir, "/jobs.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/jobs.txt", vector_dir);
    end
    fields = $fscanf(file, "%d", job_count);
    if (fields != 1 || job_count > MAX_JOBS) begin
      $fatal(1, "bad job count");
    end
    for (int k = 0; k < job_count; k++) begin
      fields = $fscanf(file, "%d %d %d %d %d %d %d %d %d", job_combine_of[k], job_slot_of[k], job_held_of[k],
                       job_limit_of[k], job_mode_of[k], job_gap_of[k], expect_converged[k],
                       expect_iterations[k], expect_layers[k]);
      if (fields != 9) begin
        $fatal(1, "bad job line %0d", k);
      end
    end
    $fclose(file);
    $readmemh({vector_dir, "/llr.hex"}, llr, 0, 2*36*job_count - 1);
    $readmemh({vector_dir, "/expect.hex"}, expect_hard, 0, 33*job_count - 1);
  end

  // Monitor state
  int  errors = 0;
  int  cycle = 0;
  int  accepted = 0;
  int  results = 0;
  int  drained = 0;
  int  iterations_seen;
  int  first_layer_seen;
  int  accept_cycle;
  int  channel_idle;
  int  overlap_accepts = 0;
  int  expected_column = 0;
  int  drain_errors;
  int  stopped_offer_cycles = 0;
  int  stopped_offers = 0;
  int  running_offers = 0;
  logic drain_active = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Outputs are sampled at the falling edge, inputs change just after the rising edge
  always @(negedge core_clk) begin
    cycle++;

    // A cycle without a branch edge at its end takes no job
    if (job_ready !== 1'b0 && clock_running !== 1'b1) begin
      fail($sformatf("job_ready %b while the branch clock is stopped", job_ready));
    end
    if (job_valid && !clock_running) begin
      stopped_offer_cycles++;
    end

    if (!reset) begin
      // Job accepted
      if (job_valid && job_ready) begin
        if (drain_active || drain_valid) begin
          overlap_accepts++;
        end
        accept_cycle = cycle;
        iterations_seen = 0;
        first_layer_seen = 0;
        channel_idle = 0;
        accepted++;
      end

      if (ev_iteration) begin
        iterations_seen++;
      end

      // No channel reads once the first layer is done
      if (cs_read_enable && channel_idle) begin
        fail($sformatf("job %0d reads the channel store after first_layer_done", accepted - 1));
      end
      if (first_layer_done) begin
        first_layer_seen++;
        channel_idle = 1;
      end

      // Result
      if (result_valid) begin
        int k;
        int expected_cycles;
        k = results;
        expected_cycles = 45 + 44 * expect_layers[k] + (job_combine_of[k] ? 72 : 0);
        if (int'(converged) != expect_converged[k]) begin
          fail($sformatf("job %0d converged %0d, model %0d", k, converged, expect_converged[k]));
        end
        if (iterations_seen != expect_iterations[k]) begin
          fail($sformatf("job %0d took %0d iterations, model %0d", k, iterations_seen, expect_iterations[k]));
        end
        if (cycle - accept_cycle != expected_cycles) begin
          fail($sformatf("job %0d result after %0d cycles, expected %0d for %0d layers", k,
                         cycle - accept_cycle, expected_cycles, expect_layers[k]));
        end
        if (first_layer_seen != 1) begin
          fail($sformatf("job %0d gave %0d first_layer_done pulses", k, first_layer_seen));
        end
        if (drain_active) begin
          fail("result before the previous drain ended");
        end
        $display("job %0d: converged %0d iterations %0d layers %0d, %0d cycles", k, converged, iterations_seen,
                 expect_layers[k], cycle - accept_cycle);
        results++;
        drain_active = 1'b1;
        expected_column = 0;
        drain_errors = 0;
      end

      // Drain
      if (drain_valid) begin
        int k;
        k = drained;
        if (!drain_active) begin
          fail("drain without a result");
        end
        if (int'(drain_column) != expected_column) begin
          fail($sformatf("job %0d drain column %0d, expected %0d", k, drain_column, expected_column));
        end
        if (int'(drain_ok) != expect_converged[k]) begin
          fail($sformatf("job %0d drain_ok %0d", k, drain_ok));
        end
        if (drain_data !== expect_hard[33*k + expected_column]) begin
          drain_errors++;
          fail($sformatf("job %0d column %0d: %016x, model %016x", k, expected_column, drain_data,
                         expect_hard[33*k + expected_column]));
        end
        if (!busy) begin
          fail("busy low during the drain");
        end
        expected_column++;
        if (expected_column == 33) begin
          drain_active = 1'b0;
          drained++;
        end
      end else if (drain_active && expected_column != 0) begin
        fail($sformatf("job %0d drain has a gap after column %0d", drained, expected_column - 1));
      end
    end
  end

  // Stimulus
  task automatic load_slot(input int slot, input int base);
    for (int j = 0; j < 36; j++) begin
      channel[36*slot + j] = llr[base + j];
    end
  endtask

  initial begin
    int wait_cycles;
    int offer_wait;
    logic offer_stopped;
    logic offer_in_drain;
    reset = 1'b1;
    job_valid = 1'b0;
    job_slot = '0;
    job_combine = 1'b0;
    job_held_slot = '0;
    cfg_iter_limit = 3'd7;
    repeat (4) @(posedge core_clk);
    #0.1;
    reset = 1'b0;
    repeat (3) @(posedge core_clk);

    for (int k = 0; k < job_count; k++) begin
      // The previous job no longer reads the channel store once its result is out
      while (results < k) begin
        @(posedge core_clk);
      end
      if (job_mode_of[k] == 1) begin
        while (busy || drain_active) begin
          @(posedge core_clk);
        end
        repeat (3) @(posedge core_clk);
        if (clock_enable) begin
          fail("clock_enable stays high while the decoder is idle");
        end
        repeat (job_gap_of[k]) @(posedge core_clk);
      end
      load_slot(job_slot_of[k], 72*k);
      if (job_combine_of[k]) begin
        load_slot(job_held_of[k], 72*k + 36);
      end
      #0.1;
      job_valid = 1'b1;
      job_slot = 2'(job_slot_of[k]);
      job_combine = job_combine_of[k] != 0;
      job_held_slot = 2'(job_held_of[k]);
      cfg_iter_limit = 3'(job_limit_of[k]);
      @(negedge core_clk);
      offer_stopped = !clock_running;
      offer_in_drain = drain_active;
      offer_wait = 0;
      while (!job_ready) begin
        @(negedge core_clk);
        offer_wait++;
      end

      // An offer to an idle decoder is held through one cycle without a branch edge and taken in the next
      if (offer_stopped) begin
        stopped_offers++;
        if (offer_wait != 1) begin
          fail($sformatf("job %0d offered to a stopped branch clock taken after %0d cycles, expected 1", k,
                         offer_wait));
        end
      end else begin
        running_offers++;
      end

      // A running decoder takes an offer made during a drain at once
      if (!offer_stopped && offer_in_drain && offer_wait != 0) begin
        fail($sformatf("job %0d offered during a drain taken after %0d cycles, expected 0", k, offer_wait));
      end
      if (job_mode_of[k] == 1 && !offer_stopped) begin
        fail($sformatf("job %0d offered after an idle gap meets a running branch clock", k));
      end
      @(posedge core_clk);
      #0.1;
      job_valid = 1'b0;
      cfg_iter_limit = 3'(7 - job_limit_of[k]);
      job_slot = 2'd3;
    end

    wait_cycles = 0;
    while ((drained < job_count) && wait_cycles < 20000) begin
      @(posedge core_clk);
      wait_cycles++;
    end
    if (drained < job_count) begin
      fail($sformatf("only %0d of %0d jobs drained", drained, job_count));
    end
    if (overlap_accepts == 0) begin
      fail("no job was accepted during a drain");
    end
    if (stopped_offers == 0) begin
      fail("no job was offered to a stopped branch clock");
    end
    $display("%0d jobs offered to a stopped branch clock, %0d to a running one, %0d offer cycles without a branch edge",
             stopped_offers, running_offers, stopped_offer_cycles);
    $display("%0d jobs, %0d accepted during a drain, %0d cycles, %0d errors", job_count, overlap_accepts, cycle,
             errors);
    if (errors != 0) begin
      $fatal(1, "TEST FAILED");
    end
    $display("TEST PASSED");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "TEST FAILED: time-out");
  end

endmodule

// Layered offset min-sum decoder with 64 check-node units. Phase 1 takes each
// column's posterior, aligned to the layer by the rotator, subtracts the old
// check message, writes Q to the VN store and feeds the units; phase 2 of the
// same layer reads Q back, adds the new message and rotates the posterior
// into phase 1 of the next layer, while the syndrome is rebuilt for the early
// stop. The drain re-reads the final layer and sends columns 0 to 32.
module fec_decoder
  import fec_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic [2:0]   cfg_iter_limit,
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [1:0]   job_slot,
  input  logic         job_combine,
  input  logic [1:0]   job_held_slot,
  output logic         cs_read_enable,
  output logic [6:0]   cs_read_address,
  input  logic [255:0] cs_read_data,
  output logic         first_layer_done,
  output logic         result_valid,
  output logic         converged,
  output logic         drain_valid,
  output logic [5:0]   drain_column,
  output logic [63:0]  drain_data,
  output logic         drain_ok,
  output logic         busy,
  output logic         clock_enable,
  input  logic         clock_running,
  output logic         ev_iteration
);

  // A job is taken only in a cycle that ends on an edge of the branch clock
  logic        sequencer_job_ready;

  assign job_ready = sequencer_job_ready & clock_running;

  // Sequencer controls
  logic        vn_read_step;
  logic [6:0]  read_address;
  logic [5:0]  final_column;
  logic        final_clear;
  logic        from_channel;
  logic        from_vn;
  logic        phase2;
  logic        held_add;
  logic        posterior_check;
  logic        sign_read_enable;
  logic [6:0]  sign_read_address;
  logic [7:0]  rotate_high;
  logic [7:0]  rotate_low;
  logic        own_enable;
  logic        own_first;
  logic [7:0]  after_high;
  logic [7:0]  after_low;
  logic [5:0]  old_column;
  logic        old_valid;
  logic        use_old;
  logic        phase1_check;
  logic        late_enable;
  logic        late_first;
  logic        vn_write_enable;
  logic [6:0]  vn_write_address;
  logic        sign_write_enable;
  logic [6:0]  sign_write_address;
  logic        cnu_enable;
  logic        cnu_first;
  logic [5:0]  cnu_column;
  logic        finalize;
  logic        combine;
  logic        state_write_enable;
  logic [6:0]  state_write_address;
  logic [15:0] state_write_select;
  logic        state_read_enable;
  logic [6:0]  state_read_address;
  logic        state_capture;
  logic [3:0]  state_capture_word;
  logic        load_old;
  logic        load_final;
  logic        syndrome_zero;
  logic        drain_start;
  logic [6:0]  drain_base;
  logic [1:0]  drain_layer;
  logic        group_active;

  // Datapath
  logic [383:0] vn_read_data;
  logic [383:0] posterior;
  logic [383:0] aligned;
  logic [383:0] q_value;
  logic [191:0] new_magnitude;
  logic [191:0] old_magnitude;
  logic [63:0]  old_negative;
  logic [191:0] final_mag1;
  logic [191:0] final_mag2;
  logic [383:0] final_index;
  logic [63:0]  final_sign;
  logic [191:0] old_mag1;
  logic [191:0] old_mag2;
  logic [383:0] old_index;
  logic [63:0]  old_sign;
  logic [63:0]  posterior_signs;
  logic [63:0]  aligned_signs;
  logic [63:0]  q_signs;
  logic [63:0]  sign_rotator_in;
  logic [63:0]  sign_rotator_out;

  // Drain
  logic         drain_read_enable;
  logic [6:0]   drain_read_address;
  logic         drain_select_valid;
  logic [5:0]   drain_select_column;
  logic         drain_busy;
  logic [63:0]  drain_hard;
  logic [7:0]   unrotate_high;
  logic [7:0]   unrotate_low;

  fec_decoder_sequencer u_sequencer (
    .clk                 (clk),
    .reset               (reset),
    .cfg_iter_limit      (cfg_iter_limit),
    .job_valid           (job_valid),
    .job_ready           (sequencer_job_ready),
    .job_slot            (job_slot),
    .job_combine         (job_combine),
    .job_held_slot       (job_held_slot),
    .cs_read_enable      (cs_read_enable),
    .vn_read_enable      (vn_read_step),
    .read_address        (read_address),
    .final_column        (final_column),
    .final_clear         (final_clear),
    .from_channel        (from_channel),
    .from_vn             (from_vn),
    .phase2              (phase2),
    .held_add            (held_add),
    .posterior_check     (posterior_check),
    .sign_read_enable    (sign_read_enable),
    .sign_read_address   (sign_read_address),
    .rotate_high         (rotate_high),
    .rotate_low          (rotate_low),
    .own_enable          (own_enable),
    .own_first           (own_first),
    .after_high          (after_high),
    .after_low           (after_low),
    .old_column          (old_column),
    .old_valid           (old_valid),
    .use_old             (use_old),
    .phase1_check        (phase1_check),
    .late_enable         (late_enable),
    .late_first          (late_first),
    .vn_write_enable     (vn_write_enable),
    .vn_write_address    (vn_write_address),
    .sign_write_enable   (sign_write_enable),
    .sign_write_address  (sign_write_address),
    .cnu_enable          (cnu_enable),
    .cnu_first           (cnu_first),
    .cnu_column          (cnu_column),
    .finalize            (finalize),
    .combine             (combine),
    .state_write_enable  (state_write_enable),
    .state_write_address (state_write_address),
    .state_write_select  (state_write_select),
    .state_read_enable   (state_read_enable),
    .state_read_address  (state_read_address),
    .state_capture       (state_capture),
    .state_capture_word  (state_capture_word),
    .load_old            (load_old),
    .load_final          (load_final),
    .syndrome_zero       (syndrome_zero),
    .drain_start         (drain_start),
    .drain_base          (drain_base),
    .drain_layer         (drain_layer),
    .first_layer_done    (first_layer_done),
    .result_valid        (result_valid),
    .converged           (converged),
    .ev_iteration        (ev_iteration),
    .active              (group_active)
  );

  assign cs_read_address = read_address;

  // VN store, read by phase 2 or by the drain, never both in one cycle
  fec_vn_memory u_vn_memory (
    .clk           (clk),
    .read_enable   (vn_read_step | drain_read_enable),
    .read_address  (drain_read_enable ? drain_read_address : read_address),
    .read_data     (vn_read_data),
    .write_enable  (vn_write_enable),
    .write_address (vn_write_address),
    .write_data    (q_value)
  );

  // Phase 2
  fec_magnitude_select u_new_select (
    .clk      (clk),
    .column   (final_column),
    .clear    (final_clear),
    .mag1     (final_mag1),
    .mag2     (final_mag2),
    .index    (final_index),
    .selected (new_magnitude)
  );

  fec_posterior u_posterior (
    .clk          (clk),
    .vn_data      (vn_read_data),
    .channel_data (cs_read_data),
    .from_channel (from_channel),
    .from_vn      (from_vn),
    .phase2       (phase2),
    .held_add     (held_add),
    .magnitude    (new_magnitude),
    .sign_product (final_sign),
    .check        (posterior_check),
    .posterior    (posterior)
  );

  fec_rotator #(
    .WIDTH (MSG_W)
  ) u_rotator (
    .clk         (clk),
    .data_in     (posterior),
    .select_high (rotate_high),
    .select_low  (rotate_low),
    .data_out    (aligned)
  );

  // Phase 1; the drain shares the old-message select while the next group's
  // first iteration has no use for it
  fec_magnitude_select u_old_select (
    .clk      (clk),
    .column   (drain_select_valid ? drain_select_column : old_column),
    .clear    (1'b0),
    .mag1     (old_mag1),
    .mag2     (old_mag2),
    .index    (old_index),
    .selected (old_magnitude)
  );

  fec_phase1 u_phase1 (
    .clk           (clk),
    .posterior     (aligned),
    .use_old       (use_old),
    .old_magnitude (old_magnitude),
    .old_negative  (old_negative),
    .check         (phase1_check),
    .q_value       (q_value)
  );

  // Check-node units
  fec_cnu_array u_cnu_array (
    .clk         (clk),
    .enable      (cnu_enable),
    .first       (cnu_first),
    .column      (cnu_column),
    .q           (q_value),
    .finalize    (finalize),
    .combine     (combine),
    .final_mag1  (final_mag1),
    .final_mag2  (final_mag2),
    .final_index (final_index),
    .final_sign  (final_sign)
  );

  // Check message stores
  for (genvar r = 0; r < 64; r++) begin : g_sign
    assign q_signs[r] = q_value[6*r+5];
    assign posterior_signs[r] = posterior[6*r+5];
    assign aligned_signs[r] = aligned[6*r+5];
  end

  fec_check_memory u_check_memory (
    .clk                 (clk),
    .sign_read_enable    (sign_read_enable),
    .sign_read_address   (sign_read_address),
    .sign_write_enable   (sign_write_enable),
    .sign_write_address  (sign_write_address),
    .sign_write_data     (q_signs),
    .old_valid           (old_valid),
    .old_negative        (old_negative),
    .state_write_enable  (state_write_enable),
    .state_write_address (state_write_address),
    .state_write_select  (state_write_select),
    .state_read_enable   (state_read_enable),
    .state_read_address  (state_read_address),
    .state_capture       (state_capture),
    .state_capture_word  (state_capture_word),
    .load_old            (load_old),
    .load_final          (load_final),
    .final_mag1          (final_mag1),
    .final_mag2          (final_mag2),
    .final_index         (final_index),
    .final_sign          (final_sign),
    .old_mag1            (old_mag1),
    .old_mag2            (old_mag2),
    .old_index           (old_index),
    .old_sign            (old_sign)
  );

  // Early stop
  fec_syndrome u_syndrome (
    .clk               (clk),
    .own_signs         (posterior_signs),
    .own_enable        (own_enable),
    .own_first         (own_first),
    .next_signs        (aligned_signs),
    .after_signs       (sign_rotator_out),
    .late_enable       (late_enable),
    .late_first        (late_first),
    .zero              (syndrome_zero)
  );

  // Drain
  fec_drain u_drain (
    .clk           (clk),
    .reset         (reset),
    .start         (drain_start),
    .slot_base     (drain_base),
    .layer         (drain_layer),
    .ok            (converged),
    .read_enable   (drain_read_enable),
    .read_address  (drain_read_address),
    .read_data     (vn_read_data),
    .select_valid  (drain_select_valid),
    .select_column (drain_select_column),
    .magnitude     (old_magnitude),
    .sign_product  (old_sign),
    .hard          (drain_hard),
    .unrotate_high (unrotate_high),
    .unrotate_low  (unrotate_low),
    .busy          (drain_busy),
    .drain_valid   (drain_valid),
    .drain_column  (drain_column),
    .drain_ok      (drain_ok)
  );

  // Sign rotator: the layer after next for the syndrome in phase 2, natural
  // order for the drain. The two never overlap, because the next group's first
  // phase 2 starts after the drain ends; each side's selects are zero when idle.
  assign sign_rotator_in = ({64{own_enable}} & posterior_signs) | drain_hard;

  fec_rotator #(
    .WIDTH (1)
  ) u_sign_rotator (
    .clk         (clk),
    .data_in     (sign_rotator_in),
    .select_high (after_high | unrotate_high),
    .select_low  (after_low | unrotate_low),
    .data_out    (sign_rotator_out)
  );

  assign drain_data = sign_rotator_out;

  // Status and clock request
  // Busy from the cycle after a job is taken to the end of its drain. The sequencer's active falls at the
  // edge that stops a decode and the drain runs from the cycle after drain_start, so drain_start fills the
  // cycle between them.
  assign busy = group_active | drain_start | drain_busy;
  assign clock_enable = job_valid | group_active | drain_busy | result_valid | first_layer_done | ev_iteration;

  assert property (@(posedge clk) disable iff (reset) !(vn_read_step && drain_read_enable))
    else $error("phase 2 and the drain read the VN store in one cycle");

endmodule

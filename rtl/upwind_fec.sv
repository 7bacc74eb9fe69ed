// Upwind-FEC: per-lane LDPC decoder and hybrid-ARQ receiver.
// Ingress checks each group's syndrome and CRC at line rate, the decoder
// corrects the groups that need it, retransmission control asks the far
// transmitter for what failed, and the flit buffer releases flits in order.
module upwind_fec (
  // Clock, resets and test
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // DSP stream
  input  logic         dsp_valid,
  input  logic         dsp_start,
  input  logic [255:0] dsp_llr,

  // Egress
  output logic         eg_valid,
  output logic [255:0] eg_data,
  output logic         eg_last,
  input  logic         eg_ready,

  // ACK and NAK requests to the local transmitter
  output logic         arq_req_valid,
  output logic         arq_req_nak,
  output logic [14:0]  arq_req_seq,

  // Acknowledgment field received from the peer
  output logic         arq_peer_valid,
  output logic         arq_peer_nak,
  output logic [14:0]  arq_peer_seq,

  // AXI4-Lite slave on axi_clk
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         axi_phase
);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Clocks and resets
  logic axi_clk;
  logic dec_clk;
  logic dec_clk_enable;
  logic dec_clk_running;
  logic core_reset;
  logic axi_reset;
  logic link_reset;

  fec_clkrst u_clkrst (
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

  // Configuration from the register file
  logic [2:0]  cfg_iter_limit;
  logic [15:0] cfg_nak_period;

  // Channel store ports
  logic         cs_write_enable;
  logic [6:0]   cs_write_address;
  logic [255:0] cs_write_data;
  logic         cs_read_enable;
  logic [6:0]   cs_read_address;
  logic [255:0] cs_read_data;

  // Ingress to retransmission control
  logic         ing_start;
  logic [1:0]   ing_chan_slot;
  logic         ing_header_valid;
  logic [63:0]  ing_header;
  logic         ing_end;
  logic         ing_end_truncated;
  logic         ing_end_syndrome_zero;
  logic         ing_end_crc_ok;

  // Ingress to flit buffer
  logic         ing_claim_valid;
  logic [15:0]  ing_claim_seq;
  logic         ing_group_id;
  logic         ing_word_valid;
  logic [4:0]   ing_word_slot;
  logic [2:0]   ing_word_index;
  logic         ing_word_group_id;
  logic [255:0] ing_word_data;

  // Decoder jobs
  logic         job_valid;
  logic         job_ready;
  logic [1:0]   job_slot;
  logic         job_combine;
  logic [1:0]   job_held_slot;
  logic         dec_first_layer_done;
  logic         dec_result_valid;
  logic         dec_converged;
  logic         dec_busy;

  // Drain of decoded hard decisions, columns 0 to 32
  logic         drain_valid;
  logic [5:0]   drain_column;
  logic [63:0]  drain_data;
  logic         drain_ok;

  // Retransmission control to flit buffer
  logic [14:0]  next_seq;
  logic         ing_end_command;
  logic         ing_end_store;
  logic         ing_end_group_id;
  logic         dec_end_command;
  logic         dec_end_store;
  logic [31:0]  slot_full;
  logic         flit_delivered;

  // Status and events
  logic         held_valid;
  logic         peer_ack_valid;
  logic [14:0]  peer_ack_seq;
  logic         ev_group;
  logic         ev_clean;
  logic         ev_truncated;
  logic         ev_decoded;
  logic         ev_decode_fail;
  logic         ev_dropped;
  logic         ev_duplicate;
  logic         ev_nak;
  logic         ev_ack;
  logic         ev_combined;
  logic         ev_flit;
  logic         ev_iteration;

  fec_ingress u_ingress (
    .clk                   (core_clk),
    .reset                 (core_reset),
    .dsp_valid             (dsp_valid),
    .dsp_start             (dsp_start),
    .dsp_llr               (dsp_llr),
    .cs_write_enable       (cs_write_enable),
    .cs_write_address      (cs_write_address),
    .cs_write_data         (cs_write_data),
    .ing_start             (ing_start),
    .ing_chan_slot         (ing_chan_slot),
    .ing_header_valid      (ing_header_valid),
    .ing_header            (ing_header),
    .ing_end               (ing_end),
    .ing_end_truncated     (ing_end_truncated),
    .ing_end_syndrome_zero (ing_end_syndrome_zero),
    .ing_end_crc_ok        (ing_end_crc_ok),
    .ing_claim_valid       (ing_claim_valid),
    .ing_claim_seq         (ing_claim_seq),
    .ing_group_id          (ing_group_id),
    .ing_word_valid        (ing_word_valid),
    .ing_word_slot         (ing_word_slot),
    .ing_word_index        (ing_word_index),
    .ing_word_group_id     (ing_word_group_id),
    .ing_word_data         (ing_word_data),
    .ev_group              (ev_group),
    .ev_truncated          (ev_truncated)
  );

  fec_chanstore u_chanstore (
    .clk           (core_clk),
    .write_enable  (cs_write_enable),
    .write_address (cs_write_address),
    .write_data    (cs_write_data),
    .read_enable   (cs_read_enable),
    .read_address  (cs_read_address),
    .read_data     (cs_read_data)
  );

  fec_decoder u_decoder (
    .clk              (dec_clk),
    .reset            (core_reset),
    .cfg_iter_limit   (cfg_iter_limit),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_slot         (job_slot),
    .job_combine      (job_combine),
    .job_held_slot    (job_held_slot),
    .cs_read_enable   (cs_read_enable),
    .cs_read_address  (cs_read_address),
    .cs_read_data     (cs_read_data),
    .first_layer_done (dec_first_layer_done),
    .result_valid     (dec_result_valid),
    .converged        (dec_converged),
    .drain_valid      (drain_valid),
    .drain_column     (drain_column),
    .drain_data       (drain_data),
    .drain_ok         (drain_ok),
    .busy             (dec_busy),
    .clock_enable     (dec_clk_enable),
    .clock_running    (dec_clk_running),
    .ev_iteration     (ev_iteration)
  );

  fec_arq u_arq (
    .clk                   (core_clk),
    .reset                 (core_reset),
    .link_reset            (link_reset),
    .cfg_nak_period        (cfg_nak_period),
    .ing_start             (ing_start),
    .ing_chan_slot         (ing_chan_slot),
    .ing_header_valid      (ing_header_valid),
    .ing_header            (ing_header),
    .ing_end               (ing_end),
    .ing_end_truncated     (ing_end_truncated),
    .ing_end_syndrome_zero (ing_end_syndrome_zero),
    .ing_end_crc_ok        (ing_end_crc_ok),
    .ing_group_id          (ing_group_id),
    .job_valid             (job_valid),
    .job_ready             (job_ready),
    .job_slot              (job_slot),
    .job_combine           (job_combine),
    .job_held_slot         (job_held_slot),
    .dec_first_layer_done  (dec_first_layer_done),
    .dec_result_valid      (dec_result_valid),
    .dec_converged         (dec_converged),
    .drain_valid           (drain_valid),
    .drain_column          (drain_column),
    .drain_data            (drain_data),
    .drain_ok              (drain_ok),
    .next_seq              (next_seq),
    .ing_end_command       (ing_end_command),
    .ing_end_store         (ing_end_store),
    .ing_end_group_id      (ing_end_group_id),
    .dec_end_command       (dec_end_command),
    .dec_end_store         (dec_end_store),
    .slot_full             (slot_full),
    .flit_delivered        (flit_delivered),
    .arq_req_valid         (arq_req_valid),
    .arq_req_nak           (arq_req_nak),
    .arq_req_seq           (arq_req_seq),
    .arq_peer_valid        (arq_peer_valid),
    .arq_peer_nak          (arq_peer_nak),
    .arq_peer_seq          (arq_peer_seq),
    .held_valid            (held_valid),
    .peer_ack_valid        (peer_ack_valid),
    .peer_ack_seq          (peer_ack_seq),
    .ev_clean              (ev_clean),
    .ev_decoded            (ev_decoded),
    .ev_decode_fail        (ev_decode_fail),
    .ev_dropped            (ev_dropped),
    .ev_duplicate          (ev_duplicate),
    .ev_nak                (ev_nak),
    .ev_ack                (ev_ack),
    .ev_combined           (ev_combined)
  );

  fec_flitbuf u_flitbuf (
    .clk               (core_clk),
    .reset             (core_reset),
    .next_seq          (next_seq),
    .ing_claim_valid   (ing_claim_valid),
    .ing_claim_seq     (ing_claim_seq),
    .ing_group_id      (ing_group_id),
    .ing_word_valid    (ing_word_valid),
    .ing_word_slot     (ing_word_slot),
    .ing_word_index    (ing_word_index),
    .ing_word_group_id (ing_word_group_id),
    .ing_word_data     (ing_word_data),
    .drain_valid       (drain_valid),
    .drain_column      (drain_column),
    .drain_data        (drain_data),
    .drain_ok          (drain_ok),
    .ing_end_command   (ing_end_command),
    .ing_end_store     (ing_end_store),
    .ing_end_group_id  (ing_end_group_id),
    .dec_end_command   (dec_end_command),
    .dec_end_store     (dec_end_store),
    .slot_full         (slot_full),
    .flit_delivered    (flit_delivered),
    .eg_valid          (eg_valid),
    .eg_data           (eg_data),
    .eg_last           (eg_last),
    .eg_ready          (eg_ready),
    .ev_flit           (ev_flit)
  );

  fec_regs u_regs (
    .core_clk       (core_clk),
    .axi_clk        (axi_clk),
    .core_reset     (core_reset),
    .axi_reset      (axi_reset),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .cfg_iter_limit (cfg_iter_limit),
    .cfg_nak_period (cfg_nak_period),
    .next_seq       (next_seq),
    .slot_full      (slot_full),
    .dec_busy       (dec_busy),
    .held_valid     (held_valid),
    .peer_ack_valid (peer_ack_valid),
    .peer_ack_seq   (peer_ack_seq),
    .ev_group       (ev_group),
    .ev_clean       (ev_clean),
    .ev_truncated   (ev_truncated),
    .ev_decoded     (ev_decoded),
    .ev_decode_fail (ev_decode_fail),
    .ev_dropped     (ev_dropped),
    .ev_duplicate   (ev_duplicate),
    .ev_nak         (ev_nak),
    .ev_ack         (ev_ack),
    .ev_combined    (ev_combined),
    .ev_flit        (ev_flit),
    .ev_iteration   (ev_iteration)
  );

endmodule

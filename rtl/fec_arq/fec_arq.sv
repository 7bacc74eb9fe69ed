// Retransmission control. Three channel slots hold groups that need decoding, each
// with the raw header number as its tag. Ingress always writes into a slot named a
// cycle ahead, groups are kept or dropped at their last beat, and the decode queue
// feeds the decoder one job at a time. At most one failed group is held to be
// combined with its resend. The unit also owns next, the ACK and NAK requests and
// the forwarding of the peer's acknowledgment field.
module fec_arq
  import fec_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        link_reset,
  input  logic [15:0] cfg_nak_period,

  input  logic        ing_start,
  output logic [1:0]  ing_chan_slot,
  input  logic        ing_header_valid,
  input  logic [63:0] ing_header,
  input  logic        ing_end,
  input  logic        ing_end_truncated,
  input  logic        ing_end_syndrome_zero,
  input  logic        ing_end_crc_ok,
  input  logic        ing_group_id,

  output logic        job_valid,
  input  logic        job_ready,
  output logic [1:0]  job_slot,
  output logic        job_combine,
  output logic [1:0]  job_held_slot,
  input  logic        dec_first_layer_done,
  input  logic        dec_result_valid,
  input  logic        dec_converged,
  input  logic        drain_valid,
  input  logic [5:0]  drain_column,
  input  logic [63:0] drain_data,
  input  logic        drain_ok,

  output logic [14:0] next_seq,
  output logic        ing_end_command,
  output logic        ing_end_store,
  output logic        ing_end_group_id,
  output logic        dec_end_command,
  output logic        dec_end_store,
  input  logic [31:0] slot_full,
  input  logic        flit_delivered,

  output logic        arq_req_valid,
  output logic        arq_req_nak,
  output logic [14:0] arq_req_seq,
  output logic        arq_peer_valid,
  output logic        arq_peer_nak,
  output logic [14:0] arq_peer_seq,

  output logic        held_valid,
  output logic        peer_ack_valid,
  output logic [14:0] peer_ack_seq,
  output logic        ev_clean,
  output logic        ev_decoded,
  output logic        ev_decode_fail,
  output logic        ev_dropped,
  output logic        ev_duplicate,
  output logic        ev_nak,
  output logic        ev_ack,
  output logic        ev_combined
);

  typedef enum logic [2:0] {
    CHAN_FREE,
    CHAN_INGRESS,
    CHAN_QUEUED,
    CHAN_DECODING,
    CHAN_HELD
  } chan_state_t;

  localparam int SLOTS = 3;

  // The window test is two equality compares of the upper bits. next_seq reaches
  // every compare through a wide buffer tree, and a 15-bit subtract behind that
  // tree would be the longest path of the block.
  function automatic logic in_window(input logic [15:0] tag, input logic [14:0] base);
    logic borrow;
    logic [9:0] tag_high_less;
    borrow = tag[4:0] < base[4:0];
    tag_high_less = tag[14:5] - 10'd1;
    return !tag[15] && (borrow ? tag_high_less == base[14:5] : tag[14:5] == base[14:5]);
  endfunction

  // Window base, kept over a core reset. A flit delivered as a core reset begins still counts.
  always_ff @(posedge clk) begin
    if (link_reset) begin
      next_seq <= '0;
    end else if (flit_delivered) begin
      next_seq <= next_seq + 15'd1;
    end
  end

  // Channel slot table
  chan_state_t chan_state   [SLOTS];
  logic [15:0] chan_tag     [SLOTS];
  logic        chan_combine [SLOTS];
  logic [1:0]  chan_partner [SLOTS];
  logic        held_busy;
  logic [1:0]  ingress_slot;
  logic [31:0] header;

  // Decoder jobs: decoding, draining, and waiting for the drain's CRC
  logic        decode_valid;
  logic [1:0]  decode_slot;
  logic        decode_owned;
  logic        decode_layer_done;
  logic        decode_combine;
  logic [1:0]  decode_held_slot;
  logic [15:0] decode_tag;

  logic        drain_job_valid;
  logic [1:0]  drain_job_slot;
  logic        drain_job_owned;
  logic        drain_job_combine;
  logic        drain_job_converged;
  logic [15:0] drain_job_tag;
  logic [31:0] drain_header;

  logic        verdict_valid;
  logic [1:0]  verdict_slot;
  logic        verdict_owned;
  logic        verdict_combine;
  logic        verdict_converged;
  logic [31:0] verdict_header;

  // Decode queue of single jobs, and one combining job ahead of it
  logic       queue_valid [2];
  logic [1:0] queue_slot  [2];
  logic       combine_valid;
  logic [1:0] combine_slot;
  logic [1:0] combine_held_slot;

  logic check_valid;
  logic check_ok;

  fec_arq_crc u_crc (
    .clk          (clk),
    .reset        (reset),
    .drain_valid  (drain_valid),
    .drain_column (drain_column),
    .drain_data   (drain_data),
    .check_valid  (check_valid),
    .check_ok     (check_ok)
  );

  logic verdict_now;
  logic verdict_good;

  assign verdict_now  = check_valid && verdict_valid;
  assign verdict_good = verdict_converged && check_ok;

  // Held copy release: its number is stored or has left the window
  logic [SLOTS-1:0] held_release;
  logic             held_present;

  always_comb begin
    held_present = 1'b0;
    for (int c = 0; c < SLOTS; c++) begin
      held_release[c] = chan_state[c] == CHAN_HELD && !held_busy
                        && (!in_window(chan_tag[c], next_seq) || slot_full[chan_tag[c][4:0]]);
      held_present = held_present || chan_state[c] == CHAN_HELD;
    end
  end

  // Ingress end decision. A group that needs decoding is kept only while another
  // slot stays free for the next group, which may start in the following cycle. To
  // make room, the copy of a job past its first layer is given up, oldest job first.
  logic       needs_decode;
  logic [1:0] kept_count;
  logic       release_verdict;
  logic       release_drain;
  logic       release_decode;
  logic       release_any;
  logic [1:0] release_slot;
  logic       keep;

  always_comb begin
    kept_count = '0;
    for (int c = 0; c < SLOTS; c++) begin
      if (chan_state[c] == CHAN_QUEUED || chan_state[c] == CHAN_DECODING || chan_state[c] == CHAN_HELD) begin
        kept_count = kept_count + 2'd1;
      end
    end
  end

  assign needs_decode    = ing_end && !ing_end_truncated && !ing_end_syndrome_zero;
  assign release_verdict = verdict_valid && verdict_owned && !verdict_combine;
  assign release_drain   = drain_job_valid && drain_job_owned && !drain_job_combine;
  assign release_decode  = decode_valid && decode_owned && decode_layer_done && !decode_combine;
  assign release_any     = needs_decode && kept_count == 2'd2
                           && (release_verdict || release_drain || release_decode);
  assign release_slot    = release_verdict ? verdict_slot : release_drain ? drain_job_slot : decode_slot;
  assign keep            = needs_decode && chan_state[ingress_slot] == CHAN_INGRESS
                           && (kept_count < 2'd2 || release_any);

  logic release_verdict_now;
  logic release_drain_now;
  logic release_decode_now;

  assign release_verdict_now = release_any && release_verdict;
  assign release_drain_now   = release_any && !release_verdict && release_drain;
  assign release_decode_now  = release_any && !release_verdict && !release_drain;

  // Verdict of a failed decode: combine with a held copy of the same tag, hold it,
  // or free it. A held copy that is released in this cycle is not combined.
  logic        verdict_owned_now;
  logic [15:0] verdict_tag;
  logic        verdict_combine_found;
  logic [1:0]  verdict_combine_with;
  logic        verdict_hold;
  logic        verdict_keep_combine;

  assign verdict_tag       = verdict_header[15:0];
  assign verdict_owned_now = verdict_owned && !release_verdict_now;

  always_comb begin
    verdict_combine_found = 1'b0;
    verdict_combine_with  = '0;
    for (int c = 0; c < SLOTS; c++) begin
      if (chan_state[c] == CHAN_HELD && !held_busy && !held_release[c] && chan_tag[c] == verdict_tag) begin
        verdict_combine_found = 1'b1;
        verdict_combine_with  = 2'(c);
      end
    end
  end

  assign verdict_keep_combine = verdict_now && !verdict_good && !verdict_combine && verdict_owned_now
                                && verdict_combine_found;
  assign verdict_hold         = verdict_now && !verdict_good && !verdict_combine && verdict_owned_now
                                && !verdict_combine_found && !held_present
                                && in_window(verdict_tag, next_seq) && !slot_full[verdict_tag[4:0]];

  // Job offer
  logic job_accept;

  assign job_accept = job_valid && job_ready;

  // Next state of the slot table
  chan_state_t state_next   [SLOTS];
  logic [15:0] tag_next     [SLOTS];
  logic        combine_next [SLOTS];
  logic [1:0]  partner_next [SLOTS];
  logic        held_busy_next;

  always_comb begin
    for (int c = 0; c < SLOTS; c++) begin
      state_next[c]   = chan_state[c];
      tag_next[c]     = chan_tag[c];
      combine_next[c] = chan_combine[c];
      partner_next[c] = chan_partner[c];
    end
    held_busy_next = held_busy;

    // Ingress end
    if (release_any) begin
      state_next[release_slot] = CHAN_FREE;
    end
    if (ing_end && chan_state[ingress_slot] == CHAN_INGRESS) begin
      if (keep) begin
        state_next[ingress_slot]   = CHAN_QUEUED;
        tag_next[ingress_slot]     = header[15:0];
        combine_next[ingress_slot] = 1'b0;
      end else begin
        state_next[ingress_slot] = CHAN_FREE;
      end
    end

    // Verdict
    if (verdict_now && verdict_owned_now) begin
      if (verdict_keep_combine) begin
        state_next[verdict_slot]   = CHAN_QUEUED;
        tag_next[verdict_slot]     = verdict_tag;
        combine_next[verdict_slot] = 1'b1;
        partner_next[verdict_slot] = verdict_combine_with;
        held_busy_next             = 1'b1;
      end else if (verdict_hold) begin
        state_next[verdict_slot] = CHAN_HELD;
        tag_next[verdict_slot]   = verdict_tag;
      end else begin
        state_next[verdict_slot] = CHAN_FREE;
      end
    end

    // Neither copy of a combining decode is read after its first layer
    if (dec_first_layer_done && decode_valid && decode_combine) begin
      state_next[decode_slot]      = CHAN_FREE;
      state_next[decode_held_slot] = CHAN_FREE;
      held_busy_next               = 1'b0;
    end

    if (job_accept) begin
      state_next[job_slot] = CHAN_DECODING;
      if (job_combine) begin
        state_next[job_held_slot] = CHAN_DECODING;
      end
    end

    for (int c = 0; c < SLOTS; c++) begin
      if (held_release[c]) begin
        state_next[c] = CHAN_FREE;
      end
    end

    // A truncated group's slot is reused when no other slot is free
    if (ing_start) begin
      state_next[ing_chan_slot] = CHAN_INGRESS;
    end
  end

  // Slot for the next ingress start
  logic       free_found;
  logic [1:0] free_slot;
  logic       ingress_found;
  logic [1:0] ingress_found_slot;

  always_comb begin
    free_found         = 1'b0;
    free_slot          = '0;
    ingress_found      = 1'b0;
    ingress_found_slot = '0;
    for (int c = SLOTS - 1; c >= 0; c--) begin
      if (state_next[c] == CHAN_FREE) begin
        free_found = 1'b1;
        free_slot  = 2'(c);
      end
      if (state_next[c] == CHAN_INGRESS) begin
        ingress_found      = 1'b1;
        ingress_found_slot = 2'(c);
      end
    end
  end

  // Table registers
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int c = 0; c < SLOTS; c++) begin
        chan_state[c] <= CHAN_FREE;
      end
      held_busy     <= 1'b0;
      ing_chan_slot <= 2'd0;
      held_valid    <= 1'b0;
    end else begin
      for (int c = 0; c < SLOTS; c++) begin
        chan_state[c] <= state_next[c];
      end
      held_busy     <= held_busy_next;
      ing_chan_slot <= free_found ? free_slot : ingress_found ? ingress_found_slot : ing_chan_slot;
      held_valid    <= state_next[0] == CHAN_HELD || state_next[1] == CHAN_HELD || state_next[2] == CHAN_HELD;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < SLOTS; c++) begin
      chan_tag[c]     <= tag_next[c];
      chan_combine[c] <= combine_next[c];
      chan_partner[c] <= partner_next[c];
    end
    if (ing_start) begin
      ingress_slot <= ing_chan_slot;
    end
    if (ing_header_valid) begin
      header <= ing_header[31:0];
    end
  end

  // Decode queue
  logic combine_push;

  assign combine_push = verdict_keep_combine && verdict_owned_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid[0] <= 1'b0;
      queue_valid[1] <= 1'b0;
      combine_valid  <= 1'b0;
      job_valid      <= 1'b0;
    end else begin
      // Pop the offered job on acceptance, then push a kept group
      if (job_accept && !job_combine) begin
        queue_valid[0] <= queue_valid[1];
        queue_slot[0]  <= queue_slot[1];
        queue_valid[1] <= 1'b0;
        if (keep) begin
          if (queue_valid[1]) begin
            queue_valid[1] <= 1'b1;
            queue_slot[1]  <= ingress_slot;
          end else begin
            queue_valid[0] <= 1'b1;
            queue_slot[0]  <= ingress_slot;
          end
        end
      end else if (keep) begin
        if (queue_valid[0]) begin
          queue_valid[1] <= 1'b1;
          queue_slot[1]  <= ingress_slot;
        end else begin
          queue_valid[0] <= 1'b1;
          queue_slot[0]  <= ingress_slot;
        end
      end

      if (combine_push) begin
        combine_valid     <= 1'b1;
        combine_slot      <= verdict_slot;
        combine_held_slot <= verdict_combine_with;
      end else if (job_accept && job_combine) begin
        combine_valid <= 1'b0;
      end

      // The offer stays until the decoder takes it
      if (job_accept) begin
        job_valid <= 1'b0;
      end else if (!job_valid && combine_valid) begin
        job_valid     <= 1'b1;
        job_slot      <= combine_slot;
        job_combine   <= 1'b1;
        job_held_slot <= combine_held_slot;
      end else if (!job_valid && queue_valid[0]) begin
        job_valid     <= 1'b1;
        job_slot      <= queue_slot[0];
        job_combine   <= 1'b0;
        job_held_slot <= queue_slot[0];
      end
    end
  end

  // Decoder jobs
  always_ff @(posedge clk) begin
    if (reset) begin
      decode_valid    <= 1'b0;
      drain_job_valid <= 1'b0;
      verdict_valid   <= 1'b0;
    end else begin
      if (job_accept) begin
        decode_valid      <= 1'b1;
        decode_slot       <= job_slot;
        decode_owned      <= 1'b1;
        decode_layer_done <= 1'b0;
        decode_combine    <= job_combine;
        decode_held_slot  <= job_held_slot;
        decode_tag        <= chan_tag[job_slot];
      end else begin
        if (dec_result_valid) begin
          decode_valid <= 1'b0;
        end
        if (dec_first_layer_done) begin
          decode_layer_done <= 1'b1;
          if (decode_combine) begin
            decode_owned <= 1'b0;
          end
        end
        if (release_decode_now) begin
          decode_owned <= 1'b0;
        end
      end

      if (dec_result_valid) begin
        drain_job_valid     <= decode_valid;
        drain_job_slot      <= decode_slot;
        drain_job_owned     <= decode_owned && !release_decode_now;
        drain_job_combine   <= decode_combine;
        drain_job_converged <= dec_converged;
        drain_job_tag       <= decode_tag;
      end else if (drain_valid && drain_column == 6'd32) begin
        drain_job_valid <= 1'b0;
      end else if (release_drain_now) begin
        drain_job_owned <= 1'b0;
      end

      if (drain_valid && drain_column == 6'd32) begin
        verdict_valid     <= drain_job_valid;
        verdict_slot      <= drain_job_slot;
        verdict_owned     <= drain_job_owned && !release_drain_now;
        verdict_combine   <= drain_job_combine;
        verdict_converged <= drain_job_converged && drain_ok;
        verdict_header    <= drain_header;
      end else if (verdict_now) begin
        verdict_valid <= 1'b0;
      end else if (release_verdict_now) begin
        verdict_owned <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_valid && drain_column == 6'd0) begin
      drain_header <= drain_data[31:0];
    end
  end

  // Numbers of groups whose decode has not ended are not NAKed. The verdict's
  // own number is kept apart, because a converged drain whose CRC fails must
  // still be NAKed by that number.
  logic [31:0] kept_numbers;
  logic [31:0] verdict_number;
  logic [31:0] busy_numbers;
  logic        fail_from_verdict;
  logic [31:0] fail_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      kept_numbers <= '0;
      verdict_number <= '0;
    end else begin
      kept_numbers <= '0;
      verdict_number <= '0;
      for (int c = 0; c < SLOTS; c++) begin
        if (chan_state[c] == CHAN_QUEUED && in_window(chan_tag[c], next_seq)) begin
          kept_numbers[chan_tag[c][4:0]] <= 1'b1;
        end
      end
      if (decode_valid && in_window(decode_tag, next_seq)) begin
        kept_numbers[decode_tag[4:0]] <= 1'b1;
      end
      if (drain_job_valid && in_window(drain_job_tag, next_seq)) begin
        kept_numbers[drain_job_tag[4:0]] <= 1'b1;
      end
      if (verdict_valid && verdict_converged && in_window(verdict_header[15:0], next_seq)) begin
        verdict_number[verdict_header[4:0]] <= 1'b1;
      end
    end
  end

  assign busy_numbers = kept_numbers | verdict_number;

  // Ingress classification, one cycle after the last beat
  logic        settle_valid;
  logic        settle_clean;
  logic        settle_failed;
  logic        settle_dropped;
  logic        settle_duplicate;

  always_ff @(posedge clk) begin
    if (reset) begin
      settle_valid     <= 1'b0;
      ing_end_command  <= 1'b0;
      ing_end_store    <= 1'b0;
      ing_end_group_id <= 1'b0;
    end else begin
      settle_valid     <= ing_end && !ing_end_truncated;
      ing_end_command  <= ing_end;
      ing_end_store    <= ing_end && !ing_end_truncated && ing_end_syndrome_zero && ing_end_crc_ok;
      ing_end_group_id <= ing_group_id;
    end
  end

  always_ff @(posedge clk) begin
    settle_clean   <= ing_end_syndrome_zero && ing_end_crc_ok;
    settle_failed  <= ing_end_syndrome_zero && !ing_end_crc_ok;
    settle_dropped <= needs_decode && !keep;
  end

  // A good group is judged against the window of the cycle in which the flit buffer decides its slot claim:
  // the cycle after the header is taken for a group from ingress, the cycle after the drain's header column
  // for a decoded group. A group outside that window is a duplicate even when next has moved since, and one
  // inside it is a duplicate when its number is stored by then or has been delivered meanwhile.
  logic header_check;
  logic header_in_window;
  logic drain_check;
  logic drain_in_window;
  logic verdict_in_window;

  always_ff @(posedge clk) begin
    if (reset) begin
      header_check <= 1'b0;
      drain_check  <= 1'b0;
    end else begin
      header_check <= ing_start;
      drain_check  <= drain_valid && drain_column == 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_check) begin
      header_in_window <= in_window(header[15:0], next_seq);
    end
    if (drain_check) begin
      drain_in_window <= in_window(drain_header[15:0], next_seq);
    end
    if (drain_valid && drain_column == 6'd32) begin
      verdict_in_window <= drain_in_window;
    end
  end

  assign settle_duplicate = settle_valid && settle_clean && !header[15]
                            && (!header_in_window || !in_window(header[15:0], next_seq) || slot_full[header[4:0]]);

  // Verdict results
  logic verdict_duplicate;
  logic verdict_fail_nak;

  assign verdict_duplicate = verdict_now && verdict_good && !verdict_header[15]
                             && (!verdict_in_window || !in_window(verdict_header[15:0], next_seq)
                                 || slot_full[verdict_header[4:0]]);
  assign verdict_fail_nak  = verdict_now && !verdict_good && !verdict_keep_combine;

  // A failed ingress group and a failed decode may end in one cycle. The decode's
  // request and duplicate event then follow one cycle later.
  logic        fail_deferred;
  logic [15:0] fail_deferred_tag;
  logic        duplicate_deferred;
  logic        fail_request;
  logic [15:0] fail_request_tag;
  logic        settle_fail;

  assign settle_fail      = settle_valid && (settle_failed || settle_dropped);
  assign fail_request     = settle_fail || fail_deferred || verdict_fail_nak;
  assign fail_request_tag = settle_fail ? header[15:0] : fail_deferred ? fail_deferred_tag : verdict_tag;
  assign fail_from_verdict = !settle_fail;
  assign fail_busy = fail_from_verdict ? kept_numbers : busy_numbers;

  always_ff @(posedge clk) begin
    if (reset) begin
      fail_deferred      <= 1'b0;
      duplicate_deferred <= 1'b0;
    end else begin
      fail_deferred      <= verdict_fail_nak && (settle_fail || fail_deferred);
      duplicate_deferred <= verdict_duplicate && settle_duplicate;
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_fail_nak) begin
      fail_deferred_tag <= verdict_tag;
    end
  end

  fec_arq_request u_request (
    .clk            (clk),
    .reset          (reset),
    .cfg_nak_period (cfg_nak_period),
    .next_seq       (next_seq),
    .advance        (flit_delivered),
    .slot_full      (slot_full),
    .busy_numbers   (busy_numbers),
    .fail_busy      (fail_busy),
    .duplicate      (settle_duplicate || verdict_duplicate),
    .fail_valid     (fail_request),
    .fail_tag       (fail_request_tag),
    .arq_req_valid  (arq_req_valid),
    .arq_req_nak    (arq_req_nak),
    .arq_req_seq    (arq_req_seq),
    .ev_nak         (ev_nak),
    .ev_ack         (ev_ack)
  );

  fec_arq_peer u_peer (
    .clk            (clk),
    .reset          (reset),
    .link_reset     (link_reset),
    .ingress_valid  (settle_valid && settle_clean),
    .ingress_field  (header[31:16]),
    .decoder_valid  (verdict_now && verdict_good),
    .decoder_field  (verdict_header[31:16]),
    .arq_peer_valid (arq_peer_valid),
    .arq_peer_nak   (arq_peer_nak),
    .arq_peer_seq   (arq_peer_seq),
    .last_valid     (peer_ack_valid),
    .last_seq       (peer_ack_seq)
  );

  // End command for the drain's flit slot, and events
  always_ff @(posedge clk) begin
    if (reset) begin
      dec_end_command <= 1'b0;
      dec_end_store   <= 1'b0;
      ev_clean        <= 1'b0;
      ev_decoded      <= 1'b0;
      ev_decode_fail  <= 1'b0;
      ev_dropped      <= 1'b0;
      ev_duplicate    <= 1'b0;
      ev_combined     <= 1'b0;
    end else begin
      dec_end_command <= verdict_now;
      dec_end_store   <= verdict_now && verdict_good;
      ev_clean        <= settle_valid && settle_clean;
      ev_decoded      <= verdict_now && verdict_good;
      ev_decode_fail  <= verdict_now && !verdict_good;
      ev_dropped      <= settle_valid && settle_dropped;
      ev_duplicate    <= settle_duplicate || verdict_duplicate || duplicate_deferred;
      ev_combined     <= verdict_now && verdict_good && verdict_combine;
    end
  end

  // Protocol checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      if (ing_start) begin
        assert (chan_state[ing_chan_slot] == CHAN_FREE
                || (ing_end && ing_end_truncated && ingress_slot == ing_chan_slot))
          else $error("fec_arq: ingress start in channel slot %0d, which is not free", ing_chan_slot);
      end
      if (dec_result_valid) begin
        assert (!drain_job_valid) else $error("fec_arq: decoder result while the previous drain runs");
      end
      assert (kept_count <= 2'd2) else $error("fec_arq: three channel slots kept");
      if (job_accept && job_combine) begin
        assert (chan_state[job_held_slot] == CHAN_HELD && chan_state[job_slot] == CHAN_QUEUED)
          else $error("fec_arq: combining job without its held copy");
      end
    end
  end

endmodule

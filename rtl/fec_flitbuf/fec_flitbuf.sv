// Flit buffer and egress.
// One single-port macro holds 32 flit slots of eight words, slot = sequence
// number mod 32. A slot is free, claimed by ingress under its group id, claimed
// by the decoder's drain, or full. One access is made per cycle: a drain word
// first, because the drain never waits, then the held ingress word, then an
// egress read. Egress reads the slot of next when it is full, one word per free
// cycle, and reads a word again when it found the output register occupied.
module fec_flitbuf
  import fec_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic [14:0]  next_seq,

  input  logic         ing_claim_valid,
  input  logic [15:0]  ing_claim_seq,
  input  logic         ing_group_id,
  input  logic         ing_word_valid,
  input  logic [4:0]   ing_word_slot,
  input  logic [2:0]   ing_word_index,
  input  logic         ing_word_group_id,
  input  logic [255:0] ing_word_data,

  input  logic         drain_valid,
  input  logic [5:0]   drain_column,
  input  logic [63:0]  drain_data,
  input  logic         drain_ok,

  input  logic         ing_end_command,
  input  logic         ing_end_store,
  input  logic         ing_end_group_id,
  input  logic         dec_end_command,
  input  logic         dec_end_store,
  output logic [31:0]  slot_full,
  output logic         flit_delivered,

  output logic         eg_valid,
  output logic [255:0] eg_data,
  output logic         eg_last,
  input  logic         eg_ready,

  output logic         ev_flit
);

  localparam int SLOTS = 32;

  if (WINDOW != SLOTS) begin : g_window_check
    $error("fec_flitbuf: the window test splits numbers at bit 5, WINDOW must be 32");
  end

  typedef enum logic [1:0] {
    FREE    = 2'd0,
    INGRESS = 2'd1,
    DECODER = 2'd2,
    FULL    = 2'd3
  } slot_state_t;

  // (seq - next) mod 2^15 < 32, as equality compares of the upper bits, so that
  // next_seq meets no carry chain on its way to the slot table
  function automatic logic in_window(input logic [15:0] seq, input logic [14:0] next);
    logic borrow;
    logic [9:0] seq_high_less;
    borrow = seq[4:0] < next[4:0];
    seq_high_less = seq[14:5] - 10'd1;
    return ~seq[15] & (borrow ? seq_high_less == next[14:5] : seq[14:5] == next[14:5]);
  endfunction

  function automatic slot_state_t ended(input logic store);
    if (store) begin
      return FULL;
    end
    return FREE;
  endfunction

  // Slot table
  slot_state_t state [SLOTS];
  slot_state_t state_next [SLOTS];
  logic        owner [SLOTS];
  logic        owner_next [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_full
    assign slot_full[s] = state[s] == FULL;
  end

  // Input registers
  logic        claim_valid;
  logic [15:0] claim_seq;
  logic        claim_id;
  logic        drain_in_valid;
  logic [5:0]  drain_in_column;
  logic [63:0] drain_in_data;
  logic        drain_in_ok;

  always_ff @(posedge clk) begin
    if (reset) begin
      claim_valid <= 1'b0;
      drain_in_valid <= 1'b0;
    end else begin
      claim_valid <= ing_claim_valid;
      drain_in_valid <= drain_valid;
    end
  end

  always_ff @(posedge clk) begin
    claim_seq <= ing_claim_seq;
    claim_id <= ing_group_id;
    drain_in_column <= drain_column;
    drain_in_data <= drain_data;
    drain_in_ok <= drain_ok;
  end

  // Drain words, columns 4w + 1 to 4w + 4
  logic [4:0]  drain_offset;
  logic [63:0] drain_word [4];
  logic        drain_granted;
  logic [4:0]  drain_slot;
  logic        drain_first;
  logic        drain_claim;
  logic        drain_grant;
  logic        drain_write;

  assign drain_offset = 5'(drain_in_column - 6'd1);
  assign drain_first = drain_in_valid & (drain_in_column == 6'd0);
  assign drain_claim = drain_first & drain_in_ok & in_window(drain_in_data[15:0], next_seq);
  assign drain_write = drain_in_valid & ~drain_first & drain_granted & (drain_offset[1:0] == 2'd3);

  always_ff @(posedge clk) begin
    if (drain_in_valid & ~drain_first) begin
      drain_word[drain_offset[1:0]] <= drain_in_data;
    end
  end

  // Ingress word holder. The data stays on ing_word_data until the next word,
  // at least four cycles later, so only its valid bit is kept here.
  logic hold_valid;
  logic ingress_commit;
  logic ingress_write;

  assign ingress_commit = hold_valid & (state[ing_word_slot] == INGRESS) & (owner[ing_word_slot] == ing_word_group_id);
  assign ingress_write = ingress_commit & ~drain_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
    end else if (ing_word_valid) begin
      hold_valid <= 1'b1;
    end else if (~drain_write) begin
      hold_valid <= 1'b0;
    end
  end

  // Ingress end commands. A store waits while a word of its group arrives or waits, so that the slot is
  // full only once every word is written. A command that stores nothing acts at once: its group's words
  // are dropped, and the slot is free for a claim in the same cycle.
  logic end_pending;
  logic pending_id;
  logic pending_apply;
  logic new_apply;

  function automatic logic words_of(input logic id);
    return (ing_word_valid | hold_valid) & (ing_word_group_id == id);
  endfunction

  assign pending_apply = end_pending & ~words_of(pending_id);
  assign new_apply = ing_end_command & (~ing_end_store | (~end_pending & ~words_of(ing_end_group_id)));

  always_ff @(posedge clk) begin
    if (reset) begin
      end_pending <= 1'b0;
    end else begin
      end_pending <= (end_pending & ~pending_apply) | (ing_end_command & ~new_apply);
    end
  end

  always_ff @(posedge clk) begin
    if (ing_end_command & ~new_apply & ~(end_pending & ~pending_apply)) begin
      pending_id <= ing_end_group_id;
    end
  end

  // Decoder end command
  logic dec_apply;

  assign dec_apply = dec_end_command & drain_granted;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_granted <= 1'b0;
    end else if (drain_first) begin
      drain_granted <= drain_grant;
    end else if (dec_apply) begin
      drain_granted <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_first) begin
      drain_slot <= drain_in_data[4:0];
    end
  end

  // Slot updates in order: end commands, drain claim, ingress claim, delivery.
  // An ingress end command of the group that claims in the same cycle is
  // applied after the claim, so that a short truncated group leaves no claim.
  logic       ingress_claim;
  logic [4:0] egress_slot;

  assign ingress_claim = claim_valid & in_window(claim_seq, next_seq);

  always_comb begin
    drain_grant = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      state_next[s] = state[s];
      owner_next[s] = owner[s];

      if (dec_apply & (drain_slot == 5'(s)) & (state_next[s] == DECODER)) begin
        state_next[s] = ended(dec_end_store);
      end

      if (pending_apply & (state_next[s] == INGRESS) & (owner[s] == pending_id)) begin
        state_next[s] = FULL;
      end

      if (new_apply & (state_next[s] == INGRESS) & (owner[s] == ing_end_group_id)) begin
        state_next[s] = ended(ing_end_store);
      end

      if (drain_claim & (drain_in_data[4:0] == 5'(s)) & ((state_next[s] == FREE) | (state_next[s] == INGRESS))) begin
        state_next[s] = DECODER;
        drain_grant = 1'b1;
      end

      if (ingress_claim & (claim_seq[4:0] == 5'(s)) & (state_next[s] == FREE)) begin
        state_next[s] = INGRESS;
        owner_next[s] = claim_id;
        if (pending_apply & (pending_id == claim_id)) begin
          state_next[s] = FULL;
        end
        if (new_apply & (ing_end_group_id == claim_id)) begin
          state_next[s] = ended(ing_end_store);
        end
      end

      if (flit_delivered & (egress_slot == 5'(s))) begin
        state_next[s] = FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (reset) begin
        state[s] <= FREE;
      end else begin
        state[s] <= state_next[s];
      end
      owner[s] <= owner_next[s];
    end
  end

  // Egress slot selection
  logic       full_flag;
  logic [4:0] full_slot;
  logic       egress_active;
  logic       egress_hold;
  logic       egress_start;
  logic [3:0] read_index;
  logic [3:0] want_index;
  logic       rewind_wait;
  logic       egress_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      full_flag <= 1'b0;
    end else begin
      full_flag <= state[next_seq[4:0]] == FULL;
    end
    full_slot <= next_seq[4:0];
  end

  // The flag of the cycle after a delivery still shows the delivered slot,
  // so egress waits one more cycle before it looks at the next one.
  assign egress_start = ~egress_active & ~egress_hold & full_flag;
  assign egress_read = egress_active & ~read_index[3] & ~rewind_wait & ~drain_write & ~ingress_commit;

  always_ff @(posedge clk) begin
    if (reset) begin
      egress_active <= 1'b0;
      egress_hold <= 1'b0;
    end else begin
      if (egress_start) begin
        egress_active <= 1'b1;
      end else if (flit_delivered) begin
        egress_active <= 1'b0;
      end
      egress_hold <= flit_delivered;
    end
  end

  always_ff @(posedge clk) begin
    if (egress_start) begin
      egress_slot <= full_slot;
    end
  end

  // Macro access, decided one cycle ahead
  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic         ram_from_drain;
  logic [255:0] ram_write_data;
  logic [255:0] ram_read_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= drain_write | ingress_write | egress_read;
      ram_write <= drain_write | ingress_write;
    end
  end

  always_ff @(posedge clk) begin
    ram_from_drain <= drain_write;
    if (drain_write) begin
      ram_address <= {drain_slot, drain_offset[4:2]};
    end else if (ingress_write) begin
      ram_address <= {ing_word_slot, ing_word_index};
    end else begin
      ram_address <= {egress_slot, read_index[2:0]};
    end
  end

  assign ram_write_data = ram_from_drain ? {drain_word[3], drain_word[2], drain_word[1], drain_word[0]} : ing_word_data;

  fec_ram_256x256 u_ram (
    .clk          (clk),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data)
  );

  // Read words land three cycles after the decision
  logic       read_pipe_valid [3];
  logic [2:0] read_pipe_index [3];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < 3; k++) begin
        read_pipe_valid[k] <= 1'b0;
      end
    end else begin
      read_pipe_valid[0] <= egress_read;
      read_pipe_valid[1] <= read_pipe_valid[0];
      read_pipe_valid[2] <= read_pipe_valid[1];
    end
    read_pipe_index[0] <= read_index[2:0];
    read_pipe_index[1] <= read_pipe_index[0];
    read_pipe_index[2] <= read_pipe_index[1];
  end

  // Output register. A landing word that finds it occupied is dropped, and
  // reading restarts from that word once the receiver takes the current one.
  logic output_free;
  logic land_match;
  logic land_accept;
  logic land_drop;

  assign output_free = ~eg_valid | eg_ready;
  assign land_match = read_pipe_valid[2] & ({1'b0, read_pipe_index[2]} == want_index);
  assign land_accept = land_match & output_free;
  assign land_drop = land_match & ~output_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      eg_valid <= 1'b0;
    end else if (land_accept) begin
      eg_valid <= 1'b1;
    end else if (eg_ready) begin
      eg_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      eg_last <= 1'b0;
    end else if (land_accept) begin
      eg_last <= read_pipe_index[2] == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (land_accept) begin
      eg_data <= ram_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (egress_start) begin
      want_index <= 4'd0;
      read_index <= 4'd0;
      rewind_wait <= 1'b0;
    end else begin
      if (land_accept) begin
        want_index <= want_index + 4'd1;
      end
      if (land_drop) begin
        read_index <= {1'b0, read_pipe_index[2]};
      end else if (egress_read) begin
        read_index <= read_index + 4'd1;
      end
      if (land_drop) begin
        rewind_wait <= 1'b1;
      end else if (eg_valid & eg_ready) begin
        rewind_wait <= 1'b0;
      end
    end
  end

  // A last word can still move in the first cycle of a core reset, from the egress registers of the
  // cycle before. It is delivered, so it is counted whatever the reset does.
  always_ff @(posedge clk) begin
    flit_delivered <= eg_valid & eg_ready & eg_last;
  end

  assign ev_flit = flit_delivered;

  // Interface checks
  always @(posedge clk) begin
    if (~reset) begin
      assert (!(ing_word_valid & (hold_valid | (ram_write & ~ram_from_drain))))
        else $error("fec_flitbuf: ingress word arrived while the previous one was still being written");
      assert (!(ing_end_command & ~new_apply & end_pending & ~pending_apply))
        else $error("fec_flitbuf: ingress store command arrived while another one was waiting");
      assert (!(drain_first & drain_granted))
        else $error("fec_flitbuf: drain started before the previous drain's end command");
    end
  end

endmodule

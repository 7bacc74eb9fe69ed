// ACK and NAK requests to the local transmitter
module fec_arq_request (
  input  logic        clk,
  input  logic        reset,
  input  logic [15:0] cfg_nak_period,
  input  logic [14:0] next_seq,
  input  logic        advance,
  input  logic [31:0] slot_full,
  input  logic [31:0] busy_numbers,
  input  logic [31:0] fail_busy,
  input  logic        duplicate,
  input  logic        fail_valid,
  input  logic [15:0] fail_tag,
  output logic        arq_req_valid,
  output logic        arq_req_nak,
  output logic [14:0] arq_req_seq,
  output logic        ev_nak,
  output logic        ev_ack
);

  // Bits are indexed by sequence number modulo 32. The window is 32 numbers wide,
  // so every index names exactly one number of the window [next, next + 32).
  logic [31:0] nak_done;
  logic [31:0] nak_pending;
  logic [4:0]  next_index;

  assign next_index = next_seq[4:0];

  function automatic logic [31:0] rotate_right(input logic [31:0] value, input logic [4:0] amount);
    logic [63:0] doubled;
    doubled = {value, value} >> amount;
    return doubled[31:0];
  endfunction

  function automatic logic [5:0] lowest_set(input logic [31:0] value);
    for (int i = 0; i < 32; i++) begin
      if (value[i]) begin
        return {1'b1, 5'(i)};
      end
    end
    return 6'd0;
  endfunction

  // Failed group, stage 1: direct target and window view
  logic        fail_q;
  logic        fail_direct_q;
  logic [4:0]  fail_offset_q;
  logic [5:0]  base_q;
  logic [31:0] blocked_rot;
  logic [31:0] stored_rot;
  logic [31:0] done_rot;
  logic [14:0] fail_distance;
  logic        fail_in_window;

  logic        fail_borrow;
  logic [9:0]  fail_high_less;

  // Window test as equality compares of the upper bits, clear of the subtract
  assign fail_distance  = fail_tag[14:0] - next_seq;
  assign fail_borrow    = fail_tag[4:0] < next_seq[4:0];
  assign fail_high_less = fail_tag[14:5] - 10'd1;
  assign fail_in_window = !fail_tag[15] && (fail_borrow ? fail_high_less == next_seq[14:5] : fail_tag[14:5] == next_seq[14:5]);

  always_ff @(posedge clk) begin
    if (reset) begin
      fail_q <= 1'b0;
    end else begin
      fail_q <= fail_valid;
    end
  end

  always_ff @(posedge clk) begin
    fail_direct_q <= fail_in_window && !slot_full[fail_tag[4:0]] && !fail_busy[fail_tag[4:0]];
    fail_offset_q <= fail_distance[4:0];
    base_q        <= next_seq[5:0];
    blocked_rot   <= rotate_right(slot_full | busy_numbers, next_index);
    stored_rot    <= rotate_right(slot_full, next_index);
    done_rot      <= rotate_right(nak_done, next_index);
  end

  // Stage 2: lowest free number and lowest gap below the highest stored number
  logic [31:0] above_stored;
  logic [5:0]  free_pick;
  logic [5:0]  gap_pick;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      above_stored[i] = |(stored_rot >> (i + 1));
    end
  end

  assign free_pick = lowest_set(~blocked_rot);
  assign gap_pick  = lowest_set(~blocked_rot & ~done_rot & above_stored);

  logic        fail_target_q;
  logic [4:0]  fail_target_offset_q;
  logic        gap_q;
  logic [4:0]  gap_offset_q;
  logic [5:0]  base_2q;
  logic        advance_q;
  logic        advance_2q;

  always_ff @(posedge clk) begin
    if (reset) begin
      fail_target_q <= 1'b0;
      gap_q         <= 1'b0;
    end else begin
      fail_target_q <= fail_q && (fail_direct_q || free_pick[5]);
      gap_q         <= gap_pick[5];
    end
  end

  always_ff @(posedge clk) begin
    fail_target_offset_q <= fail_direct_q ? fail_offset_q : free_pick[4:0];
    gap_offset_q         <= gap_pick[4:0];
    base_2q              <= base_q[5:0];
  end

  // Stage 3: mark requests, dropping numbers that left the window meanwhile.
  // next_seq steps by one with each advance outside a reset, so the distance it
  // moved since stage 1 is the count of the last two advances. Counting them keeps
  // the next_seq buffer tree and a subtract out of the path into the request bits.
  logic [5:0]  moved;
  logic [31:0] fail_set;
  logic [31:0] gap_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      advance_q  <= 1'b0;
      advance_2q <= 1'b0;
    end else begin
      advance_q  <= advance;
      advance_2q <= advance_q;
    end
  end

  assign moved = 6'(advance_q) + 6'(advance_2q);

  always_ff @(posedge clk) begin
    if (!reset && (fail_target_q || gap_q)) begin
      assert (moved == 6'(next_seq[5:0] - base_2q))
        else $error("fec_arq_request: next_seq moved by other than its advances");
    end
  end

  always_comb begin
    fail_set = '0;
    gap_set  = '0;
    if (fail_target_q && {1'b0, fail_target_offset_q} >= moved) begin
      fail_set[base_2q[4:0] + fail_target_offset_q] = 1'b1;
    end
    if (gap_q && {1'b0, gap_offset_q} >= moved) begin
      gap_set[base_2q[4:0] + gap_offset_q] = 1'b1;
    end
  end

  // NAK timer on next
  logic [15:0] timer;
  logic        timer_expired;
  logic [31:0] next_mark;
  logic [31:0] timer_mark;

  // The timer's NAK of next is formed bit by bit, so that next_seq meets a
  // decoder rather than a 32-to-1 select ahead of all 32 request bits
  assign timer_expired = cfg_nak_period != 16'd0 && timer >= cfg_nak_period - 16'd1;
  assign next_mark     = 32'b1 << next_index;
  assign timer_mark    = {32{timer_expired}} & next_mark & ~slot_full & ~busy_numbers;

  always_ff @(posedge clk) begin
    if (reset || advance || timer_expired) begin
      timer <= 16'd0;
    end else begin
      timer <= timer + 16'd1;
    end
  end

  // Once-per-period and pending bits
  logic [31:0] request_set;
  logic [31:0] leaving;
  logic        pick_valid;
  logic [4:0]  pick_index;
  logic [5:0]  pending_pick;
  logic [31:0] pick_clear;

  assign request_set = fail_set | gap_set | timer_mark;
  assign leaving     = {32{advance}} & next_mark;

  // While a due ACK has its turn, no NAK is picked, so that the ACK finds a free cycle
  logic ack_turn;

  assign pending_pick = ack_turn ? 6'd0 : lowest_set(nak_pending);

  always_comb begin
    pick_clear = '0;
    if (pending_pick[5]) begin
      pick_clear[pending_pick[4:0]] = 1'b1;
    end
  end

  // The timer opens a new period, so its own request is not masked by the old bits. A bit still pending
  // and not picked in the expiry cycle leaves after the expiry, so it counts as NAKed in the new period.
  always_ff @(posedge clk) begin
    if (reset) begin
      nak_done    <= '0;
      nak_pending <= '0;
    end else if (timer_expired) begin
      nak_done    <= (request_set | (nak_pending & ~pick_clear)) & ~leaving;
      nak_pending <= (nak_pending | request_set) & ~pick_clear & ~leaving;
    end else begin
      nak_done    <= (nak_done | request_set) & ~leaving;
      nak_pending <= (nak_pending | (request_set & ~nak_done)) & ~pick_clear & ~leaving;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= pending_pick[5] && !(advance && pending_pick[4:0] == next_index);
    end
  end

  always_ff @(posedge clk) begin
    pick_index <= pending_pick[4:0];
  end

  // ACK due and spacing
  logic       ack_due;
  logic [3:0] ack_wait;
  logic       ack_now;

  // A NAK that is due goes first, the timer's own NAK included. An ACK that is ready and waits behind a NAK
  // takes its turn: picking stops until it has gone, so NAKs that keep coming cannot hold it back.
  assign ack_now = ack_due && ack_wait == 4'd0 && !pick_valid && !pending_pick[5];

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_due  <= 1'b0;
      ack_wait <= 4'd0;
      ack_turn <= 1'b0;
    end else begin
      ack_due <= (ack_due && !ack_now) || advance || duplicate || timer_expired;
      ack_turn <= ack_due && ack_wait == 4'd0 && !ack_now;
      if (ack_now) begin
        ack_wait <= 4'd15;
      end else if (ack_wait != 4'd0) begin
        ack_wait <= ack_wait - 4'd1;
      end
    end
  end

  // Requests, NAK first
  logic [9:0] pick_high;

  assign pick_high = next_seq[14:5] + {9'd0, pick_index < next_index};

  always_ff @(posedge clk) begin
    if (reset) begin
      arq_req_valid <= 1'b0;
      arq_req_nak   <= 1'b0;
      arq_req_seq   <= '0;
      ev_nak        <= 1'b0;
      ev_ack        <= 1'b0;
    end else begin
      arq_req_valid <= pick_valid || ack_now;
      arq_req_nak   <= pick_valid;
      arq_req_seq   <= pick_valid ? {pick_high, pick_index} : next_seq;
      ev_nak        <= pick_valid;
      ev_ack        <= ack_now;
    end
  end

endmodule

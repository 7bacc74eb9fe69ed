// Self-checking top-level testbench of Upwind-FEC
`timescale 1ns/1ps

module upwind_fec_tb;

  import fec_tb_pkg::*;

  // Ports
  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         axi_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         dsp_valid;
  logic         dsp_start;
  logic [255:0] dsp_llr;
  logic         eg_valid;
  logic [255:0] eg_data;
  logic         eg_last;
  logic         eg_ready;
  logic         arq_req_valid;
  logic         arq_req_nak;
  logic [14:0]  arq_req_seq;
  logic         arq_peer_valid;
  logic         arq_peer_nak;
  logic [14:0]  arq_peer_seq;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         axi_phase;

  upwind_fec dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .dsp_valid      (dsp_valid),
    .dsp_start      (dsp_start),
    .dsp_llr        (dsp_llr),
    .eg_valid       (eg_valid),
    .eg_data        (eg_data),
    .eg_last        (eg_last),
    .eg_ready       (eg_ready),
    .arq_req_valid  (arq_req_valid),
    .arq_req_nak    (arq_req_nak),
    .arq_req_seq    (arq_req_seq),
    .arq_peer_valid (arq_peer_valid),
    .arq_peer_nak   (arq_peer_nak),
    .arq_peer_seq   (arq_peer_seq),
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
    .axi_phase      (axi_phase)
  );

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_NAK_PERIOD = 12'h008;
  localparam logic [11:0] REG_CMD = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h100;
  localparam logic [11:0] REG_SLOT_FULL = 12'h104;
  localparam logic [11:0] REG_PEER_ACK = 12'h108;
  localparam logic [11:0] REG_COUNTERS = 12'h140;

  localparam int CNT_GROUPS = 0;
  localparam int CNT_CLEAN = 1;
  localparam int CNT_DECODED = 2;
  localparam int CNT_DECODE_FAIL = 3;
  localparam int CNT_DROPPED = 4;
  localparam int CNT_DUPLICATES = 5;
  localparam int CNT_NAKS = 6;
  localparam int CNT_ACKS = 7;
  localparam int CNT_FLITS = 8;
  localparam int CNT_COMBINED = 9;
  localparam int CNT_ITERATIONS = 10;
  localparam int CNT_TRUNCATED = 11;

  // Noise kinds of a sent copy
  localparam int KIND_CLEAN = 0;
  localparam int KIND_WEAK = 1;
  localparam int KIND_ERASE_A = 3;
  localparam int KIND_ERASE_B = 4;
  localparam int KIND_CASE = 5;
  localparam int KIND_FORGE = 6;
  localparam int KIND_LOST = 7;
  localparam int KIND_STREAM = 8;

  // Wrap run: groups around far number 32,768 that fail (-1, 2) or are lost (-20, 0, 30)
  localparam int WRAP_NUMBER = SEQ_MOD;
  localparam int WRAP_GROUPS = SEQ_MOD + 160;
  localparam int WRAP_NAKED [5] = '{-20, -1, 0, 2, 30};

  // Model cases
  localparam int CASE_LAYER1 = 0;
  localparam int CASE_ITER2 = 1;
  localparam int CASE_FAIL = 2;
  localparam int CASE_PAIR_HELD = 3;
  localparam int CASE_PAIR_RESEND = 4;
  localparam int CASE_PAIR_COMBINED = 5;
  localparam int CASE_DRAIN = 6;
  localparam int CASES = 7;

  // ---------------------------------------------------------------------------
  // Run settings

  string test_name;
  real   period_ns = 1.111;
  real   high_ns;
  real   low_ns;
  int    watchdog_cycles = 120000;
  logic [63:0] content_salt = 64'h5EED_F17E_0000_0001;

  int    valid_mode = 0;
  int    eg_mode = 0;
  int    rtt_cycles = 40;
  bit    trace = 1'b0;

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Failure reporting

  int unsigned cycle = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    $error("%s", message);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Code tables

  // Loops over wide vectors stay rolled (unroll_disable): unrolled, they made a 100 MB C++ file that took
  // the compiler over half an hour.

  logic [191:0] parity_rows [FREE_BITS];
  logic [255:0] case_llr [CASES][COLUMNS];
  logic [63:0]  case_expect [CASES][COLUMNS];
  logic [255:0] llr_file [COLUMNS];
  logic [63:0]  expect_file [COLUMNS];

  // Model stream: groups 0 .. STREAM_SERIAL - 1 decode one at a time, the rest in triples
  localparam int STREAM_GROUPS = 48;
  localparam int STREAM_SERIAL = 39;
  localparam int STREAM_LINES = 37;
  logic [255:0] stream_llr [STREAM_GROUPS * COLUMNS];
  logic [63:0]  stream_expect [STREAM_GROUPS * STREAM_LINES];

  function automatic logic [2303:0] encode(input logic [2111:0] free_bits);
    logic [191:0] parity;
    parity = '0;
    for (int k = 0; k < FREE_BITS; k++) begin
      if (free_bits[k]) begin
        parity ^= parity_rows[k];
      end
    end
    return {parity, free_bits};
  endfunction

  function automatic bit syndrome_zero(input logic [2303:0] codeword);
    logic [63:0] syndrome;
    /*verilator unroll_disable*/
    for (int layer = 0; layer < 3; layer++) begin
      syndrome = '0;
      /*verilator unroll_disable*/
      for (int column = 0; column < COLUMNS; column++) begin
        syndrome ^= align(codeword[64*column +: 64], int'(fec_pkg::SHIFT[36*layer + column]));
      end
      if (syndrome != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [31:0] group_crc(input logic [2303:0] codeword);
    logic [31:0] crc;
    crc = crc_bits(32'hFFFFFFFF, {32'h0, codeword[31:0]}, 32);
    /*verilator unroll_disable*/
    for (int column = 1; column <= 32; column++) begin
      crc = crc_bits(crc, codeword[64*column +: 64], 64);
    end
    return ~crc;
  endfunction

  // Header low half: sequence, control flag, acknowledgment field (with NAK flag)
  function automatic logic [2303:0] build_codeword(input int seq, input bit control, input logic [15:0] field,
                                                   input logic [2047:0] flit);
    logic [2303:0] codeword;
    codeword = '0;
    codeword[14:0] = seq[14:0];
    codeword[15] = control;
    codeword[31:16] = field;
    codeword[64 +: 2048] = flit;
    codeword[63:32] = group_crc(codeword);
    return encode(codeword[2111:0]);
  endfunction

  function automatic logic [2047:0] flit_of(input int index);
    logic [2047:0] flit;
    for (int word = 0; word < 8; word++) begin
      flit[256*word +: 256] = flit_word(index, word, content_salt);
    end
    return flit;
  endfunction

  function automatic logic [2303:0] codeword_from_expect(input int case_index);
    logic [2111:0] free_bits;
    /*verilator unroll_disable*/
    for (int column = 0; column < 33; column++) begin
      free_bits[64*column +: 64] = case_expect[case_index][3 + column];
    end
    return encode(free_bits);
  endfunction

  // A line that the files never hold marks what $readmemh left unwritten
  localparam logic [63:0] UNWRITTEN = 64'hFEED_FACE_DEAD_BEEF;

  task automatic require_file(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      fail({"cannot read ", name});
    end
    $fclose(handle);
  endtask

  task automatic load_tables();
    string names [CASES];
    require_file("tests/cases/parity_matrix.hex");
    parity_rows[FREE_BITS-1] = {3{UNWRITTEN}};
    $readmemh("tests/cases/parity_matrix.hex", parity_rows);
    if (parity_rows[FREE_BITS-1] == {3{UNWRITTEN}}) begin
      fail("tests/cases/parity_matrix.hex is short");
    end
    names = '{"noisy_layer1", "noisy_iter2", "noisy_fail", "noisy_pair_held", "noisy_pair_resend",
              "noisy_pair_combined", "noisy_drain_unit11"};
    for (int index = 0; index < CASES; index++) begin
      require_file({"tests/cases/", names[index], "_expect.hex"});
      expect_file[COLUMNS-1] = UNWRITTEN;
      $readmemh({"tests/cases/", names[index], "_expect.hex"}, expect_file);
      if (expect_file[COLUMNS-1] == UNWRITTEN) begin
        fail({"case file ", names[index], "_expect.hex is short"});
      end
      case_expect[index] = expect_file;
      if (index != CASE_PAIR_COMBINED) begin
        require_file({"tests/cases/", names[index], ".hex"});
        llr_file[COLUMNS-1] = {4{UNWRITTEN}};
        $readmemh({"tests/cases/", names[index], ".hex"}, llr_file);
        if (llr_file[COLUMNS-1] == {4{UNWRITTEN}}) begin
          fail({"case file ", names[index], ".hex is short"});
        end
        case_llr[index] = llr_file;
      end
    end
    require_file("tests/cases/noisy_stream.hex");
    require_file("tests/cases/noisy_stream_expect.hex");
    stream_llr[STREAM_GROUPS * COLUMNS - 1] = {4{UNWRITTEN}};
    stream_expect[STREAM_GROUPS * STREAM_LINES - 1] = UNWRITTEN;
    $readmemh("tests/cases/noisy_stream.hex", stream_llr);
    $readmemh("tests/cases/noisy_stream_expect.hex", stream_expect);
    if (stream_llr[STREAM_GROUPS * COLUMNS - 1] == {4{UNWRITTEN}} ||
        stream_expect[STREAM_GROUPS * STREAM_LINES - 1] == UNWRITTEN) begin
      fail("case file noisy_stream.hex or noisy_stream_expect.hex is short");
    end
  endtask

  function automatic logic [63:0] stream_value(input int group, input int line);
    return stream_expect[STREAM_LINES * group + line];
  endfunction

  function automatic logic [2303:0] stream_codeword(input int group);
    logic [2111:0] free_bits;
    /*verilator unroll_disable*/
    for (int column = 0; column < 33; column++) begin
      free_bits[64*column +: 64] = stream_value(group, 4 + column);
    end
    return encode(free_bits);
  endfunction

  // The bench's own CRC and encoder must agree with the code before any group is sent
  task automatic check_tables();
    logic [63:0] bytes;
    logic [2303:0] codeword;
    bytes = 64'h0;
    if (~crc_bits(crc_bits(32'hFFFFFFFF, 64'h3837363534333231, 64), 64'h39, 8) != 32'hCBF43926) begin
      fail("bench CRC-32 does not give CBF43926 for 123456789");
    end
    codeword = build_codeword(1234, 1'b0, 16'h0042, flit_of(77));
    if (!syndrome_zero(codeword)) begin
      fail("bench encoder gives a word with a non-zero syndrome");
    end
    for (int index = 0; index < CASES; index++) begin
      if (case_expect[index][0][0] && !syndrome_zero(codeword_from_expect(index))) begin
        fail($sformatf("converged model case %0d is not a codeword", index));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Pseudo-random source, independent of $urandom

  logic [63:0] noise_state = 64'h0123_4567_89AB_CDEF;

  function automatic int unsigned random_below(input int unsigned limit);
    noise_state = mix64(noise_state);
    return int'(noise_state[47:16] % limit);
  endfunction

  // ---------------------------------------------------------------------------
  // Group builder: LLRs of one copy

  logic [255:0] build_llr [COLUMNS];

  function automatic logic [3:0] wrong_llr(input logic bit_value);
    return bit_value ? LLR_WEAK_ZERO : LLR_WEAK_ONE;
  endfunction

  function automatic bit erase_mask(input int column, input int bit_index, input int which);
    logic [63:0] hash;
    hash = mix64({32'h0E4A5E00, 16'(column), 16'(bit_index)});
    return int'(hash[1:0]) == which;
  endfunction

  task automatic add_weak_errors(input logic [2303:0] codeword, input int count, input int first_column);
    int column;
    int bit_index;
    for (int k = 0; k < count; k++) begin
      column = first_column + int'(random_below(36 - first_column));
      bit_index = int'(random_below(64));
      build_llr[column][4*bit_index +: 4] = wrong_llr(codeword[64*column + bit_index]);
    end
  endtask

  task automatic build_copy(input logic [2303:0] codeword, input int kind, input int argument);
    /*verilator unroll_disable*/
    for (int column = 0; column < COLUMNS; column++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 64; i++) begin
        build_llr[column][4*i +: 4] = clean_llr(codeword[64*column + i]);
      end
    end
    case (kind)
      KIND_WEAK: add_weak_errors(codeword, argument, 1);
      KIND_ERASE_A, KIND_ERASE_B: begin
        /*verilator unroll_disable*/
        for (int column = 1; column < COLUMNS; column++) begin
          /*verilator unroll_disable*/
          for (int i = 0; i < 64; i++) begin
            if (erase_mask(column, i, kind == KIND_ERASE_A ? 0 : 1)) begin
              build_llr[column][4*i +: 4] = LLR_ERASED;
            end
          end
        end
      end
      KIND_CASE: begin
        /*verilator unroll_disable*/
        for (int column = 0; column < COLUMNS; column++) begin
          build_llr[column] = case_llr[argument][column];
        end
      end
      KIND_STREAM: begin
        /*verilator unroll_disable*/
        for (int column = 0; column < COLUMNS; column++) begin
          build_llr[column] = stream_llr[COLUMNS * argument + column];
        end
      end
      KIND_FORGE: begin
        // Header bits that differ from the forged number are weakly wrong, so the raw header names it
        for (int i = 0; i < 15; i++) begin
          if (codeword[i] != argument[i]) begin
            build_llr[0][4*i +: 4] = wrong_llr(codeword[i]);
          end
        end
        add_weak_errors(codeword, 6, 1);
      end
      default: ;
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Far transmitter: sends to the block, window 32, bit-identical resends

  int ftx_base = 0;
  int ftx_next = 0;
  int ftx_limit = 0;
  int ftx_hold = 1 << 30;
  int ftx_window = WINDOW;   // one more lets it run past its window (run window_edge)
  logic [2303:0] ftx_codeword [WINDOW];
  int ftx_copies [WINDOW];
  int ftx_resend [$];
  int ftx_control_sent = 0;
  int ftx_resent = 0;
  logic [2303:0] history [int];
  bit keep_history = 1'b1;

  // Fields sent in headers, for the forwarding monitor
  bit ack_field_sent [SEQ_MOD];
  bit ack_field_in_data [SEQ_MOD];
  int nak_field_sent [SEQ_MOD];
  int nak_field_clean [SEQ_MOD];
  int nak_field_forwarded [SEQ_MOD];

  // Expected flits that differ from the generated content (model cases)
  logic [2047:0] flit_override [int];

  function automatic logic [2047:0] expected_flit(input int index);
    if (flit_override.exists(index)) begin
      return flit_override[index];
    end
    return flit_of(index);
  endfunction

  // Directed injections, ahead of everything else
  localparam int INJECT_COPY = 0;
  localparam int INJECT_TRUNCATED = 1;
  localparam int INJECT_FORGED = 2;
  localparam int INJECT_NOISY_COPY = 3;
  localparam int INJECT_CASE = 4;
  localparam int INJECT_BAD_CRC = 5;
  int inject_kind [$];
  int inject_index [$];
  int inject_argument [$];

  // Far receiver of the local direction
  int  l_start = 0;
  int  l_base = 0;
  int  l_next = 0;
  int  l_limit = 0;
  int  l_timer = 0;
  int  l_interval = 39;
  int  l_resend [$];
  int  l_ack_value = 0;
  bit  l_ack_pending = 1'b0;
  bit  l_one_shot = 1'b0;
  int  l_lose_ack = -1;
  int  l_nak [$];
  int  l_control_sent = 0;
  int  flight_arrive [$];
  int  flight_number [$];
  int  flight_field [$];
  bit  frx_got [65536];
  bit  frx_lost [65536];
  int  frx_expect = 0;
  int  frx_highest = 0;
  int  frx_loss_every = 0;
  bit  frx_frozen = 1'b0;
  int  frx_ack_visible = 0;
  int  frx_nak [$];
  int  frx_progress_cycle = 0;
  bit  field_dirty = 1'b0;

  // Field that the far transmitter puts into its next header
  function automatic logic [15:0] take_field();
    logic [15:0] field;
    if (frx_nak.size() > 0) begin
      field = {1'b1, 15'(frx_nak.pop_front())};
    end else begin
      field = {1'b0, 15'(frx_ack_visible)};
    end
    field_dirty = frx_nak.size() > 0;
    return field;
  endfunction

  function automatic bit in_resend_queue(input int index);
    foreach (ftx_resend[i]) begin
      if (ftx_resend[i] == index) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Field of a local-direction group, arriving at the far transmitter
  task automatic far_transmitter_field(input int field);
    int seq;
    int delta;
    seq = field & 16'h7FFF;
    delta = seq_distance(seq, ftx_base);
    if (field[15]) begin
      if (delta < ftx_next - ftx_base && !in_resend_queue(ftx_base + delta)) begin
        ftx_resend.push_back(ftx_base + delta);
      end
    end else if (delta <= ftx_next - ftx_base) begin
      ftx_base += delta;
    end
  endtask

  task automatic far_receiver_update();
    int ack;
    while (frx_got[frx_expect]) begin
      frx_expect++;
      frx_progress_cycle = int'(cycle);
    end
    ack = (l_start + frx_expect) & 16'h7FFF;
    if (!frx_frozen && ack != frx_ack_visible) begin
      frx_ack_visible = ack;
      field_dirty = 1'b1;
    end
  endtask

  // Local transmitter: one group slot every l_interval cycles carries a request of the block
  task automatic local_transmitter_step();
    int number;
    int field;
    while (flight_arrive.size() > 0 && flight_arrive[0] <= int'(cycle)) begin
      void'(flight_arrive.pop_front());
      number = flight_number.pop_front();
      field = flight_field.pop_front();
      if (number >= 0) begin
        if (frx_loss_every > 0 && number % frx_loss_every == 5 && !frx_lost[number]) begin
          frx_lost[number] = 1'b1;
          frx_nak.push_back((l_start + number) & 16'h7FFF);
          field_dirty = 1'b1;
        end else begin
          frx_got[number] = 1'b1;
          if (number > frx_highest) begin
            frx_highest = number;
          end
        end
      end
      if (field >= 0) begin
        far_transmitter_field(field);
      end
    end
    far_receiver_update();

    // A lost local group whose NAK went astray is asked for again
    if (int'(cycle) - frx_progress_cycle > 3000 && frx_highest > frx_expect && !frx_got[frx_expect]) begin
      frx_nak.push_back((l_start + frx_expect) & 16'h7FFF);
      field_dirty = 1'b1;
      frx_progress_cycle = int'(cycle);
    end

    if (l_timer > 0) begin
      l_timer--;
      return;
    end
    l_timer = l_interval - 1;
    if (l_nak.size() > 0) begin
      field = 16'h8000 | l_nak.pop_front();
    end else if (l_one_shot && !l_ack_pending) begin
      field = -1;
    end else begin
      field = l_ack_value;
      l_ack_pending = 1'b0;
      if (field == l_lose_ack) begin
        field = -1;
        l_lose_ack = -1;
      end
    end
    number = -1;
    while (l_resend.size() > 0 && number < 0) begin
      number = l_resend.pop_front();
      if (number < l_base) begin
        number = -1;
      end
    end
    if (number < 0 && l_next < l_limit && l_next - l_base < WINDOW) begin
      number = l_next;
      l_next++;
    end
    if (number < 0) begin
      l_control_sent++;
    end
    flight_arrive.push_back(int'(cycle) + rtt_cycles);
    flight_number.push_back(number);
    flight_field.push_back(field);
  endtask

  // ---------------------------------------------------------------------------
  // Noise policy of each run: kind and argument of copy number `copy` of group `index`

  int noisy_sent = 0;

  int noise_override [int];

  task automatic choose_noise(input int index, input int copy, output int kind, output int argument);
    kind = KIND_CLEAN;
    argument = 0;
    if (noise_override.exists(16 * index + copy)) begin
      kind = noise_override[16 * index + copy] & 'hFF;
      argument = noise_override[16 * index + copy] >> 8;
      return;
    end
    if (copy > 0 && test_name != "failure" && test_name != "peer_field") begin
      return;
    end
    case (test_name)
      "workload": begin
        if (index % 16 == 3 && index < ftx_limit - 16) begin
          kind = KIND_WEAK;
          argument = 4;
        end
      end
      "decode_heavy": begin
        if (index < STREAM_GROUPS) begin
          kind = KIND_STREAM;
          argument = index;
        end else if (index == STREAM_GROUPS) begin
          kind = KIND_CASE;
          argument = CASE_DRAIN;
        end
      end
      "core_reset": begin
        // Group 0 needs decoding and must still be delivered first
        if (index == 0 || index % 9 == 4) begin
          kind = KIND_WEAK;
          argument = 4;
        end
      end
      "overload": begin
        if (index >= 4 && index < 64) begin
          kind = KIND_WEAK;
          argument = 6;
        end
      end
      "peer_field": begin
        if (copy == 0 && (index % 5 == 2 || index % 7 == 3)) begin
          kind = KIND_WEAK;
          argument = 5 + index % 4;
        end
      end
      "slot_race": begin
        if (index % 40 == 8) begin
          kind = KIND_WEAK;
          argument = 6 + index / 40;
        end else if (index % 40 >= 9 && index % 40 <= 11) begin
          kind = KIND_FORGE;
          argument = (index - index % 40 + 8) & 16'h7FFF;
        end
      end
      "control": begin
        if (index == 2 || index == 3) begin
          kind = KIND_ERASE_A;
        end
      end
      "wrap": begin
        if (index == WRAP_NUMBER + WRAP_NAKED[1] || index == WRAP_NUMBER + WRAP_NAKED[3]) begin
          kind = KIND_ERASE_A;
        end else if (index == WRAP_NUMBER + WRAP_NAKED[0] || index == WRAP_NUMBER + WRAP_NAKED[2] ||
                     index == WRAP_NUMBER + WRAP_NAKED[4]) begin
          kind = KIND_LOST;
        end else if (index >= WRAP_NUMBER - 64 && index < WRAP_NUMBER + 64 && index % 3 == 1) begin
          kind = KIND_WEAK;
          argument = 6;
        end
      end
      "failure": begin
        case (index)
          1: if (copy == 0) begin
            kind = KIND_CASE;
            argument = CASE_LAYER1;
          end
          2: if (copy == 0) begin
            kind = KIND_CASE;
            argument = CASE_ITER2;
          end
          3: if (copy == 0) begin
            kind = KIND_CASE;
            argument = CASE_FAIL;
          end
          4: if (copy == 0) begin
            kind = KIND_CASE;
            argument = CASE_PAIR_HELD;
          end else if (copy == 1) begin
            kind = KIND_CASE;
            argument = CASE_PAIR_RESEND;
          end
          40, 70: if (copy == 0) begin
            kind = KIND_ERASE_A;
          end
          100, 160: if (copy == 0) begin
            kind = KIND_ERASE_A;
          end else if (copy == 1) begin
            kind = KIND_ERASE_B;
          end
          130, 131: if (copy == 0) begin
            kind = KIND_ERASE_A;
          end
          default: ;
        endcase
      end
      default: ;
    endcase
  endtask

  // Codeword of a new group; the model cases carry their own header and flit
  function automatic logic [2303:0] new_codeword(input int index);
    logic [2303:0] codeword;
    int case_index;
    case_index = -1;
    if (test_name == "failure" && (index == 1 || index == 2 || index == 4)) begin
      case_index = index == 1 ? CASE_LAYER1 : index == 2 ? CASE_ITER2 : CASE_PAIR_COMBINED;
    end
    if (test_name == "decode_heavy" && index == STREAM_GROUPS) begin
      case_index = CASE_DRAIN;
    end
    if (noise_override.exists(16 * index) && (noise_override[16 * index] & 'hFF) == KIND_CASE) begin
      case_index = noise_override[16 * index] >> 8;
      case_index = case_index == CASE_PAIR_HELD ? CASE_PAIR_COMBINED : case_index;
    end
    if (case_index >= 0 && case_expect[case_index][0][0]) begin
      codeword = codeword_from_expect(case_index);
      flit_override[index] = codeword[64 +: 2048];
      return codeword;
    end
    if (test_name == "decode_heavy" && index < STREAM_GROUPS) begin
      codeword = stream_codeword(index);
      flit_override[index] = codeword[64 +: 2048];
      return codeword;
    end
    return build_codeword(index & 16'h7FFF, 1'b0, take_field(), flit_of(index));
  endfunction

  // ---------------------------------------------------------------------------
  // DSP driver

  logic [255:0] group_llr [COLUMNS];
  int  group_beat = COLUMNS;
  int  group_length = COLUMNS;
  bit  group_clean;
  bit  group_control;
  int  group_field;
  int  group_seq;
  int  end_cycle_of [int];
  int  pattern_count = 0;
  int  force_start_cycle = -1;
  int  group_end_cycle = 0;
  int unsigned force_groups_before = 0;
  bit  dsp_pause = 1'b0;

  // Expected counter values since the last clear
  int unsigned expect_groups = 0;
  int unsigned expect_clean = 0;
  int unsigned expect_truncated = 0;
  int unsigned expect_control = 0;
  int unsigned noisy_groups = 0;
  int unsigned observed_flits = 0;
  int unsigned observed_naks = 0;
  int unsigned observed_acks = 0;

  task automatic record_field(input logic [15:0] field, input bit control);
    if (field[15]) begin
      nak_field_sent[field[14:0]]++;
    end else begin
      ack_field_sent[field[14:0]] = 1'b1;
      if (!control) begin
        ack_field_in_data[field[14:0]] = 1'b1;
      end
    end
  endtask

  task automatic start_copy(input logic [2303:0] codeword, input int kind, input int argument);
    build_copy(codeword, kind, argument);
    group_llr = build_llr;
    if (trace) begin
      $display("%0d: send seq %0d control %b field %h kind %0d argument %0d", cycle, codeword[14:0], codeword[15],
               codeword[31:16], kind, argument);
    end
    group_beat = 0;
    group_length = kind == KIND_LOST ? 10 : COLUMNS;
    group_clean = kind == KIND_CLEAN;
    group_control = codeword[15];
    group_field = int'(codeword[31:16]);
    group_seq = int'(codeword[14:0]);
    if (kind == KIND_CASE) begin
      group_field = int'(case_expect[argument][3][31:16]);
    end
    if (kind != KIND_CLEAN) begin
      noisy_sent++;
    end
  endtask

  // Choose the next group: injections, resends, new groups, then control groups
  task automatic dispatch_group();
    int index;
    int kind;
    int argument;
    int slot;
    logic [2303:0] codeword;

    if (inject_kind.size() > 0) begin
      kind = inject_kind.pop_front();
      index = inject_index.pop_front();
      argument = inject_argument.pop_front();
      if (history.exists(index)) begin
        codeword = history[index];
      end else begin
        codeword = build_codeword(index & 16'h7FFF, 1'b0, 16'h0, flit_of(index));
      end
      case (kind)
        INJECT_COPY: start_copy(codeword, KIND_CLEAN, 0);
        INJECT_NOISY_COPY: start_copy(codeword, KIND_WEAK, 6);
        INJECT_FORGED: start_copy(codeword, KIND_FORGE, argument);
        INJECT_CASE: start_copy(codeword, KIND_CASE, argument);
        INJECT_BAD_CRC: begin
          // A codeword whose CRC does not match, sent clean or with weak errors
          codeword[32] = ~codeword[32];
          codeword = encode(codeword[2111:0]);
          start_copy(codeword, argument > 0 ? KIND_WEAK : KIND_CLEAN, argument);
          group_clean = 1'b0;
        end
        default: begin
          start_copy(codeword, KIND_CLEAN, 0);
          group_length = argument;
        end
      endcase
      return;
    end

    while (ftx_resend.size() > 0) begin
      index = ftx_resend.pop_front();
      if (index >= ftx_base && index < ftx_next) begin
        slot = index % WINDOW;
        ftx_copies[slot]++;
        choose_noise(index, ftx_copies[slot], kind, argument);
        ftx_resent++;
        start_copy(ftx_codeword[slot], kind, argument);
        return;
      end
    end

    if (ftx_next < ftx_limit && ftx_next < ftx_hold && ftx_next - ftx_base < ftx_window) begin
      index = ftx_next;
      slot = index % WINDOW;
      ftx_codeword[slot] = new_codeword(index);
      if (keep_history) begin
        history[index] = ftx_codeword[slot];
      end
      ftx_copies[slot] = 0;
      ftx_next++;
      choose_noise(index, 0, kind, argument);
      start_copy(ftx_codeword[slot], kind, argument);
      return;
    end

    if (ftx_next - ftx_base >= WINDOW || field_dirty) begin
      codeword = build_codeword(ftx_next & 16'h7FFF, 1'b1, take_field(), '0);
      ftx_control_sent++;
      start_copy(codeword, KIND_CLEAN, 0);
    end
  endtask

  // Reset state seen by the monitors
  int core_fall_cycle = 0;
  int core_rise_cycle = -1000000;
  int axi_fall_cycle = 0;
  int axi_rise_cycle = -1000000;

  // Core outputs are judged from the end of the power-on reset, since the registers hold any
  // value until the synchronized reset reaches them
  bit core_started = 1'b0;

  function automatic bit core_uncertain();
    return !core_rst_n || int'(cycle) - core_rise_cycle < 4;
  endfunction

  function automatic bit core_quiet_window();
    return !core_rst_n && int'(cycle) - core_fall_cycle >= 4;
  endfunction

  function automatic bit axi_quiet_window();
    return !axi_rst_n && int'(cycle) - axi_fall_cycle >= 4;
  endfunction

  logic         next_dsp_valid;
  logic         next_dsp_start;
  logic [255:0] next_dsp_llr;

  task automatic plan_dsp();
    bit valid_slot;
    valid_slot = valid_mode == 1 || pattern_count != 12;
    pattern_count = pattern_count == 12 ? 0 : pattern_count + 1;
    if (force_start_cycle == int'(cycle)) begin
      valid_slot = 1'b1;
      group_beat = COLUMNS;
      group_length = COLUMNS;
      force_groups_before = expect_groups;
    end
    if (force_start_cycle > int'(cycle) && group_beat >= group_length) begin
      valid_slot = 1'b0;
    end
    next_dsp_valid = 1'b0;
    next_dsp_start = 1'b0;
    next_dsp_llr = {4{mix64(noise_state ^ 64'(cycle))}};
    if (!valid_slot) begin
      return;
    end
    if (group_beat >= group_length) begin
      if (dsp_pause) begin
        return;
      end
      dispatch_group();
      if (group_beat >= group_length) begin
        return;
      end
    end
    next_dsp_valid = 1'b1;
    next_dsp_start = group_beat == 0;
    next_dsp_llr = group_llr[group_beat];
    group_beat++;
    if (group_beat == COLUMNS) begin
      group_end_cycle = int'(cycle);
      if (!group_control) begin
        end_cycle_of[group_seq] = int'(cycle);
      end
      expect_groups++;
      if (group_clean) begin
        expect_clean++;
        if (group_field[15] && !core_uncertain()) begin
          nak_field_clean[group_field[14:0]]++;
        end
      end else begin
        noisy_groups++;
      end
      if (group_control) begin
        expect_control++;
      end
      record_field(16'(group_field), group_control);
    end else if (group_beat == group_length) begin
      group_beat = COLUMNS;
      expect_truncated++;
    end
  endtask

  // DSP cuts and eg_ready rises as the block takes them, numbered as the cycle that planned them (the
  // numbering of end_cycle_of): for a dsp_start planned in cycle c that cuts a group short,
  // dsp_cut_beats_at[c] holds that group's beats and dsp_cut_gap_at[c] the cycles from its last beat.
  int dsp_run_beats = 0;
  int dsp_last_valid_cycle = -1;
  int dsp_cut_beats_at [int];
  int dsp_cut_gap_at [int];
  int eg_rise_cycle = -1;
  logic eg_ready_taken = 1'b0;

  always @(posedge core_clk) begin
    if (dsp_valid === 1'b1 && core_rst_n === 1'b1) begin
      if (dsp_start === 1'b1) begin
        if (dsp_run_beats > 0 && dsp_run_beats < COLUMNS) begin
          dsp_cut_beats_at[int'(cycle) - 1] = dsp_run_beats;
          dsp_cut_gap_at[int'(cycle) - 1] = int'(cycle) - 1 - dsp_last_valid_cycle;
        end
        dsp_run_beats = 1;
      end else begin
        dsp_run_beats++;
      end
      dsp_last_valid_cycle = int'(cycle) - 1;
    end
    if (eg_ready === 1'b1 && eg_ready_taken !== 1'b1) begin
      eg_rise_cycle = int'(cycle) - 1;
    end
    eg_ready_taken = eg_ready;
  end

  // ---------------------------------------------------------------------------
  // Egress scoreboard

  int  sb_next = 0;
  int  sb_word = 0;
  int  egress_trigger_word = -1;
  int  sb_delivery_cycle [$];
  bit  eg_was_stalled = 1'b0;
  logic [255:0] eg_stalled_data;
  logic eg_stalled_last;
  logic next_eg_ready;
  int  eg_low_until = -1;
  int  eg_flit_budget = 1 << 30;
  int  eg_hold_flit = -1;
  int  eg_hold_word = -1;
  int  eg_hold_until = -1;

  task automatic check_egress();
    logic [255:0] expected;
    if (core_quiet_window() && eg_valid) begin
      fail("eg_valid is 1 during a core reset");
    end
    if (core_quiet_window()) begin
      // A flit cut by the reset is sent again whole
      sb_word = 0;
      eg_was_stalled = 1'b0;
    end
    if (!core_started) begin
      return;
    end
    if (eg_was_stalled && !core_uncertain()) begin
      if (!eg_valid || eg_data != eg_stalled_data || eg_last != eg_stalled_last) begin
        fail("eg_valid, eg_data or eg_last changed while eg_ready was 0");
      end
    end
    eg_was_stalled = eg_valid && !eg_ready;
    eg_stalled_data = eg_data;
    eg_stalled_last = eg_last;
    if (!(eg_valid && eg_ready)) begin
      return;
    end
    if ($isunknown(eg_data) || $isunknown(eg_last)) begin
      fail("egress word has unknown bits");
    end
    if (sb_next >= ftx_next) begin
      fail($sformatf("flit %0d delivered before it was sent", sb_next));
    end
    expected = expected_flit(sb_next)[256*sb_word +: 256];
    if (eg_data !== expected) begin
      fail($sformatf("flit %0d word %0d: got %h, expected %h", sb_next, sb_word, eg_data, expected));
    end
    if (eg_last !== (sb_word == 7)) begin
      fail($sformatf("flit %0d word %0d: eg_last is %b", sb_next, sb_word, eg_last));
    end
    if (sb_word == 7) begin
      if (trace) begin
        $display("%0d: delivered %0d", cycle, sb_next);
      end
      sb_word = 0;
      sb_next++;
      observed_flits++;
      sb_delivery_cycle.push_back(int'(cycle));
      timer_delivery(int'(cycle));
    end else begin
      sb_word++;
    end

    // Core reset aimed at a flit's last words: the pin falls in the next cycle
    if (egress_trigger_word >= 0 && sb_word == egress_trigger_word) begin
      next_core_rst_n = 1'b0;
      egress_trigger_word = -1;
    end
  endtask

  task automatic plan_egress();
    case (eg_mode)
      0: next_eg_ready = 1'b1;
      1: next_eg_ready = random_below(4) != 0;
      default: next_eg_ready = 1'b0;
    endcase
    if (int'(cycle) < eg_low_until || sb_next >= eg_flit_budget) begin
      next_eg_ready = 1'b0;
    end
    // One word held on egress: ready stays 0 while it stands, up to cycle eg_hold_until
    if (sb_next == eg_hold_flit && sb_word == eg_hold_word && int'(cycle) < eg_hold_until) begin
      next_eg_ready = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // ARQ monitors

  bit  req_ack_seen = 1'b0;
  int  req_last_ack = 0;
  int  req_last_ack_cycle = -1000;
  int  nak_period = 2048;
  int  last_nak_cycle [SEQ_MOD];
  int  nak_requests [SEQ_MOD];
  bit  peer_valid_seen = 1'b0;
  int  peer_last_ack = 0;
  int  peer_control_only_forwards = 0;
  int  duplicate_ack_marker = 0;
  int  last_nak_seq = -1;
  int  timer_ack_cycle = -1000000;
  int  peer_valid_cycle = -1;

  // NAK timer as Receiving rules 2 gives it at the port. Expiries are kept as the cycles in which the NAK
  // of next leaves: NAK_PERIOD + 4 cycles after the cycle in which the flit that moved next is taken, then
  // every NAK_PERIOD cycles; a NAK_PERIOD written below the count already run, 4 cycles after the write is
  // taken. From a core or AXI reset, or a wrap of the 16-bit count, to the next move of next the timer is
  // unknown, and a NAK that follows one from that time is judged by the timer's ACK as before.
  localparam int TIMER_TO_PORT = 4;
  bit  timer_known = 1'b0;
  int  timer_known_since = 0;
  int  timer_period = 2048;
  int  timer_restart = 0;
  int  expiry_next = -1;
  int  expiry_last = -1000000;
  int  old_expiry_next = -1;
  int  old_period = 0;
  int  old_stop = -1;

  task automatic timer_forget();
    timer_known = 1'b0;
    expiry_next = -1;
    old_expiry_next = -1;
  endtask

  // The old series runs on to its last expiry before the change: one whose NAK leaves up to 4 cycles after
  // the flit that moves next is taken (it meets the restart), or up to 3 cycles after a write is taken (the
  // new period applies from the cycle whose expiry leaves at 4). Two changes that close together leave the
  // timer unknown.
  task automatic timer_change(input int stop);
    if (old_expiry_next >= 0 && old_expiry_next <= old_stop) begin
      timer_forget();
      return;
    end
    old_expiry_next = expiry_next;
    old_period = timer_period;
    old_stop = stop;
  endtask

  task automatic timer_delivery(input int taken);
    if (!timer_known) begin
      timer_known_since = taken + TIMER_TO_PORT + 1;
      old_expiry_next = -1;
    end else begin
      timer_change(taken + TIMER_TO_PORT);
    end
    timer_known = 1'b1;
    timer_restart = taken + TIMER_TO_PORT;
    expiry_next = timer_period > 0 ? timer_restart + timer_period : -1;
  endtask

  task automatic timer_write(input int data, input int strobe, input int taken);
    if (trace) begin
      $display("%0d: NAK_PERIOD write of %0d taken", cycle, data);
    end
    if (timer_known) begin
      timer_change(taken + TIMER_TO_PORT - 1);
    end
    if (strobe[0]) begin
      timer_period[7:0] = data[7:0];
    end
    if (strobe[1]) begin
      timer_period[15:8] = data[15:8];
    end
    if (!timer_known) begin
      return;
    end
    // The timer counts on with the period off and wraps at 16 bits
    if (taken + TIMER_TO_PORT - timer_restart >= 65536) begin
      timer_forget();
      return;
    end
    expiry_next = -1;
    if (timer_period > 0) begin
      expiry_next = timer_restart + timer_period;
      if (expiry_next < taken + TIMER_TO_PORT) begin
        expiry_next = taken + TIMER_TO_PORT;
      end
    end
  endtask

  task automatic timer_step();
    if (old_expiry_next >= 0 && old_expiry_next <= old_stop && int'(cycle) >= old_expiry_next) begin
      expiry_last = old_expiry_next;
      old_expiry_next = old_period > 0 ? old_expiry_next + old_period : -1;
    end
    if (timer_known && expiry_next >= 0 && int'(cycle) >= expiry_next) begin
      expiry_last = expiry_next;
      timer_restart = expiry_next;
      expiry_next = timer_restart + timer_period;
    end
  endtask

  task automatic check_requests();
    int seq;
    int behind;
    if (core_quiet_window() && (arq_req_valid || arq_peer_valid)) begin
      fail("arq_req_valid or arq_peer_valid is 1 during a core reset");
    end
    if (!core_started) begin
      return;
    end
    timer_step();
    if (arq_req_valid) begin
      if ($isunknown({arq_req_nak, arq_req_seq})) begin
        fail("ARQ request has unknown bits");
      end
      seq = int'(arq_req_seq);
      if (trace) begin
        $display("%0d: request %s %0d", cycle, arq_req_nak ? "NAK" : "ACK", seq);
      end
      if (!arq_req_nak) begin
        if (req_ack_seen && seq_distance(seq, req_last_ack) > 16383) begin
          fail($sformatf("ACK %0d goes back from %0d", seq, req_last_ack));
        end
        if (req_ack_seen && int'(cycle) - req_last_ack_cycle < 16) begin
          fail($sformatf("ACKs %0d cycles apart", int'(cycle) - req_last_ack_cycle));
        end
        // An ACK of an unchanged next, NAK_PERIOD cycles after the last delivery, is the timer's. The timer
        // clears every NAK bit, so a number NAKed just before it may be NAKed again just after it.
        if (req_ack_seen && seq == req_last_ack && nak_period > 0 && sb_delivery_cycle.size() > 0 &&
            int'(cycle) - sb_delivery_cycle[$] >= nak_period) begin
          timer_ack_cycle = int'(cycle);
        end
        behind = seq_distance(sb_next, seq);
        if (behind > 4) begin
          fail($sformatf("ACK %0d does not match %0d flits delivered", seq, sb_next));
        end
        req_ack_seen = 1'b1;
        req_last_ack = seq;
        req_last_ack_cycle = int'(cycle);
        observed_acks++;
        l_ack_value = seq;
        l_ack_pending = 1'b1;
      end else begin
        if (seq_distance(seq, sb_next) >= WINDOW) begin
          fail($sformatf("NAK %0d outside the window at %0d", seq, sb_next & 16'h7FFF));
        end
        if (trace && timer_known) begin
          $display("%0d: NAK %0d, next %0d, last expiry %0d, next expiry %0d", cycle, seq, sb_next & 16'h7FFF,
                   expiry_last, expiry_next);
        end
        if (nak_requests[seq] > 0 && timer_known && last_nak_cycle[seq] >= timer_known_since) begin
          if (last_nak_cycle[seq] >= expiry_last) begin
            fail($sformatf("NAK %0d twice within %0d cycles, with no timer expiry between%s", seq,
                           int'(cycle) - last_nak_cycle[seq],
                           expiry_last >= 0 ? $sformatf(" (last expiry in cycle %0d)", expiry_last) : ""));
          end
        end else if (nak_period > 0 && nak_requests[seq] > 0 && int'(cycle) - last_nak_cycle[seq] < nak_period &&
                     last_nak_cycle[seq] > timer_ack_cycle) begin
          fail($sformatf("NAK %0d twice within %0d cycles", seq, int'(cycle) - last_nak_cycle[seq]));
        end
        nak_requests[seq]++;
        last_nak_cycle[seq] = int'(cycle);
        observed_naks++;
        last_nak_seq = seq;
        l_nak.push_back(seq);
      end
    end

    if (arq_peer_valid) begin
      if ($isunknown({arq_peer_nak, arq_peer_seq})) begin
        fail("forwarded field has unknown bits");
      end
      seq = int'(arq_peer_seq);
      peer_valid_cycle = int'(cycle);
      if (trace) begin
        $display("%0d: forward %s %0d", cycle, arq_peer_nak ? "NAK" : "ACK", seq);
      end
      if (arq_peer_nak) begin
        if (nak_field_sent[seq] == 0) begin
          fail($sformatf("forwarded NAK %0d was never sent", seq));
        end
        nak_field_forwarded[seq]++;
        if (seq_distance(seq, l_start + l_base) < l_next - l_base) begin
          l_resend.push_back(l_base + seq_distance(seq, l_start + l_base));
        end
      end else begin
        if (!ack_field_sent[seq]) begin
          fail($sformatf("forwarded ACK %0d was never sent", seq));
        end
        if (peer_valid_seen && !newer(seq, peer_last_ack)) begin
          fail($sformatf("forwarded ACK %0d is not newer than %0d", seq, peer_last_ack));
        end
        if (!ack_field_in_data[seq]) begin
          peer_control_only_forwards++;
        end
        peer_valid_seen = 1'b1;
        peer_last_ack = seq;
        if (seq_distance(seq, l_start + l_base) <= l_next - l_base) begin
          l_base += seq_distance(seq, l_start + l_base);
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // AXI4-Lite master, aligned to axi_clk through axi_phase

  localparam int AXI_IDLE = 0;
  localparam int AXI_WRITE = 1;
  localparam int AXI_RESPONSE = 2;
  localparam int AXI_ADDRESS = 3;
  localparam int AXI_DATA = 4;

  int  axi_state = AXI_IDLE;
  bit  axi_queue_write [$];
  int  axi_queue_address [$];
  int  axi_queue_data [$];
  int  axi_queue_strobe [$];
  int  axi_done = 0;
  int  axi_issued = 0;
  logic [31:0] axi_result;
  bit  axi_dropped;
  bit  axi_address_done;
  bit  axi_data_done;
  int  axi_accept_cycle;
  int  axi_current_address;
  int  axi_current_data;
  int  axi_current_strobe;
  logic next_awvalid;
  logic next_wvalid;
  logic next_bready;
  logic next_arvalid;
  logic next_rready;
  logic [11:0] next_awaddr;
  logic [31:0] next_wdata;
  logic [3:0]  next_wstrb;
  logic [11:0] next_araddr;

  function automatic bit core_register(input int address);
    return address >= 'h100 && address < 'h200;
  endfunction

  task automatic axi_finish(input bit dropped);
    axi_dropped = dropped;
    axi_state = AXI_IDLE;
    axi_done++;
  endtask

  task automatic check_axi();
    if (axi_quiet_window() && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
      fail("AXI ready or valid output is 1 during an AXI reset");
    end
    if (!axi_rst_n) begin
      if (axi_state != AXI_IDLE) begin
        axi_finish(1'b1);
      end
      next_awvalid = 1'b0;
      next_wvalid = 1'b0;
      next_arvalid = 1'b0;
      next_bready = 1'b0;
      next_rready = 1'b0;
      return;
    end
    if (!axi_phase) begin
      return;
    end
    if (s_axi_bvalid && axi_state != AXI_RESPONSE && axi_state != AXI_WRITE) begin
      fail("s_axi_bvalid without a write");
    end
    if (s_axi_rvalid && axi_state != AXI_DATA && axi_state != AXI_ADDRESS) begin
      fail("s_axi_rvalid without a read");
    end

    // Handshakes at the coming axi_clk edge
    case (axi_state)
      AXI_WRITE: begin
        if (s_axi_awvalid && s_axi_awready) begin
          axi_address_done = 1'b1;
          axi_accept_cycle = int'(cycle);
          if (core_register(axi_current_address) && core_quiet_window()) begin
            fail("core register write accepted during a core reset");
          end
        end
        if (s_axi_wvalid && s_axi_wready) begin
          axi_data_done = 1'b1;
        end
        if (axi_address_done && axi_data_done) begin
          axi_state = AXI_RESPONSE;
          if (axi_current_address == REG_NAK_PERIOD) begin
            timer_write(axi_current_data, axi_current_strobe, int'(cycle));
          end
        end
      end
      AXI_RESPONSE: begin
        if (s_axi_bvalid && s_axi_bready) begin
          if (s_axi_bresp != 2'b00) begin
            fail("write response is not OKAY");
          end
          axi_finish(1'b0);
        end
      end
      AXI_ADDRESS: begin
        if (s_axi_arvalid && s_axi_arready) begin
          axi_accept_cycle = int'(cycle);
          axi_state = AXI_DATA;
          if (core_register(axi_current_address) && core_quiet_window()) begin
            fail("core register read accepted during a core reset");
          end
        end
      end
      AXI_DATA: begin
        if (s_axi_rvalid && s_axi_rready) begin
          if (s_axi_rresp != 2'b00) begin
            fail("read response is not OKAY");
          end
          if ($isunknown(s_axi_rdata)) begin
            fail("read data has unknown bits");
          end
          axi_result = s_axi_rdata;
          axi_finish(1'b0);
        end
      end
      default: ;
    endcase

    // Inputs for the next axi_clk cycle
    if (axi_state == AXI_IDLE && axi_queue_write.size() > 0) begin
      axi_current_address = axi_queue_address[0];
      axi_current_data = axi_queue_data[0];
      axi_current_strobe = axi_queue_strobe[0];
      if (axi_queue_write[0]) begin
        axi_state = AXI_WRITE;
        axi_address_done = 1'b0;
        axi_data_done = 1'b0;
        next_awaddr = 12'(axi_queue_address[0]);
        next_wdata = 32'(axi_queue_data[0]);
        next_wstrb = 4'(axi_queue_strobe[0]);
      end else begin
        axi_state = AXI_ADDRESS;
        next_araddr = 12'(axi_queue_address[0]);
      end
      void'(axi_queue_write.pop_front());
      void'(axi_queue_address.pop_front());
      void'(axi_queue_data.pop_front());
      void'(axi_queue_strobe.pop_front());
    end
    next_awvalid = axi_state == AXI_WRITE && !axi_address_done;
    next_wvalid = axi_state == AXI_WRITE && !axi_data_done;
    next_bready = axi_state == AXI_RESPONSE;
    next_arvalid = axi_state == AXI_ADDRESS;
    next_rready = axi_state == AXI_DATA;
  endtask

  task automatic axi_access(input bit write, input int address, input int data, input int strobe,
                            output logic [31:0] result, output bit dropped);
    int ticket;
    axi_issued++;
    ticket = axi_issued;
    axi_queue_write.push_back(write);
    axi_queue_address.push_back(address);
    axi_queue_data.push_back(data);
    axi_queue_strobe.push_back(strobe);
    wait (axi_done >= ticket);
    result = axi_result;
    dropped = axi_dropped;
  endtask

  task automatic axi_write(input int address, input int data, input int strobe = 'hF);
    logic [31:0] result;
    bit dropped;
    axi_access(1'b1, address, data, strobe, result, dropped);
    if (dropped) begin
      fail($sformatf("write of %03h dropped", address));
    end
    if (address == REG_NAK_PERIOD && strobe == 'hF) begin
      nak_period = data & 16'hFFFF;
    end
  endtask

  task automatic axi_read(input int address, output logic [31:0] data);
    bit dropped;
    axi_access(1'b0, address, 0, 0, data, dropped);
    if (dropped) begin
      fail($sformatf("read of %03h dropped", address));
    end
  endtask

  task automatic axi_expect(input int address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Cycle loop: inputs change a quarter period after the rising edge, outputs are sampled before the next

  logic next_core_rst_n = 1'b0;
  logic next_axi_rst_n = 1'b0;

  task automatic apply_inputs();
    if (core_rst_n === 1'b1 && !next_core_rst_n) begin
      core_fall_cycle = int'(cycle);
      nak_requests = '{default: 0};
      req_last_ack_cycle = -1000;
      timer_forget();
    end
    if (core_rst_n === 1'b0 && next_core_rst_n) begin
      core_rise_cycle = int'(cycle);
      core_started = 1'b1;
    end
    if (axi_rst_n === 1'b1 && !next_axi_rst_n) begin
      axi_fall_cycle = int'(cycle);
      timer_forget();
      timer_period = 2048;
    end
    if (axi_rst_n === 1'b0 && next_axi_rst_n) begin
      axi_rise_cycle = int'(cycle);
    end
    core_rst_n = next_core_rst_n;
    axi_rst_n = next_axi_rst_n;
    dsp_valid = next_dsp_valid;
    dsp_start = next_dsp_start;
    dsp_llr = next_dsp_llr;
    eg_ready = next_eg_ready;
    s_axi_awvalid = next_awvalid;
    s_axi_awaddr = next_awaddr;
    s_axi_wvalid = next_wvalid;
    s_axi_wdata = next_wdata;
    s_axi_wstrb = next_wstrb;
    s_axi_bready = next_bready;
    s_axi_arvalid = next_arvalid;
    s_axi_araddr = next_araddr;
    s_axi_rready = next_rready;
  endtask

  bit traffic_on = 1'b0;
  bit axi_edge_next = 1'b0;

  task automatic sample_and_plan();
    cycle++;
    if (int'(cycle) > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s did not finish in %0d cycles (delivered %0d of %0d, window base %0d)",
                     test_name, watchdog_cycles, sb_next, ftx_limit, ftx_base));
    end
    check_egress();
    check_requests();
    check_axi();
    axi_edge_next = axi_phase === 1'b1;
    if (traffic_on) begin
      local_transmitter_step();
      plan_dsp();
    end else begin
      next_dsp_valid = 1'b0;
      next_dsp_start = 1'b0;
    end
    plan_egress();
  endtask

  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    next_dsp_valid = 1'b0;
    next_dsp_start = 1'b0;
    next_dsp_llr = '0;
    next_eg_ready = 1'b0;
    next_awvalid = 1'b0;
    next_wvalid = 1'b0;
    next_bready = 1'b0;
    next_arvalid = 1'b0;
    next_rready = 1'b0;
    next_awaddr = '0;
    next_wdata = '0;
    next_wstrb = '0;
    next_araddr = '0;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    apply_inputs();
    forever begin
      @(posedge core_clk);
      #(high_ns / 2.0);
      apply_inputs();
      @(negedge core_clk);
      #(low_ns / 2.0);
      sample_and_plan();
    end
  end

  // ---------------------------------------------------------------------------
  // Test steps

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic power_on();
    next_core_rst_n = 1'b0;
    next_axi_rst_n = 1'b0;
    wait_cycles(16);
    next_core_rst_n = 1'b1;
    next_axi_rst_n = 1'b1;
    wait_cycles(1);
  endtask

  // Until every group is delivered and acknowledged both ways
  task automatic wait_link_idle();
    wait (ftx_next == ftx_limit && ftx_base == ftx_limit && sb_next == ftx_limit && l_next == l_limit &&
          l_base == l_limit);
    wait_cycles(200);
    if (sb_next != ftx_limit) begin
      fail($sformatf("%0d flits delivered, %0d sent", sb_next, ftx_limit));
    end
  endtask

  logic [31:0] counter [12];

  task automatic read_counters();
    for (int k = 0; k < 12; k++) begin
      axi_read(REG_COUNTERS + 4*k, counter[k]);
    end
    $display("counters: groups %0d clean %0d decoded %0d fail %0d dropped %0d duplicates %0d naks %0d acks %0d",
             counter[CNT_GROUPS], counter[CNT_CLEAN], counter[CNT_DECODED], counter[CNT_DECODE_FAIL],
             counter[CNT_DROPPED], counter[CNT_DUPLICATES], counter[CNT_NAKS], counter[CNT_ACKS]);
    $display("counters: flits %0d combined %0d iterations %0d truncated %0d",
             counter[CNT_FLITS], counter[CNT_COMBINED], counter[CNT_ITERATIONS], counter[CNT_TRUNCATED]);
  endtask

  task automatic expect_counter(input int k, input int unsigned expected, input string name);
    if (counter[k] != expected) begin
      fail($sformatf("counter %s is %0d, expected %0d", name, counter[k], expected));
    end
  endtask

  // Counters that the bench sees directly, and the balance of every complete group
  task automatic check_counters(input bit balance);
    read_counters();
    expect_counter(CNT_GROUPS, expect_groups, "GROUPS");
    expect_counter(CNT_CLEAN, expect_clean, "CLEAN");
    expect_counter(CNT_TRUNCATED, expect_truncated, "TRUNCATED");
    expect_counter(CNT_FLITS, observed_flits, "FLITS");
    expect_counter(CNT_NAKS, observed_naks, "NAKS");
    expect_counter(CNT_ACKS, observed_acks, "ACKS");
    if (!balance) begin
      return;
    end
    if (counter[CNT_GROUPS] + counter[CNT_COMBINED] !=
        counter[CNT_CLEAN] + counter[CNT_DECODED] + counter[CNT_DECODE_FAIL] + counter[CNT_DROPPED]) begin
      fail("GROUPS + COMBINED differs from CLEAN + DECODED + DECODE_FAIL + DROPPED");
    end
    if (counter[CNT_CLEAN] + counter[CNT_DECODED] != counter[CNT_FLITS] + counter[CNT_DUPLICATES] + expect_control) begin
      fail($sformatf("CLEAN + DECODED differs from FLITS + DUPLICATES + %0d control groups", expect_control));
    end
  endtask

  task automatic clear_counters();
    axi_write(REG_CMD, 1);
    expect_groups = 0;
    expect_clean = 0;
    expect_truncated = 0;
    expect_control = 0;
    observed_flits = 0;
    observed_naks = 0;
    observed_acks = 0;
  endtask

  task automatic check_status_idle();
    logic [31:0] status;
    axi_read(REG_STATUS, status);
    if (status[14:0] != 15'(sb_next) || status[16] || status[17]) begin
      fail($sformatf("STATUS %08h when idle with next %0d", status, sb_next & 16'h7FFF));
    end
    if (peer_valid_seen) begin
      axi_expect(REG_PEER_ACK, 32'(peer_last_ack), "last forwarded ACK");
      if (!status[18]) begin
        fail("STATUS does not show a valid forwarded ACK");
      end
    end
  endtask

  task automatic check_forwarded_naks();
    /*verilator unroll_disable*/
    for (int seq = 0; seq < SEQ_MOD; seq++) begin
      if (nak_field_forwarded[seq] < nak_field_clean[seq] || nak_field_forwarded[seq] > nak_field_sent[seq]) begin
        fail($sformatf("NAK field %0d forwarded %0d times, sent %0d times (%0d clean)", seq,
                       nak_field_forwarded[seq], nak_field_sent[seq], nak_field_clean[seq]));
      end
    end
  endtask

  // Start traffic of `groups` groups each way
  task automatic start_traffic(input int groups);
    ftx_limit = groups;
    l_limit = groups;
    traffic_on = 1'b1;
  endtask

  task automatic pulse_core_reset(input int length);
    next_core_rst_n = 1'b0;
    wait_cycles(length);
    next_core_rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic inject(input int kind, input int index, input int argument);
    inject_kind.push_back(kind);
    inject_index.push_back(index);
    inject_argument.push_back(argument);
  endtask

  task automatic wait_axi_edge();
    do begin
      @(posedge core_clk);
    end while (!axi_edge_next);
  endtask

  // Stop the DSP stream after the current group, so that counters can be read or cleared between groups
  task automatic pause_stream();
    dsp_pause = 1'b1;
    wait (group_beat >= group_length);
    wait_cycles(60);
  endtask

  task automatic run_workload();
    int first;
    int last;
    int count;
    real gbps;
    start_traffic(244);
    wait_link_idle();
    check_counters(1'b1);
    expect_counter(CNT_DECODE_FAIL, 0, "DECODE_FAIL");
    expect_counter(CNT_DROPPED, 0, "DROPPED");
    expect_counter(CNT_NAKS, 0, "NAKS");
    expect_counter(CNT_ITERATIONS, counter[CNT_DECODED], "ITERATIONS");
    check_status_idle();
    count = sb_delivery_cycle.size();
    first = sb_delivery_cycle[9];
    last = sb_delivery_cycle[count - 1];
    gbps = 2304.0 * (count - 10) / ((last - first) * period_ns);
    $display("FIGURE line_gbps %.3f", gbps);
    if (gbps < 53.125) begin
      fail($sformatf("line rate %.3f Gb/s is below 53.125", gbps));
    end
  endtask

  task automatic wait_group_sent(input int index);
    while (!end_cycle_of.exists(index)) begin
      wait_cycles(1);
    end
  endtask

  function automatic int stream_nak(input int index);
    int tag;
    tag = int'(stream_value(index, 3)[15:0]);
    return tag < SEQ_MOD && seq_distance(tag, index) < WINDOW ? tag : index;
  endfunction

  // Model groups decoded one at a time: each converged group is delivered exactly 44 cycles a layer after
  // its last beat, plus a fixed delay, and each failed one is NAKed by its final header if that lies in the
  // window. The timer is off, so every NAK comes from a failure.
  task automatic run_decode_stream(output int unsigned decoded, output int unsigned failed,
                                   output int unsigned iterations);
    int delay;
    int base_delay;
    int nak_delay;
    int end_cycle;
    int layers;
    int unsigned naks;
    logic [31:0] value;
    base_delay = -1;
    nak_delay = -1;
    decoded = 0;
    failed = 0;
    iterations = 0;
    axi_write(REG_NAK_PERIOD, 0);
    ftx_hold = 0;
    start_traffic(STREAM_GROUPS + 200);

    for (int index = 0; index < STREAM_SERIAL; index++) begin
      layers = int'(stream_value(index, 2));
      naks = observed_naks;
      ftx_hold = index + 1;
      wait_group_sent(index);
      end_cycle = end_cycle_of[index];
      if (stream_value(index, 0)[0]) begin
        wait (sb_next > index);
        delay = sb_delivery_cycle[index] - end_cycle - 44 * layers;
        if (base_delay < 0) begin
          base_delay = delay;
        end
        if (delay != base_delay) begin
          fail($sformatf("stream group %0d of %0d layers delivered %0d cycles after its last beat, expected %0d",
                         index, layers, delay + 44 * layers, base_delay + 44 * layers));
        end
        if (observed_naks != naks) begin
          fail($sformatf("stream group %0d converges in the model but was NAKed", index));
        end
        decoded++;
      end else begin
        wait (observed_naks > naks);
        delay = last_nak_cycle[last_nak_seq] - end_cycle;
        if (nak_delay < 0) begin
          nak_delay = delay;
        end
        if (last_nak_seq != stream_nak(index) || delay != nak_delay) begin
          fail($sformatf("stream group %0d fails with header %04h: NAK %0d after %0d cycles, expected %0d after %0d",
                         index, stream_value(index, 3)[15:0], last_nak_seq, delay, stream_nak(index), nak_delay));
        end
        if (last_nak_seq != index) begin
          inject(INJECT_COPY, index, 0);
        end
        wait (sb_next > index);
        failed++;
      end
      iterations += int'(stream_value(index, 1));
      axi_read(REG_COUNTERS + 4*CNT_ITERATIONS, value);
      if (value != iterations) begin
        fail($sformatf("ITERATIONS is %0d after stream group %0d, expected %0d (%0d for this group)", value, index,
                       iterations, stream_value(index, 1)));
      end
    end
    $display("stream: %0d groups decoded one at a time, delivery %0d cycles plus 44 a layer, NAK after %0d cycles",
             STREAM_SERIAL, base_delay, nak_delay);

    // Triples: B queues behind A and starts while A drains, and C ends in A's drain, when both channel slots
    // are kept. C starts 89, 76 or 63 cycles before A's delivery, so its last beat comes 51 +- 13 cycles
    // before it. A's copy is given up for C, B keeps its own, so B is held when it fails.
    for (int first = STREAM_SERIAL; first < STREAM_GROUPS; first += 3) begin
      if (!stream_value(first, 0)[0] || stream_value(first + 1, 0)[0] || !stream_value(first + 2, 0)[0]) begin
        fail($sformatf("stream groups %0d to %0d are not a decode, a failure and a decode", first, first + 2));
      end
      naks = observed_naks;
      ftx_hold = first + 2;
      wait_group_sent(first + 1);
      layers = int'(stream_value(first, 2));
      delay = base_delay + 44 * layers - 89 + 13 * ((first - STREAM_SERIAL) / 3);
      force_start_cycle = end_cycle_of[first] + delay;
      ftx_hold = first + 3;
      wait (observed_naks > naks);
      if (last_nak_seq != first + 1) begin
        fail($sformatf("stream group %0d fails with its own number, NAK %0d", first + 1, last_nak_seq));
      end
      axi_read(REG_STATUS, value);
      $display("triple %0d: C ends %0d cycles after A", first, end_cycle_of[first + 2] - end_cycle_of[first]);
      if (!value[17]) begin
        fail($sformatf("stream group %0d failed with its own channel copy but is not held", first + 1));
      end
      wait (sb_next > first + 2);
      for (int index = first; index < first + 3; index++) begin
        iterations += int'(stream_value(index, 1));
      end
      decoded += 2;
      failed += 1;
    end
    axi_expect(REG_COUNTERS + 4*CNT_ITERATIONS, iterations, "ITERATIONS after the stream");
    axi_expect(REG_COUNTERS + 4*CNT_DROPPED, 0, "DROPPED after the stream");
    ftx_hold = 1 << 30;
  endtask

  // Model cases decoded back to back, each after another decode whose messages must not leak into it
  task automatic run_decode_heavy();
    int latency [2];
    int layers;
    int unsigned acks;
    int unsigned iterations;
    int unsigned decodes;
    int unsigned stream_decoded;
    int unsigned stream_failed;
    int unsigned stream_iterations;
    int case_index;
    run_decode_stream(stream_decoded, stream_failed, stream_iterations);
    axi_write(REG_NAK_PERIOD, 2048);

    // The first group after the stream is the drain case of unit 11, then duplicates of the model cases
    // follow. A wrong drained bit fails the drain CRC, so the case is NAKed instead of delivered.
    iterations = case_expect[CASE_DRAIN][1];
    decodes = 1;
    wait (sb_next > STREAM_GROUPS);
    if (nak_requests[STREAM_GROUPS] != 0) begin
      fail($sformatf("drain case %0d converges in the model but was NAKed", STREAM_GROUPS));
    end
    wait (sb_next >= STREAM_GROUPS + 8);
    for (int round = 0; round < 8; round++) begin
      for (int k = 0; k < 2; k++) begin
        case_index = (round + k) % 2 ? CASE_LAYER1 : CASE_ITER2;
        if (round % 4 == 3 && k == 1) begin
          inject(INJECT_NOISY_COPY, sb_next - 4, 0);
          iterations += 1;
        end else begin
          inject(INJECT_CASE, 0, case_index);
          iterations += case_expect[case_index][1];
        end
        decodes++;
      end
      wait (inject_kind.size() == 0);
      wait_cycles(20 * 39);
    end
    wait_link_idle();
    check_counters(1'b1);
    expect_counter(CNT_DECODE_FAIL, stream_failed, "DECODE_FAIL");
    expect_counter(CNT_DROPPED, 0, "DROPPED");
    expect_counter(CNT_COMBINED, 0, "COMBINED");
    expect_counter(CNT_DECODED, stream_decoded + decodes, "DECODED");
    expect_counter(CNT_DUPLICATES, decodes - 1, "DUPLICATES");
    expect_counter(CNT_ITERATIONS, stream_iterations + iterations, "ITERATIONS");
    check_status_idle();

    // On a quiet link the ACK of a duplicate follows its decode, so decodes that stop after different
    // layers answer exactly 44 cycles a layer apart
    axi_write(REG_NAK_PERIOD, 0);
    for (int k = 0; k < 2; k++) begin
      acks = observed_acks;
      inject(INJECT_CASE, 0, k ? CASE_ITER2 : CASE_LAYER1);
      wait (inject_kind.size() == 0);
      wait (observed_acks > acks);
      latency[k] = req_last_ack_cycle - group_end_cycle;
      wait_cycles(100);
    end
    layers = int'(case_expect[CASE_ITER2][2]) - int'(case_expect[CASE_LAYER1][2]);
    $display("duplicate ACK %0d and %0d cycles after the last beat, %0d layers apart", latency[0], latency[1],
             layers);
    if (latency[1] - latency[0] != 44 * layers) begin
      fail($sformatf("decodes %0d layers apart answer %0d cycles apart", layers, latency[1] - latency[0]));
    end
  endtask

  task automatic run_overload();
    axi_write(REG_NAK_PERIOD, 400);
    start_traffic(110);
    wait_link_idle();
    check_counters(1'b1);
    expect_counter(CNT_DECODE_FAIL, 0, "DECODE_FAIL");
    expect_counter(CNT_ITERATIONS, counter[CNT_DECODED], "ITERATIONS");
    if (counter[CNT_DROPPED] == 0) begin
      fail("overload dropped no group");
    end
    if (counter[CNT_NAKS] == 0) begin
      fail("overload sent no NAK");
    end
    check_status_idle();
  endtask

  task automatic run_failure();
    int unsigned iterations;
    logic [31:0] value;
    bit failed;
    // A timer NAK of a held number would make the outcome depend on timing
    axi_write(REG_NAK_PERIOD, 'hFFFF);
    ftx_hold = 4;
    start_traffic(190);

    // Group 4 follows once group 2 is decoded, so that it queues behind the failing group 3
    wait (sb_next >= 3);
    ftx_hold = 30;

    // Group 3 has failed and is held while group 4 decodes, until the resend of 3 arrives
    wait (nak_requests[3] > 0);
    axi_read(REG_STATUS, value);
    if (!value[16] || !value[17] || value[14:0] != 3) begin
      fail($sformatf("STATUS %08h while group 3 is held and group 4 decodes", value));
    end
    // Model cases at the default limit of 8 iterations
    iterations = 0;
    for (int index = CASE_LAYER1; index <= CASE_PAIR_COMBINED; index++) begin
      iterations += case_expect[index][1];
    end
    wait (sb_next >= 5);
    axi_expect(REG_COUNTERS + 4*CNT_ITERATIONS, iterations, "ITERATIONS after the model cases");
    axi_expect(REG_COUNTERS + 4*CNT_COMBINED, 1, "COMBINED after the model cases");

    // Own erasure cases at 2 iterations
    axi_write(REG_CTRL, 1);
    ftx_hold = 1 << 30;
    wait_link_idle();
    check_counters(1'b1);
    iterations += 2 * 2 + 2 * (2 + 2 + 1) + 2 * 2;
    expect_counter(CNT_ITERATIONS, iterations, "ITERATIONS");
    expect_counter(CNT_COMBINED, 3, "COMBINED");
    expect_counter(CNT_DECODE_FAIL, 3 + 2 + 4 + 2, "DECODE_FAIL");
    expect_counter(CNT_DECODED, 2 + 3, "DECODED");
    expect_counter(CNT_DROPPED, 0, "DROPPED");
    /*verilator unroll_disable*/
    for (int seq = 0; seq < 190; seq++) begin
      failed = seq == 3 || seq == 4 || seq == 40 || seq == 70 || seq == 100 || seq == 130 || seq == 131 ||
               seq == 160;
      if (failed && nak_requests[seq] == 0) begin
        fail($sformatf("failed group %0d was never NAKed", seq));
      end
      if (!failed && nak_requests[seq] != 0) begin
        fail($sformatf("group %0d was NAKed without a failure", seq));
      end
    end
    check_status_idle();
  endtask

  // Copies and forged headers of a decoding group arrive while it drains
  task automatic run_slot_race();
    axi_write(REG_NAK_PERIOD, 400);
    start_traffic(170);
    for (int round = 0; round < 4; round++) begin
      wait (ftx_next > 40 * round + 8);
      for (int k = 0; k < 3; k++) begin
        inject(k == round ? INJECT_COPY : INJECT_NOISY_COPY, 40 * round + 8, 0);
      end
    end
    wait_link_idle();
    check_counters(1'b0);
    expect_counter(CNT_DECODE_FAIL, 0, "DECODE_FAIL");
    expect_counter(CNT_ITERATIONS, counter[CNT_DECODED], "ITERATIONS");
    check_status_idle();
  endtask

  task automatic run_stall();
    logic [31:0] value;
    int unsigned duplicates;
    int unsigned acks;
    start_traffic(150);
    wait (sb_next >= 20);
    eg_low_until = int'(cycle) + 3000;
    wait (ftx_next - sb_next >= WINDOW && ftx_base == sb_next);
    wait_cycles(200);
    axi_expect(REG_SLOT_FULL, 32'hFFFFFFFF, "every slot full while egress stalls");
    axi_read(REG_STATUS, value);
    if (value[14:0] != 15'(sb_next)) begin
      fail($sformatf("STATUS next %0d while %0d flits delivered", value[14:0], sb_next));
    end

    // Duplicates of a stored and of a delivered number, each acknowledged again
    axi_read(REG_COUNTERS + 4*CNT_DUPLICATES, value);
    duplicates = value;
    acks = observed_acks;
    inject(INJECT_COPY, sb_next + 5, 0);
    wait (inject_kind.size() == 0);
    wait_cycles(120);
    inject(INJECT_COPY, sb_next - 3, 0);
    inject(INJECT_TRUNCATED, sb_next - 2, 20);

    // Numbers far ahead and behind, the second across the 15-bit wrap, are outside the window
    inject(INJECT_COPY, sb_next + 16000, 0);
    inject(INJECT_COPY, sb_next + SEQ_MOD - 40, 0);
    wait (inject_kind.size() == 0);
    wait_cycles(120);
    axi_read(REG_COUNTERS + 4*CNT_DUPLICATES, value);
    if (value != duplicates + 4) begin
      fail($sformatf("DUPLICATES rose by %0d for four duplicates", value - duplicates));
    end
    if (observed_acks < acks + 4) begin
      fail("the ACK was not sent again for each duplicate");
    end
    wait (int'(cycle) >= eg_low_until);
    eg_mode = 1;
    wait_link_idle();
    check_counters(1'b1);
    expect_counter(CNT_DROPPED, 0, "DROPPED");
    expect_counter(CNT_NAKS, 0, "NAKS");
    check_status_idle();
    axi_expect(REG_SLOT_FULL, 32'h0, "no slot full after the drain");
  endtask

  task automatic run_peer_field();
    l_start = 32740;
    frx_ack_visible = l_start;
    frx_loss_every = 9;
    eg_mode = 1;
    axi_write(REG_NAK_PERIOD, 500);
    start_traffic(260);
    for (int k = 0; k < 6; k++) begin
      wait (ftx_next >= 40 + 35 * k);
      inject(INJECT_COPY, ftx_next - 20, 0);
    end
    wait_link_idle();
    check_counters(1'b1);
    check_forwarded_naks();
    if (peer_last_ack != ((l_start + l_limit) & 16'h7FFF)) begin
      fail($sformatf("last forwarded ACK %0d, the far end acknowledged up to %0d", peer_last_ack,
                     (l_start + l_limit) & 16'h7FFF));
    end
    check_status_idle();
  endtask

  // Core resets whose first synchronized cycle meets a flit's last word on egress, or follows it.
  // The pin falls in the cycle after word 4, 5, 6 or 7 of a flit moves, with eg_ready held high,
  // so the reset begins two or three cycles later around the flit's end. A flit whose last word
  // moved is delivered and must be counted in next, so that it is neither NAKed nor delivered twice.
  task automatic egress_reset_edges(input int groups);
    int trigger [4] = '{5, 6, 4, 7};
    int first;
    first = sb_next;
    eg_mode = 0;
    start_traffic(groups);
    wait (sb_next >= first + 20);
    for (int k = 0; k < 4; k++) begin
      egress_trigger_word = trigger[k];
      wait (egress_trigger_word < 0);
      wait_cycles(10);
      next_core_rst_n = 1'b1;
      wait_cycles(500);
    end
    wait_link_idle();
    check_forwarded_naks();
    check_status_idle();
  endtask

  task automatic run_egress_reset_edge();
    axi_write(REG_NAK_PERIOD, 300);
    egress_reset_edges(300);
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    int release_cycle;
    axi_write(REG_NAK_PERIOD, 300);
    eg_mode = 1;
    start_traffic(260);

    // Reset in mid-traffic; the AXI domain serves on, a core register read waits for the end
    wait (sb_next >= 60);
    next_core_rst_n = 1'b0;
    wait_cycles(6);
    axi_expect(REG_CTRL, 32'h7, "AXI register during a core reset");
    fork
      axi_read(REG_STATUS, value);
      begin
        wait_cycles(10);
        next_core_rst_n = 1'b1;
      end
    join
    if (value[14:0] != 15'(sb_next)) begin
      fail($sformatf("next is %0d after a core reset, %0d flits were delivered", value[14:0], sb_next));
    end
    if (!value[18]) begin
      fail("the forwarded ACK is not valid after a core reset alone");
    end
    axi_expect(REG_PEER_ACK, 32'(peer_last_ack), "last forwarded ACK after a core reset");

    // A group that starts in the first cycle after the reset ends is taken
    wait (sb_next >= 150);
    next_core_rst_n = 1'b0;
    wait_cycles(12);
    next_core_rst_n = 1'b1;
    release_cycle = int'(cycle);
    force_start_cycle = release_cycle + 3;
    wait (int'(cycle) > force_start_cycle);
    pause_stream();
    read_counters();
    if (counter[CNT_GROUPS] != expect_groups - force_groups_before) begin
      fail($sformatf("GROUPS is %0d after the reset, %0d groups were sent from its end", counter[CNT_GROUPS],
                     expect_groups - force_groups_before));
    end
    dsp_pause = 1'b0;
    wait_link_idle();
    check_forwarded_naks();
    check_status_idle();

    // Resets aimed at a flit's last words, on 300 more groups
    egress_reset_edges(560);
  endtask

  // Both pins low again: the link starts over from number 0 with new content
  task automatic restart_link(input int groups);
    traffic_on = 1'b0;
    next_core_rst_n = 1'b0;
    next_axi_rst_n = 1'b0;
    wait_cycles(12);
    ftx_base = 0;
    ftx_next = 0;
    ftx_resend.delete();
    history.delete();
    flit_override.delete();
    inject_kind.delete();
    inject_index.delete();
    inject_argument.delete();
    group_beat = COLUMNS;
    group_length = COLUMNS;
    l_base = 0;
    l_next = 0;
    l_resend.delete();
    l_nak.delete();
    l_ack_value = 0;
    flight_arrive.delete();
    flight_number.delete();
    flight_field.delete();
    frx_got = '{default: 1'b0};
    frx_expect = 0;
    frx_highest = 0;
    frx_nak.delete();
    frx_ack_visible = 0;
    field_dirty = 1'b0;
    sb_next = 0;
    sb_word = 0;
    sb_delivery_cycle.delete();
    req_ack_seen = 1'b0;
    peer_valid_seen = 1'b0;
    nak_field_clean = '{default: 0};
    nak_field_forwarded = '{default: 0};
    nak_field_sent = '{default: 0};
    content_salt = mix64(content_salt);
    expect_groups = 0;
    expect_clean = 0;
    expect_truncated = 0;
    expect_control = 0;
    observed_flits = 0;
    observed_naks = 0;
    observed_acks = 0;
    nak_period = 2048;
    next_core_rst_n = 1'b1;
    next_axi_rst_n = 1'b1;
    axi_expect(REG_STATUS, 32'h0, "STATUS after a power-on in mid-run");
    axi_expect(REG_PEER_ACK, 32'h0, "PEER_ACK after a power-on in mid-run");
    axi_expect(REG_SLOT_FULL, 32'h0, "SLOT_FULL after a power-on in mid-run");
    start_traffic(groups);
  endtask

  task automatic run_axi_reset();
    logic [31:0] value;
    bit dropped;
    // Both pins were released together; this read is issued in the first cycle after
    axi_expect(REG_ID, 32'h55460001, "ID after power-on");
    axi_write(REG_CTRL, 3);
    axi_write(REG_NAK_PERIOD, 700);
    axi_expect(REG_CTRL, 32'h3, "CTRL written");
    eg_mode = 1;
    start_traffic(200);

    // Reset alone in mid-traffic, dropping a read in flight; a read follows in the first cycle after
    wait (sb_next >= 60);
    fork
      axi_access(1'b0, REG_ID, 0, 0, value, dropped);
      begin
        wait_cycles(1);
        next_axi_rst_n = 1'b0;
        wait_cycles(12);
        next_axi_rst_n = 1'b1;
      end
    join
    nak_period = 2048;
    axi_expect(REG_CTRL, 32'h7, "CTRL after an AXI reset");
    axi_expect(REG_NAK_PERIOD, 32'h800, "NAK_PERIOD after an AXI reset");
    axi_write(REG_CTRL, 4);
    axi_expect(REG_CTRL, 32'h4, "CTRL written after an AXI reset");
    wait_link_idle();
    check_counters(1'b1);
    expect_counter(CNT_NAKS, 0, "NAKS");
    check_status_idle();

    // Both pins low in mid-traffic and released together
    wait_cycles(100);
    start_traffic(260);
    wait (sb_next >= 220);
    restart_link(60);
    axi_expect(REG_CTRL, 32'h7, "CTRL after a power-on in mid-run");
    wait_link_idle();
    check_counters(1'b1);
    check_status_idle();
  endtask

  task automatic run_registers();
    logic [31:0] value;
    int offset [13];
    int result [13];
    int latency;
    int base;

    // Every register after power-on
    axi_expect(REG_ID, 32'h55460001, "ID");
    axi_expect(REG_CTRL, 32'h7, "CTRL reset value");
    axi_expect(REG_NAK_PERIOD, 32'h800, "NAK_PERIOD reset value");
    axi_expect(REG_CMD, 32'h0, "CMD");
    axi_expect(REG_STATUS, 32'h0, "STATUS after power-on");
    axi_expect(REG_SLOT_FULL, 32'h0, "SLOT_FULL after power-on");
    axi_expect(REG_PEER_ACK, 32'h0, "PEER_ACK after power-on");
    for (int k = 0; k < 12; k++) begin
      axi_expect(REG_COUNTERS + 4*k, 32'h0, "counter after power-on");
    end
    axi_expect('h010, 0, "unmapped");
    axi_expect('h10C, 0, "unmapped");
    axi_expect('h170, 0, "unmapped");
    axi_expect('hFFC, 0, "unmapped");

    // Writes with strobes, to read-only and to unmapped addresses
    axi_write(REG_CTRL, 2);
    axi_expect(REG_CTRL, 32'h2, "CTRL written");
    axi_write(REG_CTRL, 5, 'h0);
    axi_expect(REG_CTRL, 32'h2, "CTRL after a write without strobes");
    axi_write(REG_NAK_PERIOD, 'h1234, 'h1);
    axi_expect(REG_NAK_PERIOD, 32'h834, "NAK_PERIOD after a byte write");
    axi_write(REG_NAK_PERIOD, 'hABCD5678);
    axi_expect(REG_NAK_PERIOD, 32'h5678, "NAK_PERIOD written");
    axi_write(REG_ID, 0);
    axi_write('h010, 'h5);
    axi_write(REG_STATUS, 'hFFFF);
    axi_expect(REG_ID, 32'h55460001, "ID after a write");
    axi_expect('h010, 0, "unmapped after a write");
    axi_expect(REG_STATUS, 32'h0, "STATUS after a write");
    axi_write(REG_CTRL, 7);
    axi_write(REG_NAK_PERIOD, 2048);

    // Fill the flit buffer with egress stalled
    eg_low_until = 1 << 30;
    start_traffic(30);
    wait (expect_groups >= 30);
    pause_stream();
    axi_expect(REG_SLOT_FULL, 32'h3FFFFFFF, "SLOT_FULL with 30 flits stored");
    axi_read(REG_STATUS, value);
    if (value[14:0] != 0 || value[16] || value[17] || value[18] != peer_valid_seen) begin
      fail($sformatf("STATUS %08h with 30 flits stored", value));
    end
    check_counters(1'b0);

    // Clear against one flit delivery at offsets around the clear; the first write measures the latency
    wait_axi_edge();
    base = int'(cycle);
    axi_write(REG_CMD, 1);
    latency = axi_accept_cycle - base;
    for (int trial = 0; trial < 13; trial++) begin
      wait_axi_edge();
      base = int'(cycle) + 20;
      eg_low_until = base + latency + trial - 11 - 8;
      eg_flit_budget = sb_next + 1;
      wait_cycles(20);
      axi_write(REG_CMD, 1);
      wait (sb_next == eg_flit_budget);
      wait_cycles(12);
      offset[trial] = sb_delivery_cycle[sb_delivery_cycle.size() - 1] - axi_accept_cycle;
      axi_read(REG_COUNTERS + 4*CNT_FLITS, value);
      result[trial] = int'(value);
      $display("clear trial: flit delivered %0d cycles after the clear edge, FLITS %0d", offset[trial], value);
      if (value > 1) begin
        fail("a flit delivered before the clear survived it");
      end
    end
    /*verilator unroll_disable*/
    for (int a = 0; a < 13; a++) begin
      /*verilator unroll_disable*/
      for (int b = 0; b < 13; b++) begin
        if (offset[a] < offset[b] && result[a] > result[b]) begin
          fail("a flit delivered after the clear was lost while an earlier one counted");
        end
      end
    end
    if (result[0] != 0 || result[12] != 1) begin
      fail("the clear trials did not span the clear cycle");
    end

    // Everything out, then the counts since the last clear
    clear_counters();
    eg_low_until = -1;
    eg_flit_budget = 1 << 30;
    eg_mode = 1;
    dsp_pause = 1'b0;
    wait_link_idle();
    pause_stream();
    check_counters(1'b0);
    check_status_idle();
  endtask

  task automatic run_control();
    // Both ends stall on long decodes with a round trip beyond about 90 cycles
    rtt_cycles = 150;
    frx_frozen = 1'b1;
    start_traffic(120);
    wait (ftx_next - ftx_base >= WINDOW && l_next - l_base >= WINDOW);
    frx_frozen = 1'b0;
    wait_link_idle();
    check_counters(1'b1);
    if (ftx_control_sent == 0 || l_control_sent == 0) begin
      fail("the windows never filled");
    end
    if (peer_control_only_forwards == 0) begin
      fail("no field carried only by a control group was forwarded");
    end
    check_status_idle();
  endtask

  // Both directions count through 32,768 numbers, so that next and the forwarded field cross the 15-bit
  // wrap once, with decodes, failures, lost groups and a duplicate on both sides of it. It takes about
  // 1.3 million cycles, so it runs outside the sign-off bench.
  task automatic run_wrap();
    logic [31:0] value;
    watchdog_cycles = 45 * WRAP_GROUPS;
    keep_history = 1'b0;
    eg_mode = 1;
    axi_write(REG_NAK_PERIOD, 600);
    start_traffic(WRAP_GROUPS);

    wait (sb_next >= WRAP_NUMBER - 80);
    axi_read(REG_STATUS, value);
    $display("wrap: next %0d at cycle %0d", value[14:0], cycle);

    // A copy of a number delivered before the wrap arrives once next has passed it
    wait (sb_next >= WRAP_NUMBER + 8);
    inject(INJECT_COPY, WRAP_NUMBER - 3, 0);
    wait_link_idle();
    check_counters(1'b1);
    expect_counter(CNT_FLITS, WRAP_GROUPS, "FLITS");
    if (counter[CNT_DUPLICATES] == 0) begin
      fail("the copy from before the wrap was not taken as a duplicate");
    end

    // The failed and the lost groups around the wrap are recovered through their NAKs
    foreach (WRAP_NAKED[k]) begin
      if (nak_requests[(WRAP_NUMBER + WRAP_NAKED[k]) & 16'h7FFF] == 0) begin
        fail($sformatf("number %0d was never NAKed", (WRAP_NUMBER + WRAP_NAKED[k]) & 16'h7FFF));
      end
    end
    check_status_idle();
    $display("wrap: %0d flits, next %0d, decoded %0d, failed %0d, dropped %0d, NAKs %0d, duplicates %0d",
             sb_next, sb_next & 16'h7FFF, counter[CNT_DECODED], counter[CNT_DECODE_FAIL], counter[CNT_DROPPED],
             counter[CNT_NAKS], counter[CNT_DUPLICATES]);
    $display("wrap: far end acknowledged up to %0d, last forwarded ACK %0d", (l_start + l_limit) & 16'h7FFF,
             peer_last_ack);
    if (peer_last_ack != ((l_start + l_limit) & 16'h7FFF)) begin
      fail("the forwarded ACK did not follow the far end across the wrap");
    end
  endtask

  // A good group that starts in the cycle after a group cut at a flit-word boundary (DSP stream: a dsp_start
  // before the 36th beat ends the old group as truncated; Receiving rules 1: a good group inside the window
  // whose slot is not full is stored). With eg_ready at 1 and the timer off, flit n - 1 delivered, a good
  // codeword for n is cut right after beat 4, 8, ..., 32 (each completes a flit word) and a good codeword for
  // n follows with no idle cycle: it must be stored and delivered. A flit that is not stored within 200
  // cycles of its copy's last beat is recorded, sent again after an idle gap so that the next cut can run,
  // and reported at the end. The last case cuts n after beat 4 and follows it with n + 32, which names the
  // same slot but lies outside the window (a duplicate: counted, the ACK sent again), then with n.
  task automatic run_word_cut();
    localparam int CASES_CUT = 9;
    string failures;
    int failed;
    int number;
    int cut_beat;
    int start;
    int latency;
    int worst;
    int limit;
    int unsigned acks;
    logic [31:0] slots;
    logic [31:0] status;
    logic [31:0] duplicates;
    logic [31:0] value;
    failures = "";
    failed = 0;
    worst = 0;
    valid_mode = 1;
    axi_write(REG_NAK_PERIOD, 0);
    ftx_hold = 1;
    start_traffic(CASES_CUT + 1);
    wait (sb_next >= 1);
    for (int k = 0; k < CASES_CUT; k++) begin
      number = k + 1;
      cut_beat = k < 8 ? 4 * (k + 1) : 4;
      wait (sb_next >= number);
      wait_cycles(40);
      axi_read(REG_COUNTERS + 4*CNT_DUPLICATES, duplicates);
      inject(INJECT_TRUNCATED, number, cut_beat + 1);
      if (k == 8) begin
        inject(INJECT_COPY, number + WINDOW, 0);
      end
      ftx_hold = number + 1;
      if (k == 8) begin
        wait_group_sent(number + WINDOW);
        acks = observed_acks;
        start = end_cycle_of[number + WINDOW] - (COLUMNS - 1);
      end
      wait_group_sent(number);
      if (k < 8) begin
        start = end_cycle_of[number] - (COLUMNS - 1);
      end
      // The bench made the cut it meant to make
      if (!dsp_cut_beats_at.exists(start) || dsp_cut_beats_at[start] != cut_beat + 1 || dsp_cut_gap_at[start] != 1) begin
        fail($sformatf("word_cut: the dsp_start in cycle %0d does not follow a cut after beat %0d at once", start,
                       cut_beat));
      end
      if (k == 8) begin
        if (observed_acks == acks) begin
          failures = {failures, $sformatf("; %0d after a cut %0d: no ACK sent again", number + WINDOW, number)};
          failed++;
        end
        axi_read(REG_COUNTERS + 4*CNT_DUPLICATES, value);
        if (value != duplicates + 1) begin
          failures = {failures, $sformatf("; %0d after a cut %0d: DUPLICATES rose by %0d", number + WINDOW, number,
                                          value - duplicates)};
          failed++;
        end
      end
      limit = end_cycle_of[number] + 200;
      wait (sb_next > number || int'(cycle) > limit);
      if (sb_next > number) begin
        latency = sb_delivery_cycle[number] - end_cycle_of[number];
        worst = latency > worst ? latency : worst;
      end else begin
        axi_read(REG_SLOT_FULL, slots);
        axi_read(REG_STATUS, status);
        failures = {failures, $sformatf("; cut after beat %0d: flit %0d not delivered (SLOT_FULL %08h, next %0d)",
                                        cut_beat, number, slots, status[14:0])};
        failed++;
        inject(INJECT_COPY, number, 0);
        wait (sb_next > number);
      end
    end
    ftx_hold = 1 << 30;
    $display("word_cut: %0d of %0d cases stored at once, delivery at most %0d cycles after the last beat",
             CASES_CUT - failed, CASES_CUT, worst);
    if (failed > 0) begin
      fail({$sformatf("word_cut: %0d of %0d cases fail", failed, CASES_CUT), failures});
    end
    wait_link_idle();
    check_counters(1'b1);
    check_status_idle();
  endtask

  // ACK requests while the NAK timer keeps asking for NAKs (Receiving rules 5, Requests that meet). Runs at
  // NAK_PERIOD 0 (reference), 1 and 2: one good group for next, then from the last word of its flit on egress
  // for 400 cycles every ACK carries next, the first comes within ACK_BOUND cycles, and at 1 and 2 no
  // ACK_BOUND cycles pass without one. A run at NAK_PERIOD 3 with next and the two numbers above it lost
  // (+gap_period=P and +gaps=M change it) and the number above them stored: for 400 cycles every ACK carries
  // next and none is more than ACK_BOUND cycles from the last. The timer asks for the ACK again at every
  // expiry, so an ACK is due at all times; between two ACKs there is the spacing of 16 cycles, the NAKs that
  // go first (at most three here, one at a time) and the cycles from a delivery to arq_req_*, 3 with the
  // timer off. ACK_BOUND = 40 is 16 + 3 + 3 with about twice that as margin. The bench's monitor fails ACKs
  // fewer than 16 cycles apart.
  localparam int ACK_BOUND = 40;
  localparam int ACK_WATCH = 400;

  task automatic watch_acks(input int from, input int expect_seq, output int acks, output int naks,
                            output int first_ack, output int longest_gap, output string wrong);
    int unsigned seen_acks;
    int unsigned seen_naks;
    int last;
    seen_acks = observed_acks;
    seen_naks = observed_naks;
    last = from;
    acks = 0;
    first_ack = -1;
    longest_gap = 0;
    wrong = "";
    while (int'(cycle) < from + ACK_WATCH) begin
      wait_cycles(1);
      // At most one request a cycle, so each ACK is seen here
      if (observed_acks != seen_acks) begin
        seen_acks = observed_acks;
        if (req_last_ack != expect_seq && wrong == "") begin
          wrong = $sformatf(", ACK %0d in cycle %0d where next is %0d", req_last_ack, req_last_ack_cycle, expect_seq);
        end
        if (first_ack < 0) begin
          first_ack = req_last_ack_cycle;
        end
        longest_gap = req_last_ack_cycle - last > longest_gap ? req_last_ack_cycle - last : longest_gap;
        last = req_last_ack_cycle;
        acks++;
      end
    end
    longest_gap = int'(cycle) - last > longest_gap ? int'(cycle) - last : longest_gap;
    naks = int'(observed_naks - seen_naks);
  endtask

  task automatic run_ack_turn();
    int periods [4] = '{0, 1, 2, 3};
    int period;
    int number;
    int from;
    int acks;
    int naks;
    int first_ack;
    int longest_gap;
    string wrong;
    string failures;
    int failed;
    int gaps = 3;
    failures = "";
    failed = 0;
    void'($value$plusargs("gap_period=%d", periods[3]));
    void'($value$plusargs("gaps=%d", gaps));
    ftx_hold = 0;
    start_traffic(16);
    for (int k = 0; k < 4; k++) begin
      period = periods[k];
      number = sb_next;
      axi_write(REG_NAK_PERIOD, period);
      if (k < 3) begin
        // One good group for next, delivered while the timer runs
        wait_cycles(100);
        ftx_hold = number + 1;
        wait (sb_next > number);
        from = sb_delivery_cycle[number];
        watch_acks(from, number + 1, acks, naks, first_ack, longest_gap, wrong);
        $display("ack_turn: NAK_PERIOD %0d, flit %0d delivered: %0d ACKs, %0d NAKs in %0d cycles, first ACK %0d cycles after, longest gap %0d",
                 period, number, acks, naks, ACK_WATCH, first_ack < 0 ? -1 : first_ack - from, longest_gap);
        if (first_ack < 0 || first_ack - from > ACK_BOUND || wrong != "") begin
          failures = {failures, $sformatf("; NAK_PERIOD %0d: ACK of %0d %s%s", period, number + 1,
                                          first_ack < 0 ? "never sent" : $sformatf("%0d cycles after the flit", first_ack - from),
                                          wrong)};
          failed++;
        end else if (period > 0 && longest_gap > ACK_BOUND) begin
          failures = {failures, $sformatf("; NAK_PERIOD %0d: %0d cycles without an ACK (%0d ACKs, %0d NAKs in %0d cycles)",
                                          period, longest_gap, acks, naks, ACK_WATCH)};
          failed++;
        end
      end else begin
        // Groups n to n + gaps - 1 lost, the next one stored above them: gap NAKs at every expiry and the
        // timer's ACK of n. The far end hears no request for 1,000 cycles, so the gaps stay through the watch.
        rtt_cycles = 1000;
        for (int j = 0; j < gaps; j++) begin
          noise_override[16 * (number + j)] = KIND_LOST;
        end
        ftx_hold = number + gaps + 1;
        wait_group_sent(number + gaps);
        wait_cycles(40);
        from = int'(cycle);
        watch_acks(from, number, acks, naks, first_ack, longest_gap, wrong);
        $display("ack_turn: NAK_PERIOD %0d, %0d to %0d missing below %0d: %0d ACKs, %0d NAKs in %0d cycles, longest gap %0d",
                 period, number, number + gaps - 1, number + gaps, acks, naks, ACK_WATCH, longest_gap);
        if (longest_gap > ACK_BOUND || wrong != "") begin
          failures = {failures, $sformatf("; NAK_PERIOD %0d with gaps: %0d cycles without an ACK (%0d ACKs, %0d NAKs in %0d cycles)%s",
                                          period, longest_gap, acks, naks, ACK_WATCH, wrong)};
          failed++;
        end
        if (naks == 0) begin
          fail("ack_turn: no NAK of the gaps, the watch did not run as meant");
        end
        rtt_cycles = 40;
        for (int j = 0; j < gaps; j++) begin
          inject(INJECT_COPY, number + j, 0);
        end
      end
      // The timer's NAKs name numbers that the far end has not sent or that are now delivered
      axi_write(REG_NAK_PERIOD, 0);
      wait_cycles(100);
      l_nak.delete();
    end
    if (failed > 0) begin
      fail({$sformatf("ack_turn: %0d of 4 runs fail", failed), failures});
    end
    ftx_hold = 1 << 30;
    wait_link_idle();
    check_counters(1'b1);
    check_status_idle();
  endtask

  // A good group that enters the window during its arrival (Receiving rules 1). Groups 0 to 31 are stored,
  // words 0 to 6 of flit 0 have gone and word 7 stands with eg_ready 0. Group 32 starts in cycle c0 (a far
  // transmitter running one past its window), its 36 beats back to back, and eg_ready rises in c0 + 10, so
  // next becomes 1 while it arrives. Group 32 must be either stored and delivered, or a duplicate (counted,
  // the ACK sent again); not neither, not both. A duplicate is sent again afterwards, and must be stored.
  task automatic run_window_edge();
    logic [31:0] duplicates;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] slots;
    int start;
    int unsigned acks;
    bit stored;
    bit duplicate;
    valid_mode = 1;
    axi_write(REG_NAK_PERIOD, 0);
    eg_hold_flit = 0;
    eg_hold_word = 7;
    eg_hold_until = 1 << 30;
    ftx_hold = WINDOW;
    start_traffic(WINDOW + 1);
    wait_group_sent(WINDOW - 1);
    wait_cycles(100);
    axi_expect(REG_SLOT_FULL, 32'hFFFFFFFF, "window_edge: groups 0 to 31 stored");
    if (sb_next != 0 || sb_word != 7 || eg_valid !== 1'b1 || eg_last !== 1'b1) begin
      fail("window_edge: word 7 of flit 0 does not stand on egress");
    end
    axi_read(REG_COUNTERS + 4*CNT_DUPLICATES, duplicates);
    start = int'(cycle) + 60;
    force_start_cycle = start;
    eg_hold_until = start + 10;
    ftx_window = WINDOW + 1;
    ftx_hold = WINDOW + 1;
    wait_group_sent(WINDOW);
    acks = observed_acks;
    ftx_window = WINDOW;
    if (end_cycle_of[WINDOW] != start + COLUMNS - 1 || eg_rise_cycle != start + 10) begin
      fail($sformatf("window_edge: group 32 from cycle %0d to %0d and eg_ready up in %0d, not %0d, %0d and %0d",
                     dsp_last_valid_cycle - (COLUMNS - 1), end_cycle_of[WINDOW], eg_rise_cycle, start,
                     start + COLUMNS - 1, start + 10));
    end
    wait (sb_next >= WINDOW);
    wait_cycles(200);
    axi_read(REG_COUNTERS + 4*CNT_DUPLICATES, value);
    axi_read(REG_SLOT_FULL, slots);
    axi_read(REG_STATUS, status);
    stored = sb_next > WINDOW;
    duplicate = value != duplicates;
    $display("window_edge: group 32 in cycles %0d to %0d, eg_ready up in %0d, flit 0 out in %0d: %s, DUPLICATES +%0d, %0d ACKs after it, SLOT_FULL %08h, next %0d",
             start, end_cycle_of[WINDOW], eg_rise_cycle, sb_delivery_cycle[0],
             stored ? "stored and delivered" : "not delivered", value - duplicates, observed_acks - acks, slots,
             status[14:0]);
    if (!stored && !duplicate) begin
      fail($sformatf("window_edge: group 32 neither stored nor a duplicate (SLOT_FULL %08h, DUPLICATES +0, next %0d)",
                     slots, status[14:0]));
    end
    if (stored && duplicate) begin
      fail($sformatf("window_edge: group 32 delivered and also counted as a duplicate (+%0d)", value - duplicates));
    end
    if (duplicate && value != duplicates + 1) begin
      fail($sformatf("window_edge: DUPLICATES rose by %0d for one group", value - duplicates));
    end
    if (duplicate && observed_acks == acks) begin
      fail("window_edge: group 32 counted as a duplicate but no ACK followed it");
    end
    if (duplicate) begin
      inject(INJECT_COPY, WINDOW, 0);
      wait (sb_next > WINDOW);
    end
    wait_link_idle();
    check_counters(1'b1);
    check_status_idle();
  endtask

  // STATUS[16] decoder busy (Registers). ITER_LIMIT 0, timer off: group 0 with errors that one iteration
  // does not correct (model stream group 0, four layers), right behind it group 1 with errors that one layer
  // corrects (model case noisy_layer1). Later a single decode: a copy of group 1 again, a duplicate. STATUS is
  // read back to back over AXI; each read samples one axi_clk edge, and the reads come every few core
  // cycles, so the run is repeated from power-on with the groups started 0, 1, ... cycles later against the
  // reads, until every core cycle after the last beat is sampled in some run. Busy must read 1 at every
  // sampled cycle from its first 1 (at most BUSY_RISE cycles after the last beat) to its last 1 (no earlier
  // than BUSY_TAIL cycles before the result at the ports: the forwarded field of group 1, the ACK of the
  // duplicate), with no cycle left unsampled in between.
  localparam int BUSY_RISE = 16;
  localparam int BUSY_TAIL = 12;
  localparam int BUSY_SPAN = 500;

  int busy_read_cycle [$];
  int busy_read_value [$];
  bit busy_reading = 1'b0;
  int busy_at [2][int];
  bit busy_phase [2][16];
  string busy_failures = "";
  int busy_period = 16;

  task automatic read_status_loop();
    logic [31:0] value;
    while (busy_reading) begin
      axi_read(REG_STATUS, value);
      busy_read_cycle.push_back(axi_accept_cycle);
      busy_read_value.push_back(int'(value[16]));
    end
  endtask

  // Reads from the reference cycle on, as offsets, into busy_at[which]
  task automatic keep_busy_reads(input int which, input int reference, input int pass);
    int offset;
    if (trace) begin
      foreach (busy_read_cycle[i]) begin
        $display("busy pass %0d which %0d offset %0d value %0d", pass, which, busy_read_cycle[i] - reference, busy_read_value[i]);
      end
    end
    foreach (busy_read_cycle[i]) begin
      offset = busy_read_cycle[i] - reference;
      if (offset >= -20 && offset < BUSY_SPAN) begin
        if (busy_at[which].exists(offset) && busy_at[which][offset] != busy_read_value[i]) begin
          busy_failures = {busy_failures, $sformatf("; %s: busy differs between runs %0d cycles after the last beat",
                                                    which == 0 ? "two decodes" : "one decode", offset)};
        end
        busy_at[which][offset] = busy_read_value[i];
      end
      busy_phase[which][(offset + 1600) % busy_period] = 1'b1;
    end
    busy_read_cycle.delete();
    busy_read_value.delete();
  endtask

  task automatic judge_busy(input int which, input int result_offset, output int rise, output int fall);
    string name;
    string dips;
    int gaps;
    name = which == 0 ? "two decodes" : "one decode";
    rise = -1000;
    fall = -1000;
    dips = "";
    gaps = 0;
    for (int offset = -20; offset < BUSY_SPAN; offset++) begin
      if (busy_at[which].exists(offset) && busy_at[which][offset] == 1) begin
        rise = rise == -1000 ? offset : rise;
        fall = offset;
      end
    end
    if (rise == -1000) begin
      busy_failures = {busy_failures, $sformatf("; %s: busy never read 1", name)};
      return;
    end
    for (int offset = rise; offset <= fall; offset++) begin
      if (!busy_at[which].exists(offset)) begin
        gaps++;
      end else if (busy_at[which][offset] == 0) begin
        dips = {dips, $sformatf(" %0d", offset)};
      end
    end
    if (dips != "") begin
      busy_failures = {busy_failures, $sformatf("; %s: busy reads 0 at%s cycles after the last beat, 1 from %0d to %0d",
                                                name, dips, rise, fall)};
    end
    if (gaps > 0) begin
      busy_failures = {busy_failures, $sformatf("; %s: %0d cycles from %0d to %0d never sampled", name, gaps, rise, fall)};
    end
    if (rise > BUSY_RISE) begin
      busy_failures = {busy_failures, $sformatf("; %s: busy first reads 1 %0d cycles after the last beat", name, rise)};
    end
    if (fall < result_offset - BUSY_TAIL) begin
      busy_failures = {busy_failures, $sformatf("; %s: busy last reads 1 at %0d, the result comes at %0d", name, fall,
                                                result_offset)};
    end
  endtask

  task automatic run_decoder_busy();
    int passes;
    int period;
    bit covered;
    int end_pair;
    int end_single;
    int result [2];
    int rise [2];
    int fall [2];
    int unsigned acks;
    int unsigned done;
    valid_mode = 1;
    noise_override[0] = KIND_STREAM;
    noise_override[16] = KIND_CASE | (CASE_LAYER1 << 8);
    passes = 0;
    covered = 1'b0;
    result = '{-1000, -1000};
    for (int pass = 0; !covered; pass++) begin
      passes++;
      ftx_hold = 0;
      if (pass == 0) begin
        start_traffic(2);
      end else begin
        restart_link(2);
      end
      // No local groups: the forwarded field of group 1 is then the first since power-on, and marks its result
      l_limit = 0;
      end_cycle_of.delete();
      axi_write(REG_CTRL, 0);
      axi_write(REG_NAK_PERIOD, 0);
      busy_reading = 1'b1;
      fork
        read_status_loop();
      join_none

      // Groups 0 and 1 start `pass` cycles after a read is accepted
      done = axi_done;
      wait (axi_done > done);
      wait_cycles(pass);
      ftx_hold = 2;
      wait_group_sent(1);
      end_pair = end_cycle_of[0];
      wait (peer_valid_cycle > end_pair);
      result[0] = peer_valid_cycle - end_pair > result[0] ? peer_valid_cycle - end_pair : result[0];
      if (trace) begin
        $display("decoder_busy: run %0d, group 1 forwarded %0d cycles after the last beat", pass, peer_valid_cycle - end_pair);
      end
      wait (int'(cycle) > end_pair + BUSY_SPAN);
      busy_reading = 1'b0;
      wait (axi_state == AXI_IDLE && axi_queue_write.size() == 0);
      wait_cycles(4);
      if (pass == 0) begin
        // The reads' period in core cycles sets the number of runs
        period = busy_read_cycle[busy_read_cycle.size() - 1] - busy_read_cycle[busy_read_cycle.size() - 2];
        if (period < 2 || period > 16) begin
          fail($sformatf("decoder_busy: STATUS reads %0d cycles apart", period));
        end
        busy_period = period;
      end
      keep_busy_reads(0, end_pair, pass);

      // Group 0 failed and is NAKed; a copy brings the link back
      inject(INJECT_COPY, 0, 0);
      wait_link_idle();

      // One decode: a copy of group 1 with its errors, a duplicate
      busy_reading = 1'b1;
      fork
        read_status_loop();
      join_none
      done = axi_done;
      wait (axi_done > done);
      wait_cycles(pass);
      acks = observed_acks;
      inject(INJECT_CASE, 0, CASE_LAYER1);
      wait (inject_kind.size() == 0);
      wait (group_beat >= group_length);
      end_single = group_end_cycle;
      wait (observed_acks > acks);
      result[1] = req_last_ack_cycle - end_single > result[1] ? req_last_ack_cycle - end_single : result[1];
      if (trace) begin
        $display("decoder_busy: run %0d, duplicate ACK %0d cycles after the last beat", pass, req_last_ack_cycle - end_single);
      end
      wait (int'(cycle) > end_single + BUSY_SPAN);
      busy_reading = 1'b0;
      wait (axi_state == AXI_IDLE && axi_queue_write.size() == 0);
      wait_cycles(4);
      keep_busy_reads(1, end_single, pass);
      wait_link_idle();
      check_counters(1'b1);

      // Runs go on until each scenario has had a read at every phase of the read period
      covered = 1'b1;
      for (int k = 0; k < period; k++) begin
        covered &= busy_phase[0][k] && busy_phase[1][k];
      end
      if (!covered && pass >= 3 * period) begin
        fail($sformatf("decoder_busy: %0d runs did not sample every phase of the %0d-cycle read period", passes,
                       period));
      end
    end
    judge_busy(0, result[0], rise[0], fall[0]);
    judge_busy(1, result[1], rise[1], fall[1]);
    $display("decoder_busy: %0d runs, reads every %0d cycles; two decodes: busy %0d to %0d after the last beat, group 1 forwarded at %0d; one decode: busy %0d to %0d, ACK at %0d",
             passes, period, rise[0], fall[0], result[0], rise[1], fall[1], result[1]);
    if (busy_failures != "") begin
      fail({"decoder_busy", busy_failures});
    end
    check_status_idle();
  endtask

  // Gap NAKs across expiries of the NAK timer (Receiving rules 2: each number at most once between two
  // expiries). With eg_ready at 1, the good group for n - 1 is delivered and the last word of its flit taken
  // in cycle L, so next is n. Groups n to n + gaps - 1 never reach the DSP stream, and a good group for
  // n + gaps arrives with its first beat in cycle L + offset, its 36 beats back to back, and is stored. The
  // first case is NAK_PERIOD 4 written before the group for n - 1 is sent, 5 gaps, offset 16. Then come all
  // cases of NAK_PERIOD 4 and 5, written before that group or after its flit, 4 and 5 gaps, offsets 12 to 20.
  // The far end hears no request for NAK_WATCH cycles from L, so the gaps stay and their NAKs run for about
  // 240 cycles, while the bench's NAK monitor fails a number NAKed twice between two expiries. A case also
  // fails when the NAK of n does not leave at the first expiry after L (L + NAK_PERIOD + 4 with the period
  // written before), when no gap above n is NAKed, or when the stimulus was not as meant. Copies of the gaps
  // then bring the link back with the timer off.
  localparam int NAK_WATCH = 300;

  task automatic nak_expiry_case(input int period, input int gaps, input bit after, input int offset,
                                 output int gap_naks);
    int number;
    int top;
    int slot;
    int taken;
    int start;
    int groups;
    int unsigned seen;
    int last_expiry;
    int first_expiry;
    int expiries;
    int naks;
    int next_naks;
    int first_next_nak;
    bit on_time;
    string written;
    written = "before";
    if (after) begin
      written = "after";
    end
    number = ftx_next;
    top = number + gaps + 1;
    if (sb_next != number || ftx_base != number || group_beat < group_length) begin
      fail($sformatf("nak_expiry: link not idle before the case of %0d (next %0d, window base %0d)", number,
                     sb_next, ftx_base));
    end

    // The far end hears no request from here to the end of the watch
    l_timer = 1 << 30;
    if (!after) begin
      axi_write(REG_NAK_PERIOD, period);
      wait_cycles(20);
    end
    ftx_hold = number + 1;
    wait_group_sent(number);
    // No other group, control groups included, until the one for top
    force_start_cycle = 1 << 30;
    groups = expect_groups;
    wait (sb_next > number);
    taken = sb_delivery_cycle[number];

    // The DSP driver numbers a beat by the cycle that plans it, one before the cycle in which L is counted
    start = taken + offset - 1;
    force_start_cycle = start;
    for (int index = number + 1; index < top; index++) begin
      // Sent by the far transmitter and lost whole on the line
      slot = index % WINDOW;
      ftx_codeword[slot] = new_codeword(index);
      history[index] = ftx_codeword[slot];
      ftx_copies[slot] = 0;
    end
    ftx_next = top;
    ftx_hold = top + 1;
    if (after) begin
      fork
        axi_write(REG_NAK_PERIOD, period);
      join_none
    end

    // Watch: at most one request a cycle, so each NAK and expiry is seen here
    seen = observed_naks;
    last_expiry = expiry_last;
    first_expiry = -1;
    first_next_nak = -1;
    expiries = 0;
    naks = 0;
    next_naks = 0;
    gap_naks = 0;
    on_time = 1'b0;
    while (int'(cycle) < taken + NAK_WATCH) begin
      wait_cycles(1);
      if (expiry_last != last_expiry) begin
        last_expiry = expiry_last;
        expiries++;
        if (first_expiry < 0 && (after || last_expiry == taken + period + TIMER_TO_PORT)) begin
          first_expiry = last_expiry;
        end
      end
      if (observed_naks != seen) begin
        seen = observed_naks;
        naks++;
        if (last_nak_seq == number + 1) begin
          next_naks++;
          first_next_nak = first_next_nak < 0 ? int'(cycle) : first_next_nak;
          on_time |= int'(cycle) == first_expiry;
        end else if (seq_distance(last_nak_seq, number + 1) < gaps) begin
          gap_naks++;
        end
      end
    end
    $display("nak_expiry: NAK_PERIOD %0d written %s next moves, %0d to %0d missing, %0d from L + %0d: NAK of %0d first at L + %0d, %0d expiries, %0d NAKs (%0d of %0d, %0d of the gaps above it) in %0d cycles",
             period, written, number + 1, top - 1, top, offset, number + 1,
             first_next_nak < 0 ? -1 : first_next_nak - taken, expiries, naks, next_naks, number + 1, gap_naks,
             NAK_WATCH);

    // The watch ran as meant
    if (!end_cycle_of.exists(top) || end_cycle_of[top] != start + COLUMNS - 1 || expect_groups != groups + 1) begin
      fail($sformatf("nak_expiry: group %0d not alone from cycle %0d to %0d", top, start, start + COLUMNS - 1));
    end
    if (sb_next != number + 1 || !timer_known) begin
      fail($sformatf("nak_expiry: next moved or the timer was not known during the watch of %0d", number + 1));
    end
    if (first_expiry < 0 || !on_time) begin
      fail($sformatf("nak_expiry: no NAK of %0d at the first expiry after L = %0d%s", number + 1, taken,
                     first_expiry < 0 ? "" : $sformatf(" (cycle %0d)", first_expiry)));
    end
    if (gap_naks == 0) begin
      fail($sformatf("nak_expiry: no NAK of %0d to %0d, the watch did not run as meant", number + 2, top - 1));
    end

    // Timer off, the requests of the watch dropped, copies of the gaps
    wait (axi_done >= axi_issued);
    axi_write(REG_NAK_PERIOD, 0);
    wait_cycles(20);
    l_nak.delete();
    l_timer = 0;
    for (int index = number + 1; index < top; index++) begin
      inject(INJECT_COPY, index, 0);
    end
    wait (sb_next > top && ftx_base == ftx_next && ftx_resend.size() == 0 && inject_kind.size() == 0 &&
          group_beat >= group_length);
    wait_cycles(20);
  endtask

  task automatic run_nak_expiry();
    int case_period [$];
    int case_gaps [$];
    bit case_after [$];
    int case_offset [$];
    int total;
    int gap_naks;
    int least;
    case_period.push_back(4);
    case_gaps.push_back(5);
    case_after.push_back(1'b0);
    case_offset.push_back(16);
    for (int period = 4; period <= 5; period++) begin
      for (int after = 0; after <= 1; after++) begin
        for (int gaps = 4; gaps <= 5; gaps++) begin
          for (int offset = 12; offset <= 20; offset++) begin
            if (period != 4 || after != 0 || gaps != 5 || offset != 16) begin
              case_period.push_back(period);
              case_gaps.push_back(gaps);
              case_after.push_back(after[0]);
              case_offset.push_back(offset);
            end
          end
        end
      end
    end
    total = 0;
    foreach (case_gaps[k]) begin
      total += case_gaps[k] + 2;
    end

    valid_mode = 1;
    axi_write(REG_NAK_PERIOD, 0);
    ftx_hold = 0;
    start_traffic(total);
    // No local groups: the local direction carries the block's requests alone
    l_limit = 0;
    least = 1 << 30;
    foreach (case_period[k]) begin
      nak_expiry_case(case_period[k], case_gaps[k], case_after[k], case_offset[k], gap_naks);
      least = gap_naks < least ? gap_naks : least;
    end
    ftx_hold = 1 << 30;
    wait_link_idle();
    check_counters(1'b1);
    check_status_idle();
    $display("nak_expiry: %0d cases of %0d cycles, at least %0d gap NAKs in each, no number NAKed twice between two expiries",
             case_period.size(), NAK_WATCH, least);
  endtask

  // Scenario from a case file, one step a line: action [63:56], a [55:40], b [39:24], c [23:0]
  localparam int STEP_END = 0;
  localparam int STEP_TRAFFIC = 1;
  localparam int STEP_NOISE = 2;
  localparam int STEP_INJECT = 3;
  localparam int STEP_WAIT_DELIVERED = 4;
  localparam int STEP_WAIT_CYCLES = 5;
  localparam int STEP_CORE_RESET = 6;
  localparam int STEP_AXI_RESET = 7;
  localparam int STEP_AXI_WRITE = 8;
  localparam int STEP_EGRESS = 9;
  localparam int STEP_HOLD = 10;
  localparam int STEP_RTT = 11;
  localparam int STEP_NEVER_NAKED = 12;
  localparam int STEP_NAKED = 13;
  localparam int STEP_COUNTER_MARK = 14;
  localparam int STEP_COUNTER_RISE = 15;
  localparam int STEP_NAK_AFTER_FLIT = 16;
  localparam int STEP_ONE_SHOT = 17;
  localparam int STEP_LOSE_ACK = 18;
  localparam int STEP_BASE_WITHIN = 19;
  localparam int STEP_WAIT_SENT = 20;

  logic [63:0] script [256];

  task automatic run_directed();
    logic [31:0] marked;
    logic [31:0] value;
    string file;
    int action;
    int a;
    int b;
    int c;
    if (!$value$plusargs("script=%s", file)) begin
      fail("the directed run needs +script=FILE");
    end
    require_file(file);
    script = '{default: UNWRITTEN};
    $readmemh(file, script);
    for (int step = 0; step < 256; step++) begin
      if (script[step] == UNWRITTEN) begin
        fail($sformatf("%s ends without an end step", file));
      end
      action = int'(script[step][63:56]);
      a = int'(script[step][55:40]);
      b = int'(script[step][39:24]);
      c = int'(script[step][23:0]);
      case (action)
        STEP_END: begin
          wait_link_idle();
          check_counters(b != 0);
          check_status_idle();
          return;
        end
        STEP_TRAFFIC: start_traffic(a);
        STEP_NOISE: noise_override[16 * a + b] = c;
        STEP_INJECT: inject(b, a, c);
        STEP_WAIT_DELIVERED: wait (sb_next >= a);
        STEP_WAIT_CYCLES: wait_cycles(c);
        STEP_CORE_RESET: pulse_core_reset(c);
        STEP_AXI_RESET: begin
          next_axi_rst_n = 1'b0;
          wait_cycles(c);
          next_axi_rst_n = 1'b1;
        end
        STEP_AXI_WRITE: axi_write(a, c);
        STEP_EGRESS: eg_mode = a;
        STEP_HOLD: ftx_hold = a == 'hFFFF ? 1 << 30 : a;
        STEP_RTT: rtt_cycles = a;
        STEP_NEVER_NAKED: if (nak_requests[a] != 0) begin
          fail($sformatf("%s: number %0d was NAKed", file, a));
        end
        STEP_NAKED: if (nak_requests[a] == 0) begin
          fail($sformatf("%s: number %0d was never NAKed", file, a));
        end
        STEP_ONE_SHOT: l_one_shot = a != 0;
        STEP_LOSE_ACK: l_lose_ack = a;
        STEP_WAIT_SENT: wait (ftx_next >= a);
        STEP_BASE_WITHIN: begin
          // The far transmitter's window empties within b cycles of flit a - 1
          wait (ftx_base >= a || int'(cycle) > sb_delivery_cycle[a - 1] + b);
          if (ftx_base < a) begin
            fail($sformatf("%s: far window base %0d, not %0d, %0d cycles after flit %0d", file, ftx_base, a, b,
                           a - 1));
          end
        end
        STEP_COUNTER_MARK: axi_read(REG_COUNTERS + 4*a, marked);
        STEP_COUNTER_RISE: begin
          axi_read(REG_COUNTERS + 4*a, value);
          if (value != marked + c) begin
            fail($sformatf("%s: counter %0d rose by %0d, expected %0d", file, a, value - marked, c));
          end
        end
        STEP_NAK_AFTER_FLIT: begin
          // The timer NAK of a comes b to b + 40 cycles after the flit before it left
          if (nak_requests[a] == 0 || last_nak_cycle[a] - sb_delivery_cycle[a - 1] < b ||
              last_nak_cycle[a] - sb_delivery_cycle[a - 1] > b + 40) begin
            fail($sformatf("%s: NAK of %0d not %0d cycles after flit %0d", file, a, b, a - 1));
          end
        end
        default: fail($sformatf("%s: unknown step %h", file, script[step]));
      endcase
    end
  endtask

  // ---------------------------------------------------------------------------
  // Power-on between the tests of one run

  // Every variable of the bench back to its value at time 0, the tables and the run settings aside
  task automatic clear_bench_state();
    cycle = 0;
    watchdog_cycles = 120000;
    content_salt = 64'h5EED_F17E_0000_0001;
    valid_mode = 0;
    eg_mode = 0;
    rtt_cycles = 40;
    noise_state = 64'h0123_4567_89AB_CDEF;

    // Far transmitter and field monitors
    ftx_base = 0;
    ftx_next = 0;
    ftx_limit = 0;
    ftx_hold = 1 << 30;
    ftx_window = WINDOW;
    ftx_copies = '{default: 0};
    ftx_resend.delete();
    ftx_control_sent = 0;
    ftx_resent = 0;
    history.delete();
    keep_history = 1'b1;
    ack_field_sent = '{default: 1'b0};
    ack_field_in_data = '{default: 1'b0};
    nak_field_sent = '{default: 0};
    nak_field_clean = '{default: 0};
    nak_field_forwarded = '{default: 0};
    flit_override.delete();
    inject_kind.delete();
    inject_index.delete();
    inject_argument.delete();

    // Local transmitter and far receiver
    l_start = 0;
    l_base = 0;
    l_next = 0;
    l_limit = 0;
    l_timer = 0;
    l_interval = 39;
    l_resend.delete();
    l_ack_value = 0;
    l_ack_pending = 1'b0;
    l_one_shot = 1'b0;
    l_lose_ack = -1;
    l_nak.delete();
    l_control_sent = 0;
    flight_arrive.delete();
    flight_number.delete();
    flight_field.delete();
    frx_got = '{default: 1'b0};
    frx_lost = '{default: 1'b0};
    frx_expect = 0;
    frx_highest = 0;
    frx_loss_every = 0;
    frx_frozen = 1'b0;
    frx_ack_visible = 0;
    frx_nak.delete();
    frx_progress_cycle = 0;
    field_dirty = 1'b0;

    // DSP driver and expected counters
    noisy_sent = 0;
    noise_override.delete();
    group_beat = COLUMNS;
    group_length = COLUMNS;
    group_clean = 1'b0;
    group_control = 1'b0;
    group_field = 0;
    group_seq = 0;
    end_cycle_of.delete();
    pattern_count = 0;
    force_start_cycle = -1;
    group_end_cycle = 0;
    force_groups_before = 0;
    dsp_pause = 1'b0;
    expect_groups = 0;
    expect_clean = 0;
    expect_truncated = 0;
    expect_control = 0;
    noisy_groups = 0;
    observed_flits = 0;
    observed_naks = 0;
    observed_acks = 0;
    core_fall_cycle = 0;
    core_rise_cycle = -1000000;
    axi_fall_cycle = 0;
    axi_rise_cycle = -1000000;
    core_started = 1'b0;
    next_dsp_valid = 1'b0;
    next_dsp_start = 1'b0;
    next_dsp_llr = '0;
    dsp_run_beats = 0;
    dsp_last_valid_cycle = -1;
    dsp_cut_beats_at.delete();
    dsp_cut_gap_at.delete();
    eg_rise_cycle = -1;
    eg_ready_taken = 1'b0;

    // Egress scoreboard
    sb_next = 0;
    sb_word = 0;
    egress_trigger_word = -1;
    sb_delivery_cycle.delete();
    eg_was_stalled = 1'b0;
    next_eg_ready = 1'b0;
    eg_low_until = -1;
    eg_flit_budget = 1 << 30;
    eg_hold_flit = -1;
    eg_hold_word = -1;
    eg_hold_until = -1;

    // ARQ monitors
    req_ack_seen = 1'b0;
    req_last_ack = 0;
    req_last_ack_cycle = -1000;
    nak_period = 2048;
    last_nak_cycle = '{default: 0};
    nak_requests = '{default: 0};
    peer_valid_seen = 1'b0;
    peer_last_ack = 0;
    peer_control_only_forwards = 0;
    duplicate_ack_marker = 0;
    last_nak_seq = -1;
    timer_ack_cycle = -1000000;
    peer_valid_cycle = -1;
    timer_known = 1'b0;
    timer_known_since = 0;
    timer_period = 2048;
    timer_restart = 0;
    expiry_next = -1;
    expiry_last = -1000000;
    old_expiry_next = -1;
    old_period = 0;
    old_stop = -1;

    // AXI4-Lite master
    axi_state = AXI_IDLE;
    axi_queue_write.delete();
    axi_queue_address.delete();
    axi_queue_data.delete();
    axi_queue_strobe.delete();
    axi_done = 0;
    axi_issued = 0;
    axi_dropped = 1'b0;
    axi_address_done = 1'b0;
    axi_data_done = 1'b0;
    axi_accept_cycle = 0;
    axi_current_address = 0;
    axi_current_data = 0;
    axi_current_strobe = 0;
    next_awvalid = 1'b0;
    next_wvalid = 1'b0;
    next_bready = 1'b0;
    next_arvalid = 1'b0;
    next_rready = 1'b0;
    next_awaddr = '0;
    next_wdata = '0;
    next_wstrb = '0;
    next_araddr = '0;
    traffic_on = 1'b0;
    axi_edge_next = 1'b0;

    // Decoder busy run
    busy_read_cycle.delete();
    busy_read_value.delete();
    busy_reading = 1'b0;
    busy_at[0].delete();
    busy_at[1].delete();
    busy_phase[0] = '{default: 1'b0};
    busy_phase[1] = '{default: 1'b0};
    busy_failures = "";
    busy_period = 16;
  endtask

  // Both pins go low and the outputs settle. The bench's state is then cleared at a rising edge that stands
  // for the first edge of power_on, so that the next test sees the same cycles, stimulus and monitors as in
  // a run of its own.
  task automatic fresh_power_on();
    traffic_on = 1'b0;
    next_core_rst_n = 1'b0;
    next_axi_rst_n = 1'b0;
    wait_cycles(8);
    clear_bench_state();
    wait_cycles(15);
    next_core_rst_n = 1'b1;
    next_axi_rst_n = 1'b1;
    wait_cycles(1);
  endtask

  // ---------------------------------------------------------------------------
  // Main

  task automatic run_test(input string name);
    case (name)
      "workload": run_workload();
      "decode_heavy": run_decode_heavy();
      "overload": run_overload();
      "failure": run_failure();
      "slot_race": run_slot_race();
      "stall": run_stall();
      "peer_field": run_peer_field();
      "core_reset": run_core_reset();
      "egress_reset_edge": run_egress_reset_edge();
      "axi_reset": run_axi_reset();
      "registers": run_registers();
      "control": run_control();
      "directed": run_directed();
      "wrap": run_wrap();
      "word_cut": run_word_cut();
      "ack_turn": run_ack_turn();
      "window_edge": run_window_edge();
      "decoder_busy": run_decoder_busy();
      "nak_expiry": run_nak_expiry();
      default: fail({"unknown test ", name});
    endcase
  endtask

  // Runs of several tests, one after another, each from its own power-on. The first failure ends the run.
  initial begin
    string run_name;
    string parts [$];
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "workload";
    end
    case (run_name)
      "receive_path": parts = '{"word_cut", "ack_turn", "window_edge", "decoder_busy", "nak_expiry"};
      "resets": parts = '{"core_reset", "axi_reset"};
      default: parts = '{run_name};
    endcase
    frx_got = '{default: 1'b0};
    frx_lost = '{default: 1'b0};
    ack_field_sent = '{default: 1'b0};
    ack_field_in_data = '{default: 1'b0};
    nak_field_sent = '{default: 0};
    nak_field_clean = '{default: 0};
    nak_field_forwarded = '{default: 0};
    nak_requests = '{default: 0};
    last_nak_cycle = '{default: 0};
    ftx_copies = '{default: 0};
    load_tables();
    check_tables();
    power_on();
    foreach (parts[k]) begin
      if (k > 0) begin
        fresh_power_on();
      end
      test_name = parts[k];
      run_test(test_name);
      $display("run %s: %0d cycles, %0d flits, %0d resends, %0d control groups", test_name, cycle, sb_next,
               ftx_resent, ftx_control_sent);
    end
    if (parts.size() > 1) begin
      $display("run %s: %0d tests pass", run_name, parts.size());
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule

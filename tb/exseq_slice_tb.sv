`timescale 1ns/1ps

module exseq_slice_tb;

  // SCRIPT OPERATIONS
  localparam int OP_END = 0;
  localparam int OP_RAS_RUN = 1;
  localparam int OP_REQ_RUN = 2;
  localparam int OP_RING_RUN = 3;
  localparam int OP_WAIT_WORDS = 4;
  localparam int OP_WAIT_RAS = 5;
  localparam int OP_WAIT_REQ = 6;
  localparam int OP_WAIT_RING = 7;
  localparam int OP_WAIT_CORE = 8;
  localparam int OP_WAIT_RING_CYCLES = 9;
  localparam int OP_SET_FLAG = 10;
  localparam int OP_CORE_RESET = 11;
  localparam int OP_RING_RESET = 12;
  localparam int OP_FMT_MODE = 13;
  localparam int OP_RAS_MODE = 14;
  localparam int OP_REQ_MODE = 15;
  localparam int OP_WAIT_RING_BIT = 16;
  localparam int OP_ENABLE_BUSY = 17;
  localparam int OP_MEASURE = 18;
  localparam int OP_SIGNED = 19;
  localparam int OP_SIGN_CHECK = 20;

  localparam int FMT_ALWAYS = 0;
  localparam int FMT_RANDOM = 1;
  localparam int FMT_BURSTS = 2;
  localparam int FMT_DROP_NEW = 3;
  localparam int RAS_FULL = 0;
  localparam int RAS_RANDOM = 1;
  localparam int RAS_BURSTS = 2;
  localparam int REQ_RANDOM = 1;

  localparam int RUN_LATENCY = 1;
  localparam int RUN_FRAMES = 2;

  localparam int STIM_DEPTH = 8192;
  localparam int EXPECT_DEPTH = 32768;
  localparam int MAX_REQUESTS = 16384;
  localparam int PASS_WORDS = 192;
  localparam int LATENCY_LIMIT = 8;
  localparam int RESET_QUIET_EDGES = 64;
  localparam int RING_DELAY = 50;
  localparam int STALL_EDGES = 30000;
  localparam int MAX_REPORTS = 12;
  localparam int FRAME_LIMIT = 3072 + 40;
  localparam int SWEEP_BRACKET = 2;
  localparam int SWEEP_HALVINGS = 10;
  localparam longint SWEEP_LATE_PS = 800000;
  localparam logic [63:0] SIGN_MULTIPLIER = 64'h9E37_79B9_7F4A_7C15;

  // CLOCKS AND RESETS
  real core_period_ns;
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;

  // Both resets fall just after time zero, so that four-state simulators see an edge.
  initial begin
    #0.5;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 8.474;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // The ring clock starts at an odd offset so that its edges drift against the core clock.
  initial begin
    #13.7;
    forever #25.0 clk_ring = ~clk_ring;
  end

  // PORTS
  logic        ras_valid = 1'b0;
  wire         ras_ready;
  logic [63:0] ras_data = '0;
  logic        ras_last = 1'b0;
  logic        fmt_req_valid = 1'b0;
  wire         fmt_req_ready;
  logic [3:0]  fmt_req_block = '0;
  wire         fmt_valid;
  wire         fmt_ready;
  wire [63:0]  fmt_data;
  wire [9:0]   fmt_row;
  wire [3:0]   fmt_block;
  wire         fmt_last;
  logic        ring_data_in = 1'b0;
  logic        ring_frame_in = 1'b0;
  wire         ring_data_out;
  wire         ring_frame_out;
  wire [8:0]   scan_out;

  exseq_slice dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .ras_valid      (ras_valid),
    .ras_ready      (ras_ready),
    .ras_data       (ras_data),
    .ras_last       (ras_last),
    .fmt_req_valid  (fmt_req_valid),
    .fmt_req_ready  (fmt_req_ready),
    .fmt_req_block  (fmt_req_block),
    .fmt_valid      (fmt_valid),
    .fmt_ready      (fmt_ready),
    .fmt_data       (fmt_data),
    .fmt_row        (fmt_row),
    .fmt_block      (fmt_block),
    .fmt_last       (fmt_last),
    .ring_data_in   (ring_data_in),
    .ring_frame_in  (ring_frame_in),
    .ring_data_out  (ring_data_out),
    .ring_frame_out (ring_frame_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // CASE FILES
  string test_name;
  logic [127:0] stim [0:STIM_DEPTH-1];
  logic [79:0]  expected [0:EXPECT_DEPTH-1];
  int n_script, n_rows, n_requests, n_ring, n_segments, run_flags;
  int rows_base, requests_base, ring_base, segments_base;
  longint timeout_ns;
  bit loaded = 1'b0;

  // Passes ahead of the listed requests and behind them are requested in block order and
  // checked by signature alone, and rows past the listed ones are good rows from row_seed.
  int signed_ahead = 0;
  int signed_behind = 0;
  int pass_total;
  logic [31:0] row_seed = '0;

  // ERRORS
  int errors = 0;
  int word_errors = 0;
  bit trace = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors - word_errors <= MAX_REPORTS)
      $display("BENCH FAIL: %0d ns: %s", $time, message);
  endfunction

  function automatic void fail_word(input string message);
    word_errors++;
    errors++;
    if (word_errors <= MAX_REPORTS)
      $display("BENCH FAIL: %0d ns: %s", $time, message);
  endfunction

  // PSEUDO-RANDOM SOURCES
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_range(input int unsigned low, input int unsigned high);
    return low + (random32() % (high - low + 1));
  endfunction

  function automatic logic [63:0] splitmix(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] beat_data(input logic [31:0] seed, input int beat);
    return splitmix({28'd0, seed, beat[3:0]});
  endfunction

  // SHARED STATE
  int script_step = 0;
  longint core_edge = 0;
  longint ring_edge = 0;

  int  ras_limit = 0;
  int  ras_mode = RAS_FULL;
  int  ras_parameter = 0;
  int  req_limit = 0;
  int  req_mode = 0;
  int  req_parameter = 0;
  int  fmt_mode = FMT_ALWAYS;
  int  fmt_parameter = 0;
  int  ring_limit = 0;
  bit  flags [0:255];
  bit  enable_busy = 1'b0;
  int  measure_from = -1;

  bit  core_jump = 1'b0;
  int  jump_row, jump_request, jump_segment;
  bit  ring_abort = 1'b0;
  bit  ring_access = 1'b0;

  // core side
  int  ras_row = 0;
  int  ras_beat = 0;
  int  ras_idle = 0;
  bit  ras_presenting = 1'b0;
  bit  ras_gap_taken = 1'b0;
  int  ras_burst = 0;
  int  epoch_row = 0;
  int  rows_complete = 0;
  int  highest_row = -1;
  longint last_beat_edge = -1000;

  int  req_index = 0;
  bit  req_presenting = 1'b0;
  bit  req_gap_taken = 1'b0;
  int  req_idle = 0;
  int  epoch_request = 0;
  int  accepted_requests = 0;
  longint accept_edge [0:MAX_REQUESTS-1];
  longint present_edge [0:MAX_REQUESTS-1];
  int  latency_queue [$];
  bit  late [0:MAX_REQUESTS-1];

  int  segment = 0;
  int  position = 0;
  logic [15:0] alive;
  bit  segment_failed = 1'b0;
  int  words_seen = 0;
  int  frames_out = 0;
  logic [63:0] signature = '0;
  int  check_frame [$];
  int  check_words [$];
  logic [63:0] check_value [$];
  int  checks_passed = 0;
  bit  holding = 1'b0;
  logic [78:0] held_word;
  bit  fresh_word = 1'b1;
  bit  fmt_ready_base = 1'b1;
  bit  fmt_drop = 1'b0;
  int  fmt_run = 0;
  bit  backlog = 1'b0;

  longint core_release_edge = -1000;
  bit  core_reset_seen = 1'b0;
  bit  prev_rst_core_n = 1'b0;
  longint last_progress = 0;
  longint enable_busy_edge = -1000;

  int  latency_checks = 0;
  int  latency_worst = -1;
  int  latency_best = 1000;
  longint frame_start = -1;
  int  frame_worst = -1;
  int  frames_measured = 0;

  // ring reset sweep over the core capture of a commit
  int  sweep_trial = 0;
  longint sweep_low = 0;
  longint sweep_high = SWEEP_LATE_PS;
  longint sweep_delay = 0;
  bit  sweep_waiting = 1'b0;

  // ring side
  int  ring_index = 0;
  int  ring_bit = 0;
  bit  ring_sending = 1'b0;
  int  ring_idle = 100;
  bit  ring_started = 1'b0;
  int  echo_entries [$];
  longint echo_edges [$];
  bit  monitor_in_run = 1'b0;
  bit  monitor_discard = 1'b0;
  longint monitor_start;
  int  monitor_length;
  logic [63:0] monitor_bits;
  longint ring_release_edge = -1000;
  longint ring_ignore_until = -1;
  bit  prev_rst_ring_n = 1'b0;
  int  runs_checked = 0;

  assign fmt_ready = fmt_ready_base & ~(fmt_drop & fresh_word & (fmt_valid === 1'b1));

  // CASE LOADING
  initial begin
    logic [127:0] header;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test= given");
      $finish;
    end
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed))
        random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    end
    trace = $test$plusargs("trace");
    for (int i = 0; i < STIM_DEPTH; i++)
      stim[i] = '0;
    $readmemh({"tests/cases/", test_name, ".stim.hex"}, stim);
    $readmemh({"tests/cases/", test_name, ".expect.hex"}, expected);
    header = stim[0];
    if (header[127:112] !== 16'h5E51) begin
      $display("BENCH FAIL: tests/cases/%s.stim.hex is missing or malformed", test_name);
      $finish;
    end
    n_script = header[111:96];
    n_rows = header[95:80];
    n_requests = header[79:64];
    n_ring = header[63:48];
    n_segments = header[47:32];
    timeout_ns = longint'(header[31:16]) * 10000;
    run_flags = header[15:0];
    rows_base = 1 + n_script;
    requests_base = rows_base + n_rows;
    ring_base = requests_base + n_requests;
    segments_base = ring_base + n_ring;
    if (n_requests > MAX_REQUESTS || segments_base + n_segments > STIM_DEPTH) begin
      $display("BENCH FAIL: case %s is larger than the testbench tables", test_name);
      $finish;
    end
    for (int i = 0; i < 256; i++)
      flags[i] = 1'b0;
    for (int i = 0; i < MAX_REQUESTS; i++) begin
      accept_edge[i] = -1;
      present_edge[i] = -1;
      late[i] = 1'b0;
    end
    alive = segment_alternatives(0) == 0 ? 16'h0 : (16'hFFFF >> (16 - segment_alternatives(0)));
    pass_total = n_segments;
    $display("case %s: %0d script steps, %0d rows, %0d passes, %0d ring runs", test_name,
             n_script, n_rows, n_requests, n_ring);
    loaded = 1'b1;
  end

  // WATCHDOG
  initial begin
    wait (loaded);
    #(real'(timeout_ns));
    fail($sformatf("watchdog after %0d us", timeout_ns / 1000));
    report_state();
    $display("BENCH FAIL");
    $finish;
  end

  function automatic bit listed(input int index);
    return index >= signed_ahead && index < signed_ahead + n_requests;
  endfunction

  function automatic logic [127:0] request_entry(input int index);
    int frame_pass;
    if (listed(index))
      return stim[requests_base + index - signed_ahead];
    frame_pass = index < signed_ahead ? index : index - signed_ahead - n_requests;
    return {124'd0, 4'(frame_pass % 16)};
  endfunction

  function automatic logic [127:0] row_entry(input int index);
    if (index < n_rows)
      return stim[rows_base + index];
    return {row_seed + 32'(index), 8'd5, 88'd0};
  endfunction

  function automatic int segment_alternatives(input int index);
    return int'(stim[segments_base + index][63:56]);
  endfunction

  function automatic int segment_start(input int index);
    return int'(stim[segments_base + index][127:96]);
  endfunction

  function automatic void report_state();
    $display("state: script step %0d, segment %0d word %0d, row %0d beat %0d of %0d rows, request %0d of %0d, ring run %0d of %0d, echoes pending %0d",
             script_step, segment, position, ras_row, ras_beat, ras_limit, req_index, req_limit,
             ring_index, ring_limit, echo_entries.size());
    $display("state: ras_ready %b fmt_req_ready %b fmt_valid %b fmt_ready %b rst_core_n %b rst_ring_n %b",
             ras_ready, fmt_req_ready, fmt_valid, fmt_ready, rst_core_n, rst_ring_n);
  endfunction

  // Design review R1: a request accepted while a block streams would wait for it.
  // Blocked requests and late first words are judged only where the specification
  // promises eight edges: no raster write can be pending, no enable write runs, the
  // rows are in and the formatter has not stalled since the generator was last idle.
  function automatic bit latency_applies(input int index, input longint edge_number);
    logic [127:0] entry;
    int rows_needed, limit_previous;
    entry = request_entry(index);
    rows_needed = int'(entry[63:48]);
    limit_previous = int'(entry[79:64]);
    if (last_beat_edge >= edge_number - 100)
      return 1'b0;
    if (rows_complete <= rows_needed)
      return 1'b0;
    if (entry[80] && highest_row > limit_previous)
      return 1'b0;
    if (enable_busy_edge >= edge_number - 10)
      return 1'b0;
    if (backlog)
      return 1'b0;
    return 1'b1;
  endfunction

  // CORE SIDE: RASTER, REQUESTS, FORMATTER AND SCOREBOARD
  always @(posedge clk_core) begin
    logic [127:0] entry;
    logic [78:0] word;
    bit in_reset_window;
    int outstanding;

    if (loaded) begin
      // reset bookkeeping
      if (!rst_core_n)
        core_reset_seen = 1'b1;
      if (rst_core_n && !prev_rst_core_n)
        core_release_edge = core_edge;
      prev_rst_core_n = rst_core_n;
      in_reset_window = !rst_core_n || (core_edge < core_release_edge + RESET_QUIET_EDGES);

      // Readies and valid stay low through reset and the enable fill after it, so a beat or
      // request held valid from the reset on is taken only later (design review R6).
      if (core_reset_seen) begin
        if (in_reset_window && (ras_ready !== 1'b0 || fmt_req_ready !== 1'b0))
          fail($sformatf("ready raised in or right after a core reset (ras_ready %b fmt_req_ready %b)", ras_ready, fmt_req_ready));
        if (!rst_core_n && fmt_valid !== 1'b0)
          fail("fmt_valid high during a core reset");
        if (rst_core_n && ($isunknown(ras_ready) || $isunknown(fmt_req_ready) || $isunknown(fmt_valid)))
          fail("unknown value on a handshake output");
      end

      if (core_jump) begin
        core_jump = 1'b0;
        ras_row = jump_row;
        ras_beat = 0;
        ras_presenting = 1'b0;
        ras_gap_taken = 1'b0;
        ras_idle = 0;
        epoch_row = jump_row;
        rows_complete = 0;
        highest_row = -1;
        req_index = jump_request;
        req_presenting = 1'b0;
        req_gap_taken = 1'b0;
        epoch_request = jump_request;
        accepted_requests = 0;
        latency_queue.delete();
        segment = jump_segment;
        position = 0;
        frames_out = 0;
        segment_failed = 1'b0;
        if (listed(segment))
          alive = 16'hFFFF >> (16 - segment_alternatives(segment - signed_ahead));
        holding = 1'b0;
        backlog = 1'b0;
        ras_valid <= 1'b0;
        fmt_req_valid <= 1'b0;
      end else begin
        // raster beat taken
        if (ras_presenting && ras_ready === 1'b1) begin
          if (in_reset_window)
            fail("raster beat accepted during a core reset");
          last_beat_edge = core_edge;
          last_progress = core_edge;
          highest_row = ras_row - epoch_row;
          if (ras_last) begin
            ras_row++;
            ras_beat = 0;
            ras_gap_taken = 1'b0;
            rows_complete++;
          end else begin
            ras_beat++;
          end
          ras_presenting = 1'b0;
          case (ras_mode)
            RAS_RANDOM: while (ras_idle < 40 && random_range(0, 255) < ras_parameter) ras_idle++;
            RAS_BURSTS: begin
              if (ras_burst == 0) begin
                ras_burst = random_range(1, 120);
                ras_idle = random_range(1, 300);
              end else begin
                ras_burst--;
              end
            end
            default: ;
          endcase
        end

        // next raster beat
        if (!ras_presenting) begin
          if (ras_row < ras_limit && !ras_gap_taken && ras_beat == 0) begin
            ras_idle += int'(row_entry(ras_row)[87:56]);
            ras_gap_taken = 1'b1;
          end
          if (ras_idle > 0) begin
            ras_idle--;
            ras_valid <= 1'b0;
          end else if (ras_row < ras_limit) begin
            entry = row_entry(ras_row);
            ras_valid <= 1'b1;
            ras_data <= beat_data(entry[127:96], ras_beat);
            ras_last <= (ras_beat == int'(entry[95:88]) - 1);
            ras_presenting = 1'b1;
          end else begin
            ras_valid <= 1'b0;
          end
        end

        // block request taken
        if (req_presenting && fmt_req_ready === 1'b1) begin
          if (in_reset_window)
            fail("block request accepted during a core reset");
          if (listed(req_index)) begin
            accept_edge[req_index] = core_edge;
            latency_queue.push_back(req_index);
          end
          accepted_requests++;
          last_progress = core_edge;
          req_index++;
          req_presenting = 1'b0;
          req_gap_taken = 1'b0;
        end

        // next block request
        if (!req_presenting) begin
          if (req_index < req_limit && !req_gap_taken) begin
            req_idle = int'(request_entry(req_index)[47:16]);
            if (req_mode == REQ_RANDOM && req_parameter > 0 && random_range(0, 1) == 1)
              req_idle += random_range(1, req_parameter);
            req_gap_taken = 1'b1;
          end
          if (req_index < req_limit && req_idle > 0) begin
            req_idle--;
            fmt_req_valid <= 1'b0;
          end else if (req_index < req_limit
                       && (request_entry(req_index)[15:8] == 0
                           || flags[request_entry(req_index)[15:8]])) begin
            fmt_req_valid <= 1'b1;
            fmt_req_block <= request_entry(req_index)[3:0];
            req_presenting = 1'b1;
          end else begin
            fmt_req_valid <= 1'b0;
          end
        end

        // A word offered stays, unchanged, until it is taken, whatever fmt_ready did in the
        // cycle it appeared (design review R10).
        word = {fmt_last, fmt_block, fmt_row, fmt_data};
        if (holding) begin
          if (fmt_valid !== 1'b1)
            fail("fmt_valid fell before the formatter took the word");
          else if (word !== held_word)
            fail($sformatf("word changed while held: %020h became %020h", held_word, word));
        end
        if (fmt_valid === 1'b1 && rst_core_n) begin
          if (position == 0 && listed(segment) && present_edge[segment] < 0) begin
            present_edge[segment] = core_edge;
            if (late[segment])
              report_late(segment);
            // back-to-back passes leave no gap (design review R1)
            if (request_entry(segment)[82] && segment > 0 && present_edge[segment - 1] >= 0
                && present_edge[segment] - present_edge[segment - 1] != PASS_WORDS)
              fail($sformatf("pass %0d started %0d cycles after pass %0d instead of directly behind it",
                             segment, present_edge[segment] - present_edge[segment - 1], segment - 1));
          end
          if (fmt_ready) begin
            take_word(word);
            last_progress = core_edge;
          end
        end
        holding = (fmt_valid === 1'b1) && !fmt_ready && rst_core_n;
        held_word = word;
        fresh_word <= !holding;

        // formatter stall bookkeeping
        outstanding = accepted_requests * PASS_WORDS - ((segment - epoch_request) * PASS_WORDS + position);
        if (outstanding <= 0)
          backlog = 1'b0;
        else if (!fmt_ready)
          backlog = 1'b1;
        if (enable_busy)
          enable_busy_edge = core_edge;

        // first word latency
        while (latency_queue.size() > 0 && core_edge >= accept_edge[latency_queue[0]] + LATENCY_LIMIT + 1) begin
          judge_latency(latency_queue.pop_front());
        end

        // ready for the next cycle
        case (fmt_mode)
          FMT_ALWAYS: begin
            fmt_ready_base <= 1'b1;
            fmt_drop <= 1'b0;
          end
          FMT_RANDOM: begin
            fmt_ready_base <= random_range(0, 255) >= fmt_parameter;
            fmt_drop <= 1'b0;
          end
          FMT_BURSTS: begin
            if (fmt_run == 0) begin
              fmt_ready_base <= !fmt_ready_base;
              fmt_run = fmt_ready_base ? random_range(1, 20) : random_range(1, 40);
            end else begin
              fmt_run--;
            end
            fmt_drop <= 1'b0;
          end
          FMT_DROP_NEW: begin
            fmt_ready_base <= random_range(0, 255) >= 16;
            fmt_drop <= random_range(0, 255) < fmt_parameter;
          end
          default: ;
        endcase
      end

      if (core_edge - last_progress > STALL_EDGES) begin
        fail("no progress on any port for 30000 core cycles");
        report_state();
        $display("BENCH FAIL");
        $finish;
      end
    end
    core_edge++;
  end

  task automatic take_word(input logic [78:0] word);
    int alternatives, start;
    logic [15:0] previous_alive;
    if (trace)
      $display("word %0d %0d %020h", segment, position, word);
    if (segment >= pass_total) begin
      fail($sformatf("unexpected word %020h after the last expected one", word));
      return;
    end
    if (position == 0 && request_entry(segment)[3:0] == 0)
      frames_out++;
    signature = sign_word(signature, word);
    alternatives = 0;
    if (listed(segment)) begin
      alternatives = segment_alternatives(segment - signed_ahead);
      start = segment_start(segment - signed_ahead);
      previous_alive = alive;
      for (int a = 0; a < alternatives; a++)
        if (alive[a] && expected[start + a * PASS_WORDS + position][78:0] !== word)
          alive[a] = 1'b0;
      if (alive == 0 && !segment_failed) begin
        int shown;
        shown = 0;
        for (int a = alternatives - 1; a >= 0; a--)
          if (previous_alive[a])
            shown = a;
        segment_failed = 1'b1;
        fail_word($sformatf("pass %0d (frame %0d) word %0d: expected data %016h row %0d block %0d last %0d, got data %016h row %0d block %0d last %0d",
                       segment, frames_out, position,
                       expected[start + shown * PASS_WORDS + position][63:0],
                       expected[start + shown * PASS_WORDS + position][73:64],
                       expected[start + shown * PASS_WORDS + position][77:74],
                       expected[start + shown * PASS_WORDS + position][78],
                       word[63:0], word[73:64], word[77:74], word[78]));
      end
    end
    words_seen++;
    check_signature();
    position++;
    if (position == PASS_WORDS) begin
      if (alternatives > 1 && alive != 0) begin
        for (int a = 0; a < alternatives; a++)
          if (alive[a]) begin
            if (sweep_waiting)
              sweep_outcome(a);
            else
              $display("pass %0d matched outcome %0d of %0d", segment, a, alternatives);
            break;
          end
      end
      frame_mark(segment);
      segment++;
      position = 0;
      segment_failed = 1'b0;
      if (listed(segment))
        alive = 16'hFFFF >> (16 - segment_alternatives(segment - signed_ahead));
    end
  endtask

  // SIGNATURE
  function automatic logic [63:0] sign_lane(input logic [63:0] value, input logic [63:0] lane);
    logic [63:0] product;
    product = (value ^ lane) * SIGN_MULTIPLIER;
    return product ^ (product >> 32);
  endfunction

  // data first, then the row, block and last tags
  function automatic logic [63:0] sign_word(input logic [63:0] value, input logic [78:0] word);
    return sign_lane(sign_lane(value, word[63:0]), {49'd0, word[78:64]});
  endfunction

  function automatic void check_signature();
    while (check_words.size() > 0 && words_seen >= check_words[0]) begin
      if (words_seen > check_words[0])
        fail($sformatf("signature check after frame %0d (%0d words) was set after word %0d had passed",
                       check_frame[0], check_words[0], words_seen));
      else if (signature !== check_value[0])
        fail($sformatf("signature after frame %0d over %0d words: expected %016h, got %016h",
                       check_frame[0], check_words[0], check_value[0], signature));
      else begin
        checks_passed++;
        $display("signature after frame %0d over %0d words: %016h", check_frame[0], words_seen, signature);
      end
      void'(check_frame.pop_front());
      void'(check_words.pop_front());
      void'(check_value.pop_front());
    end
  endfunction

  // Design review R6: a ring reset must never leave the core with a mix of two sets.
  // The ring reset falls at a delay after the last bit of a commit frame. Two trials
  // bracket the core capture (before the frame is complete, and after any transfer must
  // have ended), halvings then close in on the last delay at which the core still drops
  // the set, and the rest step back from there over a few ring cycles in steps that
  // drift against the core clock, so that some fall just before the core capture edge.
  // Outcome 0 is the configuration kept and 1 the committed set taken.
  function automatic longint sweep_choose();
    longint middle;
    middle = (sweep_low + sweep_high) / 2;
    if (sweep_trial == 0)
      return 0;
    if (sweep_trial == 1)
      return SWEEP_LATE_PS;
    if (sweep_trial < SWEEP_BRACKET + SWEEP_HALVINGS)
      return middle;
    return middle - 20000 - 19000 * (sweep_trial - SWEEP_BRACKET - SWEEP_HALVINGS);
  endfunction

  function automatic void sweep_outcome(input int outcome);
    string verdict;
    sweep_waiting = 1'b0;
    verdict = outcome == 0 ? "kept" : "taken";
    $display("ring reset %0d ps after the last commit bit: configuration %s", sweep_delay, verdict);
    if (sweep_trial == 0 && outcome != 0)
      fail("a commit cut before its last bit was sampled reached the core");
    if (sweep_trial == 1 && outcome != 1)
      fail("a commit was not taken by the core 16 ring cycles after its frame");
    if (sweep_trial >= SWEEP_BRACKET && sweep_trial < SWEEP_BRACKET + SWEEP_HALVINGS) begin
      if (outcome == 0 && sweep_delay > sweep_low)
        sweep_low = sweep_delay;
      if (outcome == 1 && sweep_delay < sweep_high)
        sweep_high = sweep_delay;
    end
    sweep_trial++;
  endfunction

  // Frame length runs from the first word of one block 0 pass to that of the next. A bubble
  // between blocks would show here (design review R1).
  function automatic void frame_mark(input int index);
    if (measure_from < 0 || index < measure_from || !listed(index))
      return;
    if (request_entry(index)[3:0] != 0 || present_edge[index] < 0)
      return;
    if (frame_start >= 0) begin
      int length;
      length = int'(present_edge[index] - frame_start);
      frames_measured++;
      if (length > frame_worst)
        frame_worst = length;
      if (length > FRAME_LIMIT)
        fail($sformatf("frame before pass %0d took %0d cycles, more than %0d", index, length, FRAME_LIMIT));
      $display("frame of %0d cycles before pass %0d", length, index);
    end
    frame_start = present_edge[index];
  endfunction

  function automatic void judge_latency(input int index);
    int latency;
    if (!latency_applies(index, accept_edge[index])) begin
      if (trace)
        $display("request %0d not timed: last beat %0d, rows %0d, highest row %0d, enable %0d, backlog %b, accepted %0d",
                 index, last_beat_edge, rows_complete, highest_row, enable_busy_edge, backlog, accept_edge[index]);
      return;
    end
    latency_checks++;
    if (present_edge[index] < 0) begin
      fail($sformatf("request %0d (block %0d) accepted at core edge %0d has no word after %0d edges",
                     index, request_entry(index)[3:0], accept_edge[index], LATENCY_LIMIT));
      late[index] = 1'b1;
      return;
    end
    latency = int'(present_edge[index] - accept_edge[index] - 1);
    if (latency > latency_worst)
      latency_worst = latency;
    if (latency < latency_best)
      latency_best = latency;
  endfunction

  function automatic void report_late(input int index);
    int latency;
    latency = int'(present_edge[index] - accept_edge[index] - 1);
    $display("request %0d gave its first word after %0d edges", index, latency);
    if (latency > latency_worst)
      latency_worst = latency;
  endfunction

  // RING SIDE: SEGMENT DRIVER, MONITOR AND CHECKS
  always @(posedge clk_ring) begin
    logic [127:0] entry;
    int length;
    bit in_reset_window;

    if (loaded) begin
      if (rst_ring_n && !prev_rst_ring_n) begin
        ring_release_edge = ring_edge;
        ring_ignore_until = ring_edge + RING_DELAY + (ring_access ? 48 + 3 : 0);
        ring_access = 1'b0;
      end
      if (!rst_ring_n) begin
        ring_ignore_until = ring_edge + 1000;
        if (monitor_in_run)
          monitor_discard = 1'b1;
      end
      prev_rst_ring_n = rst_ring_n;
      if (ring_edge >= 12)
        ring_started = 1'b1;

      // Frames in the segment are lost, so nothing leaves until new bits cross it.
      in_reset_window = !rst_ring_n || (ring_edge <= ring_release_edge + RING_DELAY);
      if (in_reset_window && (ring_frame_out !== 1'b0 || ring_data_out !== 1'b0))
        fail($sformatf("ring outputs not low in or after a ring reset (frame %b data %b)", ring_frame_out, ring_data_out));
      if (rst_ring_n && ($isunknown(ring_frame_out) || $isunknown(ring_data_out)))
        fail("unknown value on a ring output");

      // monitor
      if (ring_frame_out === 1'b1) begin
        if (!monitor_in_run) begin
          monitor_in_run = 1'b1;
          monitor_discard = 1'b0;
          monitor_start = ring_edge;
          monitor_length = 0;
          monitor_bits = '0;
        end
        monitor_bits = {monitor_bits[62:0], ring_data_out};
        monitor_length++;
      end else if (monitor_in_run) begin
        monitor_in_run = 1'b0;
        check_run();
      end

      // driver
      if (ring_abort) begin
        ring_abort = 1'b0;
        if (ring_sending) begin
          ring_sending = 1'b0;
          ring_index++;
        end
        ring_frame_in <= 1'b0;
        ring_data_in <= 1'b0;
        ring_idle = 0;
      end else if (ring_sending && ring_bit < int'(stim[ring_base + ring_index][63:56])) begin
        entry = stim[ring_base + ring_index];
        length = int'(entry[63:56]);
        ring_frame_in <= 1'b1;
        ring_data_in <= run_bit(entry, length - 1 - ring_bit);
        ring_bit++;
      end else begin
        if (ring_sending) begin
          ring_sending = 1'b0;
          ring_index++;
          ring_idle = 0;
          last_progress = core_edge;
        end
        if (ring_started && ring_index < ring_limit && ring_idle >= int'(stim[ring_base + ring_index][55:40])) begin
          entry = stim[ring_base + ring_index];
          length = int'(entry[63:56]);
          ring_sending = 1'b1;
          ring_frame_in <= 1'b1;
          ring_data_in <= run_bit(entry, length - 1);
          ring_bit = 1;
          if (entry[32]) begin
            echo_entries.push_back(ring_index);
            echo_edges.push_back(ring_edge + 1);
          end
        end else begin
          ring_frame_in <= 1'b0;
          ring_data_in <= 1'b0;
          ring_idle++;
        end
      end
    end
    ring_edge++;
  end

  // Runs longer than 64 bits carry zeros ahead of their last 64 bits.
  function automatic logic run_bit(input logic [127:0] entry, input int position);
    return position < 64 ? entry[64 + position] : 1'b0;
  endfunction

  task automatic check_run();
    logic [127:0] entry;
    logic [63:0] want;
    int index, length, delay;
    longint sent;
    if (monitor_discard || monitor_start <= ring_ignore_until) begin
      monitor_discard = 1'b0;
      return;
    end
    if (echo_entries.size() == 0) begin
      fail($sformatf("unexpected ring run of %0d bits (%016h)", monitor_length, monitor_bits));
      return;
    end
    index = echo_entries.pop_front();
    sent = echo_edges.pop_front();
    entry = stim[ring_base + index];
    length = int'(entry[63:56]);
    want = entry[127:64];
    if (length == 48)
      want[31:0] = entry[31:0];
    delay = int'(monitor_start - sent - 1);
    runs_checked++;
    last_progress = core_edge;
    if (monitor_length != length || monitor_bits !== want)
      fail($sformatf("ring run %0d: expected %0d bits %012h, got %0d bits %012h",
                     index, length, want, monitor_length, monitor_bits));
    if (delay != RING_DELAY)
      fail($sformatf("ring run %0d left the segment after %0d cycles", index, delay));
  endtask

  // SCRIPT

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #0.1;
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge clk_ring);
    #0.1;
  endtask

  function automatic bit ring_idle_now();
    return ring_index >= ring_limit && !ring_sending && echo_entries.size() == 0;
  endfunction

  initial begin
    logic [127:0] step;
    int op, a;
    logic [31:0] b, c, d;
    bit done;

    wait (loaded);
    // both resets at the start, released apart and off either clock's edges
    fork
      begin
        #107.3;
        rst_core_n = 1'b1;
      end
      begin
        #261.1;
        rst_ring_n = 1'b1;
      end
    join_none
    #0.1;

    done = 1'b0;
    for (script_step = 0; script_step < n_script && !done; script_step++) begin
      step = stim[1 + script_step];
      op = int'(step[127:120]);
      a = int'(step[119:96]);
      b = step[95:64];
      c = step[63:32];
      d = step[31:0];
      case (op)
        OP_RAS_RUN: ras_limit = a;
        OP_REQ_RUN: req_limit = a;
        OP_RING_RUN: ring_limit = a;
        OP_WAIT_WORDS: while (segment * PASS_WORDS + position < a) core_cycles(1);
        OP_WAIT_RAS: while (ras_row < a) core_cycles(1);
        OP_WAIT_REQ: while (req_index < req_limit) core_cycles(1);
        OP_WAIT_RING: while (!ring_idle_now()) ring_cycles(1);
        OP_WAIT_CORE: core_cycles(a);
        OP_WAIT_RING_CYCLES: ring_cycles(a);
        OP_SET_FLAG: flags[a] = 1'b1;
        OP_CORE_RESET: begin
          #(real'(d) / 1000.0);
          rst_core_n = 1'b0;
          jump_row = int'(b);
          jump_request = int'(c[31:16]);
          jump_segment = int'(c[15:0]);
          core_jump = 1'b1;
          $display("core reset at %0d ns for %0d ps", $time, a);
          fork
            begin
              #(real'(a) / 1000.0);
              rst_core_n = 1'b1;
            end
          join_none
          #0.1;
        end
        OP_RING_RESET: begin
          if (c == 32'hFFFF_FFFF) begin
            sweep_delay = sweep_choose();
            sweep_waiting = 1'b1;
            #(real'(sweep_delay) / 1000.0);
          end else begin
            #(real'(c) / 1000.0);
          end
          if (echo_entries.size() != 0)
            fail("a ring reset was placed under a frame still expected back");
          rst_ring_n = 1'b0;
          ring_abort = 1'b1;
          $display("ring reset at %0d ns for %0d cycles", $time, a);
          ring_cycles(a);
          if (b != 0) begin
            ring_limit = int'(b);
            ring_access = 1'b1;
          end
          @(posedge clk_ring);
          #20.0;
          rst_ring_n = 1'b1;
        end
        OP_FMT_MODE: begin
          fmt_mode = a;
          fmt_parameter = int'(b);
        end
        OP_RAS_MODE: begin
          ras_mode = a;
          ras_parameter = int'(b);
          ras_burst = 0;
        end
        OP_REQ_MODE: begin
          req_mode = a;
          req_parameter = int'(b);
        end
        OP_WAIT_RING_BIT: while (!(ring_index > a || (ring_index == a && ring_sending && ring_bit > int'(b)))) ring_cycles(1);
        OP_ENABLE_BUSY: enable_busy = a != 0;
        OP_MEASURE: measure_from = a;
        OP_SIGNED: begin
          signed_ahead = a;
          signed_behind = int'(b);
          row_seed = c;
          pass_total = signed_ahead + n_segments + signed_behind;
          if (n_segments != n_requests || signed_ahead + n_requests > MAX_REQUESTS)
            fail($sformatf("signed passes need one segment for each listed request and at most %0d passes up to the last listed one",
                           MAX_REQUESTS));
          $display("%0d passes, %0d of them signed only", pass_total, signed_ahead + signed_behind);
        end
        OP_SIGN_CHECK: begin
          check_frame.push_back(a);
          check_words.push_back(int'(b));
          check_value.push_back({c, d});
          check_signature();
        end
        OP_END: done = 1'b1;
        default: fail($sformatf("unknown script step %0d", op));
      endcase
    end

    // end of run
    while (segment < pass_total || !ring_idle_now()) core_cycles(1);
    core_cycles(300);
    if (check_words.size() > 0)
      fail($sformatf("signature check after frame %0d (%0d words) not reached: %0d words seen",
                     check_frame[0], check_words[0], words_seen));
    if (checks_passed > 0)
      $display("%0d signature checks passed, final signature %016h over %0d words", checks_passed, signature, words_seen);
    if (ras_row < ras_limit && ras_row < n_rows)
      $display("raster left %0d rows unsent, held by the window", ras_limit - ras_row);
    if ((run_flags & RUN_LATENCY) != 0) begin
      if (latency_checks < 16)
        fail($sformatf("only %0d requests could be timed", latency_checks));
      $display("request latency over %0d requests: %0d to %0d edges", latency_checks, latency_best, latency_worst);
      $display("FIGURE request_latency %0d", latency_worst);
    end else begin
      $display("request latency checked on %0d requests, worst %0d edges", latency_checks, latency_worst);
    end
    if ((run_flags & RUN_FRAMES) != 0) begin
      if (frames_measured == 0)
        fail("no frame was measured");
      $display("FIGURE frame_cycles %0d", frame_worst);
    end
    if (sweep_trial > 0)
      $display("ring reset sweep of %0d trials: the core dropped the commit up to %0d ps and took it from %0d ps after its last bit",
               sweep_trial, sweep_low, sweep_high);
    $display("%0d words, %0d ring runs checked, %0d core cycles", words_seen, runs_checked, core_edge);
    $display("FIGURE cycles %0d", core_edge);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule

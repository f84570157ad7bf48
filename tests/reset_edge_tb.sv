`timescale 1ns/1ps

`define SYNC dut.u_ring.u_config_sync
`define ENABLE_MACRO dut.u_column_enables.u_sram

module reset_edge_tb;

  localparam longint RING_PS = 50000;
  localparam int STEPS = 8;                        // sweep points in a receiving clock cycle
  localparam longint RESET_HOLD_PS = 60000;
  localparam int RECOVERY_RING_CYCLES = 60;
  localparam int READY_LIMIT = 20000;              // core cycles
  localparam int PASS_LIMIT = 40000;               // core cycles
  localparam int RING_LIMIT = 600;                 // ring cycles
  localparam int STATUS_BAD_ROWS = 45;
  localparam int STATUS_ROWS = 66;
  localparam int STATUS_FRAMES = 3;
  localparam int MAX_REPORTS = 12;

  // RING FRAMES AND REGISTERS
  localparam logic [3:0] WRITE = 4'd1;
  localparam logic [3:0] READ = 4'd2;
  localparam logic [3:0] COMMIT = 4'd3;
  localparam logic [3:0] SLICE = 4'd0;

  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] ROW_TILT = 8'h02;
  localparam logic [7:0] ROW_ORIGIN = 8'h03;
  localparam logic [7:0] COLUMN_TILT = 8'h04;
  localparam logic [7:0] COLUMN_ORIGIN = 8'h05;
  localparam logic [7:0] EXPOSURE_COUNT = 8'h06;
  localparam logic [7:0] SCROLL = 8'h07;
  localparam logic [7:0] ENABLE_ADDRESS = 8'h08;
  localparam logic [7:0] ENABLE_LOW = 8'h09;
  localparam logic [7:0] ENABLE_HIGH = 8'h0A;
  localparam logic [7:0] TRANSFER = 8'h0C;
  localparam logic [7:0] FRAME_COUNT = 8'h10;

  // CASES AND OUTCOMES
  localparam int CONFIGURATION = 0;
  localparam int ENABLE = 1;
  localparam int STATUS = 2;
  localparam int TRANSFER_READ = 3;

  localparam int OLD = 0;
  localparam int NEW = 1;
  localparam int MIX = 2;

  // CLOCKS AND RESETS
  real period_ns;
  longint core_ps;
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.474;
    core_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((core_ps - core_ps / 2) / 1000.0) clk_core = 1'b1;
      #((core_ps / 2) / 1000.0) clk_core = 1'b0;
    end
  end

  // The ring clock starts at an odd offset so that its edges drift against the core clock.
  initial begin
    #13.7;
    forever #25.0 clk_ring = ~clk_ring;
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic wait_until_ps(input longint at_ps);
    if (at_ps < now_ps()) begin
      $display("RESET EDGE FAIL: a reset for %0d ps was due before its anchor at %0d ps", at_ps, now_ps());
      $finish;
    end
    #((at_ps - now_ps()) / 1000.0);
  endtask

  // PORTS
  logic        ras_valid = 1'b0;
  wire         ras_ready;
  logic [63:0] ras_data = '0;
  logic        ras_last = 1'b0;
  logic        fmt_req_valid = 1'b0;
  wire         fmt_req_ready;
  logic [3:0]  fmt_req_block = '0;
  wire         fmt_valid;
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
    .fmt_ready      (1'b1),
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

  // STOPS
  task automatic stop(input string reason);
    $display("RESET EDGE FAIL: %s at %0d ns", reason, $time);
    $finish;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge clk_ring);
  endtask

  // RASTER
  // Rows below ras_bad_rows are single beats, so they are bad. A core reset starts again at row 0.
  int ras_row = 0;
  int ras_beat = 0;
  int ras_limit = 0;
  int ras_bad_rows = 0;

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      ras_row = 0;
      ras_beat = 0;
      ras_valid <= 1'b0;
      ras_last <= 1'b0;
    end else begin
      if (ras_valid && ras_ready === 1'b1) begin
        if (ras_last) begin
          ras_row++;
          ras_beat = 0;
        end else begin
          ras_beat++;
        end
      end
      if (ras_row < ras_limit) begin
        ras_valid <= 1'b1;
        ras_data <= {ras_row, ras_beat};
        ras_last <= ras_row < ras_bad_rows || ras_beat == 4;
      end else begin
        ras_valid <= 1'b0;
      end
    end
  end

  // BLOCK 0 PASSES
  int applies = 0;
  int dose_clears = 0;

  always @(posedge clk_core) begin
    if (`SYNC.cfg_apply === 1'b1)
      applies++;
    if (`SYNC.dose_clear === 1'b1)
      dose_clears++;
  end

  task automatic wait_core_ready();
    int cycles;
    for (cycles = 0; cycles < READY_LIMIT && fmt_req_ready !== 1'b1; cycles++)
      @(posedge clk_core);
    if (fmt_req_ready !== 1'b1)
      stop("fmt_req_ready did not rise after a reset");
  endtask

  task automatic frame_pass();
    int cycles;
    @(posedge clk_core);
    fmt_req_block <= 4'd0;
    fmt_req_valid <= 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_core);
      if (++cycles > PASS_LIMIT)
        stop("a block 0 request was never taken");
    end while (fmt_req_ready !== 1'b1);
    fmt_req_valid <= 1'b0;
    cycles = 0;
    do begin
      @(posedge clk_core);
      if (++cycles > PASS_LIMIT)
        stop("a block 0 pass never ended");
    end while (!(fmt_valid === 1'b1 && fmt_last === 1'b1));
  endtask

  // RING TRAFFIC
  longint frame_start_ps;
  event frame_started;

  task automatic send_frame(input logic [3:0] command, input logic [7:0] address, input logic [31:0] data);
    logic [47:0] bits;
    bits = {command, SLICE, address, data};
    for (int index = 47; index >= 0; index--) begin
      @(negedge clk_ring);
      if (index == 47) begin
        frame_start_ps = now_ps();
        -> frame_started;
      end
      ring_frame_in = 1'b1;
      ring_data_in = bits[index];
    end
    @(negedge clk_ring);
    ring_frame_in = 1'b0;
    ring_data_in = 1'b0;
  endtask

  logic [47:0] out_bits;
  int out_count = 0;
  logic [47:0] replies [$];

  always @(negedge clk_ring) begin
    if (ring_frame_out === 1'b1) begin
      out_bits = {out_bits[46:0], ring_data_out};
      out_count++;
    end else begin
      if (out_count == 48)
        replies.push_back(out_bits);
      out_count = 0;
    end
  end

  logic [7:0]  read_address [4];
  logic [31:0] read_value [4];

  // The reads are sent back to back and their replies matched by address.
  task automatic read_back(input int count);
    bit replied [4];
    int found;
    replies.delete();
    for (int n = 0; n < count; n++) begin
      replied[n] = 1'b0;
      read_value[n] = 'x;
      send_frame(READ, read_address[n], 32'd0);
    end
    found = 0;
    for (int cycles = 0; cycles < RING_LIMIT && found < count; cycles++) begin
      @(posedge clk_ring);
      while (replies.size() > 0) begin
        logic [47:0] reply;
        reply = replies.pop_front();
        for (int n = 0; n < count; n++)
          if (reply[47:32] === {READ, SLICE, read_address[n]} && !replied[n]) begin
            read_value[n] = reply[31:0];
            replied[n] = 1'b1;
            found++;
          end
      end
    end
    if (found < count)
      stop($sformatf("%0d of %0d ring reads came back", found, count));
  endtask

  task automatic wait_ring_idle();
    int cycles;
    for (cycles = 0; cycles < RING_LIMIT && `SYNC.transfer_state !== 2'b00; cycles++)
      @(posedge clk_ring);
    if (`SYNC.transfer_state !== 2'b00)
      stop("the transfers did not come to rest");
  endtask

  // EDGE MONITORS
  // Each records the first event of the armed case after arming, at the time of the clock edge
  // that made it.
  int     armed = -1;
  bit     capture_armed = 1'b0;
  bit     copy_armed = 1'b0;
  longint capture_ps;
  longint copy_ps;

  always @(`SYNC.config_check)
    if (capture_armed && (armed == CONFIGURATION || armed == ENABLE) && `SYNC.config_check != 0) begin
      capture_ps = now_ps();
      capture_armed = 1'b0;
    end

  always @(`SYNC.status_check)
    if (capture_armed && armed == STATUS && `SYNC.status_check != 0) begin
      capture_ps = now_ps();
      capture_armed = 1'b0;
    end

  always @(posedge `SYNC.pending_valid)
    if (copy_armed && armed == CONFIGURATION) begin
      copy_ps = now_ps();
      copy_armed = 1'b0;
    end

  always @(posedge `SYNC.enable_write_valid)
    if (copy_armed && armed == ENABLE) begin
      copy_ps = now_ps();
      copy_armed = 1'b0;
    end

  always @(`SYNC.frame_count_copy or `SYNC.dropped_rows_copy or `SYNC.blanked_words_copy or `SYNC.late_commits_copy)
    if (copy_armed && armed == STATUS) begin
      copy_ps = now_ps();
      copy_armed = 1'b0;
    end

  task automatic arm_edges(input int which);
    armed = which;
    capture_ps = -1;
    copy_ps = -1;
    capture_armed = 1'b1;
    copy_armed = 1'b1;
  endtask

  task automatic disarm_edges();
    armed = -1;
    capture_armed = 1'b0;
    copy_armed = 1'b0;
  endtask

  // COLUMN ENABLE BANK WRITES
  bit watch_bank = 1'b0;
  logic [5:0]  bank_write_address [$];
  logic [63:0] bank_write_word [$];

  always @(posedge clk_core)
    if (watch_bank && `ENABLE_MACRO.enable !== 1'b0 && `ENABLE_MACRO.write !== 1'b0) begin
      bank_write_address.push_back(`ENABLE_MACRO.address);
      bank_write_word.push_back(`ENABLE_MACRO.write_data);
    end

  function automatic logic [63:0] bank_word(input int address);
    return `ENABLE_MACRO.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
  endfunction

  // CONFIGURATION SETS
  typedef struct packed {
    logic [15:0] target;
    logic        dose_clear;
    logic [11:0] row_tilt;
    logic [19:0] row_origin;
    logic [11:0] column_tilt;
    logic [21:0] column_origin;
    logic [11:0] exposure_count;
    logic [3:0]  scroll;
  } config_set;

  typedef struct packed {
    logic [11:0]  column_tilt;
    logic [21:0]  column_origin;
    logic [11:0]  exposure_count;
    logic [3:0]   scroll;
    logic [255:0] row_offset;
  } applied_set;

  // Two sets that differ in every bit of every field, SCROLL included (7 and 8).
  localparam config_set SET_A = '{16'd0, 1'b1, 12'h5A5, 20'hA5A5A, 12'h3C3, 22'h2A5A5A, 12'h5A5, 4'd7};
  localparam config_set SET_B = '{16'd0, 1'b0, 12'hA5A, 20'h5A5A5, 12'hC3C, 22'h15A5A5, 12'hA5A, 4'd8};

  function automatic config_set pending_now();
    return '{`SYNC.pending_target, `SYNC.pending_dose_clear, `SYNC.pending_row_tilt, `SYNC.pending_row_origin,
             `SYNC.pending_column_tilt, `SYNC.pending_column_origin, `SYNC.pending_exposure_count,
             `SYNC.pending_scroll};
  endfunction

  function automatic applied_set applied_now();
    return '{`SYNC.cfg_column_tilt, `SYNC.cfg_column_origin, `SYNC.cfg_exposure_count, `SYNC.cfg_scroll,
             `SYNC.cfg_row_offset};
  endfunction

  // Row offset d(c) = (ROW_ORIGIN + c * ROW_TILT) >> 20, one bit a column.
  function automatic applied_set applied_from(input config_set set);
    applied_set applied;
    applied.column_tilt = set.column_tilt;
    applied.column_origin = set.column_origin;
    applied.exposure_count = set.exposure_count;
    applied.scroll = set.scroll;
    for (int column = 0; column < 256; column++)
      applied.row_offset[column] = ((set.row_origin + column * set.row_tilt) >> 20) != 0;
    return applied;
  endfunction

  function automatic bit same_fields(input config_set left, input config_set right);
    left.target = 16'd0;
    right.target = 16'd0;
    return left === right;
  endfunction

  task automatic write_staged(input config_set set);
    send_frame(WRITE, CONTROL, {31'd0, set.dose_clear});
    send_frame(WRITE, ROW_TILT, {20'd0, set.row_tilt});
    send_frame(WRITE, ROW_ORIGIN, {12'd0, set.row_origin});
    send_frame(WRITE, COLUMN_TILT, {20'd0, set.column_tilt});
    send_frame(WRITE, COLUMN_ORIGIN, {10'd0, set.column_origin});
    send_frame(WRITE, EXPOSURE_COUNT, {20'd0, set.exposure_count});
    send_frame(WRITE, SCROLL, {28'd0, set.scroll});
  endtask

  // TALLIES
  string  case_name [4];
  int     trials [4];
  int     outcomes [4][3];
  int     rule_breaks [4];
  int     moved_copies [4];
  longint earliest_ps [4][3];
  longint latest_ps [4][3];
  longint sweep_first_ps [4];
  longint sweep_last_ps [4];
  longint edge_period_ps [4];
  int     copy_cycles [4];                         // from the first request flop to the copy edge
  int     capture_cycles [4];                      // from the first request flop to the capture edge
  int     reports = 0;

  function automatic string outcome_name(input int outcome);
    return outcome == OLD ? "old" : (outcome == NEW ? "new" : "mix");
  endfunction

  function automatic void report(input int which, input longint offset_ps, input string message);
    reports++;
    if (reports <= MAX_REPORTS)
      $display("RESET EDGE: %s, reset %0d ps from the copy edge: %s", case_name[which], offset_ps, message);
  endfunction

  // A reset on or before the capture edge must leave the old value. Where a copy that has crossed
  // is kept, a reset after the copy edge must leave the new one.
  function automatic void tally(input int which, input longint offset_ps, input int outcome, input bit keeps_copy);
    longint capture_offset_ps;
    trials[which]++;
    outcomes[which][outcome]++;
    if (offset_ps < earliest_ps[which][outcome])
      earliest_ps[which][outcome] = offset_ps;
    if (offset_ps > latest_ps[which][outcome])
      latest_ps[which][outcome] = offset_ps;
    capture_offset_ps = (capture_cycles[which] - copy_cycles[which]) * edge_period_ps[which];
    if (which != TRANSFER_READ && offset_ps <= capture_offset_ps && outcome != OLD) begin
      rule_breaks[which]++;
      report(which, offset_ps, $sformatf("%s after a reset on or before the capture edge", outcome_name(outcome)));
    end
    if (keeps_copy && offset_ps > 0 && outcome != NEW) begin
      rule_breaks[which]++;
      report(which, offset_ps, $sformatf("%s after a reset behind the copy edge", outcome_name(outcome)));
    end
  endfunction

  // A copy seen at another edge than the calibrated one means the sweep missed its mark.
  function automatic void check_copy_edge(input int which, input longint offset_ps, input longint expected_ps);
    if (copy_ps >= 0 && copy_ps != expected_ps) begin
      moved_copies[which]++;
      report(which, offset_ps, $sformatf("copy at %0d ps instead of %0d ps", copy_ps, expected_ps));
    end
  endfunction

  // Offsets from one cycle before the capture edge to one cycle after the copy edge, in steps of
  // an eighth of a cycle, with points 5 ps and 1 ps either side of every edge.
  longint offsets [$];

  function automatic void sweep(input int which);
    longint period_ps;
    int first_step;
    period_ps = edge_period_ps[which];
    first_step = (capture_cycles[which] - copy_cycles[which] - 1) * STEPS;
    offsets.delete();
    for (int step = first_step; step <= STEPS; step++) begin
      longint offset_ps;
      offset_ps = step * period_ps / STEPS;
      if (step % STEPS == 0) begin
        offsets.push_back(offset_ps - 5);
        offsets.push_back(offset_ps - 1);
        offsets.push_back(offset_ps);
        offsets.push_back(offset_ps + 1);
        offsets.push_back(offset_ps + 5);
      end else begin
        offsets.push_back(offset_ps);
      end
    end
    sweep_first_ps[which] = offsets[0];
    sweep_last_ps[which] = offsets[offsets.size() - 1];
  endfunction

  task automatic calibrated(input int which, input longint anchor_ps, input string unit);
    longint period_ps;
    period_ps = edge_period_ps[which];
    if (capture_ps < 0 || copy_ps < 0)
      stop($sformatf("%s: no capture or copy seen without a reset", case_name[which]));
    if ((capture_ps - anchor_ps) % period_ps != 0 || (copy_ps - anchor_ps) % period_ps != 0)
      stop($sformatf("%s: capture or copy off the receiving clock's edges", case_name[which]));
    capture_cycles[which] = (capture_ps - anchor_ps) / period_ps;
    copy_cycles[which] = (copy_ps - anchor_ps) / period_ps;
    $display("RESET EDGE: calibration: %s captured %0d and copied %0d %s cycles after the request reached the first flop",
             case_name[which], capture_cycles[which], copy_cycles[which], unit);
  endtask

  // CASE 1: CONFIGURATION SET, RING RESET ON THE CORE'S COPY EDGE
  // Every set is committed for the next frame, then one block 0 pass shows what applies.
  task automatic configuration_trial(input bit with_reset, input longint offset_ps, output int outcome);
    config_set earlier;
    config_set sent;
    config_set later;
    logic before_valid;
    applied_set applied_before;
    applied_set applied_after;
    logic [15:0] late_before;
    longint anchor_ps;
    int applies_before;
    int clears_before;
    string problem;

    earlier = pending_now();
    before_valid = `SYNC.pending_valid;
    applied_before = applied_now();
    late_before = `SYNC.late_commits;
    sent = same_fields(earlier, SET_A) ? SET_B : SET_A;
    sent.target = `SYNC.frame_count + 16'd1;
    write_staged(sent);

    fork
      send_frame(COMMIT, 8'h00, {16'd0, sent.target});
      begin
        @(posedge `SYNC.u_config_request_sync.first_stage);
        anchor_ps = now_ps();
        arm_edges(CONFIGURATION);
        if (with_reset) begin
          wait_until_ps(anchor_ps + copy_cycles[CONFIGURATION] * core_ps + offset_ps);
          rst_ring_n = 1'b0;
          #(RESET_HOLD_PS / 1000.0);
          rst_ring_n = 1'b1;
        end
      end
    join

    ring_cycles(RECOVERY_RING_CYCLES);
    wait_ring_idle();
    while (`SYNC.mask_busy !== 1'b0)
      @(posedge clk_core);
    disarm_edges();

    problem = "";
    later = pending_now();
    if (later === earlier && `SYNC.pending_valid === before_valid && before_valid === 1'b0)
      outcome = OLD;
    else if (later === sent && `SYNC.pending_valid === 1'b1)
      outcome = NEW;
    else begin
      outcome = MIX;
      problem = $sformatf("pending set %h (valid %b), old %h, committed %h", later, `SYNC.pending_valid, earlier, sent);
    end
    if (applied_now() !== applied_before) begin
      outcome = MIX;
      problem = {problem, " the applied configuration changed before the target frame"};
    end

    applies_before = applies;
    clears_before = dose_clears;
    frame_pass();
    core_cycles(2);
    applied_after = applied_now();
    if (outcome == NEW && !(applied_after === applied_from(sent) && applies - applies_before == 1
                            && dose_clears - clears_before == int'(sent.dose_clear) && `SYNC.pending_valid === 1'b0)) begin
      outcome = MIX;
      problem = $sformatf("frame %0d applied %h with %0d applies and %0d dose clears, expected %h", sent.target,
                          applied_after, applies - applies_before, dose_clears - clears_before, applied_from(sent));
    end
    if (outcome == OLD && !(applied_after === applied_before && applies == applies_before && dose_clears == clears_before)) begin
      outcome = MIX;
      problem = $sformatf("frame %0d changed the configuration to %h without a new set", sent.target, applied_after);
    end
    if (`SYNC.late_commits !== late_before) begin
      outcome = MIX;
      problem = {problem, $sformatf(" LATE_COMMITS went from %0d to %0d", late_before, `SYNC.late_commits)};
    end

    if (with_reset) begin
      tally(CONFIGURATION, offset_ps, outcome, 1'b1);
      check_copy_edge(CONFIGURATION, offset_ps, anchor_ps + copy_cycles[CONFIGURATION] * core_ps);
      if (outcome == MIX)
        report(CONFIGURATION, offset_ps, problem);
    end else begin
      if (outcome != NEW)
        stop($sformatf("a commit without a reset did not apply: %s", problem));
      calibrated(CONFIGURATION, anchor_ps, "core");
    end
  endtask

  task automatic configuration_case();
    int outcome;
    case_name[CONFIGURATION] = "case 1, configuration set, ring reset on the core copy edge";
    edge_period_ps[CONFIGURATION] = core_ps;
    ras_bad_rows = 0;
    ras_limit = 1 << 30;
    configuration_trial(1'b0, 0, outcome);
    sweep(CONFIGURATION);
    foreach (offsets[n])
      configuration_trial(1'b1, offsets[n], outcome);
  endtask

  // CASE 2: COLUMN ENABLE WORD, RING RESET ON THE CORE'S COPY EDGE
  // Each word goes to the complement of the last address and is the complement of what is there.
  logic [5:0] enable_address = 6'h2A;

  task automatic enable_trial(input bit with_reset, input longint offset_ps, output int outcome);
    logic [63:0] earlier [64];
    logic [63:0] word;
    logic [5:0] address;
    longint anchor_ps;
    bit same;
    string problem;

    for (int n = 0; n < 64; n++)
      earlier[n] = bank_word(n);
    address = ~enable_address;
    word = ~earlier[address];
    bank_write_address.delete();
    bank_write_word.delete();
    watch_bank = 1'b1;
    send_frame(WRITE, ENABLE_ADDRESS, {26'd0, address});
    send_frame(WRITE, ENABLE_LOW, word[31:0]);

    fork
      send_frame(WRITE, ENABLE_HIGH, word[63:32]);
      begin
        @(posedge `SYNC.u_config_request_sync.first_stage);
        anchor_ps = now_ps();
        arm_edges(ENABLE);
        if (with_reset) begin
          wait_until_ps(anchor_ps + copy_cycles[ENABLE] * core_ps + offset_ps);
          rst_ring_n = 1'b0;
          #(RESET_HOLD_PS / 1000.0);
          rst_ring_n = 1'b1;
        end
      end
    join

    ring_cycles(RECOVERY_RING_CYCLES);
    wait_ring_idle();
    while (`SYNC.enable_write_valid !== 1'b0)
      @(posedge clk_core);
    core_cycles(8);
    watch_bank = 1'b0;
    disarm_edges();

    same = 1'b1;
    for (int n = 0; n < 64; n++)
      if (n != address && bank_word(n) !== earlier[n])
        same = 1'b0;
    problem = "";
    if (same && bank_write_address.size() == 0 && bank_word(address) === earlier[address])
      outcome = OLD;
    else if (same && bank_write_address.size() == 1 && bank_write_address[0] === address
             && bank_write_word[0] === word && bank_word(address) === word)
      outcome = NEW;
    else begin
      outcome = MIX;
      problem = $sformatf("%0d bank writes, the first %h at %0d; word %0d holds %h, old %h, sent %h",
                          bank_write_address.size(), bank_write_word.size() > 0 ? bank_write_word[0] : 64'bx,
                          bank_write_address.size() > 0 ? bank_write_address[0] : 6'bx, address,
                          bank_word(address), earlier[address], word);
      if (!same)
        problem = {problem, ", and another word changed"};
    end
    if (outcome == NEW)
      enable_address = address;

    if (with_reset) begin
      tally(ENABLE, offset_ps, outcome, 1'b0);
      check_copy_edge(ENABLE, offset_ps, anchor_ps + copy_cycles[ENABLE] * core_ps);
      if (outcome == MIX)
        report(ENABLE, offset_ps, problem);
    end else begin
      if (outcome != NEW)
        stop($sformatf("an enable word without a reset was not written: %s", problem));
      calibrated(ENABLE, anchor_ps, "core");
    end
  endtask

  task automatic enable_case();
    int outcome;
    case_name[ENABLE] = "case 2, column enable word, ring reset on the core copy edge";
    edge_period_ps[ENABLE] = core_ps;
    enable_trial(1'b0, 0, outcome);
    sweep(ENABLE);
    foreach (offsets[n])
      enable_trial(1'b1, offsets[n], outcome);
  endtask

  // CASE 3: STATUS TRANSFER, CORE RESET ON THE RING'S COPY EDGE
  // A ring reset clears the copies, so the first transfer after it differs from them in every
  // counter. The core reset stays low until the four copies are read back, so that no later
  // transfer can replace them.
  logic [15:0] counters [4];

  task automatic build_status();
    ras_bad_rows = STATUS_BAD_ROWS;
    ras_limit = STATUS_ROWS;
    wait_core_ready();

    // a set that is late at the first frame, then frames over the bad rows
    send_frame(COMMIT, 8'h00, 32'd0);
    for (int cycles = 0; cycles < READY_LIMIT && !(`SYNC.pending_valid === 1'b1 && `SYNC.mask_busy === 1'b0); cycles++)
      @(posedge clk_core);
    if (`SYNC.pending_valid !== 1'b1)
      stop("a commit for frame 0 did not reach the core");
    repeat (STATUS_FRAMES)
      frame_pass();
    for (int cycles = 0; cycles < PASS_LIMIT && ras_row < ras_limit; cycles++)
      @(posedge clk_core);
    if (ras_row < ras_limit)
      stop($sformatf("the raster stopped at row %0d of %0d", ras_row, ras_limit));
    core_cycles(8);
    counters[0] = `SYNC.frame_count;
    counters[1] = `SYNC.dropped_rows;
    counters[2] = `SYNC.blanked_words;
    counters[3] = `SYNC.late_commits;
    for (int n = 0; n < 4; n++)
      if (counters[n] === 16'd0 || $isunknown(counters[n]))
        stop($sformatf("status counter %0d is %h before a status trial", n, counters[n]));
  endtask

  task automatic status_trial(input bit with_reset, input longint offset_ps, output int outcome);
    longint anchor_ps;
    int olds;
    int news;
    string problem;

    rst_ring_n = 1'b0;
    #(RESET_HOLD_PS / 1000.0);
    rst_ring_n = 1'b1;
    @(posedge `SYNC.u_status_request_sync.first_stage);
    anchor_ps = now_ps();
    arm_edges(STATUS);
    if (with_reset) begin
      wait_until_ps(anchor_ps + copy_cycles[STATUS] * RING_PS + offset_ps);
      rst_core_n = 1'b0;
    end

    for (int n = 0; n < 4; n++)
      read_address[n] = FRAME_COUNT + n;
    read_back(4);
    disarm_edges();

    olds = 0;
    news = 0;
    for (int n = 0; n < 4; n++) begin
      if (read_value[n] === 32'd0)
        olds++;
      if (read_value[n] === {16'd0, counters[n]})
        news++;
    end
    problem = "";
    if (olds == 4)
      outcome = OLD;
    else if (news == 4)
      outcome = NEW;
    else begin
      outcome = MIX;
      problem = $sformatf("read %h %h %h %h, old 0, new %h %h %h %h", read_value[0], read_value[1], read_value[2],
                          read_value[3], counters[0], counters[1], counters[2], counters[3]);
    end

    if (with_reset) begin
      tally(STATUS, offset_ps, outcome, 1'b1);
      check_copy_edge(STATUS, offset_ps, anchor_ps + copy_cycles[STATUS] * RING_PS);
      if (outcome == MIX)
        report(STATUS, offset_ps, problem);
      #(RESET_HOLD_PS / 1000.0);
      rst_core_n = 1'b1;
      build_status();
    end else begin
      if (outcome != NEW)
        stop($sformatf("a status transfer without a reset did not arrive: %s", problem));
      calibrated(STATUS, anchor_ps, "ring");
    end
  endtask

  // A read of TRANSFER decoded while a core reset falls. With nothing waiting, the old value is 0,
  // and a ring side held by the core reset has a fresh configuration waiting (1).
  longint decode_ps;
  longint decode_seen_ps;

  always @(posedge clk_ring)
    if (dut.u_ring.read_frame === 1'b1)
      decode_seen_ps = now_ps();

  task automatic transfer_trial(input bit with_reset, input longint offset_ps, output int outcome);
    longint start_ps;
    wait_core_ready();
    wait_ring_idle();
    replies.delete();
    read_address[0] = TRANSFER;
    read_value[0] = 'x;
    decode_seen_ps = -1;
    fork
      send_frame(READ, TRANSFER, 32'd0);
      begin
        @(frame_started);
        start_ps = frame_start_ps;
        if (with_reset) begin
          wait_until_ps(start_ps + decode_ps + offset_ps);
          rst_core_n = 1'b0;
          #(RESET_HOLD_PS / 1000.0);
          rst_core_n = 1'b1;
        end
      end
    join
    for (int cycles = 0; cycles < RING_LIMIT && replies.size() == 0; cycles++)
      @(posedge clk_ring);
    if (replies.size() == 0 || replies[0][47:32] !== {READ, SLICE, TRANSFER})
      stop("no reply to a read of TRANSFER");
    read_value[0] = replies[0][31:0];

    if (read_value[0] === 32'd0)
      outcome = OLD;
    else if (read_value[0] === 32'd1)
      outcome = NEW;
    else
      outcome = MIX;

    if (with_reset) begin
      tally(TRANSFER_READ, offset_ps, outcome, 1'b0);
      if (decode_seen_ps != start_ps + decode_ps) begin
        moved_copies[TRANSFER_READ]++;
        report(TRANSFER_READ, offset_ps, $sformatf("read decoded at %0d ps instead of %0d ps", decode_seen_ps,
                                                    start_ps + decode_ps));
      end
      if (outcome == MIX)
        report(TRANSFER_READ, offset_ps, $sformatf("TRANSFER read as %h", read_value[0]));
    end else begin
      if (outcome != OLD)
        stop($sformatf("TRANSFER read as %h with no transfer waiting", read_value[0]));
      decode_ps = decode_seen_ps - start_ps;
      $display("RESET EDGE: calibration: a read is decoded %0d ps after its first bit is driven", decode_ps);
    end
  endtask

  task automatic status_case();
    int outcome;
    case_name[STATUS] = "case 3, status copies, core reset on the ring copy edge";
    case_name[TRANSFER_READ] = "case 3, TRANSFER read, core reset on the ring decode edge";
    edge_period_ps[STATUS] = RING_PS;
    edge_period_ps[TRANSFER_READ] = RING_PS;
    ras_limit = 0;

    // The read's decode edge stands for the copy edge, swept from three cycles before it.
    transfer_trial(1'b0, 0, outcome);
    capture_cycles[TRANSFER_READ] = -2;
    copy_cycles[TRANSFER_READ] = 0;
    sweep(TRANSFER_READ);
    foreach (offsets[n])
      transfer_trial(1'b1, offsets[n], outcome);

    build_status();
    status_trial(1'b0, 0, outcome);
    sweep(STATUS);
    foreach (offsets[n])
      status_trial(1'b1, offsets[n], outcome);
  endtask

  // SUMMARY
  function automatic string case_line(input int which);
    string line;
    line = $sformatf("%s, %0d to %0d ps: %0d trials, %0d old, %0d new, %0d mix", case_name[which], sweep_first_ps[which],
                     sweep_last_ps[which], trials[which], outcomes[which][OLD], outcomes[which][NEW], outcomes[which][MIX]);
    for (int outcome = OLD; outcome <= MIX; outcome++)
      if (outcomes[which][outcome] > 0)
        line = {line, $sformatf(", %s from %0d to %0d ps", outcome_name(outcome), earliest_ps[which][outcome],
                                latest_ps[which][outcome])};
    return line;
  endfunction

  task automatic finish_run();
    int total;
    int mixes;
    int breaks;
    int moved;
    total = 0;
    mixes = 0;
    breaks = 0;
    moved = 0;
    for (int which = 0; which < 4; which++) begin
      $display("RESET EDGE: %s", case_line(which));
      total += trials[which];
      mixes += outcomes[which][MIX];
      breaks += rule_breaks[which];
      moved += moved_copies[which];
    end
    if (mixes == 0 && breaks == 0 && moved == 0)
      $display("RESET EDGE PASS: %0d trials, each old or new and whole, no mix (zero-delay RTL orders a reset and a clock edge one way every time, so a mix is not expected here)",
               total);
    else
      $display("RESET EDGE FAIL: %0d mixed outcomes, %0d against the capture or copy rule, %0d copies off the calibrated edge in %0d trials",
               mixes, breaks, moved, total);
    $finish;
  endtask

  // SEQUENCE
  initial begin
    for (int which = 0; which < 4; which++) begin
      trials[which] = 0;
      rule_breaks[which] = 0;
      moved_copies[which] = 0;
      for (int outcome = OLD; outcome <= MIX; outcome++) begin
        outcomes[which][outcome] = 0;
        earliest_ps[which][outcome] = 64'sd1 <<< 40;
        latest_ps[which][outcome] = -(64'sd1 <<< 40);
      end
    end

    // both resets from the start, the ring released first
    #0.5;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #100.3 rst_ring_n = 1'b1;
    #211.9 rst_core_n = 1'b1;
    wait_core_ready();
    wait_ring_idle();

    configuration_case();
    enable_case();
    status_case();
    finish_run();
  end

  initial begin
    #50_000_000;
    stop("the run took longer than 50 ms of simulated time");
  end

endmodule

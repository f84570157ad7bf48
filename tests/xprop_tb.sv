`timescale 1ns/1ps

module xprop_tb;

  localparam int RESET_RING_CYCLES = 8;
  localparam int SETTLE_RING_CYCLES = 120;
  localparam int MAX_REPORTS = 10;

  // RING FRAMES
  localparam logic [3:0] WRITE = 4'd1;
  localparam logic [3:0] READ = 4'd2;
  localparam logic [3:0] COMMIT = 4'd3;
  localparam logic [3:0] ENUMERATE = 4'd4;
  localparam logic [3:0] BROADCAST = 4'd15;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;

  initial forever #4.237 clk_core = ~clk_core;

  initial begin
    #13.7;
    forever #25.0 clk_ring = ~clk_ring;
  end

  // PORTS
  logic        ring_data_in = 1'b0;
  logic        ring_frame_in = 1'b0;
  wire         ras_ready;
  wire         fmt_req_ready;
  wire         fmt_valid;
  wire [63:0]  fmt_data;
  wire [9:0]   fmt_row;
  wire [3:0]   fmt_block;
  wire         fmt_last;
  wire         ring_data_out;
  wire         ring_frame_out;
  wire [8:0]   scan_out;

  exseq_slice dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .ras_valid      (1'b0),
    .ras_ready      (ras_ready),
    .ras_data       (64'd0),
    .ras_last       (1'b0),
    .fmt_req_valid  (1'b0),
    .fmt_req_ready  (fmt_req_ready),
    .fmt_req_block  (4'd0),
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

  // UNKNOWN OUTPUTS
  bit checking = 1'b0;
  int unknowns = 0;
  int core_samples = 0;
  int ring_samples = 0;

  function automatic void unknown(input string port, input string value);
    unknowns++;
    if (unknowns <= MAX_REPORTS)
      $display("XPROP: %0d ns: %s is %s", $time, port, value);
  endfunction

  // Core outputs are sampled half a cycle after each edge, away from their changes.
  always @(negedge clk_core) begin
    if (checking) begin
      core_samples++;
      if ($isunknown(ras_ready)) unknown("ras_ready", $sformatf("%b", ras_ready));
      if ($isunknown(fmt_req_ready)) unknown("fmt_req_ready", $sformatf("%b", fmt_req_ready));
      if ($isunknown(fmt_valid)) unknown("fmt_valid", $sformatf("%b", fmt_valid));
      if ($isunknown(fmt_last)) unknown("fmt_last", $sformatf("%b", fmt_last));
      if (fmt_valid === 1'b1 && $isunknown(fmt_row)) unknown("fmt_row", $sformatf("%b", fmt_row));
      if (fmt_valid === 1'b1 && $isunknown(fmt_block)) unknown("fmt_block", $sformatf("%b", fmt_block));
    end
  end

  int frames_out = 0;
  logic frame_out_before = 1'b0;

  always @(negedge clk_ring) begin
    if (checking) begin
      ring_samples++;
      if ($isunknown(ring_frame_out)) unknown("ring_frame_out", $sformatf("%b", ring_frame_out));
      if ($isunknown(ring_data_out)) unknown("ring_data_out", $sformatf("%b", ring_data_out));
      if (ring_frame_out === 1'b1 && frame_out_before !== 1'b1)
        frames_out++;
      frame_out_before = ring_frame_out;
    end
  end

  // RING TRAFFIC
  int frames_in = 0;

  task automatic send_frame(input logic [3:0] command, input logic [3:0] slice,
                            input logic [7:0] address, input logic [31:0] data);
    logic [47:0] bits;
    bits = {command, slice, address, data};
    for (int index = 47; index >= 0; index--) begin
      @(negedge clk_ring);
      ring_frame_in = 1'b1;
      ring_data_in = bits[index];
    end
    @(negedge clk_ring);
    ring_frame_in = 1'b0;
    ring_data_in = 1'b0;
    repeat (2) @(negedge clk_ring);
    frames_in++;
  endtask

  // SEQUENCE
  bit ready_seen = 1'b0;

  always @(posedge clk_core)
    if (checking && ras_ready === 1'b1)
      ready_seen = 1'b1;

  initial begin
    #1.0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;

    // Asynchronous resets act at once: outputs are judged from the first edge of each clock on.
    @(posedge clk_ring);
    checking = 1'b1;
    repeat (RESET_RING_CYCLES) @(posedge clk_ring);
    #3.1 rst_core_n = 1'b1;
    repeat (3) @(posedge clk_ring);
    #7.9 rst_ring_n = 1'b1;
    repeat (4) @(posedge clk_ring);

    // a configuration over the ring, then idle
    send_frame(ENUMERATE, 4'd0, 8'h00, 32'd0);
    send_frame(WRITE, BROADCAST, 8'h02, 32'd700);
    send_frame(WRITE, BROADCAST, 8'h06, 32'd100);
    send_frame(WRITE, BROADCAST, 8'h08, 32'd5);
    send_frame(WRITE, BROADCAST, 8'h09, 32'hFFFF_0000);
    send_frame(WRITE, BROADCAST, 8'h0A, 32'h0000_FFFF);
    send_frame(COMMIT, BROADCAST, 8'h00, 32'd1);
    send_frame(READ, 4'd0, 8'h0C, 32'd0);
    repeat (SETTLE_RING_CYCLES) @(posedge clk_ring);

    if (unknowns > 0)
      $error("XPROP FAIL: %0d unknown output samples", unknowns);
    else if (frames_out != frames_in)
      $error("XPROP FAIL: %0d frames sent into the ring, %0d came out", frames_in, frames_out);
    else if (!ready_seen)
      $error("XPROP FAIL: ras_ready never rose after the configuration");
    else
      $display("XPROP PASS: no unknown control output in %0d core and %0d ring samples, %0d frames echoed, ras_ready rose",
               core_samples, ring_samples, frames_out);
    $finish;
  end

endmodule

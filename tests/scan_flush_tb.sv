`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 9;
  localparam int CHECKED_BITS = 256;
  localparam int MAX_REPORTS = 4;

  // SHIFT CLOCK
  // Both clock ports take the 40 ns shift clock. Inputs change and outputs are sampled on
  // the falling edge, half a period away from the shifting edge.
  logic clock = 1'b0;
  initial forever #20.0 clock = ~clock;

  // PORTS
  logic [8:0] scan_in = '0;
  wire  [8:0] scan_out;
  wire        ras_ready, fmt_req_ready, fmt_valid, fmt_last, ring_data_out, ring_frame_out;
  wire [63:0] fmt_data;
  wire [9:0]  fmt_row;
  wire [3:0]  fmt_block;

  exseq_slice dut (
    .clk_core       (clock),
    .clk_ring       (clock),
    .rst_core_n     (1'b1),
    .rst_ring_n     (1'b1),
    .ras_valid      (1'b0),
    .ras_ready      (ras_ready),
    .ras_data       (64'd0),
    .ras_last       (1'b0),
    .fmt_req_valid  (1'b0),
    .fmt_req_ready  (fmt_req_ready),
    .fmt_req_block  (4'd0),
    .fmt_valid      (fmt_valid),
    .fmt_ready      (1'b0),
    .fmt_data       (fmt_data),
    .fmt_row        (fmt_row),
    .fmt_block      (fmt_block),
    .fmt_last       (fmt_last),
    .ring_data_in   (1'b0),
    .ring_frame_in  (1'b0),
    .ring_data_out  (ring_data_out),
    .ring_frame_out (ring_frame_out),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // PATTERN
  function automatic logic pattern(input int chain, input int cycle);
    logic [31:0] z;
    z = (cycle * 32'h9E37_79B1) ^ (chain * 32'h85EB_CA77) ^ 32'hC2B2_AE3D;
    z ^= z >> 15;
    z *= 32'h2C1B_3C6D;
    z ^= z >> 12;
    z *= 32'h297A_2D39;
    z ^= z >> 15;
    return z[0];
  endfunction

  // CHAIN LENGTHS
  int length [CHAINS];
  bit invert [CHAINS];
  int netlist_flops = 0;
  int longest = 0;
  int total = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $error("SCAN FLUSH FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      invert[chain] = $value$plusargs($sformatf("invert%0d=%%d", chain), value) && value != 0;
      longest = length[chain] > longest ? length[chain] : longest;
      total += length[chain];
    end
    void'($value$plusargs("netlist_flops=%d", netlist_flops));
  end

  // FLUSH
  // After rising edge k the last flop of a chain of length L holds the bit shifted in
  // before edge k - L + 1.
  int checked [CHAINS];
  int wrong [CHAINS];

  initial begin
    bit failed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      wrong[chain] = 0;
    end
    #1;
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern(chain, 0);

    for (int cycle = 0; cycle < longest + CHECKED_BITS; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] - 1) begin
          logic expected;
          expected = pattern(chain, cycle - length[chain] + 1) ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (wrong[chain] <= MAX_REPORTS)
              $display("SCAN FLUSH: chain %0d, shift %0d: scan_out %b, expected %b",
                       chain, cycle + 1, scan_out[chain], expected);
          end
        end
        scan_in[chain] = pattern(chain, cycle + 1);
      end
    end

    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN FLUSH: chain %0d: %0d flops, %0d bits checked, %0d wrong",
               chain, length[chain], checked[chain], wrong[chain]);
      failed |= wrong[chain] > 0 || checked[chain] < CHECKED_BITS;
    end
    if (netlist_flops > 0 && total != netlist_flops) begin
      $display("SCAN FLUSH: chains hold %0d flops, the netlist has %0d", total, netlist_flops);
      failed = 1'b1;
    end
    if (failed)
      $error("SCAN FLUSH FAIL");
    else
      $display("SCAN FLUSH PASS: %0d chains, %0d flops, at least %0d bits through each", CHAINS, total, CHECKED_BITS);
    $finish;
  end

endmodule

`timescale 1ns/1ps

module half_select_monitor;

  localparam int MAX_REPORTS = 12;

  // PROBES
  wire        clk   = dut.u_window.clk;
  wire        rst_n = dut.u_window.rst_n;
  wire [7:0]  read_q;
  wire [8:0]  address_q [0:7];
  wire [63:0] capture [0:7];
  wire [63:0] lower [0:7];
  wire [63:0] upper [0:7];

  genvar bank;
  generate
    for (bank = 0; bank < 8; bank++) begin : gen_probe
      assign read_q[bank]    = dut.u_window.gen_bank[bank].u_bank.read_q;
      assign address_q[bank] = dut.u_window.gen_bank[bank].u_bank.address_q;
      assign capture[bank]   = dut.u_window.gen_bank[bank].u_bank.capture_data;
      assign lower[bank]     = dut.u_window.gen_bank[bank].u_bank.u_sram.lower_data;
      assign upper[bank]     = dut.u_window.gen_bank[bank].u_bank.u_sram.upper_data;
    end
  endgenerate

  // COUNTS
  longint reads [0:7];
  longint back_to_back [0:7];
  longint alternating [0:7];
  longint checked = 0;
  longint telling = 0;                  // captures whose two halves held different data
  longint telling_alternating = 0;
  int wrong = 0;
  int stale = 0;
  int unknown_samples = 0;
  int reports = 0;

  // PIPELINE
  // A read seen at one falling edge is sampled by the macros at the next rising edge, its data
  // is taken from the read half at the falling edge after that, and the capture register is
  // judged one cycle later.
  bit         issued [0:7];
  bit         issued_upper [0:7];
  bit         issued_alternating [0:7];
  bit         due [0:7];
  bit         due_upper [0:7];
  bit         due_alternating [0:7];
  logic [63:0] expected [0:7];
  logic [63:0] other [0:7];
  bit         last_read [0:7];
  bit         last_upper [0:7];

  initial begin
    for (int index = 0; index < 8; index++) begin
      reads[index] = 0;
      back_to_back[index] = 0;
      alternating[index] = 0;
    end
    clear();
  end

  function automatic void clear();
    for (int index = 0; index < 8; index++) begin
      issued[index] = 1'b0;
      due[index] = 1'b0;
      last_read[index] = 1'b0;
    end
  endfunction

  function automatic void report(input string message);
    reports++;
    if (reports <= MAX_REPORTS)
      $display("HALF SELECT: %0d ns: %s", $time, message);
  endfunction

  // SAMPLING
  // Every sample is taken at the falling edge, half a cycle away from the bank registers and the
  // macro outputs. A core reset drops every read in flight.
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      clear();
    end else begin
      for (int index = 0; index < 8; index++) begin

        // capture check
        if (due[index]) begin
          checked++;
          if (capture[index] !== expected[index]) begin
            wrong++;
            if (capture[index] === other[index])
              stale++;
            report($sformatf("bank %0d captured %h after a read of its %s half, which gave %h (other half %h)%s",
                             index, capture[index], due_upper[index] ? "upper" : "lower", expected[index],
                             other[index], due_alternating[index] ? ", back-to-back across halves" : ""));
          end
        end
        due[index] = 1'b0;

        // read half output
        if (issued[index]) begin
          due[index] = 1'b1;
          due_upper[index] = issued_upper[index];
          due_alternating[index] = issued_alternating[index];
          expected[index] = issued_upper[index] ? upper[index] : lower[index];
          other[index] = issued_upper[index] ? lower[index] : upper[index];
          if (!$isunknown({expected[index], other[index]}) && expected[index] != other[index]) begin
            telling++;
            if (issued_alternating[index])
              telling_alternating++;
          end
        end
        issued[index] = 1'b0;

        // read
        if ($isunknown(read_q[index]) || (read_q[index] && $isunknown(address_q[index][8]))) begin
          unknown_samples++;
          report($sformatf("bank %0d has read_q %b at address %b", index, read_q[index], address_q[index]));
          last_read[index] = 1'b0;
        end else if (read_q[index]) begin
          reads[index]++;
          issued[index] = 1'b1;
          issued_upper[index] = address_q[index][8];
          issued_alternating[index] = last_read[index] && last_upper[index] != address_q[index][8];
          if (last_read[index]) begin
            back_to_back[index]++;
            if (issued_alternating[index])
              alternating[index]++;
          end
          last_read[index] = 1'b1;
          last_upper[index] = address_q[index][8];
        end else begin
          last_read[index] = 1'b0;
        end
      end
    end
  end

  // SUMMARY
  final begin
    automatic longint all_reads = 0;
    automatic longint all_back_to_back = 0;
    automatic longint all_alternating = 0;
    automatic string banks = "";
    automatic string failures = "";

    for (int index = 0; index < 8; index++) begin
      all_reads += reads[index];
      all_back_to_back += back_to_back[index];
      all_alternating += alternating[index];
      if (alternating[index] > 0)
        banks = {banks, $sformatf(" %0d", index)};
      $display("HALF SELECT: bank %0d: %0d reads, %0d back-to-back, %0d alternating", index, reads[index],
               back_to_back[index], alternating[index]);
    end
    $display("HALF SELECT: total %0d reads, %0d back-to-back, %0d alternating, banks alternating:%s", all_reads,
             all_back_to_back, all_alternating, banks == "" ? " none" : banks);
    $display("HALF SELECT: %0d captures checked, %0d with different data in the two halves, %0d of them alternating",
             checked, telling, telling_alternating);

    if (all_reads == 0)
      failures = {failures, ", no bank read"};
    if (wrong > 0)
      failures = {failures, $sformatf(", %0d captures took other data than the read half, %0d of them the other half",
                                      wrong, stale)};
    if (unknown_samples > 0)
      failures = {failures, $sformatf(", %0d samples with unknown read or address", unknown_samples)};

    if (failures == "")
      $display("HALF SELECT PASS: %0d reads, %0d back-to-back, %0d alternating, %0d captures checked", all_reads,
               all_back_to_back, all_alternating, checked);
    else
      $error("HALF SELECT FAIL: %s", failures.substr(2, failures.len() - 1));
  end

endmodule

bind exseq_slice_tb half_select_monitor half_select ();

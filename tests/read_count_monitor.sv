`timescale 1ns/1ps

module read_count_monitor;

  localparam int MAX_REPORTS = 12;

  // With +read_rule=four every issued word must read its four banks, as in release 1.2.
  bit four_banks = 1'b0;
  string rule_name = "enables";

  initial begin
    if ($value$plusargs("read_rule=%s", rule_name)) begin
      if (rule_name == "four")
        four_banks = 1'b1;
      else if (rule_name != "enables")
        $fatal(1, "READ COUNT FAIL: unknown +read_rule=%s", rule_name);
    end
  end

  // PROBES
  wire       clk         = dut.u_row_generator.clk;
  wire       rst_n       = dut.u_row_generator.rst_n;
  wire       issue_valid = dut.u_row_generator.issue_valid;
  wire [2:0] first_bank  = dut.u_row_generator.read_first_bank;
  wire [5:0] offset      = dut.u_row_generator.issue_offset;
  wire [6:0] merge_start = dut.u_row_generator.issue_merge_start;
  wire [7:0] bank_read;
  wire [7:0] bank_write;

  genvar bank;
  generate
    for (bank = 0; bank < 8; bank++) begin : gen_probe
      assign bank_read[bank]  = dut.u_window.gen_bank[bank].u_bank.read;
      assign bank_write[bank] = dut.u_window.gen_bank[bank].u_bank.write;
    end
  endgenerate

  // BANK RULE
  // Positions 0, 1, 3 and 4 after the first bank hold row A's two words and row A + 1's two.
  function automatic logic [7:0] at(input logic [2:0] first, input int position);
    logic [7:0] mask = '0;
    mask[(int'(first) + position) % 8] = 1'b1;
    return mask;
  endfunction

  function automatic logic [7:0] enabled(input logic [2:0] first, input int offset, input int merge_start);
    logic [7:0] banks = at(first, 0);
    if (offset != 0 && offset + merge_start > 64)
      banks |= at(first, 1);
    if (merge_start < 64 && offset + merge_start < 64)
      banks |= at(first, 3);
    if (merge_start < 64 && offset != 0)
      banks |= at(first, 4);
    return banks;
  endfunction

  // COUNTS
  longint words = 0;
  longint reads = 0;
  longint needed_reads = 0;             // under the enable rule, in either mode
  longint by_count [0:8];
  longint by_position [0:7];
  int extra_words = 0;
  int skipped_words = 0;
  int stray_reads = 0;
  int unknown_samples = 0;
  int colliding_writes = 0;
  int reports = 0;

  initial begin
    for (int count = 0; count <= 8; count++)
      by_count[count] = 0;
    for (int position = 0; position < 8; position++)
      by_position[position] = 0;
  end

  function automatic void report(input string message);
    reports++;
    if (reports <= MAX_REPORTS)
      $display("READ COUNT: %0d ns: %s", $time, message);
  endfunction

  // SAMPLING
  // The issue register and the bank inputs are sampled at the falling edge, half a cycle away
  // from every register that drives them.
  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      if ($isunknown(issue_valid) || $isunknown(bank_read)) begin
        unknown_samples++;
        report($sformatf("unknown issue_valid %b or bank reads %b", issue_valid, bank_read));
      end else if (issue_valid) begin
        if ($isunknown({first_bank, offset, merge_start}) || merge_start > 7'd64) begin
          unknown_samples++;
          report($sformatf("issued word with first bank %b, offset %b, merge start %b", first_bank, offset, merge_start));
        end else begin
          automatic logic [7:0] enables = enabled(first_bank, offset, merge_start);
          automatic logic [7:0] pattern = at(first_bank, 0) | at(first_bank, 1) | at(first_bank, 3) | at(first_bank, 4);
          automatic logic [7:0] expected = four_banks ? pattern : enables;
          automatic int count = $countones(bank_read);

          words++;
          reads += count;
          needed_reads += $countones(enables);
          by_count[count]++;
          for (int position = 0; position < 8; position++)
            if (bank_read[(int'(first_bank) + position) % 8])
              by_position[position]++;

          if ((bank_read & ~expected) != 0) begin
            extra_words++;
            report($sformatf("word at first bank %0d, offset %0d, merge start %0d reads banks %b, needs %b",
                             first_bank, offset, merge_start, bank_read, expected));
          end
          if ((expected & ~bank_read) != 0) begin
            skipped_words++;
            report($sformatf("word at first bank %0d, offset %0d, merge start %0d skips banks %b, reads %b",
                             first_bank, offset, merge_start, expected & ~bank_read, bank_read));
          end
        end
      end else if (bank_read != 0) begin
        stray_reads++;
        reads += $countones(bank_read);
        report($sformatf("banks %b read with no issued word", bank_read));
      end

      if (!$isunknown(bank_read & bank_write) && (bank_read & bank_write) != 0) begin
        colliding_writes++;
        report($sformatf("banks %b written and read in one cycle", bank_read & bank_write));
      end
    end
  end

  // SUMMARY
  final begin
    automatic string failures = "";

    $display("READ COUNT: rule %s, %0d issued words, %0d bank reads, %0.3f reads per issued word", rule_name,
             words, reads, words == 0 ? 0.0 : real'(reads) / real'(words));
    $display("READ COUNT: the enable rule needs %0d bank reads, %0.3f per issued word", needed_reads,
             words == 0 ? 0.0 : real'(needed_reads) / real'(words));
    $display("READ COUNT: words by banks read: 1 %0d, 2 %0d, 3 %0d, 4 %0d", by_count[1], by_count[2], by_count[3],
             by_count[4]);
    $display("READ COUNT: reads by bank: b0 %0d, b0+1 %0d, b0+3 %0d, b0+4 %0d", by_position[0], by_position[1],
             by_position[3], by_position[4]);

    if (words == 0)
      failures = {failures, ", no issued word"};
    if (extra_words > 0)
      failures = {failures, $sformatf(", %0d words read banks that the rule does not need", extra_words)};
    if (skipped_words > 0)
      failures = {failures, $sformatf(", %0d words skipped banks that the rule needs", skipped_words)};
    if (stray_reads > 0)
      failures = {failures, $sformatf(", %0d cycles read banks with no issued word", stray_reads)};
    if (unknown_samples > 0)
      failures = {failures, $sformatf(", %0d samples with unknown values", unknown_samples)};
    if (colliding_writes > 0)
      failures = {failures, $sformatf(", %0d writes into a bank being read", colliding_writes)};

    if (failures == "")
      $display("READ COUNT PASS: %0d words, %0.3f reads per issued word", words, real'(reads) / real'(words));
    else
      $error("READ COUNT FAIL: %s", failures.substr(2, failures.len() - 1));
  end

endmodule

bind exseq_slice_tb read_count_monitor read_count ();

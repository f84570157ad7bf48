// Probe bound to every clock gate that counts the core cycles in which its enable is high.

module gate_share_probe (
    input wire clk,
    input wire enable,
    input wire scan_en
);

    longint cycles = 0;
    longint open_cycles = 0;

    always @(posedge clk) begin
        cycles <= cycles + 1;
        if (enable | scan_en) open_cycles <= open_cycles + 1;
    end

    final begin
        $display("GATE %m cycles %0d open %0d share %.4f", cycles, open_cycles,
                 cycles ? real'(open_cycles) / real'(cycles) : 0.0);
    end

endmodule

bind exseq_clock_gate gate_share_probe probe (.clk(clk), .enable(enable), .scan_en(scan_en));

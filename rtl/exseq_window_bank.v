// One window bank with its access and capture registers beside the macro.

module exseq_window_bank (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        read,
    input  wire        write,
    input  wire [8:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    // ACCESS REGISTERS
    reg         enable_q;
    reg         write_q;
    reg         read_q;
    reg         capture_q;       // the macro read at the last edge
    reg  [8:0]  address_q;
    reg  [63:0] write_data_q;
    reg  [63:0] capture_data;

    wire [63:0] macro_data;
    wire        gated_clk;

    // The gate stays open one edge after an access to clear the enables,
    // and one more after a read to take the macro's output.
    wire        gate_enable = read | write | enable_q | capture_q;

    exseq_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (gate_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q  <= 1'b0;
            write_q   <= 1'b0;
            read_q    <= 1'b0;
            capture_q <= 1'b0;
        end else begin
            enable_q  <= read | write;
            write_q   <= write;
            read_q    <= read;
            capture_q <= read_q;
        end
    end

    always @(posedge gated_clk) begin
        address_q    <= address;
        write_data_q <= write_data;
    end

    // READ CAPTURE
    // The macro holds its output between reads, so a capture at any open edge is safe.
    always @(posedge gated_clk) begin
        capture_data <= macro_data;
    end

    assign read_data = capture_data;

    // MACRO
    exseq_sram_512x64 u_sram (
        .clk        (clk),
        .enable     (enable_q),
        .write      (write_q),
        .read       (read_q),
        .address    (address_q),
        .write_data (write_data_q),
        .read_data  (macro_data)
    );

endmodule
